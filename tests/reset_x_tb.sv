// Four-state run of the RTL through both resets, which fails on any unknown one-bit output after a reset acts.

`timescale 1ns/1ps

module reset_x_tb;

  localparam int SETTLE_EDGES = 4;  // two synchronizer stages, the output register and one to spare
  localparam logic [31:0] ID_VALUE = 32'h4F470001;

  real core_period_ns = 1.176;
  real register_period_ns = 10.0;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        act_valid = 1'b0;
  logic        act_ready;
  logic [31:0] act_data = '0;
  logic        crd_valid = 1'b0;
  logic        gnt_valid;
  logic        gnt_ready = 1'b0;
  logic [9:0]  gnt_queue;
  logic        len_valid = 1'b0;
  logic [9:0]  len_queue = '0;
  logic [25:0] len_bytes = '0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  ogma_txs dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .act_valid (act_valid),
    .act_ready (act_ready),
    .act_data  (act_data),
    .crd_valid (crd_valid),
    .gnt_valid (gnt_valid),
    .gnt_ready (gnt_ready),
    .gnt_queue (gnt_queue),
    .len_valid (len_valid),
    .len_queue (len_queue),
    .len_bytes (len_bytes),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2) clk = !clk;
  end

  initial begin
    #(register_period_ns / 4);
    forever #(register_period_ns / 2) reg_clk = !reg_clk;
  end

  // CHECKS
  // Each domain's outputs are judged on every falling edge of its clock once its reset has been seen low for
  // SETTLE_EDGES rising edges, and from then on, through later resets too.
  int core_edges_in_reset = 0;
  int register_edges_in_reset = 0;
  bit core_checked = 1'b0;
  bit register_checked = 1'b0;
  int failures = 0;

  always @(posedge clk) begin
    if (!rst_n && core_edges_in_reset < SETTLE_EDGES)
      core_edges_in_reset++;
    if (core_edges_in_reset == SETTLE_EDGES)
      core_checked <= 1'b1;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n && register_edges_in_reset < SETTLE_EDGES)
      register_edges_in_reset++;
    if (register_edges_in_reset == SETTLE_EDGES)
      register_checked <= 1'b1;
  end

  always @(negedge clk) begin
    if (core_checked && $isunknown({act_ready, gnt_valid})) begin
      if (failures < 20)
        $display("RESET FAIL at %t: act_ready %b, gnt_valid %b", $realtime, act_ready, gnt_valid);
      failures++;
    end
  end

  always @(negedge reg_clk) begin
    if (register_checked && $isunknown(reg_ack)) begin
      if (failures < 20)
        $display("RESET FAIL at %t: reg_ack %b", $realtime, reg_ack);
      failures++;
    end
  end

  // STIMULUS
  task automatic read_id();
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= 16'h0000;
    for (int edge_count = 0; edge_count < 40 && reg_ack !== 1'b1; edge_count++)
      @(posedge reg_clk);
    if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE) begin
      $display("RESET FAIL at %t: ID read gave ack %b, data %h", $realtime, reg_ack, reg_rdata);
      failures++;
    end
    reg_req <= 1'b0;
    for (int edge_count = 0; edge_count < 40 && reg_ack !== 1'b0; edge_count++)
      @(posedge reg_clk);
  endtask

  task automatic credits(int count);
    repeat (count) begin
      @(posedge clk);
      crd_valid <= 1'b1;
    end
    @(posedge clk);
    crd_valid <= 1'b0;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Both resets from power-up, the register side released first
    core_cycles(20);
    reg_rst_n <= 1'b1;
    core_cycles(20);
    rst_n <= 1'b1;
    core_cycles(200);

    // Idle traffic after the walk
    gnt_ready <= 1'b1;
    credits(8);
    read_id();
    core_cycles(50);

    // Core reset alone, then a credit in the first cycle after it ends
    rst_n <= 1'b0;
    core_cycles(10);
    rst_n <= 1'b1;
    credits(1);
    core_cycles(200);
    read_id();

    // Register reset alone, then a request in the first reg_clk cycle after it ends
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (4) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    read_id();
    core_cycles(50);

    if (!core_checked || !register_checked) begin
      $display("RESET FAIL: a domain was never checked");
      failures++;
    end
    if (failures == 0) begin
      $display("RESET PASS");
    end
    else begin
      $error("RESET FAIL: %0d faults", failures);
    end
    $finish;
  end

endmodule
