`timescale 1ns/1ps

module tb;
  import ogma_tb_pkg::*;

  // CLOCKS
  real             period_ns = 1.176;
  logic            clk = 1'b0;
  logic            reg_clk = 1'b0;
  longint unsigned cycle = 0;          // rising clk edges so far

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // PINS
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        act_valid;
  logic        act_ready;
  logic [31:0] act_data;
  logic        crd_valid;
  logic        gnt_valid;
  logic        gnt_ready;
  logic [9:0]  gnt_queue;
  logic        len_valid;
  logic [9:0]  len_queue;
  logic [25:0] len_bytes;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  // DESIGN AND MODEL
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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic        expected_act_ready;
  logic        expected_gnt_valid;
  logic [9:0]  expected_gnt_queue;
  logic        expected_reg_ack;
  logic [31:0] expected_reg_rdata;
  logic [7:0]  expected_scan_out;

  ogma_txs_model model (
    .clk       (clk),
    .rst_n     (rst_n),
    .act_valid (act_valid),
    .act_ready (expected_act_ready),
    .act_data  (act_data),
    .crd_valid (crd_valid),
    .gnt_valid (expected_gnt_valid),
    .gnt_ready (gnt_ready),
    .gnt_queue (expected_gnt_queue),
    .len_valid (len_valid),
    .len_queue (len_queue),
    .len_bytes (len_bytes),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (expected_reg_ack),
    .reg_rdata (expected_reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (expected_scan_out)
  );

  // NEIGHBOURS
  logic        fetch_valid;
  logic [9:0]  fetch_queue;
  logic [25:0] fetch_bytes;

  port_model u_port (
    .clk       (clk),
    .cycle     (cycle),
    .len_valid (len_valid),
    .len_bytes (len_bytes),
    .crd_valid (crd_valid)
  );

  queue_manager u_queues (
    .clk         (clk),
    .cycle       (cycle),
    .act_valid   (act_valid),
    .act_ready   (act_ready),
    .act_data    (act_data),
    .gnt_valid   (gnt_valid),
    .gnt_ready   (gnt_ready),
    .gnt_queue   (gnt_queue),
    .fetch_valid (fetch_valid),
    .fetch_queue (fetch_queue),
    .fetch_bytes (fetch_bytes)
  );

  fetch_engine u_fetch (
    .clk         (clk),
    .cycle       (cycle),
    .fetch_valid (fetch_valid),
    .fetch_queue (fetch_queue),
    .fetch_bytes (fetch_bytes),
    .gnt_ready   (gnt_ready),
    .len_valid   (len_valid),
    .len_queue   (len_queue),
    .len_bytes   (len_bytes)
  );

  register_master u_register (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // RESULTS
  longint unsigned grants = 0;
  int unsigned errors = 0;
  int unsigned mismatches = 0;
  string       test = "workload";
  int unsigned seed = 1;

  function automatic void fail(string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
    if (errors >= 20)
      finish_run();
  endfunction

  function automatic void finish_run();
    $display("RESULT test %s seed %0d cycles %0d grants %0d errors %0d", test, seed, cycle, grants, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // WATCHDOG
  longint unsigned deadline = 100000;

  always @(posedge clk)
    if (cycle >= deadline) begin
      fail($sformatf("watchdog, the run passed its limit of %0d cycles", deadline));
      finish_run();
    end

  // GRANT COMPARE
  // Both sides register their outputs, so the values seen at an edge are those of the cycle
  // before it and the grant stream is compared cycle by cycle.
  bit comparing = 1'b0;

  always @(posedge clk) begin
    if (gnt_valid === 1'b1 && gnt_ready === 1'b1)
      grants++;
    if (comparing) begin
      if (gnt_valid !== expected_gnt_valid || (expected_gnt_valid === 1'b1 && gnt_queue !== expected_gnt_queue))
        mismatch($sformatf("grant expected %s, actual %s",
                           grant_text(expected_gnt_valid, expected_gnt_queue), grant_text(gnt_valid, gnt_queue)));
      if (act_ready !== expected_act_ready)
        mismatch($sformatf("act_ready expected %b, actual %b", expected_act_ready, act_ready));
    end
  end

  always @(posedge reg_clk) begin
    if (comparing) begin
      if (reg_ack !== expected_reg_ack)
        mismatch($sformatf("reg_ack expected %b, actual %b", expected_reg_ack, reg_ack));
      else if (reg_ack === 1'b1 && reg_rdata !== expected_reg_rdata)
        mismatch($sformatf("reg_rdata at %h expected %h, actual %h", reg_addr, expected_reg_rdata, reg_rdata));
    end
  end

  function automatic string grant_text(logic valid, logic [9:0] queue);
    if (valid === 1'b1)
      return $sformatf("queue %0d", queue);
    if (valid === 1'b0)
      return "no grant";
    return $sformatf("gnt_valid %b", valid);
  endfunction

  // The model and the design part ways at the first difference, so only the first few are shown.
  function automatic void mismatch(string what);
    mismatches++;
    fail(what);
    if (mismatches >= 4)
      finish_run();
  endfunction

  // STEPS
  task automatic cycles(int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cycles(6);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    cycles(4);
    comparing = 1'b1;
  endtask

  // RUNS
  task automatic run_workload();
    for (int q = 0; q < QUEUES; q++) begin
      u_queues.set_length(q, 64, 1518);
      u_queues.keep_full(q);
    end
    u_port.give(64);
    cycles(3000);

    begin
      longint unsigned counted;
      counted = grants;
      cycles(1000);
      $display("FIGURE grants_per_kcycle %0d", grants - counted);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("RUN test %s seed %0d period %0.3f ns", test, seed, period_ns);

    power_on();
    case (test)
      "workload": run_workload();
      default:    fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

endmodule
