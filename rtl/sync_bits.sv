// Two-stage synchronizer for single-bit level signals, one per bit.

module sync_bits #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_first;   // first stage, feeds only the second

  always_ff @(posedge clk) begin
    sync_first <= async_in;
    sync_out <= sync_first;
  end

endmodule
