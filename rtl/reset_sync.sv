// Two-stage synchronizer for an active-low asynchronous reset.

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic rst_n_first;  // first stage, feeds only the second

  // Plain flops assert and release the reset with the clock, because the scan flops have no asynchronous reset.
  // The clock runs during reset, so the assertion reaches the domain two edges later.
  always_ff @(posedge clk) begin
    rst_n_first <= rst_n_async;
    rst_n_sync <= rst_n_first;
  end

endmodule
