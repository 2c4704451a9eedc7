// Tenant level of the grant pass, with the tenant ready bits, the tenant cache and the tenant-group step.

module tenant_pass (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [15:0]           now,
  input  logic [15:0]           nominal,

  // PASS FROM THE ROOT
  input  logic                  root_valid,
  input  logic [4:0]            root_vp,

  // VP LEVEL OF THE SAME PASS
  input  logic                  vp_ok,
  input  logic                  vp_class,
  input  logic [15:0]           vp_incv,
  input  logic [9:0]            vp_iwv,
  output logic                  tenant_found,

  // TO THE QUEUE LEVEL
  output logic                  to_queue_stage,     // a pass is in its compare stage
  output logic                  to_queue_valid,
  output logic [6:0]            to_queue_tenant,
  output logic [51:0]           to_queue_info,

  // SERVICE OPERATION, IN ITS READ ISSUE CYCLE
  input  logic                  svc_valid,
  input  logic [2:0]            svc_kind,
  input  logic [6:0]            svc_group,
  input  logic [2:0]            svc_target,
  input  logic [45:0]           svc_wdata,
  input  logic [15:0]           tgstamp,            // read from VP word B with the tenant words
  output logic                  step_held,          // the step in its write stage writes nothing
  output logic [45:0]           reg_read_data,

  // CORRECTION
  input  logic                  corr_valid,
  input  logic [6:0]            corr_tenant,
  input  logic                  corr_tclass,
  input  logic [12:0]           corr_dtt,
  input  logic [19:0]           corr_dft,

  // SUMMARIES
  input  logic [127:0]          qany,
  input  logic [127:0]          tactive,            // a tenant has an active queue
  input  logic                  tenant_return,      // a tenant returns at the coming edge
  input  logic [6:0]            return_tenant,
  output logic [31:0]           vready,
  output logic [31:0]           flag_set,
  output logic                  busy,
  input  logic [1:0]            view_select,
  output logic [31:0]           view_tready,

  // MEMORIES
  output logic [3:0]            tstate_read_en,
  output logic [4:0]            tstate_read_addr,
  input  logic [3:0][45:0]      tstate_read_data,
  output logic [3:0]            tstate_write_en,
  output logic [4:0]            tstate_write_addr,
  output logic [3:0][45:0]      tstate_write_data,
  output logic [3:0]            trate_enable,
  output logic                  trate_write,
  output logic [4:0]            trate_addr,
  output logic [45:0]           trate_write_data,
  input  logic [3:0][45:0]      trate_read_data
);

  localparam logic [2:0] SVC_TENANT_STEP = 3'd2;
  localparam logic [2:0] SVC_READ = 3'd4;
  localparam logic [2:0] SVC_RATE_WRITE = 3'd5;
  localparam logic [2:0] TARGET_TENANT_RATE = 3'd1;
  localparam logic [2:0] TARGET_TENANT_STATE = 3'd4;

  // ARITHMETIC
  function automatic logic [12:0] saturate13(input logic signed [15:0] value);
    if (value > 16'sd4095)
      return 13'sd4095;
    else if (value < -16'sd4096)
      return -13'sd4096;
    else
      return value[12:0];
  endfunction

  function automatic logic positive13(input logic [12:0] value);
    return !value[12] && (|value[11:0]);
  endfunction

  // min(tokens + increment, depth)
  function automatic logic [12:0] refill13(input logic [12:0] tokens, input logic [13:0] increment,
                                           input logic [11:0] depth);
    logic signed [15:0] sum;
    sum = 16'(signed'(tokens)) + $signed({2'b0, increment});
    if (sum > $signed({4'd0, depth}))
      return {1'b0, depth};
    else
      return sum[12:0];
  endfunction

  // positive13(refill13(...)) without the clamp, since a depth of 0 leaves no tokens
  function automatic logic refill_positive13(input logic [12:0] tokens, input logic [13:0] increment,
                                             input logic [11:0] depth);
    logic signed [15:0] sum;
    sum = 16'(signed'(tokens)) + $signed({2'b0, increment});
    return sum > 16'sd0 && depth != 12'd0;
  endfunction

  // charge13(refill13(...), amount) with the two sums formed side by side: the clamp commutes with the charge
  function automatic logic [12:0] refill_charge13(input logic [12:0] tokens, input logic [13:0] increment,
                                                  input logic [11:0] depth, input logic [11:0] amount);
    logic signed [15:0] sum;
    logic signed [15:0] charged;
    sum = 16'(signed'(tokens)) + $signed({2'b0, increment});
    charged = 16'(signed'(tokens)) + $signed({2'b0, increment}) - $signed({4'd0, amount});
    if (sum > $signed({4'd0, depth}))
      return 13'(depth) - 13'(amount);
    else
      return saturate13(charged);
  endfunction

  // positive13(refill13(...) charged by amount), as two compares
  function automatic logic refill_charge_positive13(input logic [12:0] tokens, input logic [13:0] increment,
                                                    input logic [11:0] depth, input logic [11:0] amount);
    logic signed [15:0] sum;
    sum = 16'(signed'(tokens)) + $signed({2'b0, increment});
    return sum > $signed({4'd0, amount}) && depth > amount;
  endfunction

  function automatic logic precedes20(input logic [19:0] a, input logic [19:0] b);
    return |((a - b) & 20'h80000);
  endfunction

  logic [11:0] charge;                               // nominal in 32-byte units, rounded

  // registered, since NOMINAL changes only while the block is disabled with no pick in flight
  always_ff @(posedge clk)
    charge <= 12'((17'(nominal) + 17'd16) >> 5);

  function automatic logic [12:0] charge13(input logic [12:0] tokens, input logic [11:0] amount);
    return saturate13(16'(signed'(tokens)) - $signed({4'd0, amount}));
  endfunction

  // positive13(charge13(tokens, amount)), since the saturation keeps the sign
  function automatic logic charge_positive13(input logic [12:0] tokens, input logic [11:0] amount);
    return $signed(tokens) > $signed({1'b0, amount});
  endfunction

  // STAGE R+1: READ ISSUE
  // A pass comes from the root pick of the cycle before; a service operation is read from the service unit's
  // registers in this cycle.
  logic        t1_pass;
  logic [4:0]  t1_pass_vp;
  logic        t1_step;
  logic        t1_read;
  logic        t1_rate_write;
  logic        t1_valid;
  logic [2:0]  t1_target;
  logic [4:0]  t1_vp;
  logic [1:0]  t1_slot;
  logic        t1_clk;

  clock_gate u_gate_t1 (
    .clk       (clk),
    .enable    (root_valid),
    .scan_en   (scan_en),
    .gated_clk (t1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      t1_pass <= 1'b0;
    else
      t1_pass <= root_valid;
  end

  always_ff @(posedge t1_clk)
    t1_pass_vp <= root_vp;

  assign t1_step = svc_valid && svc_kind == SVC_TENANT_STEP;
  assign t1_read = svc_valid && svc_kind == SVC_READ
                   && (svc_target == TARGET_TENANT_RATE || svc_target == TARGET_TENANT_STATE);
  assign t1_rate_write = svc_valid && svc_kind == SVC_RATE_WRITE && svc_target == TARGET_TENANT_RATE;
  assign t1_valid = t1_pass || t1_step || t1_read || t1_rate_write;
  assign t1_target = svc_target;

  always_comb begin
    if (t1_pass)
      t1_vp = t1_pass_vp;
    else if (t1_step)
      t1_vp = svc_group[4:0];
    else
      t1_vp = svc_group[6:2];
    t1_slot = svc_group[1:0];
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      tstate_read_en[j] = t1_valid && (t1_pass || t1_step
                                       || (t1_read && t1_target == TARGET_TENANT_STATE && t1_slot == 2'(j)));
      trate_enable[j] = t1_valid && (t1_pass || t1_step
                                     || ((t1_read || t1_rate_write) && t1_target == TARGET_TENANT_RATE
                                         && t1_slot == 2'(j)));
    end
  end

  assign tstate_read_addr = t1_vp;
  assign trate_addr = t1_vp;

  // stale and pending bits of the four tenants as they stand in the read cycle
  logic [127:0] tstale;
  logic [127:0] tpend;
  logic [3:0]   t1_stale;
  logic [3:0]   t1_pend;

  assign t1_stale = tstale[4*t1_vp +: 4];
  assign t1_pend = tpend[4*t1_vp +: 4];
  assign trate_write = t1_valid && t1_rate_write;
  assign trate_write_data = svc_wdata;

  // RATE BITS IN FORCE
  // A correction reads no rate word, so each tenant's committed and excess rate-on bits are kept beside the rate
  // memory and follow its writes. Like the memory they have no reset. A write counts from its own cycle, so the bits
  // are forwarded then.
  logic [127:0][1:0] rate_on;
  logic [1:0]        written_rate_on;
  logic              rate_clk;

  assign written_rate_on = {svc_wdata[19:12] != 8'd0, svc_wdata[7:0] != 8'd0};

  clock_gate u_gate_rate (
    .clk       (clk),
    .enable    (trate_write),
    .scan_en   (scan_en),
    .gated_clk (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    for (int t = 0; t < 128; t++)
      if (t1_vp == 5'(t / 4) && t1_slot == 2'(t % 4))
        rate_on[t] <= written_rate_on;
  end

  // STAGE R+2: READ DATA
  logic        t2_valid;
  logic        t2_pass;
  logic        t2_step;
  logic [2:0]  t2_target;
  logic [4:0]  t2_vp;
  logic [1:0]  t2_slot;
  logic [15:0] t2_stamp;
  logic [3:0]  t2_stale;
  logic [3:0]  t2_pend;
  logic        t2_clk;

  clock_gate u_gate_t2 (
    .clk       (clk),
    .enable    (t1_valid),
    .scan_en   (scan_en),
    .gated_clk (t2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      t2_valid <= 1'b0;
    else
      t2_valid <= t1_valid;
  end

  always_ff @(posedge t2_clk) begin
    t2_pass <= t1_pass;
    t2_step <= t1_step;
    t2_target <= t1_target;
    t2_vp <= t1_vp;
    t2_slot <= t1_slot;
    t2_stamp <= now;
    t2_stale <= t1_stale;
    t2_pend <= t1_pend;
  end

  always_comb begin
    if (t2_target == TARGET_TENANT_RATE)
      reg_read_data = trate_read_data[t2_slot];
    else
      reg_read_data = tstate_read_data[t2_slot];
  end

  // STAGE R+3: INCREMENTS, STEP REFILL AND SNAPSHOT FORWARD
  logic             t3_valid;
  logic             t3_pass;
  logic             t3_step;
  logic [4:0]       t3_vp;
  logic [15:0]      t3_elapsed;
  logic [16:0]      t3_stamp_new;      // tgstamp plus the elapsed time, not wrapped
  logic [3:0][45:0] t3_state;
  logic [3:0][45:0] t3_rate;
  logic [3:0]       t3_stale;
  logic [3:0]       t3_pend;
  logic             t3_clk;

  clock_gate u_gate_t3 (
    .clk       (clk),
    .enable    (t2_valid && (t2_pass || t2_step)),
    .scan_en   (scan_en),
    .gated_clk (t3_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      t3_valid <= 1'b0;
    else
      t3_valid <= t2_valid && (t2_pass || t2_step);
  end

  always_ff @(posedge t3_clk) begin
    t3_pass <= t2_pass;
    t3_step <= t2_step;
    t3_vp <= t2_vp;
    t3_elapsed <= t2_stamp - tgstamp;
    t3_stamp_new <= {t2_stamp < tgstamp, t2_stamp};
    t3_state <= tstate_read_data;
    t3_rate <= trate_read_data;
    t3_stale <= t2_stale;
    t3_pend <= t2_pend;
  end

  // step refill of the eight buckets
  logic [3:0][1:0][13:0] step_increment;
  logic [3:0][1:0][11:0] step_depth;

  for (genvar j = 0; j < 4; j++) begin : g_member
    for (genvar b = 0; b < 2; b++) begin : g_bucket
      // bucket 0 committed (CIR, CBS), bucket 1 excess (EIR, EBS)
      assign step_depth[j][b] = {t3_rate[j][24 + 6*b +: 6], 6'd0};

      logic [23:0] product;
      logic [12:0] refilled_unused;

      refill #(
        .MANTISSA (8),
        .SHIFT    (21),
        .TOKENS   (13),
        .CARRY    (1'b1)
      ) u_refill (
        .mantissa     (t3_rate[j][12*b +: 8]),
        .elapsed      (t3_elapsed),
        .stamp_new    (t3_stamp_new),
        .product      (product),
        .product_used (product),
        .exponent     (t3_rate[j][12*b + 8 +: 4]),
        .tokens       (t3_state[j][13*b +: 13]),
        .depth        (step_depth[j][b]),
        .increment    (step_increment[j][b]),
        .refilled     (refilled_unused),
        .refilled_positive ()
      );
    end
  end

  // step record, live from S+4 to S+6, its write stage at S+5
  logic                  record_valid;
  logic [1:0]            record_age;
  logic [4:0]            record_vp;
  logic [3:0][1:0][13:0] record_increment;
  logic [3:0][1:0][11:0] record_depth;
  logic [3:0][45:0]      record_word;     // unrefilled, the refill is added in the write stage
  logic [3:0][1:0]       record_rate_on;
  logic                  record_recent;   // elapsed time below 32,768 cycles
  logic                  record_held;
  logic [3:0]            record_stale;
  logic [3:0]            record_target;   // stale or pending at S + 1
  logic                  record_clk;
  logic                  record_write;

  clock_gate u_gate_record (
    .clk       (clk),
    .enable    (t3_valid && t3_step),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      record_age <= '0;
      record_held <= 1'b0;
    end
    else if (t3_valid && t3_step) begin
      record_valid <= 1'b1;
      record_age <= '0;
      record_held <= 1'b0;
    end
    else if (record_valid) begin
      record_valid <= record_age != 2'd2;
      record_age <= record_age + 2'd1;
      if (record_write)
        record_held <= step_held;
    end
  end

  always_ff @(posedge record_clk) begin
    record_vp <= t3_vp;
    record_increment <= step_increment;
    record_depth <= step_depth;
    record_recent <= !t3_elapsed[15];
    record_stale <= t3_stale;
    record_target <= t3_stale | t3_pend;
    for (int j = 0; j < 4; j++) begin
      record_word[j] <= t3_state[j];
      record_rate_on[j][0] <= t3_rate[j][7:0] != 8'd0;
      record_rate_on[j][1] <= t3_rate[j][19:12] != 8'd0;
    end
  end

  assign record_write = record_valid && record_age == 2'd1;

  // pass: increments, forward of a step that wrote after this read, charged values
  // A step that is still two cycles from its write stage is forwarded, and the compare stage in that write stage
  // takes the unrefilled snapshot back if the step is held.
  logic             forward;
  logic             forward_pending;
  logic             forward_held;
  logic [3:0][12:0] pass_committed;
  logic [3:0][12:0] pass_excess;
  logic [3:0][13:0] pass_increment;

  assign forward_held = record_age == 2'd1 ? step_held : record_age == 2'd2 && record_held;
  assign forward = record_valid && record_vp == t3_vp && !forward_held;
  assign forward_pending = forward && record_age == 2'd0;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [17:0] scaled;
      scaled = 18'((26'(nominal) * 26'(t3_rate[j][45:36])) >> 8);
      pass_increment[j] = (scaled[17:14] != 4'd0) ? 14'h3fff : scaled[13:0];
      if (forward) begin
        pass_committed[j] = refill13(t3_state[j][12:0], record_increment[j][0], record_depth[j][0]);
        pass_excess[j] = refill13(t3_state[j][25:13], record_increment[j][1], record_depth[j][1]);
      end
      else begin
        pass_committed[j] = t3_state[j][12:0];
        pass_excess[j] = t3_state[j][25:13];
      end
    end
  end

  // STAGE R+4: COMPARE
  logic             t4_valid;
  logic [4:0]       t4_vp;
  logic [3:0][12:0] t4_committed;
  logic [3:0][12:0] t4_excess;
  logic [3:0][19:0] t4_finish;
  logic [3:0][12:0] t4_charged_committed;
  logic [3:0][12:0] t4_charged_excess;
  logic [3:0][19:0] t4_charged_finish;
  logic [3:0][13:0] t4_increment;
  logic [3:0][9:0]  t4_iwt;
  logic [3:0][1:0]  t4_rate_on;
  logic             t4_pending;
  logic [3:0][12:0] t4_raw_committed;  // snapshot without the pending forward
  logic [3:0][12:0] t4_raw_excess;
  logic [3:0]       t4_stale;          // stale at the read stage
  logic [3:0]       t4_fresh;          // neither stale nor pending at the read stage, nor pending now
  logic             t4_clk;

  clock_gate u_gate_t4 (
    .clk       (clk),
    .enable    (t3_valid && t3_pass),
    .scan_en   (scan_en),
    .gated_clk (t4_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      t4_valid <= 1'b0;
    else
      t4_valid <= t3_valid && t3_pass;
  end

  always_ff @(posedge t4_clk) begin
    t4_vp <= t3_vp;
    t4_committed <= pass_committed;
    t4_excess <= pass_excess;
    t4_increment <= pass_increment;
    t4_pending <= forward_pending;
    t4_stale <= t3_stale;
    t4_fresh <= ~(t3_stale | t3_pend | pend_next[4*t3_vp +: 4]);
    for (int j = 0; j < 4; j++) begin
      t4_raw_committed[j] <= t3_state[j][12:0];
      t4_raw_excess[j] <= t3_state[j][25:13];
      t4_finish[j] <= t3_state[j][45:26];
      t4_charged_committed[j] <= charge13(pass_committed[j], charge);
      t4_charged_excess[j] <= charge13(pass_excess[j], charge);
      t4_charged_finish[j] <= t3_state[j][45:26] + 20'(pass_increment[j]);
      t4_iwt[j] <= t3_rate[j][45:36];
      t4_rate_on[j][0] <= t3_rate[j][7:0] != 8'd0;
      t4_rate_on[j][1] <= t3_rate[j][19:12] != 8'd0;
    end
  end

  assign to_queue_stage = t4_valid;

  // CACHE
  logic [3:0]       member_hit;
  logic [3:0][45:0] member_data;
  logic [3:0]       other_hit;
  logic [3:0]       other_draining;
  logic [3:0][45:0] other_data;
  logic             write_valid;
  logic [3:0]       write_slot;
  logic [45:0]      write_data;
  logic [45:0]      corr_data;
  logic [45:0]      corr_new_data;
  logic             retire;
  logic [3:0]       member_draining_unused;
  logic [3:0]       update_valid;
  logic [3:0][45:0] update_data;       // finish and token fields

  node_cache #(
    .TAG           (7),
    .DATA          (46),
    .MEMBERS       (4),
    .UPDATE_OTHER  (1'b1),
    .UPDATE_SHARED (1'b0),
    .UPDATE_LSB    (0),
    .UPDATE_WIDTH  (46),
    .OTHER_AHEAD   (1'b1),
    .MEMBER_WIDTH  (46)
  ) u_cache (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .activity        (t4_valid || corr_valid || record_write),
    .next_valid      (t3_valid && t3_pass),
    .next_group      (t3_vp),
    .stage_group     (t4_vp),
    .member_hit      (member_hit),
    .member_draining (member_draining_unused),
    .member_data     (member_data),
    .picked_slot     (2'd0),
    .picked_data     (),
    .other_next_valid (record_valid && record_age == 2'd0),
    .other_group     (record_vp),
    .other_hit       (other_hit),
    .other_draining  (other_draining),
    .other_data      (other_data),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_data      (write_data),
    .corr_valid      (corr_valid),
    .corr_tag        (corr_tenant),
    .corr_data       (corr_data),
    .corr_new_data   (corr_new_data),
    .retire          (retire),
    .update_valid    (update_valid),
    .update_data     (update_data),
    .refill_valid    ('0),
    .refill_data     ('0),
    .refill_stamp    ('0)
  );

  // MEMBER STATE
  // In the write stage of a tenant-group step on the same VP, a cached winner is charged after the step's refill.
  // The step's other lookup then names the same entries as the stage lookup, so its refill is reused.
  logic             same_step;
  logic [3:0][45:0] step_source;       // member word that the step refills
  logic [3:0][25:0] step_tokens;       // its buckets after the refill
  logic [3:0][1:0]  step_bucket_short;
  logic [3:0][1:0]  step_bucket_rises;
  logic [3:0][12:0] state_committed;
  logic [3:0][12:0] state_excess;
  logic [3:0][19:0] state_finish;
  logic [3:0][12:0] after_committed;   // member as left without a charge
  logic [3:0][12:0] after_excess;
  logic [3:0][12:0] charged_committed;
  logic [3:0][12:0] charged_excess;
  logic [3:0][19:0] charged_finish;
  logic [3:0][1:0]  state_rate_on;
  logic [3:0][1:0]  after_positive;    // committed and excess buckets above 0, left without a charge
  logic [3:0][1:0]  charged_positive;  // and charged

  // The hold decision comes late in the write stage, so it only selects between results formed both ways. Eligibility
  // stays on the forwarded snapshot, whose buckets are above 0 exactly where the unrefilled ones are when the step
  // is held, a bucket of depth 0 aside.
  logic             step_applies;
  logic             pending_held;

  assign same_step = record_write && record_vp == t4_vp;
  assign step_applies = same_step && !step_held;
  assign pending_held = t4_pending && step_held;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (member_hit[j]) begin
        state_committed[j] = member_data[j][12:0];
        state_excess[j] = member_data[j][25:13];
        state_finish[j] = member_data[j][45:26];
        if (step_applies) begin
          after_committed[j] = step_tokens[j][12:0];
          after_excess[j] = step_tokens[j][25:13];
          for (int b = 0; b < 2; b++) begin
            after_positive[j][b] = step_bucket_rises[j][b];
            charged_positive[j][b] = refill_charge_positive13(step_source[j][13*b +: 13], record_increment[j][b],
                                                              record_depth[j][b], charge);
          end
          charged_committed[j] = refill_charge13(step_source[j][12:0], record_increment[j][0], record_depth[j][0],
                                                 charge);
          charged_excess[j] = refill_charge13(step_source[j][25:13], record_increment[j][1], record_depth[j][1],
                                              charge);
        end
        else begin
          after_committed[j] = member_data[j][12:0];
          after_excess[j] = member_data[j][25:13];
          for (int b = 0; b < 2; b++) begin
            after_positive[j][b] = positive13(member_data[j][13*b +: 13]);
            charged_positive[j][b] = charge_positive13(member_data[j][13*b +: 13], charge);
          end
          charged_committed[j] = charge13(member_data[j][12:0], charge);
          charged_excess[j] = charge13(member_data[j][25:13], charge);
        end
        charged_finish[j] = member_data[j][45:26] + 20'(t4_increment[j]);
      end
      else begin
        state_committed[j] = t4_committed[j];
        state_excess[j] = t4_excess[j];
        state_finish[j] = t4_finish[j];
        if (pending_held) begin
          after_committed[j] = t4_raw_committed[j];
          after_excess[j] = t4_raw_excess[j];
          after_positive[j] = {positive13(t4_raw_excess[j]), positive13(t4_raw_committed[j])};
          charged_positive[j] = {charge_positive13(t4_raw_excess[j], charge),
                                 charge_positive13(t4_raw_committed[j], charge)};
          charged_committed[j] = charge13(t4_raw_committed[j], charge);
          charged_excess[j] = charge13(t4_raw_excess[j], charge);
        end
        else begin
          after_committed[j] = t4_committed[j];
          after_excess[j] = t4_excess[j];
          after_positive[j] = {positive13(t4_excess[j]), positive13(t4_committed[j])};
          charged_positive[j] = {positive13(t4_charged_excess[j]), positive13(t4_charged_committed[j])};
          charged_committed[j] = t4_charged_committed[j];
          charged_excess[j] = t4_charged_excess[j];
        end
        charged_finish[j] = t4_charged_finish[j];
      end
      state_rate_on[j] = t4_rate_on[j];
    end
  end

  // COMPARE
  logic [3:0]      group_any;
  logic [3:0]      eligible_committed;
  logic [3:0]      eligible_excess;
  logic            class_committed;
  logic [3:0]      eligible;
  logic [3:0][3:0] beats;
  logic [3:0]      winner;
  logic            charge_pass;

  assign group_any = qany[4*t4_vp +: 4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      eligible_committed[j] = group_any[j] && t4_fresh[j] && positive13(state_committed[j]);
      eligible_excess[j] = group_any[j] && t4_fresh[j] && positive13(state_excess[j]);
    end
  end

  assign class_committed = |eligible_committed;
  assign eligible = class_committed ? eligible_committed : eligible_excess;
  assign tenant_found = t4_valid && (|eligible);

  // Finish times more than half the range apart do not order, so the winner is the one that a scan in slot order
  // keeps: a later member takes the lead only if it precedes the current lead. This still gives exactly one winner.
  always_comb begin
    beats = '0;
    for (int j = 0; j < 4; j++) begin
      for (int k = j + 1; k < 4; k++) begin
        beats[j][k] = !precedes20(state_finish[k], state_finish[j]);
        beats[k][j] = !beats[j][k];
      end
    end
    winner = '0;
    for (int j = 0; j < 4; j++) begin
      logic takes;
      takes = eligible[j] && winner == '0;
      for (int i = 0; i < j; i++)
        if (winner[i] && !beats[i][j])
          takes = eligible[j];
      if (takes)
        winner = 4'(1) << j;
    end
  end

  assign charge_pass = tenant_found && vp_ok;

  // WINNER WRITE
  logic [3:0][45:0] winner_word;
  logic [45:0]      chosen_word;
  logic [1:0]       winner_index;

  always_comb begin
    chosen_word = '0;
    winner_index = '0;
    for (int j = 0; j < 4; j++) begin
      if (class_committed)
        winner_word[j] = {charged_finish[j], after_excess[j], charged_committed[j]};
      else
        winner_word[j] = {charged_finish[j], charged_excess[j], after_committed[j]};
      if (winner[j]) begin
        chosen_word = chosen_word | winner_word[j];
        winner_index = winner_index | 2'(j);
      end
    end
  end

  // correction, and the winner corrected when the correction names it
  logic [1:0]  corr_slot;
  logic        corr_on_winner;
  logic [45:0] corrected_winner;

  function automatic logic [45:0] correct(input logic [45:0] word, input logic committed,
                                          input logic [12:0] tokens, input logic [19:0] finish);
    logic [45:0] result;
    result = word;
    if (committed)
      result[12:0] = saturate13(16'(signed'(word[12:0])) + 16'(signed'(tokens)));
    else
      result[25:13] = saturate13(16'(signed'(word[25:13])) + 16'(signed'(tokens)));
    result[45:26] = word[45:26] + finish;
    return result;
  endfunction

  assign corr_slot = corr_tenant[1:0];
  assign corr_on_winner = corr_valid && charge_pass && corr_tenant[6:2] == t4_vp && winner[corr_slot];
  assign corr_new_data = correct(corr_data, corr_tclass, corr_dtt, corr_dft);
  assign corrected_winner = correct(winner_word[corr_slot], corr_tclass, corr_dtt, corr_dft);

  assign write_valid = charge_pass;
  assign write_slot = winner;
  assign write_data = corr_on_winner ? corrected_winner : chosen_word;

  // TO THE QUEUE LEVEL
  assign to_queue_valid = charge_pass;
  assign to_queue_tenant = {t4_vp, winner_index};
  assign to_queue_info = {class_committed, vp_class, t4_iwt[winner_index], vp_iwv, t4_increment[winner_index],
                          vp_incv};

  // STEP WRITE
  // Cached members take the refill on their entry, uncached ones the refilled snapshot, and a draining entry is
  // written to memory as well.
  logic [3:0][45:0] step_word;
  logic [3:0]       step_memory;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      step_source[j] = other_hit[j] ? other_data[j][45:0] : record_word[j];
      step_tokens[j] = {refill13(step_source[j][25:13], record_increment[j][1], record_depth[j][1]),
                        refill13(step_source[j][12:0], record_increment[j][0], record_depth[j][0])};
      for (int b = 0; b < 2; b++) begin
        step_bucket_short[j][b] = record_rate_on[j][b] && !positive13(step_source[j][13*b +: 13]);
        step_bucket_rises[j][b] = refill_positive13(step_source[j][13*b +: 13], record_increment[j][b],
                                                    record_depth[j][b]);
      end
    end
  end

  // RESTAMP
  // The step moves every tenant that was stale or pending at S + 1 to the reference: the earliest finish time among
  // the other tenants, the active ones if there are any, scanned as the compare does. A stale tenant takes it
  // outright, a pending one only if it trails it. The restamp is written even when the refill is held back. Every
  // ordered pair is compared at once, so the write stage holds one comparator level.
  logic [3:0]       restamp_reference;
  logic [3:0]       restamp_active;
  logic             active_reference;
  logic [3:0]       restamp_eligible;
  logic [3:0][3:0]  restamp_precedes;  // [j][k]: member j precedes member k
  logic [3:0]       restamp_winner;
  logic             restamp_found;
  logic [19:0]      restamp_earliest;
  logic [3:0]       restamp_trails;
  logic [3:0][19:0] restamp_finish;

  assign restamp_reference = ~record_target;
  assign restamp_active = tactive[4*record_vp +: 4];
  assign active_reference = |(restamp_reference & restamp_active);
  assign restamp_eligible = restamp_reference & (restamp_active | {4{!active_reference}});
  assign restamp_found = |restamp_eligible;

  always_comb begin
    for (int j = 0; j < 4; j++)
      for (int k = 0; k < 4; k++)
        restamp_precedes[j][k] = j != k && precedes20(step_source[j][45:26], step_source[k][45:26]);
  end

  always_comb begin
    restamp_winner = '0;
    for (int j = 0; j < 4; j++)
      if (restamp_eligible[j] && (restamp_winner == '0 || (|(restamp_winner & restamp_precedes[j]))))
        restamp_winner = 4'(1) << j;
    restamp_earliest = '0;
    for (int j = 0; j < 4; j++) begin
      if (restamp_winner[j])
        restamp_earliest = restamp_earliest | step_source[j][45:26];
      restamp_trails[j] = |(restamp_winner & restamp_precedes[j]);
    end
    for (int j = 0; j < 4; j++) begin
      if (record_target[j] && ((restamp_found && record_stale[j]) || (active_reference && restamp_trails[j])))
        restamp_finish[j] = restamp_earliest;
      else
        restamp_finish[j] = step_source[j][45:26];
    end
  end

  // hold-back: a short bucket and none that recovers, inside half the stamp range
  assign step_held = record_write && record_recent && (|step_bucket_short)
                     && !(|(step_bucket_short & step_bucket_rises));

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      step_word[j] = {restamp_finish[j], step_held ? step_source[j][25:0] : step_tokens[j]};
      update_valid[j] = record_write && (!step_held || record_target[j]) && other_hit[j];
      update_data[j] = step_word[j];
      if (other_hit[j])
        step_memory[j] = record_write && (!step_held || record_target[j]) && other_draining[j];
      else
        step_memory[j] = record_write && (!step_held || record_target[j]);
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (corr_valid) begin
        tstate_write_en[j] = retire && corr_tenant[1:0] == 2'(j);
        tstate_write_data[j] = corr_new_data[45:0];
      end
      else begin
        tstate_write_en[j] = step_memory[j];
        tstate_write_data[j] = step_word[j];
      end
    end
  end

  assign tstate_write_addr = corr_valid ? corr_tenant[6:2] : record_vp;

  // TENANT READY BITS
  logic [127:0] tpos;
  logic [3:0]   group_positive;
  logic [3:0]   step_positive;
  logic         corr_positive;
  logic [25:0]  corr_final;             // buckets after the correction

  // every member's result is formed before the winner is known, so the select comes last
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (charge_pass && winner[j])
        group_positive[j] = class_committed ? charged_positive[j][0] || after_positive[j][1]
                                            : after_positive[j][0] || charged_positive[j][1];
      else
        group_positive[j] = after_positive[j][0] || after_positive[j][1];
      if (step_held)
        step_positive[j] = positive13(step_source[j][12:0]) || positive13(step_source[j][25:13]);
      else
        step_positive[j] = step_bucket_rises[j][0] || step_bucket_rises[j][1];
    end
  end

  assign corr_final = corr_on_winner ? corrected_winner[25:0] : corr_new_data[25:0];
  assign corr_positive = positive13(corr_final[12:0]) || positive13(corr_final[25:13]);

  logic tpos_clk;

  clock_gate u_gate_tpos (
    .clk       (clk),
    .enable    (rst || t4_valid || record_write || corr_valid),
    .scan_en   (scan_en),
    .gated_clk (tpos_clk)
  );

  // The compare stage already includes a same-VP step, so the step refreshes only another VP's tenants.
  always_ff @(posedge tpos_clk) begin
    if (rst) begin
      tpos <= '0;
    end
    else begin
      for (int t = 0; t < 128; t++) begin
        if (t4_valid && t / 4 == int'(t4_vp))
          tpos[t] <= group_positive[t % 4];
        else if (record_write && t / 4 == int'(record_vp))
          tpos[t] <= step_positive[t % 4];
        if (corr_valid && t == int'(corr_tenant))
          tpos[t] <= corr_positive;
      end
    end
  end

  logic [127:0] tready;

  assign tready = tpos & qany & ~tstale & ~tpend;

  always_comb begin
    for (int v = 0; v < 32; v++)
      vready[v] = |tready[4*v +: 4];
  end

  assign view_tready = tready[32*view_select +: 32];

  // REFILL FLAGS
  logic       winner_short;
  logic       corr_short;
  logic       step_short;
  logic [1:0] corr_rate_on;

  assign corr_rate_on = (trate_write && {t1_vp, t1_slot} == corr_tenant) ? written_rate_on : rate_on[corr_tenant];

  always_comb begin
    winner_short = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (class_committed)
        winner_short = winner_short || (winner[j] && state_rate_on[j][0] && !charged_positive[j][0]);
      else
        winner_short = winner_short || (winner[j] && state_rate_on[j][1] && !charged_positive[j][1]);
    end
    winner_short = winner_short && charge_pass;
    if (corr_tclass)
      corr_short = corr_valid && corr_rate_on[0] && !positive13(corr_final[12:0]);
    else
      corr_short = corr_valid && corr_rate_on[1] && !positive13(corr_final[25:13]);
    if (retire && ((corr_rate_on[0] && !positive13(corr_final[12:0]))
                   || (corr_rate_on[1] && !positive13(corr_final[25:13]))))
      corr_short = 1'b1;
    step_short = record_write && (|(record_rate_on & ~step_bucket_rises));
  end

  // STALE AND PENDING BITS
  // A compare that finds a tenant marks every member that trails the winner by a quarter of the finish range or
  // more and was not stale at its read stage. A marked active tenant flags its group, as a return does. The
  // step's restamp clears both bits, and goes last.
  function automatic logic far_behind20(input logic [19:0] winner_finish, input logic [19:0] member_finish);
    logic [19:0] difference;
    difference = winner_finish - member_finish;
    return !difference[19] && difference[18];
  endfunction

  logic [3:0]   mark;
  logic         mark_flag;
  logic [127:0] pend_next;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      mark[j] = 1'b0;
      for (int k = 0; k < 4; k++)
        if (k != j && winner[k] && far_behind20(state_finish[k], state_finish[j]))
          mark[j] = 1'b1;
      mark[j] = mark[j] && tenant_found && !t4_stale[j];
    end
  end

  assign mark_flag = |(mark & tactive[4*t4_vp +: 4]);

  always_comb begin
    pend_next = tpend;
    if (tenant_return)
      pend_next[return_tenant] = 1'b1;
  end

  logic bits_clk;

  clock_gate u_gate_bits (
    .clk       (clk),
    .enable    (rst || t4_valid || record_write || tenant_return),
    .scan_en   (scan_en),
    .gated_clk (bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    if (rst) begin
      tstale <= '0;
      tpend <= '0;
    end
    else begin
      for (int t = 0; t < 128; t++) begin
        logic marked;
        logic cleared;
        marked = t4_valid && t / 4 == int'(t4_vp) && mark[t % 4];
        cleared = record_write && t / 4 == int'(record_vp) && record_target[t % 4];
        tstale[t] <= (tstale[t] || marked) && !cleared;
        tpend[t] <= pend_next[t] && !cleared;
      end
    end
  end

  always_comb begin
    flag_set = '0;
    if (winner_short || mark_flag)
      flag_set[t4_vp] = 1'b1;
    if (step_short)
      flag_set[record_vp] = 1'b1;
    if (corr_short)
      flag_set[corr_tenant[6:2]] = 1'b1;
    if (tenant_return)
      flag_set[return_tenant[6:2]] = 1'b1;
  end

  assign busy = t4_valid || record_write || corr_valid;

endmodule
