// Behavioural model of the 128x64 single-port memory macro.

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:127];  // starts unknown

  // A write replaces the whole word, because the macro has no mask, and leaves rd_out unchanged. rd_out also holds
  // while ce_in is low.
  // Unknown controls: an unknown ce_in, or an unknown address with a possible write, makes every word X. An unknown
  // we_in at a known address makes that word X. Every unknown of a possible read gives X on rd_out.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && we_in !== 1'b0 && (^addr_in) === 1'bx)) begin
      for (int word = 0; word < 128; word++)
        memory[word] <= 'x;
      rd_out <= 'x;
    end
    else if (ce_in && (^addr_in) === 1'bx) begin
      rd_out <= 'x;
    end
    else if (ce_in && we_in === 1'bx) begin
      memory[addr_in] <= 'x;
      rd_out <= 'x;
    end
    else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
