`timescale 1ns/1ps

module cases_tb;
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

  // DESIGN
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

  // NEIGHBOURS
  logic        fetch_valid;
  logic [9:0]  fetch_queue;
  logic [25:0] fetch_bytes;

  port_model u_port (
    .clk       (clk),
    .cycle     (cycle),
    .gnt_valid (gnt_valid),
    .gnt_ready (gnt_ready),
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
  int unsigned errors = 0;
  int          case_number = 0;
  bit          comparing = 1'b0;       // set by power_on, read by nothing here
  bit          activated [QUEUES];

  function automatic void fail(string what);
    errors++;
    $display("ERROR cycle %0d (core cycle %0d): %s", cycle, core_cycle(cycle), what);
  endfunction

  function automatic void note(string what);
    $display("NOTE core cycle %0d: %s", core_cycle(cycle), what);
  endfunction

  // The case line comes first, so that a run cut short by the watchdog still names its case.
  function automatic void report_case(bit passed, string figures);
    $display("CASE %0d %s %s", case_number, passed ? "PASS" : "FAIL", figures);
    if (!passed)
      errors++;
  endfunction

  function automatic void finish_run();
    errors += cache_violations;
    $display("RESULT node cache checks in %0d cache cycles, %0d violations", cache_checked_cycles, cache_violations);
    $display("RESULT case %0d cycles %0d errors %0d", case_number, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // WATCHDOG
  longint unsigned deadline = 300000;

  always @(posedge clk)
    if (cycle >= deadline) begin
      $display("CASE %0d FAIL watchdog at %0d cycles", case_number, deadline);
      fail($sformatf("watchdog, the run passed its limit of %0d cycles", deadline));
      finish_run();
    end

  // CORE CYCLES
  // Cycle 0 of the core starts at the second edge that samples rst_n high.
  longint zero_edge = 0;
  int     high_edges = 0;
  int     low_edges = 0;
  bit     core_live = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      high_edges <= 0;
      low_edges <= low_edges + 1;
      core_live <= 1'b0;
    end else if (high_edges < 2) begin
      low_edges <= 0;
      high_edges <= high_edges + 1;
      if (high_edges == 1) begin
        zero_edge <= longint'(cycle);
        core_live <= 1'b1;
      end
    end
  end

  function automatic longint core_cycle(longint unsigned edge_number);
    return longint'(edge_number) - zero_edge;
  endfunction

  function automatic longint core_now();
    return longint'(cycle) - 1 - zero_edge;
  endfunction

  `include "bench_tasks.svh"

  `include "cases_runs.svh"

  initial begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_set[q] = 1'b0;
      activated[q] = 1'b0;
    end
    for (int t = 0; t < TENANTS; t++)
      tenant_set[t] = 1'b0;
    for (int v = 0; v < PORTS; v++)
      port_set[v] = 1'b0;

    void'($value$plusargs("case=%d", case_number));
    $display("RUN case %0d period %0.3f ns", case_number, period_ns);

    power_on();
    case (case_number)
      1:       run_restamp();
      2:       run_slow_refill();
      3:       run_long_correction();
      4:       run_reset_between_accesses();
      5:       run_refund_ready();
      6:       run_register_starvation();
      7:       run_cached_refill();
      8:       run_group_storm();
      9:       run_nominal_correction();
      10:      run_cyclic_order();
      11:      run_port_margin();
      12:      run_root_fallback();
      13:      run_root_fallback_leader();
      14:      run_rate_off();
      15:      run_rate_off_tenant();
      16:      run_rate_off_port();
      default: fail($sformatf("no case numbered %0d", case_number));
    endcase
    finish_run();
  end

endmodule
