// Root of the scheduling tree: one key per VP and the pick among them.

module root (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [1:0]       slot,
  input  logic             run,
  input  logic             ctrl_enable,
  input  logic             credit_avail,
  input  logic             inflight_full,
  input  logic [15:0]      nominal,
  input  logic [31:0]      vready,

  // PICK
  output logic             pick,
  output logic             root_valid,
  output logic [4:0]       root_vp,

  // KEY REFRESH
  input  logic             key_activity,      // a refresh is possible this cycle, from registers
  input  logic             key_refresh,
  input  logic [4:0]       key_vp,
  input  logic [12:0]      key_snapc,
  input  logic [12:0]      key_snape,
  input  logic [21:0]      key_finish,
  input  logic [47:0]      key_picked,
  input  logic [15:0]      key_inc,
  input  logic             key_inc_load,
  input  logic             key2_refresh,
  input  logic [4:0]       key2_vp,
  input  logic [12:0]      key2_snapc,
  input  logic [12:0]      key2_snape,
  input  logic [21:0]      key2_finish,
  input  logic [47:0]      key2_picked,
  input  logic [15:0]      key2_inc,
  input  logic             key2_inc_load,
  input  logic [1:0]       key_rate_on,
  input  logic [1:0]       key2_rate_on,
  output logic [31:0][15:0] key_inc_now,

  // RESTAMP
  input  logic [31:0]      vactive,           // a VP has an active queue
  input  logic             vp_return,         // the VP of the tenant return returns at the coming edge
  input  logic [4:0]       return_vp,
  input  logic             restamp_done,      // a VP step restamps its VP at the coming edge
  input  logic [4:0]       restamp_vp,
  output logic [31:0]      vp_stale,
  output logic [31:0]      vp_pend,
  output logic             vtime_valid,       // a pick has been made since reset
  output logic [21:0]      vtime,             // finish key of the last winner, before its charge
  output logic [31:0]      mark_flags,
  output logic             mark_busy,         // marks may be made this cycle

  // READ-BACK
  input  logic [4:0]       view_select,
  output logic [31:0]      view_key
);

  // KEYS
  logic [31:0][12:0] snapc;
  logic [31:0][12:0] snape;
  logic [31:0][21:0] kfinish;
  logic [31:0][15:0] kinc;
  logic [31:0]       class_committed;
  logic [31:0]       class_excess;

  always_comb begin
    for (int v = 0; v < 32; v++) begin
      class_committed[v] = !snapc[v][12] && (|snapc[v][11:0]);
      class_excess[v] = !class_committed[v] && !snape[v][12] && (|snape[v][11:0]);
    end
  end

  assign key_inc_now = kinc;

  // CANDIDATES
  logic [31:0] eligible_committed;
  logic [31:0] eligible_excess;
  logic [31:0] candidate;
  logic        can_pick;

  // a stale or pending VP takes no part until its restamp
  logic [31:0] fresh;

  assign fresh = ~(vp_stale | vp_pend);
  assign eligible_committed = class_committed & vready & fresh;
  assign eligible_excess = class_excess & vready & fresh;
  assign candidate = (|eligible_committed) ? eligible_committed : eligible_excess;
  assign can_pick = run && slot != 2'd3 && ctrl_enable && credit_avail && !inflight_full;

  function automatic logic precedes22(input logic [21:0] a, input logic [21:0] b);
    return |((a - b) & 22'h200000);
  endfunction

  // COMPARE
  // Eight groups of four are compared pair by pair, then the eight group leaders pair by pair. Ties go to the
  // lower VP number at both levels. Finish times that span more than half the range can beat each other in a
  // cycle, leaving a group or the whole compare without a leader; the lowest-numbered candidate is then picked.
  // That choice is formed beside the compare and merged in the last gates.
  logic [7:0][3:0]  local_winner;
  logic [7:0]       group_valid;
  logic [7:0]       group_led;
  logic [7:0][21:0] group_finish;
  logic [7:0]       group_winner;
  logic             no_winner;
  logic [31:0]      lowest;
  logic [31:0]      winner;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [3:0][3:0] beats;
      beats = '0;
      for (int i = 0; i < 4; i++) begin
        for (int k = i + 1; k < 4; k++) begin
          beats[i][k] = !precedes22(kfinish[4*g + k], kfinish[4*g + i]);
          beats[k][i] = !beats[i][k];
        end
      end
      group_finish[g] = '0;
      for (int i = 0; i < 4; i++) begin
        local_winner[g][i] = candidate[4*g + i];
        for (int k = 0; k < 4; k++)
          if (k != i)
            local_winner[g][i] = local_winner[g][i] && (!candidate[4*g + k] || beats[i][k]);
        if (local_winner[g][i])
          group_finish[g] = group_finish[g] | kfinish[4*g + i];
      end
      group_valid[g] = |candidate[4*g +: 4];
      group_led[g] = |local_winner[g];
    end
  end

  always_comb begin
    logic [7:0][7:0] beats;
    beats = '0;
    for (int g = 0; g < 8; g++) begin
      for (int k = g + 1; k < 8; k++) begin
        beats[g][k] = !precedes22(group_finish[k], group_finish[g]);
        beats[k][g] = !beats[g][k];
      end
    end
    for (int g = 0; g < 8; g++) begin
      group_winner[g] = group_led[g];
      for (int k = 0; k < 8; k++)
        if (k != g)
          group_winner[g] = group_winner[g] && (!group_valid[k] || (group_led[k] && beats[g][k]));
    end
  end

  assign no_winner = !(|group_winner);

  always_comb begin
    for (int v = 0; v < 32; v++)
      lowest[v] = candidate[v] && !(|(candidate & ((32'd1 << v) - 32'd1)));
  end

  always_comb begin
    for (int v = 0; v < 32; v++)
      winner[v] = (group_winner[v / 4] && local_winner[v / 4][v % 4]) || (no_winner && lowest[v]);
  end

  assign pick = can_pick && (|candidate);
  assign root_valid = pick;

  always_comb begin
    root_vp = '0;
    for (int v = 0; v < 32; v++)
      if (winner[v])
        root_vp = root_vp | 5'(v);
  end

  // KEY UPDATE
  // A refresh replaces the pick's own charge: the level sends its values with and without a pick in this cycle.
  // NOMINAL changes only while the block is disabled with no pick in flight, so its unit of 64 bytes is registered.
  logic [10:0] nominal64;
  logic        key_clk;

  always_ff @(posedge clk)
    nominal64 <= 11'((17'(nominal) + 17'd63) >> 6);

  function automatic logic [12:0] charge13(input logic [12:0] value, input logic [10:0] amount);
    logic signed [13:0] result;
    result = 14'(signed'(value)) - $signed({3'd0, amount});
    if (result < -14'sd4096)
      return 13'h1000;
    else
      return result[12:0];
  endfunction

  clock_gate u_gate_keys (
    .clk       (clk),
    .enable    (rst || can_pick || key_activity),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  // one charge per VP, on the bucket of its class
  logic [31:0][12:0] class_charged;

  always_comb begin
    for (int v = 0; v < 32; v++)
      class_charged[v] = charge13(class_committed[v] ? snapc[v] : snape[v], nominal64);
  end

  always_ff @(posedge key_clk) begin
    if (rst) begin
      snapc <= '0;
      snape <= '0;
      kfinish <= '0;
      kinc <= '0;
    end
    else begin
      for (int v = 0; v < 32; v++) begin
        if (key_refresh && key_vp == 5'(v)) begin
          if (pick && winner[v])
            {kfinish[v], snape[v], snapc[v]} <= key_picked;
          else
            {kfinish[v], snape[v], snapc[v]} <= {key_finish, key_snape, key_snapc};
          if (key_inc_load)
            kinc[v] <= key_inc;
        end
        else if (key2_refresh && key2_vp == 5'(v)) begin
          if (pick && winner[v])
            {kfinish[v], snape[v], snapc[v]} <= key2_picked;
          else
            {kfinish[v], snape[v], snapc[v]} <= {key2_finish, key2_snape, key2_snapc};
          if (key2_inc_load)
            kinc[v] <= key2_inc;
        end
        else if (pick && winner[v]) begin
          if (class_committed[v])
            snapc[v] <= class_charged[v];
          else
            snape[v] <= class_charged[v];
          kfinish[v] <= kfinish[v] + 22'(kinc[v]);
        end
      end
    end
  end

  // STALE AND PENDING BITS
  // In the cycle after a pick, every VP that was neither a candidate nor stale in the pick cycle and whose key
  // trails the winner's by a quarter of the finish range or more is marked stale. A marked active VP flags
  // itself, as a return does. The restamp of the VP step clears both bits, and goes last.
  logic              mark_valid;
  logic [4:0]        mark_vp;
  logic [31:0]       mark_candidate;
  logic [31:0]       mark_stale;
  logic [21:0]       winner_key;
  logic [31:0]       mark;

  always_comb begin
    winner_key = '0;
    for (int v = 0; v < 32; v++)
      if (winner[v])
        winner_key = winner_key | kfinish[v];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= 1'b0;
      vtime_valid <= 1'b0;
    end
    else begin
      mark_valid <= pick;
      if (pick)
        vtime_valid <= 1'b1;
    end
  end

  always_ff @(posedge key_clk) begin
    if (pick) begin
      mark_vp <= root_vp;
      mark_candidate <= candidate;
      mark_stale <= vp_stale;
      vtime <= winner_key;
    end
  end

  always_comb begin
    for (int v = 0; v < 32; v++) begin
      logic [21:0] difference;
      difference = vtime - kfinish[v];
      mark[v] = mark_valid && mark_vp != 5'(v) && !mark_candidate[v] && !mark_stale[v]
                && !difference[21] && difference[20];
    end
  end

  // KEY FLAGS
  // A refresh that leaves a key of class none while the VP has a rate and the root may pick flags the VP, from the
  // key as written, one cycle after the refresh. Keys refreshed from rate words not yet written are unknown in
  // four-state simulation, and the enable keeps them out of the flags while software programs the rates. The key
  // subtracts the charges of picks whose VP stage has not run, so a cached VP that still holds tokens can fall to
  // class none with no bucket short, and only a VP step refills it.
  // A compare stage or a correction that leaves both buckets below 32 nominal charges flags the VP too, so
  // that the step refills a busy VP before its key runs out and the root loses a pick slot. A VP step's own refresh
  // is left out of this rule, because a VP whose depth is below the mark would otherwise be stepped without end.
  logic [31:0] key_refreshed;
  logic [31:0] key_traffic;
  logic [31:0] key_none;
  logic [31:0] key_low;
  logic [31:0] key_flags;
  logic [31:0] refresh_one;
  logic [31:0] refresh_two;

  assign refresh_one = {32{ctrl_enable && key_refresh && |key_rate_on}} & (32'd1 << key_vp);
  assign refresh_two = {32{ctrl_enable && key2_refresh && !(key_refresh && key_vp == key2_vp) && |key2_rate_on}}
                       & (32'd1 << key2_vp);

  always_ff @(posedge clk) begin
    if (rst) begin
      key_refreshed <= '0;
      key_traffic <= '0;
    end
    else begin
      key_refreshed <= refresh_one | refresh_two;
      key_traffic <= refresh_one | (refresh_two & {32{!key2_inc_load}});
    end
  end

  // value below 32 * amount, from the upper bits alone
  function automatic logic below_mark(input logic [12:0] value, input logic [10:0] amount);
    return value[12] || (|amount[10:7]) || value[11:5] < amount[6:0];
  endfunction

  always_comb begin
    for (int v = 0; v < 32; v++) begin
      key_none[v] = (snapc[v][12] || snapc[v] == '0) && (snape[v][12] || snape[v] == '0);
      key_low[v] = below_mark(snapc[v], nominal64) && below_mark(snape[v], nominal64);
    end
  end

  assign key_flags = (key_refreshed & key_none) | (key_traffic & key_low);

  // The return flag masks the decoded VP, so that an unknown VP from the unreset stage 9 group adds no unknown
  // flags in four-state simulation while no return is signalled.
  assign mark_flags = (mark & vactive) | ({32{vp_return}} & (32'd1 << return_vp)) | key_flags;
  assign mark_busy = mark_valid || |key_refreshed;

  always_ff @(posedge clk) begin
    if (rst) begin
      vp_stale <= '0;
      vp_pend <= '0;
    end
    else begin
      for (int v = 0; v < 32; v++) begin
        logic cleared;
        cleared = restamp_done && restamp_vp == 5'(v);
        vp_stale[v] <= (vp_stale[v] || mark[v]) && !cleared;
        vp_pend[v] <= (vp_pend[v] || (vp_return && return_vp == 5'(v))) && !cleared;
      end
    end
  end

  // READ-BACK
  logic [1:0] view_class;

  always_comb begin
    if (class_committed[view_select])
      view_class = 2'd2;
    else if (class_excess[view_select])
      view_class = 2'd1;
    else
      view_class = 2'd0;
  end

  assign view_key = {7'd0, vready[view_select], view_class, kfinish[view_select]};

endmodule
