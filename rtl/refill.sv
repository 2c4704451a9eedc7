// Token bucket refill of one bucket: rate times elapsed time, added and clamped at the depth.

module refill #(
  parameter int MANTISSA = 12,   // mantissa width
  parameter int SHIFT = 13,      // right shift from the product to token units
  parameter int TOKENS = 26,     // signed token width
  parameter bit CARRY = 1'b0     // carry the fraction below one token unit over from the old stamp
) (
  input  logic [MANTISSA-1:0]      mantissa,
  input  logic [15:0]              elapsed,
  input  logic [16:0]              stamp_new,     // old stamp plus elapsed time, not wrapped, used with CARRY
  output logic [MANTISSA+15:0]     product,
  input  logic [MANTISSA+15:0]     product_used,  // the product, or its registered copy
  input  logic [3:0]               exponent,
  input  logic signed [TOKENS-1:0] tokens,
  input  logic [TOKENS-2:0]        depth,         // bucket depth in token units
  output logic [TOKENS:0]          increment,     // at most 2^TOKENS + 1
  output logic signed [TOKENS-1:0] refilled,
  output logic                     refilled_positive
);

  localparam int PRODUCT = MANTISSA + 16;
  localparam int WIDE = PRODUCT + 15;

  // PRODUCT
  assign product = PRODUCT'(mantissa) * PRODUCT'(elapsed);

  // CARRY OF THE FRACTION
  // The increment is floor(r * stamp_new) - floor(r * stamp_old) in token units, so a refill passes the fraction
  // it drops on to the next one. With r = m * 2^e and N = 2^(SHIFT - e), that is floor(m * elapsed / N) plus a
  // carry, which is set when (m * stamp_new) mod N is below (m * elapsed) mod N. Only the low bits of the stamp
  // product are formed, beside the elapsed-time product, and the carry enters the token sum as a carry in.
  logic carry;

  if (CARRY) begin : g_carry
    logic [SHIFT-1:0] mask;
    logic [SHIFT-1:0] stamp_low;

    assign mask = {SHIFT{1'b1}} >> exponent;
    assign stamp_low = SHIFT'(mantissa) * SHIFT'(stamp_new);
    assign carry = (stamp_low & mask) < (product_used[SHIFT-1:0] & mask);
  end
  else begin : g_drop
    assign carry = 1'b0;
  end

  // SHIFT AND SATURATE
  // The whole units are cut at 2^TOKENS: any more already clamp the sum at the depth.
  logic [WIDE-1:0]  shifted;
  logic [WIDE-1:0]  scaled;
  logic [TOKENS:0]  whole;

  assign shifted = WIDE'(product_used) << exponent;
  assign scaled = shifted >> SHIFT;

  always_comb begin
    if (scaled >= WIDE'(1) << TOKENS)
      whole = (TOKENS+1)'(1) << TOKENS;
    else
      whole = scaled[TOKENS:0];
  end

  assign increment = whole + (TOKENS+1)'(carry);

  // ADD AND CLAMP
  logic signed [TOKENS+1:0] sum;

  assign sum = (TOKENS+2)'(tokens) + $signed({1'b0, whole}) + $signed((TOKENS+2)'(carry));

  always_comb begin
    if (sum > $signed((TOKENS+2)'(depth)))
      refilled = $signed({1'b0, depth});
    else
      refilled = sum[TOKENS-1:0];
  end

  // The clamp keeps a positive sum positive unless the depth is 0, so the sign test skips the clamp.
  assign refilled_positive = !sum[TOKENS+1] && (|sum) && (|depth);

endmodule
