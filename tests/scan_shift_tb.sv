// Shifts a pattern through every scan chain of the netlist and measures each chain's length.

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 96;
  localparam real PERIOD_NS = 10.0;  // shift at 100 MHz on both clocks

  // PORTS
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        act_ready;
  logic        gnt_valid;
  logic [9:0]  gnt_queue;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  ogma_txs dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .act_valid (1'b0),
    .act_ready (act_ready),
    .act_data  (32'd0),
    .crd_valid (1'b0),
    .gnt_valid (gnt_valid),
    .gnt_ready (1'b0),
    .gnt_queue (gnt_queue),
    .len_valid (1'b0),
    .len_queue (10'd0),
    .len_bytes (26'd0),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b0),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2) clk = !clk;
  always #(PERIOD_NS / 2) reg_clk = !reg_clk;

  // PATTERN
  // A one, then a different 16-bit LFSR sequence on each chain, then zeros.
  logic pattern [CHAINS][PATTERN_BITS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      pattern[chain][0] = 1'b1;
      for (int bit_index = 1; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  end

  // SHIFT
  // Inputs change on the falling edge and scan_out is read just before it. From an unknown start, a chain of N
  // flops gives its first known bit N - 1 rising edges after the first known input, which measures it. The marker
  // must then arrive after the same count, and each SDFH stage inverts, so the pattern comes out inverted when N is
  // odd.
  int scan_flops;
  int cycle_limit;
  int length [CHAINS];
  int marker_cycle;
  int failures = 0;

  function automatic int shortest();
    shortest = length[0];
    foreach (length[chain]) shortest = length[chain] < shortest ? length[chain] : shortest;
  endfunction

  function automatic int longest();
    longest = length[0];
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
  endfunction

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("SCAN FAIL: +scan_flops=N, the netlist's count of scan flops, is missing");
      $finish;
    end
    cycle_limit = scan_flops + 2;
    length = '{default: 0};

    // Flush with zeros until every chain gives a known bit
    for (int cycle = 0; cycle < cycle_limit; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 2 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && !$isunknown(scan_out[chain])) begin
          length[chain] = cycle + 1;
        end
      end
      if (shortest() > 0) begin
        break;
      end
    end

    // Marker and pattern
    marker_cycle = 0;
    for (int cycle = 0; cycle < cycle_limit + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
      @(posedge clk);
      #(PERIOD_NS / 2 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        logic expected;
        if (length[chain] == 0) begin
          continue;
        end
        offset = cycle - (length[chain] - 1);
        expected = offset >= 0 && offset < PATTERN_BITS ? pattern[chain][offset] : 1'b0;
        expected ^= length[chain][0];
        if (scan_out[chain] !== expected) begin
          if (failures < 20) begin
            $display("SCAN FAIL: chain %0d, bit %0d after %0d shifts: got %b, expected %b", chain, offset,
                     cycle + 1, scan_out[chain], expected);
          end
          failures++;
        end
      end
      if (cycle > longest() + PATTERN_BITS) begin
        break;
      end
    end

    // LENGTHS
    begin
      int total;
      total = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0) begin
          $display("SCAN FAIL: chain %0d gave no known bit in %0d shifts", chain, cycle_limit);
          failures++;
        end
        $display("chain %0d: %0d flops", chain, length[chain]);
        total += length[chain];
      end
      $display("chains: %0d flops, netlist: %0d scan flops", total, scan_flops);
      if (total != scan_flops) begin
        $display("SCAN FAIL: the chains hold %0d flops, the netlist %0d", total, scan_flops);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end
    else begin
      $error("SCAN FAIL: %0d faults", failures);
    end
    $finish;
  end

endmodule
