// Token bucket refill of one bucket: rate times elapsed time, added and clamped at the depth.

module refill #(
  parameter int MANTISSA = 12,   // mantissa width
  parameter int SHIFT = 13,      // right shift from the product to token units
  parameter int TOKENS = 26,     // signed token width
  parameter bit CARRY = 1'b0     // carry the fraction below one token unit over from the old stamp
) (
  input  logic [MANTISSA-1:0]      mantissa,
  input  logic [15:0]              elapsed,
  input  logic [MANTISSA-1:0]      stamp_mantissa, // rate and old stamp as read, a stage ahead, used with CARRY
  input  logic [3:0]               stamp_exponent,
  input  logic [15:0]              stamp,
  output logic [SHIFT-1:0]         fraction,
  input  logic [SHIFT-1:0]         fraction_used,  // registered copy of the fraction
  output logic [MANTISSA+15:0]     product,
  input  logic [MANTISSA+15:0]     product_used,  // the product, or its registered copy
  input  logic [3:0]               exponent,
  input  logic signed [TOKENS-1:0] tokens,
  input  logic [TOKENS-2:0]        depth,         // bucket depth in token units
  output logic [TOKENS:0]          increment,     // saturated at 2^TOKENS
  output logic signed [TOKENS-1:0] refilled
);

  localparam int PRODUCT = MANTISSA + 16;
  localparam int WIDE = PRODUCT + 16;

  // PRODUCT
  assign product = PRODUCT'(mantissa) * PRODUCT'(elapsed);

  // FRACTION OF THE OLD STAMP
  // The increment is floor(r * (stamp + elapsed)) - floor(r * stamp) in token units, so a refill passes the
  // fraction it drops on to the next one. With r = m * 2^e, the fraction of r * stamp before the exponent's shift
  // is the low SHIFT - e bits of m * stamp. It is formed from the read data a stage ahead, so the refill stage only
  // adds it into the elapsed-time product.
  if (CARRY) begin : g_carry
    logic [PRODUCT-1:0] stamp_product;

    assign stamp_product = PRODUCT'(stamp_mantissa) * PRODUCT'(stamp);
    assign fraction = stamp_product[SHIFT-1:0] & ({SHIFT{1'b1}} >> stamp_exponent);
  end
  else begin : g_drop
    assign fraction = '0;
  end

  // SHIFT AND SATURATE
  // The increment is cut at 2^TOKENS: any larger one already clamps the sum at the depth.
  logic [PRODUCT:0] carried;
  logic [WIDE-1:0]  shifted;
  logic [WIDE-1:0]  scaled;

  assign carried = (PRODUCT+1)'(product_used) + (PRODUCT+1)'(fraction_used);
  assign shifted = WIDE'(carried) << exponent;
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
