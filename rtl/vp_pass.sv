// VP level of the grant pass, with the VP cache, the VP step and the values of the VP key refresh.

module vp_pass (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [15:0]           now,
  input  logic [15:0]           nominal,

  // PASS FROM THE ROOT
  input  logic                  root_valid,
  input  logic [4:0]            root_vp,

  // TENANT LEVEL OF THE SAME PASS
  output logic                  vp_ok,
  output logic                  vp_class,
  output logic [15:0]           vp_incv,
  output logic [9:0]            vp_iwv,
  input  logic                  tenant_found,
  output logic                  fail_early,

  // KEY REFRESH: COMPARE STAGE, AND CORRECTION OR VP STEP
  output logic                  key_activity,
  output logic                  key_refresh,
  output logic [4:0]            key_vp,
  output logic [12:0]           key_snapc,
  output logic [12:0]           key_snape,
  output logic [21:0]           key_finish,
  output logic [47:0]           key_picked,         // finish, snape, snapc if the root picks the VP now
  output logic [15:0]           key_inc,
  output logic                  key_inc_load,
  output logic                  key2_refresh,
  output logic [4:0]            key2_vp,
  output logic [12:0]           key2_snapc,
  output logic [12:0]           key2_snape,
  output logic [21:0]           key2_finish,
  output logic [47:0]           key2_picked,
  output logic [15:0]           key2_inc,
  output logic                  key2_inc_load,
  output logic [1:0]            key_rate_on,        // rate bits that each key port's refresh is judged by
  output logic [1:0]            key2_rate_on,
  input  logic [31:0][15:0]     key_inc_now,        // kinc of every key, kept by a correction

  // SERVICE OPERATION, IN ITS READ ISSUE CYCLE
  input  logic                  svc_valid,
  input  logic [2:0]            svc_kind,
  input  logic [4:0]            svc_group,
  input  logic [2:0]            svc_target,
  input  logic                  svc_word_b,         // VP word B of a read-back
  input  logic [45:0]           svc_wdata,
  input  logic                  tenant_step_held,   // the tenant-group step in its write stage holds back
  output logic [45:0]           reg_read_data,

  // RESTAMP
  input  logic [31:0]           vp_stale,
  input  logic [31:0]           vp_pend,
  input  logic                  vtime_valid,
  input  logic [21:0]           vtime,              // finish key of the last root winner
  output logic                  restamp_done,
  output logic [4:0]            restamp_vp,

  // CORRECTION
  input  logic                  corr_valid,
  input  logic [4:0]            corr_vp,
  input  logic                  corr_vclass,
  input  logic [18:0]           corr_dtv,
  input  logic [21:0]           corr_dfv,

  // SUMMARIES
  output logic [31:0]           flag_set,
  output logic                  busy,

  // MEMORIES
  output logic [1:0]            vstate_read_en,
  output logic [4:0]            vstate_read_addr,
  input  logic [1:0][45:0]      vstate_read_data,
  output logic [1:0]            vstate_write_en,
  output logic [4:0]            vstate_write_addr,
  output logic [1:0][45:0]      vstate_write_data,
  output logic [45:0]           vstate_b_write_mask,
  output logic                  vrate_enable,
  output logic                  vrate_write,
  output logic [4:0]            vrate_addr,
  output logic [45:0]           vrate_write_data,
  input  logic [45:0]           vrate_read_data
);

  localparam logic [2:0] SVC_TENANT_STEP = 3'd2;
  localparam logic [2:0] SVC_VP_STEP = 3'd3;
  localparam logic [2:0] SVC_READ = 3'd4;
  localparam logic [2:0] SVC_RATE_WRITE = 3'd5;
  localparam logic [2:0] TARGET_VP_RATE = 3'd2;
  localparam logic [2:0] TARGET_VP_STATE = 3'd5;
  localparam logic [45:0] TGSTAMP_MASK = {16'hffff, 30'd0};

  // ARITHMETIC
  function automatic logic [18:0] saturate19(input logic signed [20:0] value);
    if (value > 21'sd262143)
      return 19'sd262143;
    else if (value < -21'sd262144)
      return -19'sd262144;
    else
      return value[18:0];
  endfunction

  function automatic logic positive19(input logic [18:0] value);
    return !value[18] && (|value[17:0]);
  endfunction

  // VP state: committed [18:0], excess [37:19], finish [59:38], stamp [75:60]
  function automatic logic [75:0] correct(input logic [75:0] word, input logic committed,
                                          input logic [18:0] tokens, input logic [21:0] finish);
    logic [75:0] result;
    result = word;
    if (committed)
      result[18:0] = saturate19(21'(signed'(word[18:0])) + 21'(signed'(tokens)));
    else
      result[37:19] = saturate19(21'(signed'(word[37:19])) + 21'(signed'(tokens)));
    result[59:38] = word[59:38] + finish;
    return result;
  endfunction

  // min(tokens + increment, depth)
  function automatic logic [18:0] refill19(input logic [18:0] tokens, input logic [19:0] increment,
                                           input logic [5:0] depth);
    logic signed [20:0] sum;
    sum = 21'(signed'(tokens)) + $signed({1'b0, increment});
    if (sum > $signed({3'd0, depth, 12'd0}))
      return {1'b0, depth, 12'd0};
    else
      return sum[18:0];
  endfunction

  function automatic logic [45:0] word_b(input logic [29:0] stamp_finish);
    return {16'd0, stamp_finish};
  endfunction

  function automatic logic precedes22(input logic [21:0] a, input logic [21:0] b);
    return |((a - b) & 22'h200000);
  endfunction

  function automatic logic short(input logic [1:0] rate_on, input logic [37:0] tokens);
    return (rate_on[0] && !positive19(tokens[18:0])) || (rate_on[1] && !positive19(tokens[37:19]));
  endfunction

  // STAGE R+1: READ ISSUE
  // A pass comes from the root pick of the cycle before; a service operation is read from the service unit's
  // registers in this cycle.
  logic        t1_pass;
  logic [4:0]  t1_pass_vp;
  logic        t1_step;
  logic        t1_tenant_step;
  logic        t1_read;
  logic        t1_rate_write;
  logic        t1_valid;
  logic [2:0]  t1_target;
  logic [4:0]  t1_vp;
  logic [15:0] t1_stamp;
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

  assign t1_step = svc_valid && svc_kind == SVC_VP_STEP;
  assign t1_tenant_step = svc_valid && svc_kind == SVC_TENANT_STEP;
  assign t1_read = svc_valid && svc_kind == SVC_READ && (svc_target == TARGET_VP_RATE || svc_target == TARGET_VP_STATE);
  assign t1_rate_write = svc_valid && svc_kind == SVC_RATE_WRITE && svc_target == TARGET_VP_RATE;
  assign t1_valid = t1_pass || t1_step || t1_tenant_step || t1_read || t1_rate_write;
  assign t1_vp = t1_pass ? t1_pass_vp : svc_group;
  assign t1_target = svc_target;
  assign t1_stamp = now;

  logic t1_refill_op;

  assign t1_refill_op = t1_pass || t1_step;

  always_comb begin
    vstate_read_en[0] = t1_valid && (t1_refill_op || (t1_read && t1_target == TARGET_VP_STATE && !svc_word_b));
    vstate_read_en[1] = t1_valid && (t1_refill_op || t1_tenant_step
                                     || (t1_read && t1_target == TARGET_VP_STATE && svc_word_b));
  end

  assign vstate_read_addr = t1_vp;
  assign vrate_enable = t1_valid && (t1_refill_op || ((t1_read || t1_rate_write) && t1_target == TARGET_VP_RATE));
  assign vrate_write = t1_valid && t1_rate_write;
  assign vrate_addr = t1_vp;
  assign vrate_write_data = svc_wdata;

  // RATE BITS IN FORCE
  // A correction reads no rate word, so each VP's committed and excess rate-on bits are kept beside the rate memory
  // and follow its writes. Like the memory they have no reset. A write counts from its own cycle, so the bits are
  // forwarded then.
  logic [31:0][1:0] rate_on;
  logic [1:0]       written_rate_on;
  logic             rate_clk;

  assign written_rate_on = {svc_wdata[19:12] != 8'd0, svc_wdata[7:0] != 8'd0};

  clock_gate u_gate_rate (
    .clk       (clk),
    .enable    (vrate_write),
    .scan_en   (scan_en),
    .gated_clk (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    for (int v = 0; v < 32; v++)
      if (t1_vp == 5'(v))
        rate_on[v] <= written_rate_on;
  end

  // stale and pending bits of the VP as they stand in the read cycle
  logic t1_stale;
  logic t1_pend;

  assign t1_stale = vp_stale[t1_vp];
  assign t1_pend = vp_pend[t1_vp];

  // STAGE R+2: READ DATA
  logic        t2_valid;
  logic        t2_pass;
  logic        t2_step;
  logic        t2_tenant_step;
  logic [2:0]  t2_target;
  logic        t2_word_b;
  logic [4:0]  t2_vp;
  logic [15:0] t2_stamp;
  logic        t2_stale;
  logic        t2_pend;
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
    t2_tenant_step <= t1_tenant_step;
    t2_target <= t1_target;
    t2_word_b <= svc_word_b;
    t2_vp <= t1_vp;
    t2_stamp <= t1_stamp;
    t2_stale <= t1_stale;
    t2_pend <= t1_pend;
  end

  always_comb begin
    if (t2_target == TARGET_VP_RATE)
      reg_read_data = vrate_read_data;
    else
      reg_read_data = vstate_read_data[t2_word_b];
  end

  // A VP step refills from the stamp of the cache entry when the VP is cached now, else from the memory word's.
  logic [15:0] t2_stamp_old;
  logic [15:0] step_stamp_old;

  assign t2_stamp_old = (t2_step && valid[record_vp]) ? data[record_vp][75:60] : vstate_read_data[1][29:14];

  always_ff @(posedge clk) begin
    if (t2_valid && t2_step)
      step_stamp_old <= t2_stamp_old;
  end

  // STAGE R+3: REFILL AND INCREMENT
  logic        t3_valid;
  logic        t3_pass;
  logic        t3_step;
  logic        t3_tenant_step;
  logic [4:0]  t3_vp;
  logic [15:0] t3_stamp;
  logic [15:0] t3_elapsed;
  logic [45:0] t3_word_a;
  logic [13:0] t3_finish_high;
  logic [45:0] t3_rate;
  logic        t3_stale;
  logic        t3_pend;
  logic        t3_clk;
  logic        t2_forward;

  assign t2_forward = t2_valid && (t2_pass || t2_step || t2_tenant_step);

  clock_gate u_gate_t3 (
    .clk       (clk),
    .enable    (t2_forward),
    .scan_en   (scan_en),
    .gated_clk (t3_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      t3_valid <= 1'b0;
    else
      t3_valid <= t2_forward;
  end

  always_ff @(posedge t3_clk) begin
    t3_pass <= t2_pass;
    t3_step <= t2_step;
    t3_tenant_step <= t2_tenant_step;
    t3_vp <= t2_vp;
    t3_stamp <= t2_stamp;
    t3_elapsed <= t2_stamp - t2_stamp_old;
    t3_word_a <= vstate_read_data[0];
    t3_finish_high <= vstate_read_data[1][13:0];
    t3_rate <= vrate_read_data;
    t3_stale <= t2_stale;
    t3_pend <= t2_pend;
  end

  logic [1:0][18:0] refilled;
  logic [1:0][19:0] refill_increment;

  for (genvar b = 0; b < 2; b++) begin : g_bucket
    logic [23:0] product;

    refill #(
      .MANTISSA (8),
      .SHIFT    (16),
      .TOKENS   (19),
      .CARRY    (1'b1)
    ) u_refill (
      .mantissa     (t3_rate[12*b +: 8]),
      .elapsed      (t3_elapsed),
      .stamp_new    ({1'b0, t3_stamp}),   // the carry needs only the low 16 bits
      .product      (product),
      .product_used (product),
      .exponent     (t3_rate[12*b + 8 +: 4]),
      .tokens       (t3_word_a[19*b +: 19]),
      .depth        ({t3_rate[24 + 6*b +: 6], 12'd0}),
      .increment    (refill_increment[b]),
      .refilled     (refilled[b]),
      .refilled_positive ()
    );
  end

  logic [75:0] snapshot;
  logic [1:0]  snapshot_rate_on;    // rate bits of the word read
  logic [15:0] increment;

  assign snapshot = {t3_stamp, t3_finish_high, t3_word_a[45:38], refilled[1], refilled[0]};
  assign snapshot_rate_on = {t3_rate[19:12] != 8'd0, t3_rate[7:0] != 8'd0};

  always_comb begin
    logic [17:0] scaled;
    scaled = 18'((26'(nominal) * 26'(t3_rate[45:36])) >> 8);
    increment = (scaled[17:16] != 2'd0) ? 16'hffff : scaled[15:0];
  end

  // STAGE R+4: COMPARE
  logic        t4_valid;
  logic [4:0]  t4_vp;
  logic [75:0] t4_snapshot;
  logic [1:0]  t4_rate_on;
  logic [15:0] t4_increment;
  logic [9:0]  t4_iwv;
  logic        t4_clk;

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

  // The entry of the VP is read a cycle early, with the writes of that cycle forwarded.
  logic        t4_cached;
  logic [75:0] t4_entry;

  // The entry with the refill of a VP step on it is formed here too, so that a compare stage in the step's write
  // stage charges it without the refill's sum in its path.
  logic [75:0]      t4_entry_next;
  logic [1:0][18:0] t4_refilled;

  always_comb begin
    if (success && t4_vp == t3_vp)
      t4_entry_next = written;
    else if (step_update && record_vp == t3_vp)
      t4_entry_next = step_entry;
    else
      t4_entry_next = (corr_valid && corr_vp == t3_vp) ? corrected : data[t3_vp];
  end

  always_ff @(posedge t4_clk) begin
    if (success && t4_vp == t3_vp)
      t4_cached <= 1'b1;
    else
      t4_cached <= valid[t3_vp] && !(draining[t3_vp] && drain[t3_vp] == 3'd1);
    t4_entry <= t4_entry_next;
    t4_refilled[0] <= refill19(t4_entry_next[18:0], record_refill[0], record_depth[0]);
    t4_refilled[1] <= refill19(t4_entry_next[37:19], record_refill[1], record_depth[1]);
    t4_vp <= t3_vp;
    t4_snapshot <= snapshot;
    t4_rate_on <= snapshot_rate_on;
    t4_increment <= increment;
    t4_iwv <= t3_rate[45:36];
  end

  // step record, its write stage at S+5
  logic        record_valid;
  logic        record_age;
  logic        record_tenant;
  logic [4:0]  record_vp;
  logic [75:0] record_snapshot;
  logic [1:0]  record_rate_on;
  logic [15:0] record_increment;
  logic        record_stale;
  logic        record_target;      // stale or pending at S + 1
  logic        record_to_v;        // the restamp moves the VP to vtime
  logic [1:0][19:0] record_refill;  // refill increments of both buckets, for a cached VP
  logic [1:0][5:0]  record_depth;
  logic        record_clk;
  logic        record_write;

  clock_gate u_gate_record (
    .clk       (clk),
    .enable    (t3_valid && (t3_step || t3_tenant_step)),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      record_age <= 1'b0;
    end
    else if (t3_valid && (t3_step || t3_tenant_step)) begin
      record_valid <= 1'b1;
      record_age <= 1'b0;
    end
    else if (record_valid) begin
      record_valid <= !record_age;
      record_age <= 1'b1;
    end
  end

  always_ff @(posedge record_clk) begin
    record_tenant <= t3_tenant_step;
    record_snapshot <= snapshot;
    record_rate_on <= snapshot_rate_on;
    record_refill <= refill_increment;
    record_depth <= {t3_rate[35:30], t3_rate[29:24]};
    record_increment <= increment;
    record_stale <= t3_stale;
    record_target <= t3_stale || t3_pend;
  end

  assign record_write = record_valid && record_age;

  // The VP of a step is known from its read issue, so that its entry can be looked at in S + 2.
  always_ff @(posedge clk) begin
    if (t1_step || t1_tenant_step)
      record_vp <= t1_vp;
  end

  // CACHE, ONE ENTRY PER VP
  logic [31:0]       valid;
  logic [31:0][5:0]  refs;
  logic [31:0][2:0]  drain;
  logic [31:0][75:0] data;
  logic [31:0]       draining;

  always_comb begin
    for (int v = 0; v < 32; v++)
      draining[v] = valid[v] && refs[v] == 6'd0;
  end

  // COMPARE STAGE
  // Eligibility is judged on the state at the start of the cycle. In the write stage of a VP step on a cached VP
  // the winner is charged after the step's update.
  logic        cached;
  logic [75:0] state;
  logic        same_step;          // the step refills the VP of the stage in this cycle
  logic        class_committed;
  logic        success;
  logic [75:0] charged;
  logic [75:0] written;

  assign cached = t4_cached;
  assign state = cached ? t4_entry : t4_snapshot;
  assign same_step = step_write && step_cached && step_refills && record_vp == t4_vp;
  assign class_committed = positive19(state[18:0]);
  assign vp_ok = t4_valid && (class_committed || positive19(state[37:19]));
  assign vp_class = class_committed;
  assign vp_incv = t4_increment;
  assign vp_iwv = t4_iwv;
  assign success = vp_ok && tenant_found;
  assign fail_early = t4_valid && !success;

  always_comb begin
    charged = state;
    if (same_step) begin
      charged[37:0] = step_entry[37:0];
      charged[75:60] = step_entry[75:60];
    end
    if (class_committed)
      charged[18:0] = saturate19(21'(signed'(same_step ? t4_refilled[0] : state[18:0])) - 21'(nominal));
    else
      charged[37:19] = saturate19(21'(signed'(same_step ? t4_refilled[1] : state[37:19])) - 21'(nominal));
    charged[59:38] = state[59:38] + 22'(t4_increment);
  end

  // CORRECTION
  logic        corr_same;
  logic [75:0] corr_entry;
  logic [75:0] corrected;
  logic        retire;

  logic [1:0]  corr_rate_on;

  assign corr_same = corr_valid && t4_valid && corr_vp == t4_vp;
  assign corr_rate_on = (vrate_write && t1_vp == corr_vp) ? written_rate_on : rate_on[corr_vp];
  assign corr_entry = data[corr_vp];
  assign corrected = correct(corr_entry, corr_vclass, corr_dtv, corr_dfv);
  assign written = (corr_same && success) ? correct(charged, corr_vclass, corr_dtv, corr_dfv) : charged;
  assign retire = corr_valid && refs[corr_vp] == 6'd1 && !(corr_same && success);

  logic cache_clk;

  clock_gate u_gate_cache (
    .clk       (clk),
    .enable    (rst || t4_valid || corr_valid || (|draining)),
    .scan_en   (scan_en),
    .gated_clk (cache_clk)
  );

  always_ff @(posedge cache_clk) begin
    if (rst) begin
      valid <= '0;
      refs <= '0;
      drain <= '0;
    end
    else begin
      for (int v = 0; v < 32; v++) begin
        logic take;
        logic release_ref;
        take = success && t4_vp == 5'(v);
        release_ref = corr_valid && corr_vp == 5'(v);
        if (take && !release_ref)
          refs[v] <= refs[v] + 6'd1;
        else if (release_ref && !take)
          refs[v] <= refs[v] - 6'd1;
        if (take)
          valid[v] <= 1'b1;
        else if (draining[v] && drain[v] == 3'd1)
          valid[v] <= 1'b0;
        if (release_ref && refs[v] == 6'd1 && !take)
          drain[v] <= 3'd4;
        else if (draining[v] && !take)
          drain[v] <= drain[v] - 3'd1;
      end
    end
  end

  // Each entry has its own clock gate, so the late take drives a gate enable instead of a hold mux on every bit.
  for (genvar v = 0; v < 32; v++) begin : g_entry
    logic take;
    logic update;
    logic entry_clk;

    assign take = success && t4_vp == 5'(v);
    assign update = step_update && record_vp == 5'(v);

    clock_gate u_gate_data (
      .clk       (clk),
      .enable    (take || (corr_valid && corr_vp == 5'(v)) || update),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // a step update falls in slot 0, where no correction does, and a compare stage's charge includes it
    always_ff @(posedge entry_clk) begin
      if (take)
        data[v] <= written;
      else if (update)
        data[v] <= step_entry;
      else
        data[v] <= corrected;
    end
  end

  // STEP WRITE
  // A VP step writes an uncached VP from its refilled snapshot; a tenant-group step writes tgstamp into word B. A
  // cached VP takes the refill in its entry if the entry still has the stamp that the refill started from, so an
  // entry allocated since from a pass's own refill keeps it.
  logic        step_write;
  logic        step_cached;
  logic        step_refills;
  logic        step_update;        // the entry of a cached VP changes
  logic [75:0] step_entry;
  logic [59:0] step_state;         // finish and tokens

  assign step_write = record_write && !record_tenant;
  assign step_cached = valid[record_vp];
  assign step_refills = step_base[75:60] == step_stamp_old;

  // The entry of the VP is read a cycle ahead of the write stage, with the writes of that cycle forwarded.
  logic [75:0] step_base;
  logic        step_base_clk;

  clock_gate u_gate_step_base (
    .clk       (clk),
    .enable    (restamp_decide),
    .scan_en   (scan_en),
    .gated_clk (step_base_clk)
  );

  always_ff @(posedge step_base_clk) begin
    if (success && t4_vp == record_vp)
      step_base <= written;
    else
      step_base <= (corr_valid && corr_vp == record_vp) ? corrected : data[record_vp];
  end
  assign step_update = step_write && step_cached && (step_refills || record_to_v);

  // RESTAMP
  // A stale VP takes vtime outright, a pending one only if it trails it. The choice is made in S + 4 on the
  // finish time that the VP will have in the write stage: no pass charges it then, and a correction in S + 4 is
  // the last change before it.
  logic        restamp_decide;
  logic [21:0] restamp_own;
  logic        restamp_to_v;
  logic [75:0] restamp_snapshot;
  logic        step_memory;        // a draining entry is written to memory as well

  assign restamp_decide = record_valid && !record_age && !record_tenant;

  always_comb begin
    if (!valid[record_vp])
      restamp_own = record_snapshot[59:38];
    else if (corr_valid && corr_vp == record_vp)
      restamp_own = corrected[59:38];
    else
      restamp_own = data[record_vp][59:38];
  end

  assign restamp_to_v = record_target && vtime_valid && (record_stale || precedes22(restamp_own, vtime));

  always_ff @(posedge clk) begin
    if (rst)
      record_to_v <= 1'b0;
    else if (restamp_decide)
      record_to_v <= restamp_to_v;
  end

  always_comb begin
    step_entry = step_base;
    restamp_snapshot = record_snapshot;
    if (step_refills) begin
      step_entry[18:0] = refill19(step_base[18:0], record_refill[0], record_depth[0]);
      step_entry[37:19] = refill19(step_base[37:19], record_refill[1], record_depth[1]);
      step_entry[75:60] = record_snapshot[75:60];
    end
    if (record_to_v) begin
      step_entry[59:38] = vtime;
      restamp_snapshot[59:38] = vtime;
    end
  end

  assign step_memory = step_update && draining[record_vp];
  assign restamp_done = step_write && record_target;
  assign restamp_vp = record_vp;

  assign step_state = step_cached ? step_entry[59:0] : restamp_snapshot[59:0];

  // Step writes fall in slot 0 and corrections never do, so only the enable waits for the late retire.
  always_comb begin
    if (corr_valid) begin
      vstate_write_en = {retire, retire};
      vstate_write_addr = corr_vp;
      vstate_write_data[0] = corrected[45:0];
      vstate_write_data[1] = word_b(corrected[75:46]);
    end
    else if (record_tenant) begin
      vstate_write_en = {record_write && !tenant_step_held, 1'b0};
      vstate_write_addr = record_vp;
      vstate_write_data[0] = record_snapshot[45:0];
      vstate_write_data[1] = {record_snapshot[75:60], 30'd0};
    end
    else if (step_memory) begin
      vstate_write_en = 2'b11;
      vstate_write_addr = record_vp;
      vstate_write_data[0] = step_entry[45:0];
      vstate_write_data[1] = word_b(step_entry[75:46]);
    end
    else begin
      vstate_write_en = {2{step_write && !step_cached}};
      vstate_write_addr = record_vp;
      vstate_write_data[0] = restamp_snapshot[45:0];
      vstate_write_data[1] = word_b(restamp_snapshot[75:46]);
    end
  end

  assign vstate_b_write_mask = (record_write && record_tenant) ? TGSTAMP_MASK : ~TGSTAMP_MASK;

  // KEY REFRESH
  // p counts the root picks of the VP in this cycle and the three before it, whose VP stage has not yet run.
  logic [2:0]      pick_valid;
  logic [2:0][4:0] pick_vp;
  logic [10:0]     nominal64;
  logic [4:0][12:0] picks_charge;   // charge of 0 to 4 picks in 64-byte units

  assign nominal64 = 11'((17'(nominal) + 17'd63) >> 6);

  // registered, since NOMINAL changes only while the block is disabled with no pick in flight
  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++)
      picks_charge[k] <= 13'(k) * 13'(nominal64);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= '0;
      pick_vp <= '0;
    end
    else begin
      pick_valid <= {pick_valid[1:0], root_valid};
      pick_vp <= {pick_vp[1:0], root_vp};
    end
  end

  function automatic logic [1:0] earlier_picks(input logic [2:0] valid_in, input logic [2:0][4:0] vp_in,
                                               input logic [4:0] vp);
    logic [1:0] count;
    count = '0;
    for (int i = 0; i < 3; i++)
      if (valid_in[i] && vp_in[i] == vp)
        count = count + 2'd1;
    return count;
  endfunction

  // tokens in 64-byte units, rounded up, less the charge of the picks, saturated at both ends
  function automatic logic [12:0] snapshot13(input logic [18:0] tokens, input logic [12:0] picks_charge);
    logic signed [14:0] value;
    value = 15'(signed'(tokens[18:6])) + 15'(|tokens[5:0]) - $signed({2'b0, picks_charge});
    if (value < -15'sd4096)
      return 13'h1000;
    else if (value > 15'sd4095)
      return 13'h0fff;
    else
      return value[12:0];
  endfunction

  // finish, excess and committed tokens in 64-byte units of the state the key is refreshed from
  function automatic logic [47:0] key_value(input logic [59:0] node, input logic [21:0] finish,
                                            input logic [12:0] charge);
    return {node[59:38] + finish, snapshot13(node[37:19], charge), snapshot13(node[18:0], charge)};
  endfunction

  // finish increments of 0 to 4 picks
  function automatic logic [4:0][21:0] picks_finish(input logic [15:0] inc);
    logic [4:0][21:0] result;
    result[0] = '0;
    result[1] = 22'(inc);
    result[2] = 22'(inc) << 1;
    result[3] = 22'(inc) + (22'(inc) << 1);
    result[4] = 22'(inc) << 2;
    return result;
  endfunction

  // first port: the compare stage
  logic [59:0] key_state;
  logic [1:0]  key_earlier;
  logic [47:0] key_without;
  logic [47:0] key_with;

  always_comb begin
    if (success)
      key_state = written[59:0];
    else if (corr_same)
      key_state = corrected[59:0];
    else
      key_state = state[59:0];
    key_rate_on = corr_same ? corr_rate_on : t4_rate_on;
  end
  logic [4:0][21:0] key_finish_steps;

  assign key_earlier = earlier_picks(pick_valid, pick_vp, t4_vp);
  assign key_finish_steps = picks_finish(t4_increment);
  assign key_without = key_value(key_state, key_finish_steps[key_earlier], picks_charge[key_earlier]);
  assign key_with = key_value(key_state, key_finish_steps[3'(key_earlier) + 3'd1],
                              picks_charge[3'(key_earlier) + 3'd1]);

  logic compare_keeps;             // a failed pass on the VP of a VP step leaves the key to the step

  assign compare_keeps = !(step_write && record_vp == t4_vp && !success);
  assign key_refresh = t4_valid && compare_keeps;
  assign key_vp = t4_vp;
  assign {key_finish, key_snape, key_snapc} = key_without;
  assign key_picked = key_with;
  assign key_inc = t4_increment;
  assign key_inc_load = 1'b1;

  // second port: a correction on another VP, or the VP step
  logic [4:0]  key2_target;
  logic [59:0] key2_state;
  logic [15:0] key2_increment;
  logic [1:0]  key2_earlier;
  logic [47:0] key2_without;
  logic [47:0] key2_with;

  always_comb begin
    if (step_write) begin
      key2_target = record_vp;
      key2_state = step_state[59:0];
      key2_rate_on = record_rate_on;
      key2_increment = record_increment;
      key2_refresh = !(t4_valid && record_vp == t4_vp && success);
      key2_inc_load = 1'b1;
    end
    else begin
      key2_target = corr_vp;
      key2_state = corrected[59:0];
      key2_rate_on = corr_rate_on;
      key2_increment = key_inc_now[corr_vp];
      key2_refresh = corr_valid && !corr_same;
      key2_inc_load = 1'b0;
    end
  end

  logic [4:0][21:0] key2_finish_steps;

  assign key2_earlier = earlier_picks(pick_valid, pick_vp, key2_target);
  assign key2_finish_steps = picks_finish(key2_increment);
  assign key2_without = key_value(key2_state, key2_finish_steps[key2_earlier], picks_charge[key2_earlier]);
  assign key2_with = key_value(key2_state, key2_finish_steps[3'(key2_earlier) + 3'd1],
                               picks_charge[3'(key2_earlier) + 3'd1]);
  assign key2_vp = key2_target;
  assign {key2_finish, key2_snape, key2_snapc} = key2_without;
  assign key2_picked = key2_with;
  assign key2_inc = key2_increment;

  // REFILL FLAGS
  // A correction of the winner is judged on the charged and corrected word, which is what the entry takes.
  logic        winner_short;
  logic        corr_short;
  logic        step_short;
  logic [75:0] corr_final;

  assign corr_final = (corr_same && success) ? written : corrected;

  always_comb begin
    if (class_committed)
      winner_short = success && t4_rate_on[0] && !positive19(charged[18:0]);
    else
      winner_short = success && t4_rate_on[1] && !positive19(charged[37:19]);
    if (corr_vclass)
      corr_short = corr_valid && corr_rate_on[0] && !positive19(corr_final[18:0]);
    else
      corr_short = corr_valid && corr_rate_on[1] && !positive19(corr_final[37:19]);
    if (retire && short(corr_rate_on, corrected[37:0]))
      corr_short = 1'b1;
    step_short = step_write && short(record_rate_on, step_state[37:0]);
  end

  always_comb begin
    flag_set = '0;
    if (winner_short)
      flag_set[t4_vp] = 1'b1;
    if (corr_short)
      flag_set[corr_vp] = 1'b1;
    if (step_short)
      flag_set[record_vp] = 1'b1;
  end

  assign busy = t4_valid || corr_valid || record_write;
  assign key_activity = busy;

endmodule
