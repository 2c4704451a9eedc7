// Fully associative cache of the nodes that have a pick in flight, 32 entries tagged by node number.

module node_cache #(
  parameter int TAG = 10,            // node number width
  parameter int DATA = 65,           // state word width
  parameter int MEMBERS = 8,         // siblings in a group
  parameter bit UPDATE_OTHER = 1'b0, // service updates name the members of the other lookup
  parameter bit UPDATE_SHARED = 1'b0, // one update word for whichever member is updated
  parameter int UPDATE_LSB = 0,      // field that a service update writes
  parameter int UPDATE_WIDTH = DATA,
  parameter bit OTHER_AHEAD = 1'b0,  // the other lookup is registered a cycle ahead
  parameter int MEMBER_WIDTH = DATA, // low bits of each member read by the stage
  parameter int KEEP_LSB = 0,        // field that only an allocation or a refill writes, a re-take keeps it
  parameter int KEEP_WIDTH = 0,
  parameter int REFILL_WIDTH = 0     // low field that a refill writes for each member, 0 for none
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             activity,        // stage, correction or update this cycle

  // STAGE LOOKUP
  input  logic                             next_valid,      // a group enters the stage at the coming edge
  input  logic [TAG-$clog2(MEMBERS)-1:0]   next_group,
  input  logic [TAG-$clog2(MEMBERS)-1:0]   stage_group,     // group in the stage now
  output logic [MEMBERS-1:0]               member_hit,
  output logic [MEMBERS-1:0]               member_draining,
  output logic [MEMBERS-1:0][DATA-1:0]     member_data,
  input  logic [$clog2(MEMBERS)-1:0]       picked_slot,     // one member read in full
  output logic [DATA-1:0]                  picked_data,

  // OTHER LOOKUP
  input  logic                             other_next_valid, // the other group is looked up at the coming edge
  input  logic [TAG-$clog2(MEMBERS)-1:0]   other_group,
  output logic [MEMBERS-1:0]               other_hit,
  output logic [MEMBERS-1:0]               other_draining,
  output logic [MEMBERS-1:0][DATA-1:0]     other_data,

  // WINNER WRITE
  input  logic                             write_valid,
  input  logic [MEMBERS-1:0]               write_slot,      // one-hot winner among the stage members
  input  logic [DATA-1:0]                  write_data,

  // CORRECTION
  input  logic                             corr_valid,
  input  logic [TAG-1:0]                   corr_tag,
  output logic [DATA-1:0]                  corr_data,       // entry before the correction
  input  logic [DATA-1:0]                  corr_new_data,
  output logic                             retire,          // write-back of the corrected entry this cycle

  // SERVICE UPDATE
  input  logic [MEMBERS-1:0]               update_valid,
  input  logic [MEMBERS-1:0][UPDATE_WIDTH-1:0] update_data,

  // SERVICE REFILL OF THE STAGE MEMBERS
  input  logic [MEMBERS-1:0]               refill_valid,
  input  logic [MEMBERS-1:0][(REFILL_WIDTH > 0 ? REFILL_WIDTH : 1)-1:0] refill_data,
  input  logic [(KEEP_WIDTH > 0 ? KEEP_WIDTH : 1)-1:0] refill_stamp     // written to the kept field
);

  localparam int ENTRIES = 32;
  localparam int SLOTS = $clog2(MEMBERS);
  localparam int REST = DATA - UPDATE_WIDTH;
  localparam int REST_BITS = REST > 0 ? REST : 1;
  localparam int REFILL_BITS = REFILL_WIDTH > 0 ? REFILL_WIDTH : 1;
  localparam int STAMP_BITS = KEEP_WIDTH > 0 ? KEEP_WIDTH : 1;

  // bits of a word outside the update field
  function automatic logic [REST_BITS-1:0] rest_of(input logic [DATA-1:0] word);
    logic [REST_BITS-1:0] rest;
    rest = '0;
    for (int b = 0; b < DATA; b++) begin
      if (b < UPDATE_LSB)
        rest[b] = word[b];
      else if (b >= UPDATE_LSB + UPDATE_WIDTH)
        rest[b - UPDATE_WIDTH] = word[b];
    end
    return rest;
  endfunction

  // ENTRIES
  logic [ENTRIES-1:0]           valid;
  logic [ENTRIES-1:0][5:0]      refs;
  logic [ENTRIES-1:0][2:0]      drain;
  logic [ENTRIES-1:0][TAG-1:0]  tag;
  logic [ENTRIES-1:0][DATA-1:0] data;
  logic [ENTRIES-1:0][UPDATE_WIDTH-1:0] data_field;
  logic [ENTRIES-1:0][REST_BITS-1:0] data_rest;
  logic [ENTRIES-1:0]           draining;
  logic [ENTRIES-1:0]           last_cycle;      // draining entry in its last valid cycle

  // entry words from the update field and the other bits
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < DATA; b++) begin
        if (b < UPDATE_LSB)
          data[e][b] = data_rest[e][b];
        else if (b < UPDATE_LSB + UPDATE_WIDTH)
          data[e][b] = data_field[e][b - UPDATE_LSB];
        else
          data[e][b] = data_rest[e][b - UPDATE_WIDTH];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      draining[e] = valid[e] && refs[e] == 6'd0;
      last_cycle[e] = draining[e] && drain[e] == 3'd1;
    end
  end

  // TAG MATCHES
  logic [MEMBERS-1:0][ENTRIES-1:0] next_named;    // tag match of the stage lookahead
  logic [MEMBERS-1:0][ENTRIES-1:0] other_named;   // and of the other lookup

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        next_named[m][e] = valid[e] && tag[e] == {next_group, SLOTS'(m)};
        other_named[m][e] = valid[e] && tag[e] == {other_group, SLOTS'(m)};
      end
    end
  end

  // CLOCK GATE
  logic cache_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (rst | activity | next_valid | other_next_valid | (|draining)),
    .scan_en   (scan_en),
    .gated_clk (cache_clk)
  );

  // STAGE MEMBERS
  // The members' words are read a cycle ahead into registers of their own, with the writes of that cycle
  // forwarded, so the compare starts from a register instead of a 32-way select.
  logic [MEMBERS-1:0][ENTRIES-1:0]      hit;          // registered one cycle ahead
  logic [MEMBERS-1:0][MEMBER_WIDTH-1:0] member_word;  // registered one cycle ahead
  logic [MEMBERS-1:0]                   member_found; // any bit of hit, registered one cycle ahead

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      member_hit[m] = member_found[m];
      member_draining[m] = |(hit[m] & draining);
      member_data[m] = '0;
      member_data[m][MEMBER_WIDTH-1:0] = member_word[m];
    end
  end

  // the picked member's low bits are its registered word
  always_comb begin
    picked_data = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (hit[picked_slot][e])
        picked_data = picked_data | data[e];
    picked_data[MEMBER_WIDTH-1:0] = member_word[picked_slot];
  end

  // OTHER MEMBERS
  logic [MEMBERS-1:0][ENTRIES-1:0] other;
  logic [MEMBERS-1:0][ENTRIES-1:0] other_ahead;  // registered one cycle ahead, used with OTHER_AHEAD
  logic [MEMBERS-1:0][DATA-1:0]    other_word;   // registered one cycle ahead, used with OTHER_AHEAD
  logic [MEMBERS-1:0]              other_found;  // any bit of other_ahead, registered one cycle ahead

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      for (int e = 0; e < ENTRIES; e++)
        other[m][e] = OTHER_AHEAD ? other_ahead[m][e] : other_named[m][e];
      other_hit[m] = OTHER_AHEAD ? other_found[m] : |other[m];
      other_draining[m] = |(other[m] & draining);
      other_data[m] = '0;
      if (OTHER_AHEAD)
        other_data[m] = other_word[m];
      else
        for (int e = 0; e < ENTRIES; e++)
          if (other[m][e])
            other_data[m] = other_data[m] | data[e];
    end
  end

  // WINNER ENTRY
  logic [ENTRIES-1:0] free_pick;                 // lowest free entry, registered
  logic [ENTRIES-1:0] winner_entry;
  logic               winner_cached;
  logic [ENTRIES-1:0] write_select;
  logic               allocate;
  logic [SLOTS-1:0]   write_index;

  always_comb begin
    winner_entry = '0;
    write_index = '0;
    for (int m = 0; m < MEMBERS; m++) begin
      if (write_slot[m]) begin
        winner_entry = winner_entry | hit[m];
        write_index = write_index | SLOTS'(m);
      end
    end
  end

  assign winner_cached = |winner_entry;
  assign allocate = write_valid && !winner_cached;
  assign write_select = write_valid ? (winner_cached ? winner_entry : free_pick) : '0;

  // CORRECTION ENTRY
  logic [ENTRIES-1:0] corr_select;
  logic               corr_last;

  always_comb begin
    corr_data = '0;
    corr_last = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      corr_select[e] = corr_valid && valid[e] && refs[e] != 6'd0 && tag[e] == corr_tag;
      if (corr_select[e]) begin
        corr_data = corr_data | data[e];
        corr_last = corr_last | (refs[e] == 6'd1);
      end
    end
  end

  // A winner that takes the corrected entry in the same cycle keeps it held, so nothing retires. An allocation never
  // takes it, since a free entry has no references, so the members' entries are matched early and the winner last.
  logic [MEMBERS-1:0] corr_member;

  always_comb begin
    for (int m = 0; m < MEMBERS; m++)
      corr_member[m] = |(hit[m] & corr_select);
  end

  assign retire = corr_valid && corr_last && !(write_valid && (|(write_slot & corr_member)));

  // UPDATE ENTRY
  logic [ENTRIES-1:0]                   update_select;
  logic [ENTRIES-1:0][UPDATE_WIDTH-1:0] update_entry;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      update_select[e] = 1'b0;
      update_entry[e] = '0;
      for (int m = 0; m < MEMBERS; m++) begin
        if (update_valid[m] && (UPDATE_OTHER ? other[m][e] : hit[m][e])) begin
          update_select[e] = 1'b1;
          if (!UPDATE_SHARED)
            update_entry[e] = update_entry[e] | update_data[m];
        end
      end
      if (UPDATE_SHARED)
        update_entry[e] = update_data[0];
    end
  end

  // REFILL ENTRY
  logic [ENTRIES-1:0]                  refill_select;
  logic [ENTRIES-1:0][REFILL_BITS-1:0] refill_entry;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      refill_select[e] = 1'b0;
      refill_entry[e] = '0;
      if (REFILL_WIDTH > 0) begin
        for (int m = 0; m < MEMBERS; m++) begin
          if (refill_valid[m] && hit[m][e]) begin
            refill_select[e] = 1'b1;
            refill_entry[e] = refill_entry[e] | refill_data[m];
          end
        end
      end
    end
  end

  // FREE ENTRY
  // The lowest free entry of the coming cycle is chosen now, for the cases that the late winner can still pick:
  // an allocation takes the current pick, and a winner that re-takes the lowest expiring entry keeps it.
  logic [ENTRIES-1:0] free_soon;
  logic [ENTRIES-1:0] pick_first;
  logic [ENTRIES-1:0] pick_second;
  logic [ENTRIES-1:0] pick_after_allocate;
  logic [ENTRIES-1:0] free_pick_next;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] candidates);
    return candidates & (~candidates + ENTRIES'(1));
  endfunction

  assign free_soon = ~valid | last_cycle;
  assign pick_first = lowest(free_soon);
  assign pick_second = lowest(free_soon & ~pick_first);
  assign pick_after_allocate = lowest(free_soon & ~free_pick);

  always_comb begin
    if (allocate)
      free_pick_next = pick_after_allocate;
    else if (|(winner_entry & pick_first & last_cycle))
      free_pick_next = pick_second;
    else
      free_pick_next = pick_first;
  end

  // LOOKAHEAD WORDS
  // A lookahead names at most one entry for each member, since tags are unique among valid entries and an
  // allocation takes a tag that no valid entry holds. A member's coming word is therefore the write of this cycle
  // to its entry, if any, in the order the entry registers take them (winner, correction, update and refill), or
  // else the entry as it stands. Only the selects of these writes wait for the winner, so the 32-way select of the
  // standing entry stays off the winner's path. A cached winner's entry holds the winner's tag, and the free
  // entry is never a valid one, so a member takes the winner's write when it is the winner in the same group. A
  // refill names a stage member's entry, so the refill of a named entry is the named member's own.
  function automatic logic [DATA-1:0] coming_word(
    input logic [ENTRIES-1:0]           named,
    input logic                         member_won,       // the member is the winner and its group is in stage
    input logic [ENTRIES-1:0][DATA-1:0] words,
    input logic [ENTRIES-1:0]           expiring,
    input logic [ENTRIES-1:0]           free_entry,
    input logic                         winner_valid,
    input logic                         winner_allocates,
    input logic [DATA-1:0]              winner_word,
    input logic [ENTRIES-1:0]           corr_entry,
    input logic [DATA-1:0]              corrected_word,
    input logic [ENTRIES-1:0]           update_entry_any,
    input logic [MEMBERS-1:0][ENTRIES-1:0] update_entry_of,
    input logic [MEMBERS-1:0]           update_on,
    input logic [MEMBERS-1:0][UPDATE_WIDTH-1:0] update_words,
    input logic [ENTRIES-1:0]           refill_entry_any,
    input logic [REFILL_BITS-1:0]       refill_word,
    input logic [STAMP_BITS-1:0]        refill_stamp_word);
    logic [ENTRIES-1:0]      live;       // named entries not in their last cycle
    logic [DATA-1:0]         standing;
    logic [DATA-1:0]         kept;
    logic                    by_winner;
    logic                    by_corr;
    logic                    by_update;
    logic                    by_refill;
    logic [UPDATE_WIDTH-1:0] update_word;
    logic [DATA-1:0]         result;

    live = named & ~expiring;
    standing = '0;
    kept = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (live[e])
        standing = standing | words[e];
      if (named[e])
        kept = kept | words[e];
    end

    by_winner = winner_valid && (winner_allocates ? |(free_entry & (named | {ENTRIES{member_won}})) : member_won);
    by_corr = |(live & corr_entry);
    by_update = |(live & update_entry_any);
    by_refill = REFILL_WIDTH > 0 && (|(live & refill_entry_any));
    update_word = UPDATE_SHARED ? update_words[0] : '0;
    if (!UPDATE_SHARED)
      for (int k = 0; k < MEMBERS; k++)
        if (update_on[k] && (|(live & update_entry_of[k])))
          update_word = update_word | update_words[k];

    if (by_winner) begin
      result = winner_word;
      for (int b = KEEP_LSB; b < KEEP_LSB + KEEP_WIDTH; b++)
        if (!winner_allocates)
          result[b] = kept[b];
    end
    else if (by_corr)
      result = corrected_word;
    else if (by_update || by_refill) begin
      result = standing;
      if (by_update)
        result[UPDATE_LSB +: UPDATE_WIDTH] = update_word;
      if (by_refill) begin
        for (int b = 0; b < REFILL_WIDTH; b++)
          result[b] = refill_word[b];
        for (int b = 0; b < KEEP_WIDTH; b++)
          result[KEEP_LSB + b] = refill_stamp_word[b];
      end
    end
    else
      result = standing;
    return result;
  endfunction

  // a lookahead names an entry that stays, or the winner's entry
  function automatic logic coming_hit(
    input logic [ENTRIES-1:0] named,
    input logic               member_won,
    input logic [ENTRIES-1:0] expiring,
    input logic [ENTRIES-1:0] free_entry,
    input logic               winner_valid,
    input logic               winner_allocates);
    return (|(named & ~expiring))
           || (winner_valid && (winner_allocates ? |(free_entry & (named | {ENTRIES{member_won}})) : member_won));
  endfunction

  logic [MEMBERS-1:0] member_found_next;
  logic [MEMBERS-1:0] other_found_next;

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      member_found_next[m] = next_valid
                             && coming_hit(next_named[m], write_slot[m] && next_group == stage_group, last_cycle,
                                           free_pick, write_valid, allocate);
      other_found_next[m] = other_next_valid
                            && coming_hit(other_named[m], write_slot[m] && other_group == stage_group, last_cycle,
                                          free_pick, write_valid, allocate);
    end
  end

  logic [MEMBERS-1:0][ENTRIES-1:0] update_member_entry;  // entries that each member's update names
  logic [MEMBERS-1:0][DATA-1:0]    member_word_next;
  logic [MEMBERS-1:0][DATA-1:0]    other_word_next;

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      update_member_entry[m] = UPDATE_OTHER ? other[m] : hit[m];
      member_word_next[m] = '0;
      other_word_next[m] = '0;
      if (next_valid)
        member_word_next[m] = coming_word(next_named[m], write_slot[m] && next_group == stage_group, data,
                                          last_cycle, free_pick, write_valid, allocate, write_data,
                                          corr_select, corr_new_data, update_select, update_member_entry,
                                          update_valid, update_data, refill_select, refill_data[m],
                                          refill_stamp);
      if (other_next_valid)
        other_word_next[m] = coming_word(other_named[m], write_slot[m] && other_group == stage_group, data,
                                         last_cycle, free_pick, write_valid, allocate, write_data,
                                         corr_select, corr_new_data, update_select, update_member_entry,
                                         update_valid, update_data, refill_select, refill_data[m],
                                         refill_stamp);
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge cache_clk) begin
    if (rst) begin
      valid <= '0;
      refs <= '0;
      drain <= '0;
      free_pick <= ENTRIES'(1);
      hit <= '0;
      member_word <= '0;
      member_found <= '0;
    end
    else begin
      free_pick <= free_pick_next;
      member_found <= member_found_next;
      for (int m = 0; m < MEMBERS; m++)
        member_word[m] <= member_word_next[m][MEMBER_WIDTH-1:0];

      for (int e = 0; e < ENTRIES; e++) begin
        // references
        if (write_select[e] && !corr_select[e])
          refs[e] <= refs[e] + 6'd1;
        else if (corr_select[e] && !write_select[e])
          refs[e] <= refs[e] - 6'd1;

        // allocation and release
        if (write_select[e])
          valid[e] <= 1'b1;
        else if (last_cycle[e])
          valid[e] <= 1'b0;

        // drain count
        if (corr_select[e] && refs[e] == 6'd1 && !write_select[e])
          drain[e] <= 3'd4;
        else if (draining[e] && !write_select[e])
          drain[e] <= drain[e] - 3'd1;
      end

      // lookahead of the stage members, with the allocation of this cycle forwarded
      for (int m = 0; m < MEMBERS; m++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          hit[m][e] <= next_valid
                       && ((next_named[m][e] && !(last_cycle[e] && !write_select[e]))
                           || (allocate && free_pick[e] && write_slot[m] && next_group == stage_group));
        end
      end
    end
  end

  // lookahead of the other members, in the same way
  if (OTHER_AHEAD) begin : g_other_ahead
    always_ff @(posedge cache_clk) begin
      if (rst) begin
        other_ahead <= '0;
        other_word <= '0;
        other_found <= '0;
      end
      else begin
        other_word <= other_word_next;
        other_found <= other_found_next;
        for (int m = 0; m < MEMBERS; m++) begin
          for (int e = 0; e < ENTRIES; e++) begin
            other_ahead[m][e] <= other_next_valid
                                 && ((other_named[m][e] && !(last_cycle[e] && !write_select[e]))
                                     || (allocate && free_pick[e] && write_slot[m] && other_group == stage_group));
          end
        end
      end
    end
  end
  else begin : g_other_now
    assign other_ahead = '0;
    assign other_word = '0;
    assign other_found = '0;
  end

  // tag and data need no reset, since every use is qualified by valid
  always_ff @(posedge cache_clk) begin
    for (int e = 0; e < ENTRIES; e++)
      if (allocate && free_pick[e])
        tag[e] <= {stage_group, write_index};
  end

  // ENTRY DATA
  // A winner that re-takes its entry keeps the entry's own copy of the kept field.
  logic [ENTRIES-1:0][DATA-1:0] retake_data;
  logic [ENTRIES-1:0][DATA-1:0] refilled_data;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      retake_data[e] = write_data;
      for (int b = KEEP_LSB; b < KEEP_LSB + KEEP_WIDTH; b++)
        if (!allocate)
          retake_data[e][b] = data[e][b];
      refilled_data[e] = data[e];
      for (int b = 0; b < REFILL_WIDTH; b++)
        refilled_data[e][b] = refill_entry[e][b];
      for (int b = 0; b < KEEP_WIDTH; b++)
        refilled_data[e][KEEP_LSB + b] = refill_stamp[b];
    end
  end

  // Each entry has its own clock gates, one for the update field and one for the other bits, so the late write
  // select drives a gate enable instead of a hold mux on every bit.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic field_clk;

    clock_gate u_gate_field (
      .clk       (clk),
      .enable    (write_select[e] | corr_select[e] | update_select[e]),
      .scan_en   (scan_en),
      .gated_clk (field_clk)
    );

    always_ff @(posedge field_clk) begin
      if (write_select[e])
        data_field[e] <= write_data[UPDATE_LSB +: UPDATE_WIDTH];
      else if (corr_select[e])
        data_field[e] <= corr_new_data[UPDATE_LSB +: UPDATE_WIDTH];
      else
        data_field[e] <= update_entry[e];
    end

    if (REST > 0) begin : g_rest
      logic rest_clk;

      clock_gate u_gate_rest (
        .clk       (clk),
        .enable    (write_select[e] | corr_select[e] | refill_select[e]),
        .scan_en   (scan_en),
        .gated_clk (rest_clk)
      );

      always_ff @(posedge rest_clk) begin
        if (write_select[e])
          data_rest[e] <= rest_of(retake_data[e]);
        else if (REFILL_WIDTH == 0 || corr_select[e])
          data_rest[e] <= rest_of(corr_new_data);
        else
          data_rest[e] <= rest_of(refilled_data[e]);
      end
    end
    else begin : g_no_rest
      assign data_rest[e] = '0;
    end
  end

endmodule
