// Length feedback match, refund FIFO and the correction requests to the passes.

module feedback (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  slot,
  input  logic [15:0] nominal,
  input  logic [15:0] nominal_next,   // NOMINAL as it stands after the coming edge
  input  logic        len_valid,
  input  logic [9:0]  len_queue,
  input  logic [25:0] len_bytes,
  input  logic        fb_waiting,
  input  logic [9:0]  fb_queue,
  output logic        fb_match,
  input  logic [9:0]  head_queue,
  input  logic        head_tclass,
  input  logic        head_vclass,
  input  logic [11:0] head_iwq,
  input  logic [9:0]  head_iwt,
  input  logic [9:0]  head_iwv,
  output logic        head_advance,
  input  logic [11:0] after_iwq,
  input  logic [9:0]  after_iwt,
  input  logic [9:0]  after_iwv,
  input  logic        refund_valid,
  input  logic [6:0]  refund_tenant,
  input  logic        refund_tclass,
  input  logic        refund_vclass,
  input  logic [13:0] refund_inct,
  input  logic [15:0] refund_incv,
  output logic        corr_valid,
  output logic [9:0]  corr_queue,
  output logic        corr_qlevel,
  output logic        corr_tclass,
  output logic        corr_vclass,
  output logic [25:0] corr_dtq,
  output logic [21:0] corr_dfq,
  output logic [12:0] corr_dtt,
  output logic [19:0] corr_dft,
  output logic [18:0] corr_dtv,
  output logic [21:0] corr_dfv,
  output logic        corr_done,
  output logic        corr_credit,
  output logic        err_unmatched
);

  // INPUT REGISTERS
  // The length is clamped on its way in, so only 16 bits are kept.
  logic        length_valid;
  logic [9:0]  length_queue;
  logic [15:0] length_bytes;
  logic [15:0] clamped_bytes;

  assign clamped_bytes = |len_bytes[25:16] ? 16'hffff : len_bytes[15:0];

  always_ff @(posedge clk) begin
    if (rst)
      length_valid <= 1'b0;
    else
      length_valid <= len_valid;
  end

  always_ff @(posedge clk) begin
    length_queue <= len_queue;
    length_bytes <= clamped_bytes;
  end

  // MATCH
  assign fb_match = length_valid && fb_waiting && length_queue == fb_queue;
  assign err_unmatched = length_valid && !fb_match;

  // RECORDED LENGTHS
  // Lengths of matched grants whose corrections are not yet prepared, in grant order. They are grants in flight,
  // so 32 entries always suffice.
  logic [15:0] recorded [32];
  logic [4:0]  record_write;
  logic [4:0]  record_read;
  logic [4:0]  record_after;     // record_read + 1
  logic [5:0]  record_count;
  logic [5:0]  record_count_next;
  logic        head_recorded;

  for (genvar index = 0; index < 32; index++) begin : g_record
    logic        record_clk;
    logic [15:0] length;

    clock_gate u_record_gate (
      .clk       (clk),
      .enable    (fb_match && record_write == index),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk)
      length <= length_bytes;

    assign recorded[index] = length;
  end

  assign record_count_next = record_count + {5'd0, fb_match} - {5'd0, head_advance};

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write <= 5'd0;
      record_read <= 5'd0;
      record_after <= 5'd1;
      record_count <= 6'd0;
    end else begin
      if (fb_match)
        record_write <= record_write + 5'd1;
      if (head_advance) begin
        record_read <= record_read + 5'd1;
        record_after <= record_after + 5'd1;
      end
      record_count <= record_count_next;
    end
  end

  assign head_recorded = record_count != 6'd0;

  // REFUND FIFO
  logic [6:0]  refund_entry_tenant [4];
  logic        refund_entry_tclass [4];
  logic        refund_entry_vclass [4];
  logic [13:0] refund_entry_inct [4];
  logic [15:0] refund_entry_incv [4];
  logic [1:0]  refund_write;
  logic [1:0]  refund_read;
  logic [2:0]  refund_count;
  logic        refund_pop;

  for (genvar index = 0; index < 4; index++) begin : g_refund
    logic        refund_clk;
    logic [6:0]  tenant;
    logic        tclass;
    logic        vclass;
    logic [13:0] inct;
    logic [15:0] incv;

    clock_gate u_refund_gate (
      .clk       (clk),
      .enable    (refund_valid && refund_write == index),
      .scan_en   (scan_en),
      .gated_clk (refund_clk)
    );

    always_ff @(posedge refund_clk) begin
      tenant <= refund_tenant;
      tclass <= refund_tclass;
      vclass <= refund_vclass;
      inct <= refund_inct;
      incv <= refund_incv;
    end

    assign refund_entry_tenant[index] = tenant;
    assign refund_entry_tclass[index] = tclass;
    assign refund_entry_vclass[index] = vclass;
    assign refund_entry_inct[index] = inct;
    assign refund_entry_incv[index] = incv;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refund_write <= 2'd0;
      refund_read <= 2'd0;
      refund_count <= 3'd0;
    end else begin
      if (refund_valid)
        refund_write <= refund_write + 2'd1;
      if (refund_pop)
        refund_read <= refund_read + 2'd1;
      refund_count <= refund_count + {2'd0, refund_valid} - {2'd0, refund_pop};
    end
  end

  // PREPARATION CHOICE
  // Nothing is prepared in slot 3, so no correction is applied in a slot-0 cycle.
  logic prepare_slot;
  logic prepare_feedback;
  logic prepare;

  assign prepare_slot = slot != 2'd3;
  assign refund_pop = prepare_slot && refund_count != 3'd0;
  assign prepare_feedback = prepare_slot && refund_count == 3'd0 && (head_recorded || fb_match);
  assign prepare = refund_pop || prepare_feedback;
  assign head_advance = prepare_feedback;

  // FEEDBACK DELTAS
  // The length of the coming correction is chosen one edge ahead: the oldest recorded length, the one being
  // recorded now, or else the length arriving at the pins, which is the one matched at the head in the next cycle
  // if any is.
  logic [15:0] length;
  logic [16:0] nominal_less_length;

  always_ff @(posedge clk) begin
    if (record_count_next == 6'd0)
      length <= clamped_bytes;
    else if (record_count == {5'd0, head_advance})
      length <= length_bytes;
    else
      length <= recorded[head_advance ? record_after : record_read];
  end

  assign nominal_less_length = {1'b0, nominal} - {1'b0, length};

  // NOMINAL INCREMENTS
  // The increments of the nominal charge follow the head entry one edge late, from the entry after head when head
  // moves. They are only stale in the cycle after a grant is written at the head, and an entry is never prepared
  // in that cycle, because its feedback cannot be matched before the second cycle after the grant. They are formed
  // from the value NOMINAL takes at the edge, so that a write just before the preparation cycle reaches the token
  // and the finish deltas together.
  function automatic logic [15:0] increment(logic [15:0] bytes, logic [11:0] weight, logic [15:0] limit);
    logic [19:0] scaled;
    scaled = 20'((28'(bytes) * 28'(weight)) >> 8);
    if (scaled > {4'd0, limit})
      return limit;
    return scaled[15:0];
  endfunction

  logic [11:0] source_iwq;
  logic [9:0]  source_iwt;
  logic [9:0]  source_iwv;
  logic [15:0] nominal_incq;
  logic [13:0] nominal_inct;
  logic [15:0] nominal_incv;

  assign source_iwq = head_advance ? after_iwq : head_iwq;
  assign source_iwt = head_advance ? after_iwt : head_iwt;
  assign source_iwv = head_advance ? after_iwv : head_iwv;

  always_ff @(posedge clk) begin
    nominal_incq <= increment(nominal_next, source_iwq, 16'hffff);
    nominal_inct <= 14'(increment(nominal_next, {2'd0, source_iwt}, 16'h3fff));
    nominal_incv <= increment(nominal_next, {2'd0, source_iwv}, 16'hffff);
  end

  // FINISH DELTAS
  // inc(L) - inc(NOMINAL) is formed as (L * iw - inc(NOMINAL) * 256) / 256 in one product tree. The floor of the
  // quotient is exact because the subtrahend is a multiple of 256, and 30 bits keep the negative results right.
  logic [29:0] queue_product;
  logic [29:0] tenant_product;
  logic [29:0] vp_product;
  logic [21:0] queue_delta;
  logic [19:0] tenant_delta;
  logic [21:0] vp_delta;

  assign queue_product = 30'(length) * 30'(head_iwq);
  assign tenant_product = 30'(length) * 30'(head_iwt);
  assign vp_product = 30'(length) * 30'(head_iwv);

  assign queue_delta = queue_product >= 30'h100_0000 ? 22'(16'hffff - nominal_incq)
                                                     : 22'((queue_product - {6'd0, nominal_incq, 8'd0}) >> 8);
  assign tenant_delta = tenant_product >= 30'h40_0000 ? 20'(14'h3fff - nominal_inct)
                                                      : 20'((tenant_product - {8'd0, nominal_inct, 8'd0}) >> 8);
  assign vp_delta = vp_product >= 30'h100_0000 ? 22'(16'hffff - nominal_incv)
                                               : 22'((vp_product - {6'd0, nominal_incv, 8'd0}) >> 8);

  // tenant tokens in 32-byte units, rounded to nearest
  function automatic logic [11:0] units(logic [15:0] bytes);
    return 12'(({1'b0, bytes} + 17'd16) >> 5);
  endfunction

  logic [11:0] nominal_units;
  logic [11:0] length_units;

  assign nominal_units = units(nominal);
  assign length_units = units(length);

  // CORRECTION REGISTERS
  logic correction_clk;

  clock_gate u_correction_gate (
    .clk       (clk),
    .enable    (prepare),
    .scan_en   (scan_en),
    .gated_clk (correction_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid <= 1'b0;
      corr_credit <= 1'b0;
    end else begin
      corr_valid <= prepare;
      corr_credit <= refund_pop || (prepare_feedback && length == 16'd0);
    end
  end

  assign corr_done = corr_valid;

  // The queue token delta is a whole number of bytes, so its seven fraction bits are always zero.
  logic [18:0] queue_token_delta;

  assign corr_dtq = {queue_token_delta, 7'd0};

  // A refund gives back the nominal charges of the VP and the tenant, and leaves the queue level alone.
  always_ff @(posedge correction_clk) begin
    queue_token_delta <= {{2{nominal_less_length[16]}}, nominal_less_length};
    corr_dfq <= queue_delta;
    if (refund_pop) begin
      corr_queue <= {refund_entry_tenant[refund_read], 3'd0};
      corr_qlevel <= 1'b0;
      corr_tclass <= refund_entry_tclass[refund_read];
      corr_vclass <= refund_entry_vclass[refund_read];
      corr_dtt <= {1'b0, nominal_units};
      corr_dft <= 20'd0 - {6'd0, refund_entry_inct[refund_read]};
      corr_dtv <= {3'd0, nominal};
      corr_dfv <= 22'd0 - {6'd0, refund_entry_incv[refund_read]};
    end else begin
      corr_queue <= head_queue;
      corr_qlevel <= 1'b1;
      corr_tclass <= head_tclass;
      corr_vclass <= head_vclass;
      corr_dtt <= {1'b0, nominal_units} - {1'b0, length_units};
      corr_dft <= tenant_delta;
      corr_dtv <= {{2{nominal_less_length[16]}}, nominal_less_length};
      corr_dfv <= vp_delta;
    end
  end

endmodule
