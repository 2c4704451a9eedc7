// Length feedback match, refund FIFO and the correction requests to the passes.

module feedback (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  slot,
  input  logic [15:0] nominal,
  input  logic        len_valid,
  input  logic [9:0]  len_queue,
  input  logic [25:0] len_bytes,
  input  logic        fb_waiting,
  input  logic [9:0]  fb_queue,
  output logic        fb_match,
  output logic [15:0] fb_length,
  input  logic        head_recorded,
  input  logic [9:0]  head_queue,
  input  logic        head_tclass,
  input  logic        head_vclass,
  input  logic [11:0] head_iwq,
  input  logic [9:0]  head_iwt,
  input  logic [9:0]  head_iwv,
  input  logic [15:0] head_length,
  output logic        head_advance,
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

  always_ff @(posedge clk) begin
    if (rst)
      length_valid <= 1'b0;
    else
      length_valid <= len_valid;
  end

  always_ff @(posedge clk) begin
    length_queue <= len_queue;
    length_bytes <= |len_bytes[25:16] ? 16'hffff : len_bytes[15:0];
  end

  // MATCH
  assign fb_match = length_valid && fb_waiting && length_queue == fb_queue;
  assign fb_length = length_bytes;
  assign err_unmatched = length_valid && !fb_match;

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
  // The length being matched in this cycle is used directly when the head entry is the one matched.
  logic [15:0] length;
  logic [16:0] nominal_less_length;

  assign length = head_recorded ? head_length : length_bytes;
  assign nominal_less_length = {1'b0, nominal} - {1'b0, length};

  // finish increments of the length and of the nominal charge
  function automatic logic [15:0] increment(logic [15:0] bytes, logic [11:0] weight, logic [15:0] limit);
    logic [19:0] scaled;
    scaled = 20'((28'(bytes) * 28'(weight)) >> 8);
    if (scaled > {4'd0, limit})
      return limit;
    return scaled[15:0];
  endfunction

  logic [15:0] queue_length_inc;
  logic [15:0] queue_nominal_inc;
  logic [15:0] tenant_length_inc;
  logic [15:0] tenant_nominal_inc;
  logic [15:0] vp_length_inc;
  logic [15:0] vp_nominal_inc;

  assign queue_length_inc = increment(length, head_iwq, 16'hffff);
  assign queue_nominal_inc = increment(nominal, head_iwq, 16'hffff);
  assign tenant_length_inc = increment(length, {2'd0, head_iwt}, 16'h3fff);
  assign tenant_nominal_inc = increment(nominal, {2'd0, head_iwt}, 16'h3fff);
  assign vp_length_inc = increment(length, {2'd0, head_iwv}, 16'hffff);
  assign vp_nominal_inc = increment(nominal, {2'd0, head_iwv}, 16'hffff);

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

  // A refund gives back the nominal charges of the VP and the tenant, and leaves the queue level alone.
  always_ff @(posedge correction_clk) begin
    corr_dtq <= {{2{nominal_less_length[16]}}, nominal_less_length, 7'd0};
    corr_dfq <= {6'd0, queue_length_inc} - {6'd0, queue_nominal_inc};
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
      corr_dft <= {4'd0, tenant_length_inc} - {4'd0, tenant_nominal_inc};
      corr_dtv <= {{2{nominal_less_length[16]}}, nominal_less_length};
      corr_dfv <= {6'd0, vp_length_inc} - {6'd0, vp_nominal_inc};
    end
  end

endmodule
