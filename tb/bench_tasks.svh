  // STEPS
  // Long waits sleep through most of the count, which keeps the simulator's event load low,
  // and always end on a falling edge.
  task automatic cycles(int unsigned count);
    longint unsigned target;
    target = cycle + count;
    if (count > 2)
      #(period_ns * (count - 2));
    do
      @(negedge clk);
    while (cycle < target);
  endtask

  task automatic until_core_cycle(longint target);
    if (core_now() < target)
      cycles(int'(target - core_now()));
  endtask

  // REGISTERS
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] NOMINAL = 16'h0008;
  localparam logic [15:0] SWEEP_INTERVAL = 16'h000C;
  localparam logic [15:0] STATUS = 16'h0010;
  localparam logic [15:0] DEPTH_STATUS = 16'h0014;
  localparam logic [15:0] ERR_ACT_RESERVED = 16'h0018;
  localparam logic [15:0] ERR_ACT_ACTIVE = 16'h001C;
  localparam logic [15:0] ERR_FB_UNMATCHED = 16'h0020;
  localparam logic [15:0] ERR_CREDIT_OVERFLOW = 16'h0024;

  task automatic write_reg(logic [15:0] address, logic [31:0] data);
    u_register.write(address, data);
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] data);
    u_register.read(address, data);
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  // RATE WORDS
  logic [31:0] queue_word0 [QUEUES];
  logic [31:0] queue_word1 [QUEUES];
  bit          queue_set [QUEUES];
  logic [31:0] tenant_word0 [TENANTS];
  logic [31:0] tenant_word1 [TENANTS];
  bit          tenant_set [TENANTS];
  logic [31:0] port_word0 [PORTS];
  logic [31:0] port_word1 [PORTS];
  bit          port_set [PORTS];

  // queue rate in bytes a cycle, as mantissa and exponent in units of 2^-20 byte a cycle
  function automatic logic [31:0] queue_rate_word(real bytes_per_cycle, int depth_bytes);
    longint units;
    int exponent;
    int depth;
    units = longint'(bytes_per_cycle * 1048576.0);
    exponent = 0;
    while ((units >> exponent) >= 4096)
      exponent++;
    depth = (depth_bytes + 63) / 64;
    if (depth > 4095)
      depth = 4095;
    return {4'd0, 12'(depth), 4'(exponent), 12'(units >> exponent)};
  endfunction

  // tenant and VP rate in bytes a cycle, in units of 2^-16 byte a cycle
  function automatic logic [11:0] node_rate(real bytes_per_cycle);
    longint units;
    int exponent;
    units = longint'(bytes_per_cycle * 65536.0);
    exponent = 0;
    while ((units >> exponent) >= 256)
      exponent++;
    return {4'(exponent), 8'(units >> exponent)};
  endfunction

  function automatic void set_queue(int q, real rate, int depth_bytes, int weight);
    queue_word0[q] = queue_rate_word(rate, depth_bytes);
    queue_word1[q] = 32'(weight);
    queue_set[q] = 1'b1;
  endfunction

  // bucket sizes in units of 2,048 bytes
  function automatic void set_tenant(int t, real committed, int committed_size, real excess, int excess_size,
                                     int weight);
    tenant_word0[t] = {8'd0, node_rate(excess), node_rate(committed)};
    tenant_word1[t] = {10'd0, 10'(weight), 6'(excess_size), 6'(committed_size)};
    tenant_set[t] = 1'b1;
  endfunction

  // bucket sizes in units of 4,096 bytes
  function automatic void set_port(int v, real committed, int committed_size, real excess, int excess_size,
                                   int weight);
    port_word0[v] = {8'd0, node_rate(excess), node_rate(committed)};
    port_word1[v] = {10'd0, 10'(weight), 6'(excess_size), 6'(committed_size)};
    port_set[v] = 1'b1;
  endfunction

  // queue 8 B a cycle, tenant 16 and VP 48 B a cycle, each inside the depth rule
  function automatic void open_queue(int q, int weight = 256);
    set_queue(q, 8.0, 65536, weight);
    if (!tenant_set[tenant_of(q)])
      set_tenant(tenant_of(q), 16.0, 40, 0.0, 1, 256);
    if (!port_set[port_of(q)])
      set_port(port_of(q), 48.0, 56, 0.0, 1, 256);
  endfunction

  // Every tenant and VP word 0 is written, so that no unset bucket refills or sets a flag.
  // Queues matter only in the groups in use, where the unused ones get a rate of zero.
  task automatic program_rates();
    for (int v = 0; v < PORTS; v++) begin
      write_reg(16'h6400 + 16'(8 * v), port_set[v] ? port_word0[v] : 32'd0);
      if (port_set[v])
        write_reg(16'h6404 + 16'(8 * v), port_word1[v]);
    end
    for (int t = 0; t < TENANTS; t++) begin
      write_reg(16'h6000 + 16'(8 * t), tenant_set[t] ? tenant_word0[t] : 32'd0);
      if (tenant_set[t])
        write_reg(16'h6004 + 16'(8 * t), tenant_word1[t]);
    end
    for (int g = 0; g < TENANTS; g++) begin
      bit used;
      used = 1'b0;
      for (int j = 0; j < 8; j++)
        used |= queue_set[g * 8 + j];
      if (!used)
        continue;
      for (int j = 0; j < 8; j++) begin
        int q;
        q = g * 8 + j;
        write_reg(16'h4000 + 16'(8 * q), queue_set[q] ? queue_word0[q] : 32'd0);
        if (queue_set[q])
          write_reg(16'h4004 + 16'(8 * q), queue_word1[q]);
      end
    end
  endtask

  // RESETS
  localparam int REGISTER_RESET_CYCLES = 5;

  // Both resets from time 0. The core reset is released only after the register side has been in
  // reset for five reg_clk cycles, because a netlist starts its register side from random values.
  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    u_port.holding = 1'b1;
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    cycles(4);
    rst_n = 1'b1;
    cycles(4);
    comparing = 1'b1;
  endtask

  // Register-domain reset alone, asserted and released between reg_clk edges.
  task automatic register_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (REGISTER_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  localparam int WALK_END = 128;

  // Core reset alone, asserted and released between edges, at least four cycles long.
  task automatic core_reset(int unsigned length);
    u_port.holding = 1'b1;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    cycles(length);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    for (int q = 0; q < QUEUES; q++)
      activated[q] = 1'b0;
  endtask

  // Returns in core cycle -1, the last cycle of the reset, so that a credit given now is on the
  // pins in cycle 0. The edge that starts cycle 0 is then the next one.
  task automatic until_reset_ends(output longint next_zero_edge);
    wait (rst_n === 1'b1 && high_edges == 1);
    @(negedge clk);
    next_zero_edge = longint'(cycle);
  endtask

  // After the rate words: a core reset clears whatever the sweep made of the rate memories'
  // contents from before power-up, and the initialization walk leaves every node state at zero.
  task automatic start_clean(int nominal_bytes = 1518);
    // the last access must have left the crossing, or the core performs it again after the reset
    while (u_register.busy())
      @(negedge clk);
    cycles(20);
    core_reset(6);
    wait (core_live);
    until_core_cycle(WALK_END);
    if (nominal_bytes != 1518)
      write_reg(NOMINAL, 32'(nominal_bytes));
    write_reg(CTRL, 32'd1);
    u_port.holding = 1'b0;
  endtask

  // MEASUREMENTS
  longint unsigned window_bytes [QUEUES];
  longint unsigned window_grants [QUEUES];

  function automatic void window_start();
    for (int q = 0; q < QUEUES; q++) begin
      window_bytes[q] = u_queues.bytes[q];
      window_grants[q] = u_queues.grants[q];
    end
  endfunction

  function automatic longint unsigned bytes_since(int q);
    return u_queues.bytes[q] - window_bytes[q];
  endfunction

  function automatic longint unsigned grants_since(int q);
    return u_queues.grants[q] - window_grants[q];
  endfunction

  function automatic real share(longint unsigned part, longint unsigned whole);
    return whole == 0 ? 0.0 : real'(part) / real'(whole);
  endfunction

  function automatic void expect_share(string what, real measured, real wanted, real tolerance);
    $display("MEASURE %s %0.4f (wanted %0.4f)", what, measured, wanted);
    if (measured < wanted - tolerance || measured > wanted + tolerance)
      fail($sformatf("%s is %0.4f, outside %0.4f +- %0.4f", what, measured, wanted, tolerance));
  endfunction

  function automatic void keep_queues_full(int first, int last, int low, int high);
    for (int q = first; q <= last; q++) begin
      u_queues.set_length(q, low, high);
      u_queues.keep_full(q);
    end
  endfunction

  function automatic longint unsigned bytes_of(int first, int last);
    longint unsigned sum;
    sum = 0;
    for (int q = first; q <= last; q++)
      sum += bytes_since(q);
    return sum;
  endfunction

  // FAST NODES
  // queue 40 B a cycle, tenant 40 and VP 60 B a cycle, for runs in which no rate may bind
  function automatic void fast_queue(int q, int weight = 256);
    set_queue(q, 40.0, 166400, weight);
    if (!tenant_set[tenant_of(q)])
      set_tenant(tenant_of(q), 40.0, 63, 0.0, 1, 256);
    if (!port_set[port_of(q)])
      set_port(port_of(q), 60.0, 63, 0.0, 1, 256);
  endfunction
