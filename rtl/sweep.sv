// Refill sweep: pending flags, round-robin and flag pointers, and the choice of the next step.

module sweep (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   slot,
  input  logic         run,
  input  logic [7:0]   sweep_interval,
  input  logic [191:0] flag_set,
  input  logic         flag_event,      // a level may set a flag this cycle
  output logic         sweep_req,
  output logic [7:0]   sweep_group,
  input  logic         sweep_grant
);

  localparam logic [7:0] LAST_GROUP = 8'd191;

  logic [191:0] flags;
  logic [7:0]   rr;
  logic [191:0] from_pointer;    // groups at or after the flag pointer fp, kept as a mask
  logic [1:0]   sc;
  logic [5:0]   since;           // service slots since the last round-robin step, this one included, held at 63

  // bit g of the result is the OR of the bits below g, by a prefix of logarithmic depth
  function automatic logic [191:0] any_below(input logic [191:0] value);
    logic [191:0] below;
    below = value << 1;
    for (int step = 1; step < 192; step = step * 2)
      below = below | (below << step);
    return below;
  endfunction

  // STEP CHOICE
  logic [5:0]   interval;
  logic         due;
  logic [191:0] ahead;
  logic [191:0] search;
  logic [191:0] first_flag;
  logic [7:0]   flag_group;
  logic         round_robin;
  logic [191:0] rr_select;

  assign interval = (sweep_interval > 8'd42) ? 6'd42 : sweep_interval[5:0];
  assign due = since >= interval;
  assign ahead = flags & from_pointer;
  assign search = (|ahead) ? ahead : flags;
  assign first_flag = search & ~any_below(search);

  always_comb begin
    flag_group = '0;
    for (int g = 0; g < 192; g++)
      if (first_flag[g])
        flag_group = flag_group | 8'(g);
  end

  assign round_robin = (sc == 2'd3 && due) || !(|flags);
  assign sweep_group = round_robin ? rr : flag_group;
  assign sweep_req = (|flags) || due;

  always_comb begin
    for (int g = 0; g < 192; g++)
      rr_select[g] = rr == 8'(g);
  end

  // POINTERS
  logic service_slot;
  logic state_clk;

  assign service_slot = slot == 2'd3;

  clock_gate u_gate_state (
    .clk       (clk),
    .enable    (rst || service_slot),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst) begin
      rr <= '0;
      from_pointer <= '1;
      sc <= '0;
      since <= 6'd1;
    end
    else begin
      if (sweep_grant) begin
        sc <= sc + 2'd1;
        if (round_robin)
          rr <= (rr == LAST_GROUP) ? 8'd0 : rr + 8'd1;
        else if (first_flag[191])
          from_pointer <= '1;
        else
          from_pointer <= any_below(first_flag);
      end
      // Only service slots after the initialization walk count, so that a round takes N slots a step.
      if (sweep_grant && round_robin)
        since <= 6'd1;
      else if (run && since != 6'd63)
        since <= since + 6'd1;
    end
  end

  // FLAGS
  logic         flag_clk;
  logic [191:0] cleared;

  assign cleared = sweep_grant ? (round_robin ? rr_select : first_flag) : '0;

  clock_gate u_gate_flags (
    .clk       (clk),
    .enable    (rst || flag_event || service_slot),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (rst)
      flags <= '0;
    else
      flags <= flag_set | (flags & ~cleared);
  end

endmodule
