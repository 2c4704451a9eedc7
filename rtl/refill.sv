// Token bucket refill of one bucket: rate times elapsed time, added and clamped at the depth.

module refill #(
  parameter int MANTISSA = 12,   // mantissa width
  parameter int SHIFT = 13,      // right shift from the product to token units
  parameter int TOKENS = 26      // signed token width
) (
  input  logic [MANTISSA-1:0]      mantissa,
  input  logic [15:0]              elapsed,
  output logic [MANTISSA+15:0]     product,
  input  logic [MANTISSA+15:0]     product_used,  // the product, or its registered copy
  input  logic [3:0]               exponent,
  input  logic signed [TOKENS-1:0] tokens,
  input  logic [TOKENS-2:0]        depth,         // bucket depth in token units
  output logic [TOKENS:0]          increment,     // saturated at 2^TOKENS
  output logic signed [TOKENS-1:0] refilled
);

  localparam int PRODUCT = MANTISSA + 16;
  localparam int WIDE = PRODUCT + 15;

  // PRODUCT
  assign product = PRODUCT'(mantissa) * PRODUCT'(elapsed);

  // SHIFT AND SATURATE
  // The increment is cut at 2^TOKENS: any larger one already clamps the sum at the depth.
  logic [WIDE-1:0] shifted;
  logic [WIDE-1:0] scaled;

  assign shifted = WIDE'(product_used) << exponent;
  assign scaled = shifted >> SHIFT;

  always_comb begin
    if (scaled >= WIDE'(1) << TOKENS)
      increment = (TOKENS+1)'(1) << TOKENS;
    else
      increment = scaled[TOKENS:0];
  end

  // ADD AND CLAMP
  logic signed [TOKENS+1:0] sum;

  assign sum = (TOKENS+2)'(tokens) + $signed({1'b0, increment});

  always_comb begin
    if (sum > $signed((TOKENS+2)'(depth)))
      refilled = $signed({1'b0, depth});
    else
      refilled = sum[TOKENS-1:0];
  end

endmodule
