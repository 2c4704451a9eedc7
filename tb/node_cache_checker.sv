`timescale 1ns/1ps

module node_cache_checker #(
  parameter int TAG = 10,
  parameter int MEMBERS = 8,
  parameter bit OTHER_AHEAD = 1'b0,
  parameter int ENTRIES = 32
) (
  input logic                             clk,
  input logic                             rst,
  input logic [ENTRIES-1:0]               valid,
  input logic [ENTRIES-1:0][TAG-1:0]      tag,
  input logic [MEMBERS-1:0][ENTRIES-1:0]  hit,
  input logic [MEMBERS-1:0][ENTRIES-1:0]  other_ahead,
  input logic [TAG-$clog2(MEMBERS)-1:0]   stage_group,
  input logic                             write_valid,
  input logic [MEMBERS-1:0]               write_slot,
  input logic                             allocate,
  input logic [ENTRIES-1:0]               free_pick
);
  import ogma_tb_pkg::*;

  localparam int SLOTS = $clog2(MEMBERS);
  localparam int SHOWN = 5;          // violations printed by each instance

  string       where;
  bit          armed = 1'b0;         // a reset has been seen
  int unsigned shown = 0;

  initial where = $sformatf("%m");

  function automatic void violation(string what);
    cache_violations++;
    if (shown < SHOWN)
      $display("ERROR node cache check at %0t ps in %s: %s", $realtime, where, what);
    shown++;
  endfunction

  // An entry can only come to share its tag when it becomes valid or takes a new tag, so after a reset, which
  // leaves every entry invalid, only the entries that changed in the last cycle are compared with the others.
  logic [ENTRIES-1:0]          valid_before;
  logic [ENTRIES-1:0][TAG-1:0] tag_before;
  logic [ENTRIES-1:0]          changed;       // valid entries that were invalid or held another tag

  function automatic logic [ENTRIES-1:0] tag_change(input logic [ENTRIES-1:0][TAG-1:0] now,
                                                    input logic [ENTRIES-1:0][TAG-1:0] previous);
    for (int e = 0; e < ENTRIES; e++)
      tag_change[e] = now[e] !== previous[e];
  endfunction

  always @(posedge clk) begin
    valid_before <= valid;
    tag_before <= tag;

    if (rst === 1'b1)
      armed <= 1'b1;
    else if (armed && rst === 1'b0) begin
      cache_checked_cycles++;

      // UNIQUE TAGS
      changed = '0;
      if (valid !== valid_before || tag !== tag_before)
        changed = valid & (~valid_before | tag_change(tag, tag_before));
      if (changed != '0)
        for (int e = 0; e < ENTRIES; e++)
          if (changed[e])
            for (int f = 0; f < ENTRIES; f++)
              if (f != e && !(f < e && changed[f]) && valid[f] === 1'b1 && tag[f] === tag[e])
                violation($sformatf("unique tags: valid entries %0d and %0d both hold tag %0d", e, f, tag[e]));
      for (int m = 0; m < MEMBERS; m++) begin
        if ((hit[m] & (hit[m] - 1'b1)) != '0)
          violation($sformatf("unique tags: the stage lookup of member %0d names entries %b", m, hit[m]));
        if (OTHER_AHEAD && (other_ahead[m] & (other_ahead[m] - 1'b1)) != '0)
          violation($sformatf("unique tags: the other lookup of member %0d names entries %b", m, other_ahead[m]));
      end

      // WINNER TAG
      if (write_valid === 1'b1)
        for (int m = 0; m < MEMBERS; m++)
          if (write_slot[m] === 1'b1 && hit[m] != '0)
            for (int e = 0; e < ENTRIES; e++)
              if (hit[m][e] === 1'b1) begin
                if (valid[e] !== 1'b1)
                  violation($sformatf("winner tag: the winner's entry %0d is not valid", e));
                else if (tag[e] !== {stage_group, SLOTS'(m)})
                  violation($sformatf("winner tag: the winner's entry %0d holds tag %0d, not the winner's %0d",
                                      e, tag[e], {stage_group, SLOTS'(m)}));
              end

      // FREE ENTRY
      if (allocate === 1'b1) begin
        if (!$onehot(free_pick))
          violation($sformatf("free entry: an allocation picks entries %b", free_pick));
        else if ((free_pick & valid) != '0)
          violation($sformatf("free entry: an allocation picks entry %0d, which is valid", $clog2(free_pick)));
      end
    end
  end

endmodule

bind node_cache node_cache_checker #(
  .TAG         (TAG),
  .MEMBERS     (MEMBERS),
  .OTHER_AHEAD (OTHER_AHEAD)
) u_cache_checker (
  .clk         (clk),
  .rst         (rst),
  .valid       (valid),
  .tag         (tag),
  .hit         (hit),
  .other_ahead (other_ahead),
  .stage_group (stage_group),
  .write_valid (write_valid),
  .write_slot  (write_slot),
  .allocate    (allocate),
  .free_pick   (free_pick)
);
