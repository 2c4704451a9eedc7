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
  longint unsigned grants = 0;
  int unsigned     errors = 0;
  int unsigned     mismatches = 0;
  string           test = "workload";
  int unsigned     seed = 1;

  function automatic void fail(string what);
    errors++;
    $display("ERROR cycle %0d (core cycle %0d): %s", cycle, core_cycle(cycle), what);
    if (errors >= 20 + mismatch_limit)
      finish_run();
  endfunction

  function automatic void note(string what);
    $display("NOTE core cycle %0d: %s", core_cycle(cycle), what);
  endfunction

  function automatic void finish_run();
    errors += cache_violations;
    $display("RESULT node cache checks in %0d cache cycles, %0d violations", cache_checked_cycles, cache_violations);
    if (model.model_faults > 0) begin
      errors++;
      $display("ERROR: the reference model found %0d faults of its own, the first: %s", model.model_faults,
               model.model_fault_text);
    end
    $display("RESULT test %s seed %0d cycles %0d grants %0d errors %0d", test, seed, cycle, grants, errors);
    $display("RESULT model passes %0d granted, %0d failed at the VP and tenant stage, %0d refunded", model.grants_made,
             model.passes_failed_early, model.passes_refunded);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // WATCHDOG
  longint unsigned deadline = 400000;

  always @(posedge clk)
    if (cycle >= deadline) begin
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

  // core cycle of the interval that follows an edge
  function automatic longint core_cycle(longint unsigned edge_number);
    return longint'(edge_number) - zero_edge;
  endfunction

  // core cycle in which a process woken at a falling edge runs
  function automatic longint core_now();
    return longint'(cycle) - 1 - zero_edge;
  endfunction

  // GRANT COMPARE
  // Both sides register their outputs, so the values seen at an edge are those of the cycle
  // before it and the grant stream is compared cycle by cycle.
  bit   comparing = 1'b0;
  logic seen_gnt_valid = 1'b0;
  logic [9:0] seen_gnt_queue = '0;
  logic seen_gnt_ready = 1'b0;
  bit   activated [QUEUES];
  longint grant_starts [$];            // core cycles in which a new grant appeared on the pins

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

    // protocol rules that hold whatever the model says
    if (core_live && comparing) begin
      if (seen_gnt_valid === 1'b1 && seen_gnt_ready !== 1'b1 && rst_n === 1'b1 && high_edges >= 2 &&
          (gnt_valid !== 1'b1 || gnt_queue !== seen_gnt_queue) && core_cycle(cycle) > 1)
        fail($sformatf("grant of queue %0d withdrawn before it transferred", seen_gnt_queue));
      if (gnt_valid === 1'b1 && !activated[gnt_queue])
        fail($sformatf("grant of queue %0d, which was never activated", gnt_queue));
    end
    if (low_edges >= 3 && (gnt_valid !== 1'b0 || act_ready !== 1'b0))
      fail("act_ready or gnt_valid not low while the core is in reset");
    if (gnt_valid === 1'b1 && seen_gnt_valid !== 1'b1)
      grant_starts.push_back(core_cycle(cycle) - 1);
    if (gnt_valid === 1'b1 && seen_gnt_valid === 1'b1 && seen_gnt_ready === 1'b1)
      grant_starts.push_back(core_cycle(cycle) - 1);
    seen_gnt_valid = gnt_valid;
    seen_gnt_queue = gnt_queue;
    seen_gnt_ready = gnt_ready;

    if (act_valid === 1'b1 && act_ready === 1'b1 && act_data[10] && act_data[31:11] == 0)
      activated[act_data[9:0]] = 1'b1;
  end

  function automatic string grant_text(logic valid, logic [9:0] queue);
    if (valid === 1'b1)
      return $sformatf("queue %0d", queue);
    if (valid === 1'b0)
      return "no grant";
    return $sformatf("gnt_valid %b", valid);
  endfunction

  // The model and the design part ways at the first difference, so only the first few are shown.
  int unsigned mismatch_limit = 4;
  initial void'($value$plusargs("mismatch_limit=%d", mismatch_limit));

  function automatic void mismatch(string what);
    mismatches++;
    if (mismatches <= mismatch_limit)
      $display("ERROR cycle %0d (core cycle %0d): %s", cycle, core_cycle(cycle), what);
    errors++;
    if (mismatches >= mismatch_limit)
      finish_run();
  endfunction

  // REGISTER COMPARE
  // The model follows the crossing edge by edge, so reg_ack is compared in every reg_clk cycle, and
  // reg_rdata too while it holds the data of a read or its reset value. Read data is also compared
  // access by access, which names the address of a wrong read.
  logic [31:0] design_reads [$];
  logic [31:0] model_reads [$];
  logic [15:0] read_addresses [$];
  logic        seen_reg_ack = 1'b0;
  logic        seen_expected_ack = 1'b0;
  bit          compare_reads = 1'b1;
  bit          rdata_defined = 1'b1;
  logic [15:0] last_address = '0;

  always @(posedge reg_clk) begin
    if (comparing) begin
      if (reg_ack !== expected_reg_ack)
        mismatch($sformatf("reg_ack expected %b, actual %b (access at %h)", expected_reg_ack, reg_ack, reg_addr));
      if (rdata_defined && reg_rdata !== expected_reg_rdata)
        mismatch($sformatf("reg_rdata expected %h, actual %h (last read at %h)", expected_reg_rdata, reg_rdata,
                           last_address));
    end
    if (reg_rst_n !== 1'b1)
      rdata_defined = 1'b1;
    else if (reg_ack === 1'b1 && seen_reg_ack !== 1'b1) begin
      rdata_defined = reg_we !== 1'b1;
      last_address = reg_addr;
    end

    // A netlist starts reg_ack from a random value, so accesses are counted only once both resets have acted.
    if (comparing && reg_ack === 1'b1 && seen_reg_ack !== 1'b1) begin
      design_reads.push_back(reg_we ? 32'h0 : reg_rdata);
      read_addresses.push_back(reg_addr);
    end
    if (comparing && expected_reg_ack === 1'b1 && seen_expected_ack !== 1'b1)
      model_reads.push_back(expected_reg_rdata);
    seen_reg_ack = reg_ack;
    seen_expected_ack = expected_reg_ack;
    while (design_reads.size() > 0 && model_reads.size() > 0) begin
      logic [31:0] actual;
      logic [31:0] expected;
      logic [15:0] address;
      actual = design_reads.pop_front();
      expected = model_reads.pop_front();
      address = read_addresses.pop_front();
      if (compare_reads && actual !== expected)
        mismatch($sformatf("register read at %h expected %h, actual %h", address, expected, actual));
    end
  end

  function automatic void forget_reads();
    design_reads.delete();
    model_reads.delete();
    read_addresses.delete();
  endfunction

  `include "bench_tasks.svh"

  `include "tb_runs.svh"

  initial begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_set[q] = 1'b0;
      activated[q] = 1'b0;
    end
    for (int t = 0; t < TENANTS; t++)
      tenant_set[t] = 1'b0;
    for (int v = 0; v < PORTS; v++)
      port_set[v] = 1'b0;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("RUN test %s seed %0d period %0.3f ns", test, seed, period_ns);

    power_on();
    case (test)
      "workload":       run_workload();
      "latency":        run_latency();
      "fairness":       run_fairness();
      "shaping":        run_shaping();
      "committed":      run_committed();
      "activation":     run_activation();
      "inflight":       run_inflight();
      "lengths":        run_lengths();
      "registers":      run_registers();
      "core_reset":     run_core_reset();
      "register_reset": run_register_reset();
      "random":         run_random();
      default:          fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

endmodule
