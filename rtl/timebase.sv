// Cycle counter, slot counter and the initialization walk.

module timebase (
  input  logic        clk,
  input  logic        rst,
  output logic [15:0] now,
  output logic [1:0]  slot,
  output logic        run,         // cycle 128 on
  output logic [6:0]  init_addr    // walk address while run is low
);

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      run <= 1'b0;
    end
    else begin
      now <= now + 16'd1;
      if (now == 16'd127)
        run <= 1'b1;
    end
  end

  assign slot = now[1:0];
  assign init_addr = now[6:0];

endmodule
