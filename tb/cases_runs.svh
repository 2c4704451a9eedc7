  // RATES OF THE WORDS AS WRITTEN
  function automatic real queue_rate_of(int q);
    return real'(queue_word0[q][11:0]) * real'(longint'(1) << queue_word0[q][15:12]) / 1048576.0;
  endfunction

  // committed rate from bits [11:0], excess rate from bits [23:12] of word 0
  function automatic real node_rate_of(logic [31:0] word0, bit excess);
    logic [11:0] field;
    field = excess ? word0[23:12] : word0[11:0];
    return real'(field[7:0]) * real'(longint'(1) << field[11:8]) / 65536.0;
  endfunction

  // PHASES
  // A phase stops its traffic, lets the feedback drain and clears what the port still owes, so that the core reset
  // of the next phase starts from an idle port.
  task automatic stop_traffic(int first, int last);
    for (int q = first; q <= last; q++) begin
      u_queues.endless[q] = 1'b0;
      u_queues.backlog[q] = 0;
    end
    u_port.returning = 1'b0;
    cycles(300);
  endtask

  function automatic void clear_port();
    u_port.waiting = 0;
    u_port.returns.delete();
    u_port.at_block = 0;
    u_port.stale = 0;
    u_port.returning = 1'b1;
  endfunction

  // ACTIVATION STORM
  // One or two frames at a time to queues that empty again at once, in a rotation over groups, so that an
  // activation is always waiting at the head of the intake and two in a row never share a group.
  bit storm_on = 1'b0;
  int storm_queues [$];
  int storm_next = 0;

  // A queue is given frames again only once it has emptied and its deactivation has been sent, so that every
  // burst needs an activation of its own. Only activations are counted against the six words kept waiting, so that
  // the deactivations of a run of grants are spread between them and never take a service slot's turn at the head.
  function automatic int waiting_activations();
    int count;
    count = 0;
    foreach (u_queues.commands[i])
      count += u_queues.commands[i][10];
    return count;
  endfunction

  initial forever begin
    @(negedge clk);
    if (storm_on && storm_queues.size() > 0 && waiting_activations() < 6) begin
      for (int tries = 0; tries < storm_queues.size(); tries++) begin
        int q;
        q = storm_queues[storm_next];
        storm_next = (storm_next + 1) % storm_queues.size();
        if (!u_queues.listed[q] && u_queues.backlog[q] == 0) begin
          u_queues.add(q, 1 + storm_next % 2);
          break;
        end
      end
    end
  end

  // queues 8g and 8g + 2 of tenant g for g = 0 to 31, 64-byte frames
  function automatic void storm_config();
    for (int k = 0; k < 2; k++)
      for (int g = 0; g < 32; g++) begin
        fast_queue(8 * g + 2 * k);
        u_queues.set_length(8 * g + 2 * k, 64, 64);
        storm_queues.push_back(8 * g + 2 * k);
      end
  endfunction

  // GRANT LOG
  int     watched_queue = -1;
  longint watched_grants [$];          // core cycles of the transfers

  always @(posedge clk)
    if (gnt_valid === 1'b1 && gnt_ready === 1'b1 && int'(gnt_queue) == watched_queue)
      watched_grants.push_back(core_cycle(cycle) - 1);

  // Conditional strings of their own, because the simulator pads both arms of ?: to one width.
  function automatic string suffix(bit condition, string text);
    if (condition)
      return text;
    return "";
  endfunction

  function automatic string either(bit condition, string when_set, string when_clear);
    if (condition)
      return when_set;
    return when_clear;
  endfunction

  // REGISTER ACCESS TIMES
  // reg_clk edges from the edge that raises reg_req to the one at which the requester sees reg_ack, as the
  // requester counts them. Past the limit the storm is stopped, so that the access can finish.
  task automatic timed_access(bit write, logic [15:0] address, logic [31:0] data, int unsigned limit,
                              output logic [31:0] result, output int unsigned edges, output bit timed_out);
    int unsigned id;
    int unsigned waited;
    u_register.slowest = 0;
    id = u_register.submit(write, address, data);
    timed_out = 1'b0;
    waited = 0;
    while (u_register.finished <= id) begin
      @(posedge reg_clk);
      waited++;
      if (waited > limit + 2 && !timed_out) begin
        timed_out = 1'b1;
        storm_on = 1'b0;
      end
    end
    edges = u_register.slowest;
    result = u_register.cut[id] ? 32'hdead_dead : u_register.results[id];
  endtask

  // CASE 1: SIBLINGS THAT RETURN AFTER IDLING
  // Both siblings send ten frames, B empties, A sends alone until it is the given number of frames ahead, and B
  // returns. B's share of the next 100 frames is returned. Frames are 1,518 bytes, equal to NOMINAL, so no
  // correction moves a finish time, and both siblings have an inverse weight of 1,023, so that a frame advances a
  // finish time by (1,518 * 1,023) >> 8 = 6,066.
  task automatic sibling_return(int queue_a, int queue_b, int frames_ahead, int credits, output real share_b);
    longint unsigned base;
    longint unsigned total;
    start_clean();
    clear_port();
    u_queues.set_length(queue_a, 1518, 1518);
    u_queues.set_length(queue_b, 1518, 1518);
    u_queues.keep_full(queue_a);
    u_queues.add(queue_b, 10);
    u_port.give(credits);
    while (u_queues.backlog[queue_b] > 0 || u_queues.listed[queue_b])
      @(negedge clk);

    base = u_queues.grants[queue_a];
    while (u_queues.grants[queue_a] - base < frames_ahead)
      @(negedge clk);
    note($sformatf("queue %0d returns with queue %0d %0d frames ahead", queue_b, queue_a, frames_ahead));

    window_start();
    u_queues.keep_full(queue_b);
    do begin
      @(negedge clk);
      total = grants_since(queue_a) + grants_since(queue_b);
    end while (total < 100);
    share_b = share(grants_since(queue_b), total);
    $display("MEASURE queue %0d gets %0d and queue %0d %0d of the first %0d frames after its return", queue_b,
             grants_since(queue_b), queue_a, grants_since(queue_a), total);
    stop_traffic(queue_a, queue_a);
    stop_traffic(queue_b, queue_b);
  endtask

  // Tenant level: tenants 0 and 1 of VP 0, and 4 and 5 of VP 1, under a VP held to 60 B a cycle, which is what
  // the two share. The tenants and queues could each take twice that. The tenant finish time is 20 bits wide, so
  // the compare turns round when A leads by more than 2^19 = 524,288: 66 frames (400,362) stay inside, 99 frames
  // (600,534) go past.
  // VP level: VPs 2 and 3, and 4 and 5, each able to send 120 B a cycle, with two credits between them. A credit
  // comes back about 34 cycles after its grant, so the root has about 89 B a cycle to share. The VP finish time is
  // 22 bits wide: 248 frames (1,504,368) stay inside 2^21 = 2,097,152, 396 frames (2,402,136) go past.
  // Once the finish times meet, the siblings alternate frame for frame. The counts of the window then differ by
  // the picks already charged but not yet granted at its two ends and by the first pick of B, a few frames, so a
  // share of 0.5 +- 0.05 (five frames of 100) is required.
  task automatic run_restamp();
    real shares [4];
    bit passed;
    for (int v = 0; v < 2; v++) begin
      set_port(v, 60.0, 63, 0.0, 1, 256);
      for (int i = 0; i < 2; i++) begin
        set_tenant(4 * v + i, 120.0, 63, 0.0, 1, 1023);
        set_queue(8 * (4 * v + i), 100.0, 262080, 256);
      end
    end
    for (int v = 2; v < 6; v++) begin
      set_port(v, 120.0, 63, 0.0, 1, 1023);
      set_tenant(4 * v, 120.0, 63, 0.0, 1, 256);
      set_queue(32 * v, 100.0, 262080, 256);
    end
    program_rates();

    sibling_return(0, 8, 66, 32, shares[0]);
    sibling_return(32, 40, 99, 32, shares[1]);
    sibling_return(64, 96, 248, 2, shares[2]);
    sibling_return(128, 160, 396, 2, shares[3]);

    passed = 1'b1;
    foreach (shares[i])
      passed &= shares[i] >= 0.45 && shares[i] <= 0.55;
    report_case(passed, $sformatf(
        "share of the returning sibling (0.45 to 0.55): tenant %0.3f, tenant past 2^19 %0.3f, VP %0.3f, VP past 2^21 %0.3f",
        shares[0], shares[1], shares[2], shares[3]));
  endtask

  // CASE 2: SLOW BUCKETS REFILLED WHILE OTHERS ARE BUSY
  // Tenant 1 (B) commits 0.1465 B a cycle, 1 Gb/s, with a CBS of 4,096 bytes (the depth rule asks for 600 + 1,518).
  // Its sibling tenant 0 (A) commits 40 B a cycle over 1,518-byte frames and runs short all the time, so the
  // tenant group of VP 0 is stepped every few tens of cycles. VP 0 sends in its excess class alone.
  // VP 1 (C) commits 0.1465 B a cycle and allows 0.586 in excess, four times as much, each with a bucket of
  // 4,096 bytes. Its excess runs short after every frame, so C is refilled every few tens of cycles.
  // B and C send 64-byte frames and are backlogged from cycle 0, when every bucket is empty, so what they send
  // trails rate * time by the refill still owed (a few hundred cycles at most, under 60 bytes) and what the bucket
  // holds (under one frame), and leads it by at most one frame: 0.96 to 1.02 of the rate over 60,000 cycles for B
  // (8,789 bytes), 0.97 to 1.02 for C (43,945 bytes), whose committed share of 0.2 must show.
  // A's inverse weight of 16 and VP 0's of 64 keep the finish-time gaps to B and C inside the compare windows.
  task automatic run_slow_refill();
    longint end_cycle;
    real rate_b;
    real rate_c;
    real ratio_b;
    real ratio_c;
    set_port(0, 0.0, 1, 60.0, 63, 64);
    set_tenant(0, 40.0, 63, 0.0, 1, 16);
    set_queue(0, 100.0, 262080, 256);
    set_tenant(1, 0.1465, 2, 0.0, 1, 256);
    set_queue(8, 8.0, 72000, 256);
    set_port(1, 0.1465, 1, 0.586, 1, 256);
    set_tenant(4, 40.0, 63, 0.0, 1, 256);
    set_queue(32, 8.0, 72000, 256);
    program_rates();
    start_clean();
    keep_queues_full(0, 0, 1518, 1518);
    keep_queues_full(8, 8, 64, 64);
    keep_queues_full(32, 32, 64, 64);
    u_port.give(32);
    window_start();
    end_cycle = 60000;
    until_core_cycle(end_cycle);

    rate_b = node_rate_of(tenant_word0[1], 1'b0);
    rate_c = node_rate_of(port_word0[1], 1'b0) + node_rate_of(port_word0[1], 1'b1);
    ratio_b = real'(bytes_since(8)) / real'(end_cycle) / rate_b;
    ratio_c = real'(bytes_since(32)) / real'(end_cycle) / rate_c;
    $display("MEASURE tenant 0 sends %0d bytes, tenant 1 %0d of %0.0f, VP 1 %0d of %0.0f", bytes_since(0),
             bytes_since(8), rate_b * end_cycle, bytes_since(32), rate_c * end_cycle);
    report_case(ratio_b >= 0.96 && ratio_b <= 1.02 && ratio_c >= 0.97 && ratio_c <= 1.02, $sformatf(
        "tenant at %0.4f B a cycle beside a busy sibling delivers %0.3f of its rate (0.96 to 1.02), VP at %0.4f + %0.4f delivers %0.3f (0.97 to 1.02)",
        rate_b, ratio_b, node_rate_of(port_word0[1], 1'b0), node_rate_of(port_word0[1], 1'b1), ratio_c));
  endtask

  // CASE 3: LONG FRAMES WHOSE CORRECTION MEETS A PASS OF THE SAME GROUP
  // Queue 0 (X), tenant 4 (Y) and VP 2 (Z) are each held to 8 B a cycle and send 9,018-byte frames, 7,500 bytes
  // over NOMINAL, while 64-byte traffic on their siblings keeps passes on the same queue group and VP running in
  // almost every cycle, so that corrections land between the read and the compare of later passes. Each has a high
  // weight, so that only its rate holds it back. All buckets are empty at cycle 0 and every node is backlogged, so a
  // node picks only while its tokens are positive, and one pick then drives them below zero until the 7,500-byte
  // correction lands. What it sends by cycle t is therefore at most rate * t plus the frame picked on the last
  // positive tokens; two frames (18,036 bytes) are allowed. A lost correction gives 7,500 bytes more.
  task automatic run_long_correction();
    longint end_cycle;
    longint unsigned sent [3];
    real limits [3];
    real rates [3];
    bit passed;
    set_port(0, 120.0, 63, 0.0, 1, 256);
    set_tenant(0, 120.0, 63, 0.0, 1, 256);
    set_queue(0, 8.0, 72000, 16);
    for (int q = 1; q < 8; q++)
      set_queue(q, 40.0, 166400, 256);
    set_port(1, 120.0, 63, 0.0, 1, 256);
    set_tenant(4, 8.0, 17, 0.0, 1, 16);
    set_queue(32, 40.0, 166400, 256);
    for (int t = 5; t < 8; t++) begin
      set_tenant(t, 120.0, 63, 0.0, 1, 128);
      set_queue(8 * t, 40.0, 166400, 256);
    end
    set_port(2, 8.0, 9, 0.0, 1, 16);
    set_tenant(8, 120.0, 63, 0.0, 1, 256);
    set_queue(64, 40.0, 166400, 256);
    program_rates();
    start_clean();
    keep_queues_full(0, 0, 9018, 9018);
    keep_queues_full(1, 7, 64, 64);
    keep_queues_full(32, 32, 9018, 9018);
    for (int t = 5; t < 8; t++)
      keep_queues_full(8 * t, 8 * t, 64, 64);
    keep_queues_full(64, 64, 9018, 9018);
    u_port.give(48);
    window_start();
    end_cycle = 40000;
    until_core_cycle(end_cycle);

    sent[0] = bytes_since(0);
    sent[1] = bytes_since(32);
    sent[2] = bytes_since(64);
    rates[0] = queue_rate_of(0);
    rates[1] = node_rate_of(tenant_word0[4], 1'b0);
    rates[2] = node_rate_of(port_word0[2], 1'b0);
    passed = 1'b1;
    foreach (sent[i]) begin
      limits[i] = rates[i] * real'(end_cycle) + 2.0 * 9018.0;
      passed &= real'(sent[i]) <= limits[i];
      if (real'(sent[i]) < 0.9 * rates[i] * real'(end_cycle))
        note($sformatf("node %0d of the three sends only %0d bytes, under 0.9 of its rate", i, sent[i]));
    end
    $display("MEASURE siblings send %0d bytes beside queue 0 and %0d beside tenant 4", bytes_of(1, 7),
             bytes_since(40) + bytes_since(48) + bytes_since(56));
    report_case(passed, $sformatf(
        "bytes sent in %0d cycles against rate * t + 18,036: queue %0d of %0.0f, tenant %0d of %0.0f, VP %0d of %0.0f",
        end_cycle, sent[0], limits[0], sent[1], limits[1], sent[2], limits[2]));
  endtask

  // CASE 4: AN ACCESS RAISED RIGHT AFTER A REGISTER-DOMAIN RESET
  // Read A of a queue rate word waits for a service slot behind the activation storm. Once the core has copied it
  // (two reg_clk cycles after the request rose), reg_rst_n is pulsed for five reg_clk cycles and access B is
  // submitted at once, so that its request rises as soon as the port leaves reset. The storm stops 200 core cycles
  // later, which lets A finish after B's request is up. B must be performed and acknowledged as itself: a write is
  // read back, and a read returns its own data.
  task automatic run_reset_between_accesses();
    logic [31:0] word;
    logic [31:0] expected [3];
    logic [31:0] found [3];
    int unsigned edges;
    int unsigned storm_read;
    bit timed_out;
    bit passed;
    storm_config();
    program_rates();
    start_clean();
    u_port.give(48);
    storm_on = 1'b1;
    cycles(2000);
    timed_access(1'b0, 16'h4000 + 16'(8 * 8), 32'd0, 400, word, storm_read, timed_out);
    $display("MEASURE a rate read under the storm takes %0d reg_clk cycles%s", storm_read, suffix(timed_out,
             ", after the storm was stopped"));
    storm_on = 1'b1;
    cycles(1000);

    expected[0] = 32'd5;
    expected[1] = 32'h4F47_0001;
    expected[2] = 32'h0000_0123;
    for (int round = 0; round < 3; round++) begin
      logic [31:0] data_a;
      fork
        read_reg(16'h4000 + 16'(8 * 8), data_a);
      join_none
      while (!u_register.requesting())
        @(negedge clk);
      repeat (2) @(posedge reg_clk);
      register_reset();
      fork
        begin
          cycles(200);
          storm_on = 1'b0;
        end
      join_none
      case (round)
        0: begin
          write_reg(SWEEP_INTERVAL, expected[0]);
          while (storm_on)
            @(negedge clk);
          read_reg(SWEEP_INTERVAL, found[0]);
          write_reg(SWEEP_INTERVAL, 32'd0);
        end
        1: begin
          read_reg(ID, found[1]);
          while (storm_on)
            @(negedge clk);
        end
        default: begin
          write_reg(16'h4004 + 16'(8 * 16), expected[2]);
          while (storm_on)
            @(negedge clk);
          read_reg(16'h4004 + 16'(8 * 16), found[2]);
        end
      endcase
      if (found[round] !== expected[round])
        fail($sformatf("access B of round %0d after the register-domain reset gives %h, expected %h", round,
                       found[round], expected[round]));
      storm_on = 1'b1;
      cycles(1000);
    end
    storm_on = 1'b0;
    report_case(found[0] === expected[0] && found[1] === expected[1] && found[2] === expected[2], $sformatf(
        "write SWEEP_INTERVAL reads back %h (%h), read ID gives %h (%h), rate write reads back %h (%h)",
        found[0], expected[0], found[1], expected[1], found[2], expected[2]));
  endtask

  // CASE 5: A SLOW QUEUE WITH SMALL FRAMES
  // Queue 800 (group 100) at 0.147 B a cycle, 1 Gb/s, with a depth of 31 units (1,984 bytes), is the only active
  // queue of its tenant and is backlogged with 64-byte frames. The activation storm fills the service slots, and
  // queue 8g + 1 of each of its 32 groups is held to 0.5 B a cycle with 1,518-byte frames, so that those groups
  // are flagged nearly all the time and the sweep reaches group 100 only every several hundred cycles.
  // After each refill the queue sends what it was given in 64-byte frames, each charged 1,518 bytes and refunded
  // 1,454, and stops within 64 bytes of zero tokens. The bytes granted from the start of one burst to the start of
  // a later one therefore equal the refills in between to within 64 bytes and the rate of a few cycles of pick
  // delay, under 2% over ten bursts. At least 0.97 of the rate is required.
  task automatic run_refund_ready();
    longint starts [$];
    longint unsigned bytes_between;
    longint first;
    longint last;
    real rate;
    real ratio;
    storm_config();
    for (int g = 0; g < 32; g++) begin
      set_queue(8 * g + 1, 0.5, 5632, 256);
      u_queues.set_length(8 * g + 1, 1518, 1518);
    end
    set_queue(800, 0.147, 1970, 256);
    set_tenant(100, 40.0, 63, 0.0, 1, 256);
    set_port(25, 60.0, 63, 0.0, 1, 256);
    program_rates();
    start_clean();
    for (int g = 0; g < 32; g++)
      u_queues.keep_full(8 * g + 1);
    keep_queues_full(800, 800, 64, 64);
    watched_queue = 800;
    u_port.give(48);
    storm_on = 1'b1;
    until_core_cycle(40000);
    storm_on = 1'b0;

    // a grant more than 150 cycles after the one before starts a burst
    for (int i = 0; i < watched_grants.size(); i++)
      if (i == 0 || watched_grants[i] - watched_grants[i - 1] > 150)
        starts.push_back(watched_grants[i]);
    rate = queue_rate_of(800);
    if (starts.size() < 12) begin
      report_case(1'b0, $sformatf("only %0d bursts of queue 800 in 40,000 cycles, %0d grants", starts.size(),
                                  watched_grants.size()));
      return;
    end
    first = starts[1];
    last = starts[starts.size() - 1];
    bytes_between = 0;
    foreach (watched_grants[i])
      if (watched_grants[i] >= first && watched_grants[i] < last)
        bytes_between += 64;
    ratio = real'(bytes_between) / (real'(last - first) * rate);
    $display("MEASURE queue 800: %0d grants in %0d bursts, %0d bytes from cycle %0d to %0d", watched_grants.size(),
             starts.size(), bytes_between, first, last);
    report_case(ratio >= 0.97, $sformatf(
        "queue at %0.4f B a cycle with 64-byte frames delivers %0.3f of its rate (at least 0.97) over %0d refills",
        rate, ratio, starts.size() - 2));
  endtask

  // CASE 6: REGISTER WRITES UNDER SUSTAINED ACTIVATIONS
  // Eight writes to a queue rate word, each two service slots, while the activation storm keeps an activation
  // waiting in every service slot. The bound, counted from the reg_clk edge that raises reg_req to the edge at
  // which the requester sees reg_ack, follows from a register access that has waited four service slots taking
  // the next slot not reserved for the sweep, so that it is granted in its fifth or sixth service slot:
  // * reg_req is sampled at the next edge, which raises the request into the core: 1 reg_clk cycle;
  // * two clk flip-flops see it in at most 3 core cycles, it is accepted, the next cycle performs it and the
  //   service request rises at the edge after that: 2 cycles;
  // * the first slot comes within 3 cycles and the sixth 20 cycles later, for the read and again for the write,
  //   whose request rises 4 cycles after the first slot: 23 + 4 + 23 cycles;
  // * reg_ack's source rises at the edge after the write slot: 1 cycle;
  // so 56 core cycles (65.9 ns) after the request rose into the core. Two reg_clk flip-flops then take up to
  // 20 ns, reg_ack rises at the next edge and the requester sees it at the one after: 1 + 9 + 1 = 11 reg_clk
  // cycles, and 12 are allowed. A write with no activation waiting takes 7.
  task automatic run_register_starvation();
    logic [31:0] word;
    int unsigned edges;
    int unsigned slowest;
    int unsigned total;
    int unsigned done;
    bit timed_out;
    bit passed;
    storm_config();
    program_rates();
    start_clean();
    u_port.give(48);
    timed_access(1'b1, 16'h4000 + 16'(8 * 8), queue_word0[8], 2000, word, edges, timed_out);
    $display("MEASURE a rate write with no activation waiting takes %0d reg_clk cycles", edges);

    storm_on = 1'b1;
    cycles(2000);
    slowest = 0;
    total = 0;
    done = 0;
    timed_out = 1'b0;
    for (int i = 0; i < 8 && !timed_out; i++) begin
      timed_access(1'b1, 16'h4000 + 16'(8 * 8), queue_word0[8], 300, word, edges, timed_out);
      $display("MEASURE rate write %0d under the storm: %0d reg_clk cycles%s", i, edges, suffix(timed_out,
               ", after the storm was stopped at 300"));
      if (edges > slowest)
        slowest = edges;
      total += edges;
      done++;
      cycles(100);
    end
    storm_on = 1'b0;
    passed = !timed_out && slowest <= 12;
    report_case(passed, $sformatf("%0d rate writes under sustained activations: slowest %0d reg_clk cycles, mean %0.1f (at most 12)%s",
                                  done, slowest, real'(total) / real'(done),
                                  suffix(timed_out, ", one not acknowledged within 300")));
  endtask

  // NODE STATE READ-BACK
  // Each half is a read of its own, so the node must have no pick in flight.
  task automatic read_queue_state(int q, output int tokens, output int finish);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(16'h8000 + 16'(8 * q), low);
    read_reg(16'h8004 + 16'(8 * q), high);
    tokens = int'($signed(low[25:0]));
    finish = int'({high[15:0], low[31:26]});
  endtask

  task automatic read_tenant_state(int t, output int committed, output int finish);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(16'hA000 + 16'(8 * t), low);
    read_reg(16'hA004 + 16'(8 * t), high);
    committed = int'($signed(low[12:0]));
    finish = int'({high[13:0], low[31:26]});
  endtask

  task automatic read_port_state(int v, output int committed, output int finish);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] word_b;
    read_reg(16'hA400 + 16'(16 * v), low);
    read_reg(16'hA404 + 16'(16 * v), high);
    read_reg(16'hA408 + 16'(16 * v), word_b);
    committed = int'($signed(low[18:0]));
    finish = int'({word_b[13:0], high[13:6]});
  endtask

  function automatic int increase_of(int length, int weight, int limit);
    longint product;
    product = (longint'(length) * weight) >> 8;
    return product > limit ? limit : int'(product);
  endfunction

  // CASE 7: BUSY NODES THAT ALWAYS HAVE A PICK IN FLIGHT
  // VP 3, its tenant 12 and the eight queues of tenant 12 have every bucket at its largest rate (127.5 + 127.5 B a
  // cycle, 128 B a cycle for a queue) and carry 64-byte frames with up to 250 credits. Full rate needs 0.75 * 64 =
  // 48 B a cycle and keeps about 22 picks in flight, so the VP and most of the queues are cached all the time and
  // only the sweep's steps refill them. After 2,000 cycles every one of eight windows of 1,000 cycles must carry
  // 750 grants. At the report's VP rate of 50 B a cycle the bucket starts empty and gains 2 B a cycle, so windows
  // stay short of 750 long after 2,000 cycles even with the refill, and the case uses the rates that leave margin.
  task automatic run_cached_refill();
    int counts [8];
    int worst;
    int total;
    bit passed;
    set_port(3, 127.5, 63, 127.5, 63, 256);
    set_tenant(12, 127.5, 63, 127.5, 63, 256);
    for (int q = 96; q < 104; q++)
      set_queue(q, 127.96875, 262080, 256);
    program_rates();
    start_clean();
    keep_queues_full(96, 103, 64, 64);
    u_port.give(250);
    cycles(2000);
    worst = 1000;
    total = 0;
    passed = 1'b1;
    foreach (counts[w]) begin
      window_start();
      cycles(1000);
      counts[w] = 0;
      for (int q = 96; q < 104; q++)
        counts[w] += int'(grants_since(q));
      $display("MEASURE window %0d: %0d grants", w, counts[w]);
      total += counts[w];
      if (counts[w] < worst)
        worst = counts[w];
      passed &= counts[w] >= 750;
    end
    report_case(passed, $sformatf(
        "grants in eight windows of 1,000 cycles through a VP and queues that stay cached: fewest %0d, mean %0.1f (750 in each)",
        worst, real'(total) / 8.0));
  endtask

  // CASE 8: ACTIVATIONS ON ONE GROUP AGAINST THE SWEEP
  // Queue 320 (group 40) has a rate of 128 B a cycle and a depth of 0, so while it is active its bucket is short
  // and the flag of group 40 stays set. Tenant 100 (VP 25) commits 20 B a cycle with a CBS of 83,968 bytes, inside
  // the depth rule, and its eight queues send 1,518-byte frames with 64 credits. From cycle 1,000 the intake is kept
  // full with activations and deactivations of queues 321 to 327 in turn, all in group 40. Every requesting sweep
  // takes a step by its reserved slot, so the flagged groups of tenant 100 are stepped within a few hundred cycles,
  // and the tenant must deliver at least 0.95 of its rate from cycle 2,000 to 12,000, which allows for 2,500 cycles
  // of refill owed at the end of the window.
  bit group_storm_on = 1'b0;
  int group_storm_next = 0;

  initial forever begin
    @(negedge clk);
    while (group_storm_on && u_queues.commands.size() < 8) begin
      u_queues.send_raw(activation_word(321 + group_storm_next / 2, group_storm_next % 2 == 0));
      group_storm_next = (group_storm_next + 1) % 14;
    end
  end

  task automatic run_group_storm();
    real rate;
    real ratio;
    set_queue(320, 127.96875, 0, 256);
    for (int q = 800; q < 808; q++) begin
      set_queue(q, 8.0, 72000, 256);
      u_queues.set_length(q, 1518, 1518);
    end
    set_tenant(100, 20.0, 41, 0.0, 1, 256);
    set_port(25, 60.0, 63, 0.0, 1, 256);
    program_rates();
    start_clean();
    u_queues.add(320, 1);
    for (int q = 800; q < 808; q++)
      u_queues.keep_full(q);
    u_port.give(64);
    until_core_cycle(1000);
    group_storm_on = 1'b1;
    until_core_cycle(2000);
    window_start();
    until_core_cycle(12000);
    group_storm_on = 1'b0;
    rate = node_rate_of(tenant_word0[100], 1'b0);
    ratio = real'(bytes_of(800, 807)) / 10000.0 / rate;
    $display("MEASURE tenant 100 sends %0d bytes in 10,000 cycles, %0d activation words sent", bytes_of(800, 807),
             u_queues.commands_sent);
    report_case(ratio >= 0.95, $sformatf(
        "tenant at %0.1f B a cycle beside an activation storm on one group delivers %0.3f of its rate (at least 0.95)",
        rate, ratio));
  endtask

  // CASE 9: A CORRECTION PREPARED IN THE CYCLE AFTER A NOMINAL WRITE
  // Queue 200 (tenant 25, VP 6) holds one pick with CTRL.ENABLE at 0 and its 1,715-byte feedback held back. NOMINAL
  // is written from 1,518 to 248, and the feedback is put on the pins in the perform cycle P, which the bench finds
  // as the interface states it: P begins at the third clk edge after the reg_clk edge at which xreq rises. The
  // correction is then prepared in P + 1 and must use 248 for the token charges and the finish increments alike.
  // The rates are switched off before the pick, so the tokens read back change by the pick and the correction only.
  // A P + 1 that is a service slot delays the correction, and the attempt is repeated from NOMINAL 1,518.
  localparam int CORRECTED_LENGTH = 1715;
  localparam int NEW_NOMINAL = 248;

  task automatic timed_nominal_write(output bit aligned);
    realtime raised;
    int edges;
    longint perform;
    aligned = 1'b0;
    fork
      write_reg(NOMINAL, 32'(NEW_NOMINAL));
      begin
        @(posedge reg_req);
        @(posedge reg_clk);
        raised = $realtime;
        edges = 0;
        while (edges < 2) begin
          @(posedge clk);
          if ($realtime > raised)
            edges++;
        end
        @(negedge clk);
        perform = core_now() + 1;
        if ((perform + 1) % 4 != 3) begin
          u_fetch.held = 1'b0;
          aligned = 1'b1;
        end
      end
    join
  endtask

  task automatic run_nominal_correction();
    int q_tokens [2];
    int q_finish [2];
    int t_tokens [2];
    int t_finish [2];
    int v_tokens [2];
    int v_finish [2];
    int expected [6];
    int iwq;
    int iwt;
    int iwv;
    bit aligned;
    bit passed;
    iwq = 300;
    iwt = 200;
    iwv = 400;
    set_queue(200, 8.0, 72000, iwq);
    set_tenant(25, 16.0, 40, 0.0, 1, iwt);
    set_port(6, 48.0, 56, 0.0, 1, iwv);
    program_rates();
    start_clean();
    u_queues.set_length(200, CORRECTED_LENGTH, CORRECTED_LENGTH);
    u_queues.keep_full(200);
    write_reg(CTRL, 32'd0);
    cycles(3000);
    write_reg(16'h4000 + 16'(8 * 200), {queue_word0[200][31:12], 12'd0});
    write_reg(16'h6000 + 16'(8 * 25), 32'd0);
    write_reg(16'h6400 + 16'(8 * 6), 32'd0);
    u_port.returning = 1'b0;
    aligned = 1'b0;
    for (int attempt = 0; attempt < 6 && !aligned; attempt++) begin
      write_reg(NOMINAL, 32'd1518);
      cycles(50 + 7 * attempt);
      read_queue_state(200, q_tokens[0], q_finish[0]);
      read_tenant_state(25, t_tokens[0], t_finish[0]);
      read_port_state(6, v_tokens[0], v_finish[0]);
      u_fetch.held = 1'b1;
      write_reg(CTRL, 32'd1);
      u_port.give(1);
      while (u_fetch.pending() == 0)
        @(negedge clk);
      write_reg(CTRL, 32'd0);
      cycles(60);
      timed_nominal_write(aligned);
      u_fetch.held = 1'b0;
      if (!aligned)
        note($sformatf("attempt %0d: the cycle after P is a service slot, so the attempt is repeated", attempt));
      cycles(100);
    end
    read_queue_state(200, q_tokens[1], q_finish[1]);
    read_tenant_state(25, t_tokens[1], t_finish[1]);
    read_port_state(6, v_tokens[1], v_finish[1]);

    // the pick charges 1,518 and the correction uses 248
    expected[0] = q_tokens[0] - 1518 * 128 + (NEW_NOMINAL - CORRECTED_LENGTH) * 128;
    expected[1] = (q_finish[0] + increase_of(1518, iwq, 65535) + increase_of(CORRECTED_LENGTH, iwq, 65535) -
                   increase_of(NEW_NOMINAL, iwq, 65535)) & 32'h3F_FFFF;
    expected[2] = t_tokens[0] - (1518 + 16) / 32 + (NEW_NOMINAL + 16) / 32 - (CORRECTED_LENGTH + 16) / 32;
    expected[3] = (t_finish[0] + increase_of(1518, iwt, 16383) + increase_of(CORRECTED_LENGTH, iwt, 16383) -
                   increase_of(NEW_NOMINAL, iwt, 16383)) & 32'hF_FFFF;
    expected[4] = v_tokens[0] - 1518 + NEW_NOMINAL - CORRECTED_LENGTH;
    expected[5] = (v_finish[0] + increase_of(1518, iwv, 65535) + increase_of(CORRECTED_LENGTH, iwv, 65535) -
                   increase_of(NEW_NOMINAL, iwv, 65535)) & 32'h3F_FFFF;
    $display("MEASURE queue tokens %0d finish %h, tenant tokens %0d finish %h, VP tokens %0d finish %h before",
             q_tokens[0], q_finish[0], t_tokens[0], t_finish[0], v_tokens[0], v_finish[0]);
    passed = aligned && q_tokens[1] == expected[0] && q_finish[1] == expected[1] && t_tokens[1] == expected[2] &&
             t_finish[1] == expected[3] && v_tokens[1] == expected[4] && v_finish[1] == expected[5];
    report_case(passed, $sformatf(
        "%scorrection in P + 1: queue tokens %0d (%0d) finish %h (%h), tenant tokens %0d (%0d) finish %h (%h), VP tokens %0d (%0d) finish %h (%h)",
        suffix(!aligned, "no attempt reached a "), q_tokens[1], expected[0], q_finish[1], expected[1], t_tokens[1],
        expected[2], t_finish[1], expected[3], v_tokens[1], expected[4], v_finish[1], expected[5]));
  endtask

  // CASE 10: QUEUE FINISH TIMES WITHOUT A TOTAL ORDER
  // Queues 217, 218 and 220 (slots 1, 2 and 4 of group 27) are active with inverse weights of 4,095, NOMINAL is 64
  // and every frame is 4,097 bytes, so a pick adds 1,023 to the finish time at its compare and its correction
  // 64,512 more, 65,535 (one step) in all. In each round one queue alone has its rate on and tokens, the grant
  // interface is stalled while k credits make k picks, the rate is switched off and the corrections then land with
  // no compare between them: queue 220 takes 4 steps, 217 takes 16, and 218 takes 10 and then 32. No compare meets
  // a member a quarter of the range or more behind its winner, so none is stale, and 217, 218 and 220 end at
  // 1,048,560, 2,752,470 and 262,140: each precedes the next in a cycle. Queue 219, still at 0, is then activated.
  // The reference V is the scan in slot order: 217 leads, 218 does not precede it, 220 does, so V is 262,140 and
  // 219, whose 0 precedes V, takes it. With the rates on again, the first compare has no member that precedes all
  // others and must grant the lowest eligible slot, queue 217.
  task automatic pile_picks(int q, int picks);
    logic [31:0] status;
    write_reg(16'h4000 + 16'(8 * q), queue_word0[q]);
    cycles(3000);
    u_fetch.stalled = 1'b1;
    u_port.give(picks);
    cycles(2 * picks + 40);
    read_reg(STATUS, status);
    if (status[13:8] != picks)
      fail($sformatf("%0d picks in flight on queue %0d, expected %0d", status[13:8], q, picks));
    write_reg(16'h4000 + 16'(8 * q), {queue_word0[q][31:12], 12'd0});
    u_fetch.stalled = 1'b0;
    cycles(300);
  endtask

  task automatic run_cyclic_order();
    int found [4];
    int expected [4];
    int tokens;
    int first_grant;
    int queues [4];
    bit passed;
    queues = '{217, 218, 220, 219};
    expected = '{16 * 65535, 42 * 65535, 4 * 65535, 4 * 65535};
    foreach (queues[i])
      set_queue(queues[i], 127.96875, 4096, 4095);
    set_tenant(27, 127.5, 63, 127.5, 63, 256);
    set_port(6, 127.5, 63, 127.5, 63, 256);
    program_rates();
    for (int i = 0; i < 4; i++)
      write_reg(16'h4000 + 16'(8 * queues[i]), {queue_word0[queues[i]][31:12], 12'd0});
    start_clean(64);
    u_port.returning = 1'b0;
    for (int i = 0; i < 3; i++) begin
      u_queues.set_length(queues[i], 4097, 4097);
      u_queues.keep_full(queues[i]);
    end
    cycles(500);
    pile_picks(220, 4);
    pile_picks(217, 16);
    pile_picks(218, 10);
    pile_picks(218, 32);
    for (int i = 0; i < 3; i++)
      read_queue_state(queues[i], tokens, found[i]);
    u_queues.add(219, 1);
    cycles(200);
    read_queue_state(219, tokens, found[3]);
    $display("MEASURE finish times of queues 217, 218, 220: %0d %0d %0d, of queue 219 after its activation %0d",
             found[0], found[1], found[2], found[3]);

    for (int i = 0; i < 3; i++)
      write_reg(16'h4000 + 16'(8 * queues[i]), queue_word0[queues[i]]);
    cycles(3000);
    watched_queue = -1;
    first_grant = -1;
    u_port.give(1);
    for (int wait_cycles = 0; wait_cycles < 100 && first_grant < 0; wait_cycles++) begin
      @(negedge clk);
      if (gnt_valid === 1'b1)
        first_grant = int'(gnt_queue);
    end
    passed = first_grant == 217;
    foreach (found[i])
      passed &= found[i] == expected[i];
    report_case(passed, $sformatf(
        "finish times of queues 217, 218, 220 %0d %0d %0d (%0d %0d %0d), queue 219 restamped to %0d (%0d), first grant queue %0d (217)",
        found[0], found[1], found[2], expected[0], expected[1], expected[2], found[3], expected[3], first_grant));
  endtask

  // CASE 11: A VP RATE JUST ABOVE THE TRAFFIC
  // VP 3 commits 50 B a cycle (CBS 63, EIR 0, EBS 1), tenant 12 30 + 30 B a cycle (CBS and EBS 63) and its eight
  // queues 10 B a cycle each with a depth of 89,600 bytes, all inside the depth rule. 64-byte frames need 48 B a
  // cycle at full rate, so the VP is the slowest bucket on the path and no rate is below the traffic. Feedback comes
  // 0 to 16 cycles after each transfer.
  // The core reset leaves every bucket empty, and each pick in flight holds NOMINAL - 64 = 1,454 bytes of the VP
  // bucket until its correction. Full rate keeps about 22 picks in flight, so the VP must first bank about 32,000
  // bytes above what it has sent, from its 50 B a cycle. A block that picks whenever its VP bucket covers one more
  // nominal charge sends about 365 and 676 grants in the first two windows of 1,000 cycles and reaches 750 a window
  // near cycle 2,100, so the windows are counted from cycle 4,000. Each of eight must then carry 750 grants.
  task automatic run_port_margin();
    int counts [8];
    int worst;
    int total;
    bit passed;
    set_port(3, 50.0, 63, 0.0, 1, 256);
    set_tenant(12, 30.0, 63, 30.0, 63, 256);
    for (int q = 96; q < 104; q++)
      set_queue(q, 10.0, 89600, 256);
    program_rates();
    start_clean();
    u_fetch.latency = 0;
    u_fetch.latency_spread = 16;
    keep_queues_full(96, 103, 64, 64);
    u_port.give(250);
    cycles(4000);
    worst = 1000;
    total = 0;
    passed = 1'b1;
    foreach (counts[w]) begin
      window_start();
      cycles(1000);
      counts[w] = 0;
      for (int q = 96; q < 104; q++)
        counts[w] += int'(grants_since(q));
      $display("MEASURE window %0d: %0d grants", w, counts[w]);
      total += counts[w];
      if (counts[w] < worst)
        worst = counts[w];
      passed &= counts[w] >= 750;
    end
    report_case(passed, $sformatf(
        "windows of 1,000 cycles from cycle 4,000 with the VP at 50 B a cycle: fewest %0d, mean %0.1f grants (750 in each)",
        worst, real'(total) / 8.0));
  endtask

  // CASE 12: VP KEYS WITHOUT A TOTAL ORDER AT THE ROOT
  // The root's version of case 10. Queues 0, 128 and 256 are the only queues of VPs 0, 4 and 8, one in each of
  // three root groups, and the VPs have an inverse weight of 1,023. NOMINAL is 64 and every frame is 16,400 bytes,
  // so a pick adds kinc = 255 to the key and its correction 65,280 more, 65,535 (one step) in all. The rounds of
  // piled picks are those of case 10: VP 8 takes 4 steps, VP 0 takes 16, and VP 4 takes 10 and then 32. Marks
  // only test VPs that are not candidates, and no pick of a round meets another VP a quarter of the range behind
  // its key, so none is stale, and VPs 0, 4 and 8 end at 1,048,560, 2,752,470 and 262,140. VP 0 precedes VP 4,
  // VP 4 precedes VP 8 and VP 8 precedes VP 0. With the rates on again all three are committed candidates, each
  // leads its group, no leader wins against both others, and the root must pick the lowest-numbered candidate,
  // VP 0, so the first grant is queue 0.
  // A VP bucket of 258,048 bytes takes 32 such frames down to its limit of -262,144, which the rate of 127.5 B a
  // cycle refills in about 2,100 cycles, so the last wait is 6,000 cycles.
  function automatic bit key_precedes(int a, int b);
    return ((a - b) & 32'h20_0000) != 0;
  endfunction

  task automatic run_root_fallback();
    int found [3];
    int expected [3];
    int committed;
    int queues [3];
    int ports [3];
    logic [31:0] keys [3];
    bit ordered;
    bit passed;
    int first_grant;
    queues = '{0, 128, 256};
    ports = '{0, 4, 8};
    expected = '{16 * 65535, 42 * 65535, 4 * 65535};
    foreach (queues[i]) begin
      set_queue(queues[i], 127.96875, 4096, 256);
      set_tenant(tenant_of(queues[i]), 127.5, 63, 127.5, 63, 256);
      set_port(ports[i], 127.5, 63, 127.5, 63, 1023);
    end
    program_rates();
    foreach (queues[i])
      write_reg(16'h4000 + 16'(8 * queues[i]), {queue_word0[queues[i]][31:12], 12'd0});
    start_clean(64);
    u_port.returning = 1'b0;
    foreach (queues[i]) begin
      u_queues.set_length(queues[i], 16400, 16400);
      u_queues.keep_full(queues[i]);
    end
    cycles(500);
    pile_picks(256, 4);
    pile_picks(0, 16);
    pile_picks(128, 10);
    pile_picks(128, 32);
    foreach (ports[i])
      read_port_state(ports[i], committed, found[i]);

    // rates on, then the keys as the root sees them
    foreach (queues[i])
      write_reg(16'h4000 + 16'(8 * queues[i]), queue_word0[queues[i]]);
    cycles(6000);
    foreach (ports[i])
      read_reg(16'h0280 + 16'(4 * ports[i]), keys[i]);
    $display("MEASURE VP finish times of VPs 0, 4, 8: %0d %0d %0d, keys %h %h %h", found[0], found[1], found[2],
             keys[0], keys[1], keys[2]);

    // A member that wins against both others would be picked by every rule.
    ordered = 1'b0;
    for (int i = 0; i < 3; i++) begin
      bit wins;
      wins = 1'b1;
      for (int k = 0; k < 3; k++)
        if (k != i)
          wins &= k < i ? key_precedes(int'(keys[i][21:0]), int'(keys[k][21:0]))
                        : !key_precedes(int'(keys[k][21:0]), int'(keys[i][21:0]));
      ordered |= wins;
    end

    first_grant = -1;
    u_port.give(1);
    for (int wait_cycles = 0; wait_cycles < 100 && first_grant < 0; wait_cycles++) begin
      @(negedge clk);
      if (gnt_valid === 1'b1)
        first_grant = int'(gnt_queue);
    end
    passed = first_grant == 0 && !ordered;
    foreach (found[i])
      passed &= found[i] == expected[i] && keys[i][24:22] == 3'b110 && int'(keys[i][21:0]) == expected[i];
    report_case(passed, $sformatf(
        "finish times of VPs 0, 4, 8 %0d %0d %0d (%0d %0d %0d), keys %h %h %h (ready, committed), %s, first grant queue %0d (0)",
        found[0], found[1], found[2], expected[0], expected[1], expected[2], keys[0], keys[1], keys[2],
        ordered ? "ordered" : "no key wins against both others", first_grant));
  endtask

  // CASE 13: THE ROOT'S FALLBACK PAST THE LEADER OF GROUP 0
  // Case 12 with VP 3 beside VP 0 in root group 0. Queues 0, 96, 128 and 256 are the only queues of VPs 0, 3, 4 and
  // 8, and VPs 1 and 2 have none, so VPs 0 and 3 are the only candidates of group 0. The rounds of case 12 are kept,
  // and VP 3 takes 15 steps in a round of its own after VP 8's, so that VP 3 ends at 983,025, one step before VP 0.
  // VP 3 then precedes VP 0 and leads group 0, and the leaders VP 3, VP 4 and VP 8 precede each other in a cycle.
  // No leader wins, so the root must pick the lowest-numbered candidate, VP 0, and not VP 3, which leads group 0.
  // A third candidate in group 0 would sit between VPs 0 and 3 and hide VP 3 from that choice, so the cycle runs
  // through three groups. No pick of a round meets another VP a quarter of the range behind its key, so none is
  // stale.
  // Queue 0's rate is switched off before the first credit. Its 4,096 bytes take that pick, and the correction of the
  // 16,400-byte frame leaves it at -12,304 with nothing to refill it, so VP 0 is no longer ready. The second credit
  // finds VPs 3, 4 and 8 in the same cycle, so the root must pick VP 3 and grant queue 96. VP 0, now at 1,114,095,
  // does not trail VP 3's 983,025 and is not marked. Both picks follow from the keys alone, whatever sweep steps run
  // in between.
  task automatic first_grant_within(int limit, output int queue);
    queue = -1;
    u_port.give(1);
    for (int wait_cycles = 0; wait_cycles < limit && queue < 0; wait_cycles++) begin
      @(negedge clk);
      if (gnt_valid === 1'b1)
        queue = int'(gnt_queue);
    end
  endtask

  task automatic run_root_fallback_leader();
    int found [4];
    int expected [4];
    int committed;
    int queues [4];
    int ports [4];
    logic [31:0] keys [4];
    logic [31:0] out_key;
    bit leads;
    bit cycled;
    bit passed;
    int grants [2];
    queues = '{0, 96, 128, 256};
    ports = '{0, 3, 4, 8};
    expected = '{16 * 65535, 15 * 65535, 42 * 65535, 4 * 65535};
    foreach (queues[i]) begin
      set_queue(queues[i], 127.96875, 4096, 256);
      set_tenant(tenant_of(queues[i]), 127.5, 63, 127.5, 63, 256);
      set_port(ports[i], 127.5, 63, 127.5, 63, 1023);
    end
    program_rates();
    foreach (queues[i])
      write_reg(16'h4000 + 16'(8 * queues[i]), {queue_word0[queues[i]][31:12], 12'd0});
    start_clean(64);
    u_port.returning = 1'b0;
    foreach (queues[i]) begin
      u_queues.set_length(queues[i], 16400, 16400);
      u_queues.keep_full(queues[i]);
    end
    cycles(500);
    pile_picks(256, 4);
    pile_picks(96, 15);
    pile_picks(0, 16);
    pile_picks(128, 10);
    pile_picks(128, 32);
    foreach (ports[i])
      read_port_state(ports[i], committed, found[i]);

    // rates on, then the keys as the root sees them
    foreach (queues[i])
      write_reg(16'h4000 + 16'(8 * queues[i]), queue_word0[queues[i]]);
    cycles(6000);
    foreach (ports[i])
      read_reg(16'h0280 + 16'(4 * ports[i]), keys[i]);
    $display("MEASURE VP finish times of VPs 0, 3, 4, 8: %0d %0d %0d %0d, keys %h %h %h %h", found[0], found[1],
             found[2], found[3], keys[0], keys[1], keys[2], keys[3]);

    // VP 3 leads group 0, and each of the three leaders is preceded by another
    leads = key_precedes(int'(keys[1][21:0]), int'(keys[0][21:0]));
    cycled = key_precedes(int'(keys[1][21:0]), int'(keys[2][21:0]))
             && key_precedes(int'(keys[2][21:0]), int'(keys[3][21:0]))
             && key_precedes(int'(keys[3][21:0]), int'(keys[1][21:0]));

    write_reg(16'h4000, {queue_word0[0][31:12], 12'd0});
    first_grant_within(100, grants[0]);
    cycles(2000);
    read_reg(16'h0280, out_key);
    $display("MEASURE VP 0 key %h after its pick", out_key);
    first_grant_within(100, grants[1]);

    passed = grants[0] == 0 && grants[1] == 96 && leads && cycled;
    passed &= out_key[24:22] == 3'b010 && int'(out_key[21:0]) == 17 * 65535;
    foreach (found[i])
      passed &= found[i] == expected[i] && keys[i][24:22] == 3'b110 && int'(keys[i][21:0]) == expected[i];
    report_case(passed, $sformatf(
        "finish times of VPs 0, 3, 4, 8 %0d %0d %0d %0d (%0d %0d %0d %0d), keys %h %h %h %h (ready, committed), VP 3 %sleads group 0, the leaders 3, 4, 8 %sform a cycle, VP 0 key %h after its pick (%h), grants queue %0d then %0d (0 then 96)",
        found[0], found[1], found[2], found[3], expected[0], expected[1], expected[2], expected[3],
        keys[0], keys[1], keys[2], keys[3], suffix(!leads, "does not "), suffix(!cycled, "do not "), out_key,
        {7'd0, 3'b010, 22'(17 * 65535)}, grants[0], grants[1]));
  endtask

  // CASE 14: A QUEUE RATE SWITCHED OFF WITH PICKS IN FLIGHT
  // Queue 768 (group 96) is the only busy queue of VP 24 and carries 16,400-byte frames at NOMINAL 64, so the corrections of four
  // picks in flight leave its bucket far below 0. A rate mantissa of 0 turns the bucket off and is never counted as
  // short, so when the rate word is written with mantissa 0 while the picks wait for feedback, their corrections flag
  // nothing, and no sweep step writes group 96 before its round-robin step. Queues 769 and 770 are never picked, so
  // only such a step moves their refill stamps. In a control with the rate left on, the same corrections do flag the
  // group and the stamps move within a few service slots.
  // Queue 896 (group 112, VP 28) then takes the same two windows, with queues 897 and 898 watched. 768 is never
  // eligible again by then, because its rate is off and its bucket below 0.
  // In every window the rate word of an idle queue of another group is written again with the rate it holds, after
  // the tested word and before the release. A write that reached the rate bits of another group would turn the
  // tested queue's bit back on, and the stamps would move.
  // SWEEP_INTERVAL is raised to 42 once the walk has passed group 112 and stands near group 8. Its steps then come
  // 168 cycles apart, and it is back at group 96 only about 15,000 cycles later, long after the four windows.
  task automatic rate_off_stamps(int q, output int stamps [2]);
    logic [31:0] high;
    for (int i = 0; i < 2; i++) begin
      read_reg(16'h8004 + 16'(8 * (q + 1 + i)), high);
      stamps[i] = int'(high[31:16]);
    end
  endtask

  task automatic rate_off_corrections(int q, int other, bit rate_on, output int first [2], output int last [2]);
    logic [31:0] status;
    longint unsigned granted;
    granted = u_queues.grants[q];
    u_fetch.stalled = 1'b1;
    u_port.give(4);
    cycles(48);
    read_reg(STATUS, status);
    if (status[13:8] != 4)
      fail($sformatf("%0d picks in flight on queue %0d, expected 4", status[13:8], q));
    if (!rate_on)
      write_reg(16'h4000 + 16'(8 * q), {queue_word0[q][31:12], 12'd0});
    write_reg(16'h4000 + 16'(8 * other), queue_word0[other]);
    rate_off_stamps(q, first);
    u_fetch.stalled = 1'b0;
    cycles(200);
    rate_off_stamps(q, last);
    if (u_queues.grants[q] - granted != 4)
      fail($sformatf("queue %0d granted %0d times in the window, expected 4", q, u_queues.grants[q] - granted));
  endtask

  task automatic rate_off_queue(int q, int other, output bit control_moved, output bit moved);
    int control_first [2];
    int control_last [2];
    int first [2];
    int last [2];
    rate_off_corrections(q, other, 1'b1, control_first, control_last);
    cycles(2000);
    rate_off_corrections(q, other, 1'b0, first, last);
    $display("MEASURE stamps of queues %0d and %0d: rate on %0d %0d to %0d %0d, rate off %0d %0d to %0d %0d", q + 1,
             q + 2, control_first[0], control_first[1], control_last[0], control_last[1], first[0], first[1],
             last[0], last[1]);
    control_moved = control_first[0] != control_last[0] || control_first[1] != control_last[1];
    moved = first[0] != last[0] || first[1] != last[1];
  endtask

  task automatic run_rate_off();
    bit control_moved [2];
    bit moved [2];
    set_queue(768, 127.96875, 4096, 256);
    set_queue(771, 127.96875, 4096, 256);
    set_tenant(96, 127.5, 63, 127.5, 63, 256);
    set_port(24, 127.5, 63, 127.5, 63, 256);
    set_queue(896, 127.96875, 4096, 256);
    set_tenant(112, 127.5, 63, 127.5, 63, 256);
    set_port(28, 127.5, 63, 127.5, 63, 256);
    program_rates();
    start_clean(64);
    u_port.returning = 1'b0;
    u_queues.set_length(768, 16400, 16400);
    u_queues.keep_full(768);
    cycles(3000);
    write_reg(SWEEP_INTERVAL, 32'd42);
    rate_off_queue(768, 896, control_moved[0], moved[0]);

    u_queues.set_length(896, 16400, 16400);
    u_queues.keep_full(896);
    cycles(500);
    rate_off_queue(896, 771, control_moved[1], moved[1]);

    report_case(control_moved[0] && !moved[0] && control_moved[1] && !moved[1], $sformatf(
        "stamps of queues 769 and 770 %s with the rate on (moved), %s with the rate off (kept), of queues 897 and 898 %s and %s",
        either(control_moved[0], "moved", "kept"), either(moved[0], "moved", "kept"),
        either(control_moved[1], "moved", "kept"), either(moved[1], "moved", "kept")));
  endtask

  // CASES 15 AND 16: A TENANT OR VP RATE SWITCHED OFF WITH PICKS IN FLIGHT
  // The tested node commits 30 B a cycle (CIR mantissa 240, exponent 13) with a CBS of 63 units and has EIR mantissa
  // 0 and an EBS of 1. Every other node on its queue's path runs at the largest rates. NOMINAL is 0, so a pick
  // charges nothing and only the corrections of the 16,400-byte frames empty the bucket: four of them take 65,664
  // bytes from a tenant (513 units of 32 bytes each) and 65,600 from a VP. Traffic with four credits and feedback 0
  // to 16 cycles after each transfer first holds the node at its rate for 6,000 cycles, so that its bucket stays
  // near 0 instead of filling to the CBS. Once the credits are stopped and the node has tokens again, four picks are
  // held in flight in each of two windows, with the rate left on in the first and written with mantissa 0 in the
  // second. With the rate on the corrections leave the bucket short and the sweep steps the node within a few service
  // slots. With the rate off the bucket is never short, so no step may follow until the round-robin walk comes by.
  // In both windows word 0 of an idle node of the same level (tenant 81, VP 29) is then written again with the
  // largest rates it already holds. A write that reached the rate bits of another node would turn the tested node's
  // bit back on.
  // SWEEP_INTERVAL is raised to 42 when the traffic stops, which finds the walk near group 180 in both cases. Its
  // steps then come 168 cycles apart, so it reaches tenant group 148 (VP 20) about 27,000 cycles later, and it steps
  // VP 28 (group 188) once during the drain and next about 32,000 cycles later. Both windows end within 7,000
  // cycles of the raise.
  localparam int RATE_OFF_FRAME = 16400;
  localparam logic [31:0] RATE_OFF_CLEARED = 32'h0000_0D00;   // CIR mantissa 0, exponent 13

  // VP stamp and tgstamp from VP state word B
  task automatic read_port_stamps(int v, output int port_stamp, output int group_stamp);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(16'hA408 + 16'(16 * v), low);
    read_reg(16'hA40C + 16'(16 * v), high);
    port_stamp = int'(low[29:14]);
    group_stamp = int'({high[13:0], low[31:30]});
  endtask

  // a stamp of the given core cycle or later, both modulo 2^16
  function automatic bit stamped_from(int stamp, longint from_cycle);
    return ((stamp - int'(from_cycle)) & 32'hFFFF) < 32'h8000;
  endfunction

  task automatic rate_off_traffic(int q);
    logic [31:0] status;
    start_clean(0);
    u_fetch.latency = 0;
    u_fetch.latency_spread = 16;
    u_queues.set_length(q, RATE_OFF_FRAME, RATE_OFF_FRAME);
    u_queues.keep_full(q);
    u_port.give(4);
    cycles(6000);

    u_port.returning = 1'b0;
    write_reg(SWEEP_INTERVAL, 32'd42);
    do begin
      cycles(100);
      read_reg(STATUS, status);
    end while (!u_port.idle() || status[13:8] != 0 || status[23:16] != 0);
  endtask

  // Four picks held, the rate switched off when asked, and the stamps read before the release and 200 cycles after
  task automatic rate_off_window(int q, int v, logic [15:0] rate_address, logic [15:0] other_address,
                                 logic [31:0] other_word, bit rate_on, output int port_stamps [2],
                                 output int group_stamps [2], output longint released);
    logic [31:0] status;
    u_fetch.stalled = 1'b1;
    u_port.give(4);
    cycles(48);
    read_reg(STATUS, status);
    if (status[13:8] != 4)
      fail($sformatf("%0d picks in flight on queue %0d, expected 4", status[13:8], q));
    if (!rate_on)
      write_reg(rate_address, RATE_OFF_CLEARED);
    write_reg(other_address, other_word);
    read_port_stamps(v, port_stamps[0], group_stamps[0]);
    released = core_now() + 1;
    u_fetch.stalled = 1'b0;
    cycles(200);
    read_port_stamps(v, port_stamps[1], group_stamps[1]);
  endtask

  // CASE 15: TENANT
  // Tenant 80 of VP 20, over queue 640, and then tenant 105 of VP 26, over queue 840, each in a traffic phase of its
  // own. Each tenant's rate-on bits have write logic of their own, so a second tenant is checked as well. Only
  // tenant-group steps refill a tenant, and a step whose refill would leave the short bucket at or below 0 holds it
  // back and writes no tgstamp. The control window therefore starts 3,000 cycles after the last refill, when the
  // refill owed (at least 90,000 bytes) covers the four corrections and the first flagged step writes tgstamp. That
  // leaves the tenant about 30,000 bytes above its tokens before the picks, below the 65,664 bytes of the second
  // window, whose corrections take it below 0 again.
  task automatic rate_off_tenant(int t, output bit control_moved, output bit moved);
    int q;
    int v;
    int port_stamps [2];
    int group_stamps [2];
    int control_port [2];
    int control_group [2];
    int last_refill;
    int port_stamp;
    int owed;                          // cycles since the last refill
    longint released;
    logic [31:0] ready;
    q = 8 * t;
    v = t / 4;
    rate_off_traffic(q);

    // tenant ready again, then 3,000 cycles of refill owed
    do begin
      cycles(100);
      read_reg(16'h0200 + 16'(4 * (t / 32)), ready);
    end while (!ready[t % 32]);
    read_port_stamps(v, port_stamp, last_refill);
    owed = (int'(core_now()) - last_refill) & 32'hFFFF;
    if (owed < 3000)
      cycles(3000 - owed);

    rate_off_window(q, v, 16'h6000 + 16'(8 * t), 16'h6000 + 16'(8 * (t + 1)), tenant_word0[t + 1], 1'b1,
                    control_port, control_group, released);
    rate_off_window(q, v, 16'h6000 + 16'(8 * t), 16'h6000 + 16'(8 * (t + 1)), tenant_word0[t + 1], 1'b0,
                    port_stamps, group_stamps, released);
    $display("MEASURE tgstamp of VP %0d, refilled at %0d: rate on %0d to %0d, rate off %0d to %0d, released at %0d",
             v, last_refill, control_group[0], control_group[1], group_stamps[0], group_stamps[1], 16'(released));
    control_moved = control_group[0] != control_group[1];
    moved = group_stamps[0] != group_stamps[1];
  endtask

  task automatic run_rate_off_tenant();
    bit control_moved [2];
    bit moved [2];
    set_queue(640, 127.96875, 262080, 256);
    set_tenant(80, 30.0, 63, 0.0, 1, 256);
    set_tenant(81, 127.5, 63, 127.5, 63, 256);
    set_port(20, 127.5, 63, 127.5, 63, 256);
    set_queue(840, 127.96875, 262080, 256);
    set_tenant(105, 30.0, 63, 0.0, 1, 256);
    set_tenant(106, 127.5, 63, 127.5, 63, 256);
    set_port(26, 127.5, 63, 127.5, 63, 256);
    program_rates();
    rate_off_tenant(80, control_moved[0], moved[0]);

    stop_traffic(640, 640);
    clear_port();
    rate_off_tenant(105, control_moved[1], moved[1]);

    report_case(control_moved[0] && !moved[0] && control_moved[1] && !moved[1], $sformatf(
        "tgstamp of VP 20 %s with the rate of tenant 80 on (moved), %s with it off (kept), of VP 26 with tenant 105 %s and %s",
        either(control_moved[0], "moved", "kept"), either(moved[0], "moved", "kept"),
        either(control_moved[1], "moved", "kept"), either(moved[1], "moved", "kept")));
  endtask

  // CASE 16: VP
  // VP 28, over tenant 112 and queue 896. A VP pass refills its snapshot from the VP stamp, so each window starts as
  // soon as VP_KEY shows the VP committed and ready again, and its first pick finds a few thousand bytes, which the
  // corrections take below 0. The retire write-back of the VP's cache entry writes the stamp of the window's first
  // pick, so the stamp after the corrections differs from the one before even when no step runs. The check is on
  // the cycle that it names instead: a step after the corrections stamps a cycle after the release, the first pick a
  // cycle before it.
  task automatic wait_port_committed(int v);
    logic [31:0] key;
    do begin
      cycles(100);
      read_reg(16'h0280 + 16'(4 * v), key);
    end while (key[24:22] != 3'b110);
  endtask

  task automatic run_rate_off_port();
    int port_stamps [2];
    int group_stamps [2];
    int control_port [2];
    int control_group [2];
    longint control_released;
    longint released;
    bit control_moved;
    bit moved;
    set_queue(896, 127.96875, 262080, 256);
    set_tenant(112, 127.5, 63, 127.5, 63, 256);
    set_port(28, 30.0, 63, 0.0, 1, 256);
    set_port(29, 127.5, 63, 127.5, 63, 256);
    program_rates();
    rate_off_traffic(896);

    wait_port_committed(28);
    rate_off_window(896, 28, 16'h6400 + 16'(8 * 28), 16'h6400 + 16'(8 * 29), port_word0[29], 1'b1, control_port,
                    control_group, control_released);
    wait_port_committed(28);
    rate_off_window(896, 28, 16'h6400 + 16'(8 * 28), 16'h6400 + 16'(8 * 29), port_word0[29], 1'b0, port_stamps,
                    group_stamps, released);
    $display("MEASURE stamp of VP 28: rate on %0d to %0d, released at %0d, rate off %0d to %0d, released at %0d",
             control_port[0], control_port[1], 16'(control_released), port_stamps[0], port_stamps[1],
             16'(released));

    control_moved = stamped_from(control_port[1], control_released);
    moved = stamped_from(port_stamps[1], released);
    report_case(control_moved && !moved, $sformatf(
        "stamp of VP 28 after the corrections %s the release with the rate on (after), %s it with it off (before)",
        either(control_moved, "after", "before"), either(moved, "after", "before")));
  endtask
