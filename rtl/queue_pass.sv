// Queue level of the grant pass, with the active and ready bits and the queue cache.

module queue_pass #(
  parameter int REFILL_MULTIPLIERS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [15:0]           now,
  input  logic [15:0]           nominal,

  // PASS FROM THE TENANT LEVEL
  input  logic                  to_queue_stage,     // a pass is in the tenant compare stage
  input  logic                  to_queue_valid,
  input  logic [6:0]            to_queue_tenant,
  input  logic [51:0]           to_queue_info,      // tclass, vclass, iwt, iwv, inct, incv

  // SERVICE OPERATION, IN ITS READ ISSUE CYCLE
  input  logic                  svc_valid,
  input  logic [2:0]            svc_kind,
  input  logic [9:0]            svc_group,
  input  logic [2:0]            svc_target,
  input  logic [39:0]           svc_wdata,
  output logic [63:0]           reg_read_data,      // valid in the third cycle of a register read

  // INTAKE
  input  logic                  act_head_valid,
  input  logic [9:0]            act_head_queue,
  output logic                  act_head_active,
  input  logic                  act_grant,
  input  logic                  deact_valid,
  input  logic [9:0]            deact_queue,

  // CORRECTION
  input  logic                  corr_valid,
  input  logic [9:0]            corr_queue,
  input  logic                  corr_qlevel,
  input  logic [25:0]           corr_dtq,
  input  logic [21:0]           corr_dfq,

  // GRANT AND REFUND
  output logic                  grant_valid,
  output logic [9:0]            grant_queue,
  output logic                  grant_tclass,
  output logic                  grant_vclass,
  output logic [11:0]           grant_iwq,
  output logic [9:0]            grant_iwt,
  output logic [9:0]            grant_iwv,
  output logic                  refund_valid,
  output logic [6:0]            refund_tenant,
  output logic                  refund_tclass,
  output logic                  refund_vclass,
  output logic [13:0]           refund_inct,
  output logic [15:0]           refund_incv,

  // SUMMARIES
  output logic [127:0]          qany,
  output logic [127:0]          tactive,            // a tenant has an active queue
  output logic [31:0]           vactive,            // a VP has an active queue
  output logic                  tenant_return,      // the activation in its write stage is the tenant's first
  output logic [6:0]            return_tenant,
  output logic                  vp_return,          // and the VP's first
  output logic [127:0]          flag_set,
  output logic                  busy,               // a stage or correction can set a flag this cycle
  input  logic [4:0]            view_select,
  output logic [31:0]           view_active,
  output logic [31:0]           view_ready,

  // MEMORIES
  output logic [7:0]            qstate_read_en,
  output logic [6:0]            qstate_read_addr,
  input  logic [7:0][63:0]      qstate_read_data,
  output logic [7:0]            qstate_write_en,
  output logic [6:0]            qstate_write_addr,
  output logic [7:0][63:0]      qstate_write_data,
  output logic                  qrate_enable,
  output logic                  qrate_write,
  output logic [6:0]            qrate_addr,
  output logic [4:0][63:0]      qrate_write_data,
  input  logic [4:0][63:0]      qrate_read_data
);

  localparam logic [2:0] SVC_ACTIVATE = 3'd0;
  localparam logic [2:0] SVC_QUEUE_STEP = 3'd1;
  localparam logic [2:0] SVC_READ = 3'd4;
  localparam logic [2:0] SVC_RATE_WRITE = 3'd5;
  localparam logic [2:0] TARGET_QUEUE_RATE = 3'd0;
  localparam logic [2:0] TARGET_QUEUE_STATE = 3'd3;
  localparam int N = REFILL_MULTIPLIERS;

  // ARITHMETIC
  function automatic logic signed [25:0] saturate26(input logic signed [27:0] value);
    if (value > 28'sd33554431)
      return 26'sd33554431;
    else if (value < -28'sd33554432)
      return -26'sd33554432;
    else
      return value[25:0];
  endfunction

  function automatic logic positive26(input logic [25:0] value);
    return !value[25] && (|value[24:0]);
  endfunction

  // a precedes b in the modular finish order
  function automatic logic precedes22(input logic [21:0] a, input logic [21:0] b);
    return |((a - b) & 22'h200000);
  endfunction

  logic signed [27:0] charge;                       // nominal in 1/128 byte
  assign charge = $signed({5'd0, nominal, 7'd0});

  // STAGE R+5: READ ISSUE
  // A pass comes from the tenant compare stage of the cycle before; a service operation is read from the service
  // unit's registers in this cycle.
  logic        s5_pass;
  logic [6:0]  s5_pass_group;
  logic [51:0] s5_info;
  logic        s5_service;
  logic        s5_valid;
  logic [2:0]  s5_kind;
  logic [6:0]  s5_group;
  logic [2:0]  s5_slot;             // member named by an activation or register access
  logic [2:0]  s5_target;
  logic [39:0] s5_wdata;
  logic [15:0] s5_stamp;
  logic        s5_clk;

  clock_gate u_gate_s5 (
    .clk       (clk),
    .enable    (to_queue_stage),
    .scan_en   (scan_en),
    .gated_clk (s5_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      s5_pass <= 1'b0;
    else
      s5_pass <= to_queue_valid;
  end

  always_ff @(posedge s5_clk) begin
    s5_pass_group <= to_queue_tenant;
    s5_info <= to_queue_info;
  end

  assign s5_service = svc_valid
                      && (svc_kind == SVC_ACTIVATE || svc_kind == SVC_QUEUE_STEP
                          || ((svc_kind == SVC_READ || svc_kind == SVC_RATE_WRITE)
                              && (svc_target == TARGET_QUEUE_RATE || svc_target == TARGET_QUEUE_STATE)));
  assign s5_valid = s5_pass || s5_service;
  assign s5_kind = svc_kind;
  assign s5_slot = svc_group[2:0];
  assign s5_target = svc_target;
  assign s5_wdata = svc_wdata;
  assign s5_stamp = now;

  always_comb begin
    if (s5_pass)
      s5_group = s5_pass_group;
    else if (svc_kind == SVC_QUEUE_STEP)
      s5_group = svc_group[6:0];
    else
      s5_group = svc_group[9:3];
  end

  // stale bits of the group as they stand in the read cycle
  logic [1023:0] qstale;
  logic [7:0]    s5_stale;

  assign s5_stale = qstale[8*s5_group +: 8];

  logic s5_refill_op;        // pass, activation or queue-group step
  logic s5_read_state;
  logic s5_read_rate;
  logic s5_rate_write;

  assign s5_refill_op = !s5_service || s5_kind == SVC_ACTIVATE || s5_kind == SVC_QUEUE_STEP;
  assign s5_read_state = s5_service && s5_kind == SVC_READ && s5_target == TARGET_QUEUE_STATE;
  assign s5_read_rate = s5_service && s5_kind == SVC_READ && s5_target == TARGET_QUEUE_RATE;
  assign s5_rate_write = s5_service && s5_kind == SVC_RATE_WRITE && s5_target == TARGET_QUEUE_RATE;

  // state memories
  always_comb begin
    for (int j = 0; j < 8; j++)
      qstate_read_en[j] = s5_valid && (s5_refill_op || (s5_read_state && s5_slot == 3'(j)));
  end

  assign qstate_read_addr = s5_group;

  // rate memories, with the held row written back with one field replaced
  logic [319:0] row_hold;
  logic [319:0] row_new;

  // Merge by a constant select for each slot, because a variable part-select here becomes a shift with a negative
  // offset once the design is read into a netlist, which Verilator evaluates wrongly for slots 1 to 7.
  always_comb begin
    for (int j = 0; j < 8; j++)
      row_new[40*j +: 40] = s5_slot == 3'(j) ? s5_wdata : row_hold[40*j +: 40];
  end

  assign qrate_enable = s5_valid && (s5_refill_op || s5_read_rate || s5_rate_write);
  assign qrate_write = s5_valid && s5_rate_write;
  assign qrate_addr = s5_group;
  assign qrate_write_data = row_new;

  // RATE BITS IN FORCE
  // A correction reads no rate word, so each queue's rate-on bit is kept beside the rate memory and follows its
  // writes. Like the memory it has no reset. A write counts from its own cycle, so the bit is forwarded then.
  logic [1023:0] rate_on;
  logic [7:0]    row_rate_on;

  always_comb begin
    for (int j = 0; j < 8; j++)
      row_rate_on[j] = row_new[40*j +: 12] != 12'd0;
  end

  for (genvar g = 0; g < 128; g++) begin : g_rate_on
    logic rate_clk;

    clock_gate u_gate_rate (
      .clk       (clk),
      .enable    (qrate_write && s5_group == 7'(g)),
      .scan_en   (scan_en),
      .gated_clk (rate_clk)
    );

    always_ff @(posedge rate_clk)
      rate_on[8*g +: 8] <= row_rate_on;
  end

  // ENTRY STAMPS OF A SERVICE OPERATION
  // The cached members' stamps are looked up in S + 1 and registered for the elapsed times of S + 2. No compare
  // stage or correction falls in that slot-0 cycle, and the write stage then is another group's, so these are the
  // entries of the start of S + 2. An entry that drains out at the edge holds the word that memory returns.
  logic [7:0]       other_hit;
  logic [7:0][63:0] other_data;

  // STAGE R+6: READ DATA
  logic        s6_valid;
  logic        s6_service;
  logic [2:0]  s6_kind;
  logic [6:0]  s6_group;
  logic [2:0]  s6_slot;
  logic [51:0] s6_info;
  logic [15:0] s6_stamp;
  logic        s6_read_rate;
  logic        s6_refill_op;
  logic [7:0]  s6_stale;
  logic [7:0]  s6_cached;                 // member of a service operation with a valid entry
  logic [7:0][15:0] s6_entry_stamp;
  logic        s6_clk;

  clock_gate u_gate_s6 (
    .clk       (clk),
    .enable    (s5_valid),
    .scan_en   (scan_en),
    .gated_clk (s6_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
  end

  always_ff @(posedge s6_clk) begin
    s6_service <= s5_service;
    s6_kind <= s5_kind;
    s6_group <= s5_group;
    s6_slot <= s5_slot;
    s6_info <= s5_info;
    s6_stamp <= s5_stamp;
    s6_read_rate <= s5_read_rate;
    s6_refill_op <= s5_refill_op;
    s6_stale <= s5_stale;
    for (int j = 0; j < 8; j++) begin
      s6_cached[j] <= s5_service && s5_refill_op && other_hit[j];
      s6_entry_stamp[j] <= other_data[j][63:48];
    end
  end

  // fields of the eight members
  logic [7:0][25:0] read_tokens;
  logic [7:0][21:0] read_finish;
  logic [7:0][15:0] read_stamp;
  logic [7:0][39:0] read_rate;
  logic [7:0][15:0] read_elapsed;
  logic [7:0][15:0] memory_elapsed;
  logic [7:0][15:0] entry_elapsed;
  logic [7:0][15:0] member_stamp;      // stamp of the entry if cached, else of the memory word
  logic [7:0]       refill_wanted;
  logic [319:0]     read_row;

  assign read_row = qrate_read_data;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      read_tokens[j] = qstate_read_data[j][25:0];
      read_finish[j] = qstate_read_data[j][47:26];
      read_stamp[j] = qstate_read_data[j][63:48];
      read_rate[j] = read_row[40*j +: 40];
      member_stamp[j] = s6_cached[j] ? s6_entry_stamp[j] : read_stamp[j];
    end
  end

  // both differences are formed and the registered select comes last, off the memory's path
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      memory_elapsed[j] = s6_stamp - read_stamp[j];
      entry_elapsed[j] = s6_stamp - s6_entry_stamp[j];
      read_elapsed[j] = s6_cached[j] ? entry_elapsed[j] : memory_elapsed[j];
    end
  end

  // register read-back
  always_comb begin
    if (s6_read_rate)
      reg_read_data = {24'd0, read_rate[s6_slot]};
    else
      reg_read_data = qstate_read_data[s6_slot];
  end

  logic row_clk;

  clock_gate u_gate_row (
    .clk       (clk),
    .enable    (s6_valid && s6_read_rate),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk)
    row_hold <= read_row;

  // MULTIPLIER ASSIGNMENT
  // A pass refills the members that are out of tokens, a service operation every member, cached or not.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (s6_service)
        refill_wanted[j] = 1'b1;
      else
        refill_wanted[j] = !positive26(read_tokens[j]);
    end
  end

  logic [N-1:0]            assign_valid;     // multiplier in use
  logic [N-1:0][7:0]       assign_slot;      // one-hot slot of each multiplier
  logic [N-1:0][11:0]      assign_mantissa;
  logic [N-1:0][15:0]      assign_elapsed;

  if (N == 8) begin : g_all
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        assign_valid[i] = refill_wanted[i];
        assign_slot[i] = 8'(1) << i;
        assign_mantissa[i] = read_rate[i][11:0];
        assign_elapsed[i] = read_elapsed[i];
      end
    end
  end
  else begin : g_ranked
    // the largest elapsed times first, ties to the lower slot
    logic [7:0][2:0] rank;
    logic [7:0]      stamp_ahead;          // stamp above the read time, so its elapsed time wrapped
    logic [7:0][7:0] elapsed_above;        // [k][j]: member k has waited longer than member j
    logic [3:0]      wanted_count;

    // The order of two elapsed times is taken from the stamps and the wrap bits, which the memory outputs reach
    // without the subtraction that forms the elapsed times themselves.
    always_comb begin
      for (int j = 0; j < 8; j++)
        stamp_ahead[j] = member_stamp[j] > s6_stamp;
      for (int k = 0; k < 8; k++)
        for (int j = 0; j < 8; j++)
          elapsed_above[k][j] = stamp_ahead[k] == stamp_ahead[j] ? member_stamp[j] > member_stamp[k]
                                                                  : stamp_ahead[k];
    end

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        rank[j] = '0;
        for (int k = 0; k < 8; k++) begin
          if (k != j && refill_wanted[k]
              && (elapsed_above[k][j] || (member_stamp[k] == member_stamp[j] && k < j)))
            rank[j] = rank[j] + 3'd1;
        end
      end

      // the ranks of the wanted members are distinct and start at 0
      wanted_count = '0;
      for (int j = 0; j < 8; j++)
        wanted_count = wanted_count + 4'(refill_wanted[j]);

      for (int i = 0; i < N; i++) begin
        assign_valid[i] = wanted_count > 4'(i);
        assign_slot[i] = '0;
        assign_mantissa[i] = '0;
        assign_elapsed[i] = '0;
        for (int j = 0; j < 8; j++) begin
          if (refill_wanted[j] && rank[j] == 3'(i)) begin
            assign_slot[i][j] = 1'b1;
            assign_mantissa[i] = assign_mantissa[i] | read_rate[j][11:0];
            assign_elapsed[i] = assign_elapsed[i] | read_elapsed[j];
          end
        end
      end
    end
  end

  // STAGE R+7: MULTIPLY
  logic             s7_valid;
  logic             s7_service;
  logic [2:0]       s7_kind;
  logic [6:0]       s7_group;
  logic [2:0]       s7_slot;
  logic [51:0]      s7_info;
  logic [15:0]      s7_stamp;
  logic [7:0][25:0] s7_tokens;
  logic [7:0][21:0] s7_finish;
  logic [7:0][15:0] s7_old_stamp;
  logic [7:0][39:12] s7_rate;          // weight, depth and exponent
  logic [7:0]       s7_rate_on;
  logic [N-1:0]          s7_assign_valid;
  logic [N-1:0][7:0]     s7_assign_slot;
  logic [N-1:0][11:0]    s7_assign_mantissa;
  logic [N-1:0][15:0]    s7_assign_elapsed;
  logic [7:0]       s7_stale;
  logic             s7_clk;

  clock_gate u_gate_s7 (
    .clk       (clk),
    .enable    (s6_valid && s6_refill_op),
    .scan_en   (scan_en),
    .gated_clk (s7_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      s7_valid <= 1'b0;
    else
      s7_valid <= s6_valid && s6_refill_op;
  end

  always_ff @(posedge s7_clk) begin
    s7_service <= s6_service;
    s7_kind <= s6_kind;
    s7_group <= s6_group;
    s7_slot <= s6_slot;
    s7_info <= s6_info;
    s7_stamp <= s6_stamp;
    s7_tokens <= read_tokens;
    s7_finish <= read_finish;
    s7_old_stamp <= member_stamp;
    for (int j = 0; j < 8; j++) begin
      s7_rate[j] <= read_rate[j][39:12];
      s7_rate_on[j] <= read_rate[j][11:0] != 12'd0;
    end
    s7_assign_valid <= assign_valid;
    s7_assign_mantissa <= assign_mantissa;
    s7_assign_elapsed <= assign_elapsed;
    s7_stale <= s6_stale;
  end

  // nominal finish increments
  logic [7:0][15:0] nominal_increment;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [19:0] scaled;
      scaled = 20'((28'(nominal) * 28'(s7_rate[j][39:28])) >> 8);
      nominal_increment[j] = (scaled[19:16] != 4'd0) ? 16'hffff : scaled[15:0];
    end
  end

  // STAGE R+8: SHIFT, ADD AND CLAMP
  logic             s8_valid;
  logic             s8_service;
  logic [2:0]       s8_kind;
  logic [6:0]       s8_group;
  logic [2:0]       s8_slot;
  logic [51:0]      s8_info;
  logic [15:0]      s8_stamp;
  logic [7:0][25:0] s8_tokens;
  logic [7:0][21:0] s8_finish;
  logic [7:0][15:0] s8_old_stamp;
  logic [7:0][39:12] s8_rate;
  logic [7:0]       s8_rate_on;
  logic [7:0][15:0] s8_increment;
  logic [N-1:0]          s8_assign_valid;
  logic [N-1:0][7:0]     s8_assign_slot;
  logic [N-1:0][3:0]     s8_unit_exponent;  // exponent of each multiplier's member
  logic [N-1:0]          s8_assign_moved;   // elapsed time above 0
  logic [7:0]       s8_stale;
  logic             s8_clk;

  clock_gate u_gate_s8 (
    .clk       (clk),
    .enable    (s7_valid),
    .scan_en   (scan_en),
    .gated_clk (s8_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      s8_valid <= 1'b0;
    else
      s8_valid <= s7_valid;
  end

  always_ff @(posedge s8_clk) begin
    s8_service <= s7_service;
    s8_kind <= s7_kind;
    s8_group <= s7_group;
    s8_slot <= s7_slot;
    s8_info <= s7_info;
    s8_stamp <= s7_stamp;
    s8_tokens <= s7_tokens;
    s8_finish <= s7_finish;
    s8_old_stamp <= s7_old_stamp;
    s8_rate <= s7_rate;
    s8_rate_on <= s7_rate_on;
    s8_increment <= nominal_increment;
    s8_assign_valid <= s7_assign_valid;
    s8_stale <= s7_stale;
    for (int i = 0; i < N; i++)
      s8_assign_moved[i] <= |s7_assign_elapsed[i];
  end

  // The exponent opens the refill's shift, so it is selected for each multiplier a stage early.
  logic [N-1:0][3:0] assign_exponent;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      assign_exponent[i] = '0;
      for (int j = 0; j < 8; j++)
        if (s7_assign_slot[i][j])
          assign_exponent[i] = assign_exponent[i] | s7_rate[j][15:12];
    end
  end

  always_ff @(posedge s8_clk)
    s8_unit_exponent <= assign_exponent;

  // With eight multipliers each slot has its own, so the assignment is fixed and needs no registers.
  if (N == 8) begin : g_fixed_slots
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        s7_assign_slot[i] = 8'(1) << i;
        s8_assign_slot[i] = 8'(1) << i;
      end
    end
  end
  else begin : g_ranked_slots
    always_ff @(posedge s7_clk)
      s7_assign_slot <= assign_slot;

    always_ff @(posedge s8_clk)
      s8_assign_slot <= s7_assign_slot;
  end

  // refill units, the product registered between R+7 and R+8
  logic [N-1:0][25:0] unit_tokens;
  logic [N-1:0][24:0] unit_depth;
  logic [N-1:0][3:0]  unit_exponent;
  logic [N-1:0][25:0] unit_refilled;
  logic [N-1:0]       unit_positive;
  logic [N-1:0][26:0] unit_increment;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      unit_tokens[i] = '0;
      unit_depth[i] = '0;
      unit_exponent[i] = s8_unit_exponent[i];
      for (int j = 0; j < 8; j++) begin
        if (s8_assign_slot[i][j]) begin
          unit_tokens[i] = unit_tokens[i] | s8_tokens[j];
          unit_depth[i] = unit_depth[i] | {s8_rate[j][27:16], 13'd0};
        end
      end
    end
  end

  logic [N-1:0][27:0] s8_product;

  for (genvar i = 0; i < N; i++) begin : g_refill
    logic [27:0] product;

    refill #(
      .MANTISSA (12),
      .SHIFT    (13),
      .TOKENS   (26)
    ) u_refill (
      .mantissa     (s7_assign_mantissa[i]),
      .elapsed      (s7_assign_elapsed[i]),
      .stamp_new    ('0),
      .product      (product),
      .product_used (s8_product[i]),
      .exponent  (unit_exponent[i]),
      .tokens    (unit_tokens[i]),
      .depth     (unit_depth[i]),
      .increment (unit_increment[i]),
      .refilled  (unit_refilled[i]),
      .refilled_positive (unit_positive[i])
    );

    always_ff @(posedge s8_clk)
      s8_product[i] <= product;
  end

  // snapshot and charged values of every member, and the increment that a cached member takes
  logic [7:0]       refilled_member;
  logic [7:0]       moved_member;      // refilled to a new stamp
  logic [7:0][25:0] snapshot_tokens;
  logic [7:0][15:0] snapshot_stamp;
  logic [7:0]       snapshot_positive;
  logic [7:0][26:0] member_increment;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      refilled_member[j] = 1'b0;
      moved_member[j] = 1'b0;
      snapshot_tokens[j] = s8_tokens[j];
      snapshot_positive[j] = positive26(s8_tokens[j]);
      member_increment[j] = '0;
      for (int i = 0; i < N; i++) begin
        if (s8_assign_valid[i] && s8_assign_slot[i][j]) begin
          refilled_member[j] = 1'b1;
          moved_member[j] = s8_assign_moved[i];
          snapshot_tokens[j] = unit_refilled[i];
          snapshot_positive[j] = unit_positive[i];
          member_increment[j] = unit_increment[i];
        end
      end
      snapshot_stamp[j] = refilled_member[j] ? s8_stamp : s8_old_stamp[j];
    end
  end

  // STAGE R+9: COMPARE OR SERVICE WRITE
  logic             s9_valid;
  logic             s9_service;
  logic [2:0]       s9_kind;
  logic [6:0]       s9_group;
  logic [2:0]       s9_slot;           // slot of the activated queue
  logic [51:0]      s9_info;
  logic [7:0][25:0] s9_tokens;
  logic [7:0][21:0] s9_finish;
  logic [7:0][15:0] s9_stamp;
  logic [7:0]       s9_positive;
  logic [7:0][15:0] s9_increment;
  logic [7:0][11:0] s9_iwq;
  logic [7:0]       s9_rate_on;
  logic [7:0]       s9_stale;          // stale at the read stage
  logic [7:0]       s9_refilled;       // member has a multiplier
  logic [7:0]       s9_moved;          // and its stamp moved
  logic [7:0][26:0] s9_refill_increment;
  logic [7:0][11:0] s9_depth;
  logic [15:0]      s9_read_stamp;     // S + 1 of a service operation
  logic             s9_clk;

  clock_gate u_gate_s9 (
    .clk       (clk),
    .enable    (s8_valid),
    .scan_en   (scan_en),
    .gated_clk (s9_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      s9_valid <= 1'b0;
    else
      s9_valid <= s8_valid;
  end

  always_ff @(posedge s9_clk) begin
    s9_service <= s8_service;
    s9_kind <= s8_kind;
    s9_group <= s8_group;
    s9_slot <= s8_slot;
    s9_info <= s8_info;
    s9_tokens <= snapshot_tokens;
    s9_finish <= s8_finish;
    s9_stamp <= snapshot_stamp;
    s9_positive <= snapshot_positive;
    s9_increment <= s8_increment;
    s9_stale <= s8_stale;
    s9_refilled <= refilled_member;
    s9_moved <= moved_member;
    s9_refill_increment <= member_increment;
    s9_read_stamp <= s8_stamp;
    for (int j = 0; j < 8; j++) begin
      s9_iwq[j] <= s8_rate[j][39:28];
      s9_rate_on[j] <= s8_rate_on[j];
      s9_depth[j] <= s8_rate[j][27:16];
    end
  end

  logic s9_pass;
  logic s9_write;
  logic s9_activate;

  assign s9_pass = s9_valid && !s9_service;
  assign s9_write = s9_valid && s9_service;
  assign s9_activate = s9_write && s9_kind == SVC_ACTIVATE;

  // ACTIVE AND READY BITS
  logic [1023:0] active;
  logic [1023:0] qready;
  logic [7:0]    member_active;

  // The members' active bits are read in the stage before, with the deactivation and activation of that cycle
  // applied, so the 128-way read is off the compare.
  logic [7:0] member_active_next;

  always_comb begin
    member_active_next = active[8*s8_group +: 8];
    for (int j = 0; j < 8; j++) begin
      if (deact_valid && deact_queue == {s8_group, 3'(j)})
        member_active_next[j] = 1'b0;
      else if (act_grant && act_head_queue == {s8_group, 3'(j)})
        member_active_next[j] = 1'b1;
    end
  end

  // a pass takes no member that was stale at its read stage
  logic [7:0] member_live;

  always_ff @(posedge s9_clk) begin
    member_active <= member_active_next;
    member_live <= member_active_next & ~s8_stale;
  end

  assign act_head_active = active[act_head_queue];

  // a stale queue counts as not ready until its restamp
  always_comb begin
    for (int t = 0; t < 128; t++) begin
      qany[t] = |(qready[8*t +: 8] & ~qstale[8*t +: 8]);
      tactive[t] = |active[8*t +: 8];
    end
    for (int v = 0; v < 32; v++)
      vactive[v] = |tactive[4*v +: 4];
  end

  assign view_active = active[32*view_select +: 32];
  assign view_ready = qready[32*view_select +: 32];

  // CACHE
  logic [7:0]       member_hit;
  logic [7:0]       member_draining;
  logic [7:0][63:0] member_data;       // tokens and finish only
  logic             write_valid;
  logic [7:0]       write_slot;
  logic [63:0]      write_data;
  logic             corr_here;
  logic [63:0]      corr_data;
  logic [63:0]      corr_new_data;
  logic             retire;
  logic [7:0]       other_draining_unused;
  logic [7:0]       update_valid;
  logic [7:0][21:0] update_data;       // finish field
  logic [7:0]       cache_refill;      // refill of a cached member in the write stage
  logic [7:0][25:0] refilled_tokens;

  assign corr_here = corr_valid && corr_qlevel;

  node_cache #(
    .TAG           (10),
    .DATA          (64),
    .MEMBERS       (8),
    .UPDATE_OTHER  (1'b0),
    .UPDATE_SHARED (1'b1),
    .UPDATE_LSB    (26),
    .UPDATE_WIDTH  (22),
    .OTHER_AHEAD   (1'b0),
    .MEMBER_WIDTH  (48),
    .KEEP_LSB      (48),
    .KEEP_WIDTH    (16),
    .REFILL_WIDTH  (26)
  ) u_cache (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .activity        (s9_valid || corr_here),
    .next_valid      (s8_valid),
    .next_group      (s8_group),
    .stage_group     (s9_group),
    .member_hit      (member_hit),
    .member_draining (member_draining),
    .member_data     (member_data),
    .picked_slot     (3'd0),
    .picked_data     (),
    .other_next_valid (1'b0),
    .other_group     (s5_group),
    .other_hit       (other_hit),
    .other_draining  (other_draining_unused),
    .other_data      (other_data),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_data      (write_data),
    .corr_valid      (corr_here),
    .corr_tag        (corr_queue),
    .corr_data       (corr_data),
    .corr_new_data   (corr_new_data),
    .retire          (retire),
    .update_valid    (update_valid),
    .update_data     (update_data),
    .refill_valid    (cache_refill),
    .refill_data     (refilled_tokens),
    .refill_stamp    (s9_read_stamp)
  );

  // MEMBER STATE
  // Each member's charged value is formed beside the compare, from its entry or its snapshot. In a service write
  // the same adders add each member's refill increment instead, for the entries as they stand.
  logic [7:0][25:0] state_tokens;
  logic [7:0][21:0] state_finish;
  logic [7:0]       state_positive;
  logic [7:0][27:0] member_addend;
  logic [7:0][25:0] winner_tokens;     // charged value of each member, should it win
  logic [7:0][21:0] winner_finish;
  logic [7:0][25:0] depth_tokens;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (member_hit[j]) begin
        state_tokens[j] = member_data[j][25:0];
        state_finish[j] = member_data[j][47:26];
        state_positive[j] = positive26(member_data[j][25:0]);
      end
      else begin
        state_tokens[j] = s9_tokens[j];
        state_finish[j] = s9_finish[j];
        state_positive[j] = s9_positive[j];
      end
      member_addend[j] = s9_service ? 28'(s9_refill_increment[j]) : -charge;
      winner_tokens[j] = saturate26(28'(signed'(state_tokens[j])) + member_addend[j]);
      winner_finish[j] = state_finish[j] + 22'(s9_increment[j]);
      depth_tokens[j] = {1'b0, s9_depth[j], 13'd0};
      if ($signed(winner_tokens[j]) > $signed(depth_tokens[j]))
        refilled_tokens[j] = depth_tokens[j];
      else
        refilled_tokens[j] = winner_tokens[j];
    end
  end

  // COMPARE
  // Every pair is compared at once. Finish times more than half the range apart need not be in a total order,
  // and then no member precedes or equals all the others. The lowest eligible slot wins in that case, so that a
  // pass that has an eligible member always grants exactly one. It is found beside the compare and merged last.
  logic [2:0] activate_slot;
  logic       step_write;
  logic [7:0] reference;
  logic       active_reference;
  logic [7:0] eligible;
  logic [7:0][7:0] beats;
  logic [7:0] loses;
  logic [7:0] ordered_winner;
  logic [7:0] lowest_eligible;
  logic       no_order;
  logic [7:0] winner;
  logic       found;

  assign activate_slot = s9_slot;
  assign step_write = s9_write && s9_kind == SVC_QUEUE_STEP;

  always_comb begin
    for (int j = 0; j < 8; j++)
      reference[j] = !s9_stale[j] && !(s9_activate && activate_slot == 3'(j));
  end

  assign active_reference = |(reference & member_active);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (s9_pass)
        eligible[j] = member_live[j] && state_positive[j];
      else
        eligible[j] = (s9_activate || step_write) && reference[j] && (member_active[j] || !active_reference);
    end
  end

  always_comb begin
    beats = '0;
    for (int j = 0; j < 8; j++) begin
      for (int k = j + 1; k < 8; k++) begin
        beats[j][k] = !precedes22(state_finish[k], state_finish[j]);
        beats[k][j] = !beats[j][k];
      end
    end
    for (int j = 0; j < 8; j++) begin
      loses[j] = 1'b0;
      for (int k = 0; k < 8; k++)
        if (k != j)
          loses[j] = loses[j] || (eligible[k] && !beats[j][k]);
      ordered_winner[j] = eligible[j] && !loses[j];
    end
  end

  assign lowest_eligible = eligible & (~eligible + 8'd1);
  assign no_order = &(~eligible | loses);
  assign winner = ordered_winner | (lowest_eligible & {8{no_order}});
  assign found = |eligible;

  // RESTAMP REFERENCE
  // The reference of a service write is the earliest finish time of the members that were not stale at S + 1,
  // other than the activated one, and of the active ones among them if there are any. The members are scanned in
  // slot order, a later one taking the lead only when it precedes the lead, which gives one member in any order.
  // The upper half is scanned from each lead that the lower half can hand on, beside the lower half's own scan.
  function automatic logic [7:0] scan_from(input logic [7:0] start, input logic [7:0] members,
                                           input logic [7:0][7:0] order);
    logic [7:0] lead;
    lead = start;
    for (int k = 0; k < 8; k++) begin
      logic takes;
      takes = members[k] && lead == '0;
      for (int j = 0; j < k; j++)
        if (lead[j] && order[k][j])
          takes = members[k];
      if (takes)
        lead = 8'(1) << k;
    end
    return lead;
  endfunction

  logic [7:0]      lower_lead;
  logic [4:0][7:0] upper_lead;         // from lead 0 to 3 of the lower half, or from none
  logic [7:0]      reference_lead;

  always_comb begin
    lower_lead = scan_from('0, eligible & 8'h0f, beats);
    for (int s = 0; s < 4; s++)
      upper_lead[s] = scan_from(8'(1) << s, eligible & 8'hf0, beats);
    upper_lead[4] = scan_from('0, eligible & 8'hf0, beats);
    reference_lead = lower_lead == '0 ? upper_lead[4] : '0;
    for (int s = 0; s < 4; s++)
      if (lower_lead[s])
        reference_lead = reference_lead | upper_lead[s];
  end

  // WINNER WRITE
  logic [25:0] chosen_tokens;
  logic [21:0] chosen_finish;
  logic [15:0] chosen_stamp;
  logic [2:0]  winner_index;

  always_comb begin
    chosen_tokens = '0;
    chosen_finish = '0;
    chosen_stamp = '0;
    winner_index = '0;
    for (int j = 0; j < 8; j++) begin
      if (winner[j]) begin
        chosen_tokens = chosen_tokens | winner_tokens[j];
        chosen_finish = chosen_finish | winner_finish[j];
        chosen_stamp = chosen_stamp | s9_stamp[j];    // a cached winner keeps its entry's stamp
        winner_index = winner_index | 3'(j);
      end
    end
  end

  // correction of an entry, and of the winner when the correction names it
  logic [2:0]  corr_slot;
  logic        corr_in_group;
  logic        corr_on_winner;
  logic [25:0] corrected_tokens;
  logic [21:0] corrected_finish;
  logic [25:0] corrected_winner_tokens;
  logic [21:0] corrected_winner_finish;

  assign corr_slot = corr_queue[2:0];
  assign corr_in_group = corr_here && s9_pass && corr_queue[9:3] == s9_group;
  assign corr_on_winner = corr_in_group && winner[corr_slot];

  assign corrected_tokens = saturate26(28'(signed'(corr_data[25:0])) + 28'(signed'(corr_dtq)));
  assign corrected_finish = corr_data[47:26] + corr_dfq;
  assign corr_new_data = {corr_data[63:48], corrected_finish, corrected_tokens};

  assign corrected_winner_tokens = saturate26(28'(signed'(winner_tokens[corr_slot])) + 28'(signed'(corr_dtq)));
  assign corrected_winner_finish = winner_finish[corr_slot] + corr_dfq;

  assign write_valid = s9_pass && found;
  assign write_slot = winner;

  always_comb begin
    if (corr_on_winner)
      write_data = {chosen_stamp, corrected_winner_finish, corrected_winner_tokens};
    else
      write_data = {chosen_stamp, chosen_finish, chosen_tokens};
  end

  // GRANT AND REFUND
  assign grant_valid = s9_pass && found;
  assign grant_queue = {s9_group, winner_index};
  assign grant_tclass = s9_info[51];
  assign grant_vclass = s9_info[50];
  assign grant_iwq = s9_iwq[winner_index];
  assign grant_iwt = s9_info[49:40];
  assign grant_iwv = s9_info[39:30];

  assign refund_valid = s9_pass && !found;
  assign refund_tenant = s9_group;
  assign refund_tclass = s9_info[51];
  assign refund_vclass = s9_info[50];
  assign refund_inct = s9_info[29:16];
  assign refund_incv = s9_info[15:0];

  // SERVICE WRITE
  // Uncached members are written from the snapshot. A cached member with a multiplier takes the refill in its
  // entry. The activated queue moves up to the reference if it trails it, in its entry when cached. A draining
  // entry so updated is written to memory as well. A stale queue takes the reference outright, and so does every
  // uncached queue that a queue-group step finds stale.
  logic [21:0] own_finish;
  logic [21:0] earliest_finish;
  logic [21:0] restamp_finish;
  logic        own_trails;
  logic [7:0]  step_restamp;
  logic [7:0][63:0] service_word;
  logic [7:0]       service_memory;

  assign own_finish = state_finish[activate_slot];
  assign earliest_finish = chosen_finish_plain(reference_lead, state_finish);
  assign own_trails = s9_stale[activate_slot] ? found : active_reference && precedes22(own_finish, earliest_finish);
  assign restamp_finish = own_trails ? earliest_finish : own_finish;
  assign step_restamp = {8{step_write && found}} & s9_stale & ~member_hit;

  function automatic logic [21:0] chosen_finish_plain(input logic [7:0] select, input logic [7:0][21:0] finish);
    logic [21:0] result;
    result = '0;
    for (int j = 0; j < 8; j++)
      if (select[j])
        result = result | finish[j];
    return result;
  endfunction

  // An entry that a compare stage in S + 2 to S + 4 allocated from a snapshot refilled to a new stamp has a
  // stamp other than the one the refill was formed from. Such members are recorded and keep their entries.
  logic       s6_operation;
  logic       s7_operation;
  logic       s8_operation;
  logic [6:0] operation_group;
  logic [7:0] allocated_moved;
  logic [7:0] refill_void;

  assign s6_operation = s6_valid && s6_service && s6_refill_op;
  assign s7_operation = s7_valid && s7_service;
  assign s8_operation = s8_valid && s8_service;

  always_comb begin
    if (s6_operation)
      operation_group = s6_group;
    else if (s7_operation)
      operation_group = s7_group;
    else
      operation_group = s8_group;
    for (int j = 0; j < 8; j++)
      allocated_moved[j] = s9_pass && found && winner[j] && !member_hit[j] && s9_moved[j]
                           && s9_group == operation_group;
  end

  always_ff @(posedge clk) begin
    if (s6_operation)
      refill_void <= allocated_moved;
    else if (s7_operation || s8_operation)
      refill_void <= refill_void | allocated_moved;
  end

  assign cache_refill = {8{s9_write}} & s9_refilled & member_hit & ~refill_void;

  // The stamp of a cached member is the new one if it is refilled, else its entry's, since an entry that is
  // draining in the write stage was held at S + 1.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic restamp;
      restamp = s9_activate && activate_slot == 3'(j);
      update_valid[j] = restamp && member_hit[j];
      update_data[j] = restamp_finish;
      if (member_hit[j]) begin
        service_memory[j] = (restamp || cache_refill[j]) && member_draining[j];
        service_word[j] = {s9_stamp[j], restamp ? restamp_finish : state_finish[j],
                           cache_refill[j] ? refilled_tokens[j] : state_tokens[j]};
      end
      else begin
        service_memory[j] = s9_write && (s9_kind == SVC_ACTIVATE || s9_kind == SVC_QUEUE_STEP);
        if (restamp)
          service_word[j] = {s9_stamp[j], restamp_finish, s9_tokens[j]};
        else if (step_restamp[j])
          service_word[j] = {s9_stamp[j], earliest_finish, s9_tokens[j]};
        else
          service_word[j] = {s9_stamp[j], s9_finish[j], s9_tokens[j]};
      end
    end
  end

  // STATE MEMORY WRITES
  // Service writes fall in slot 0 and write-backs never do, so the two share the port.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (corr_here) begin
        qstate_write_en[j] = retire && corr_slot == 3'(j);
        qstate_write_data[j] = corr_new_data[63:0];
      end
      else begin
        qstate_write_en[j] = service_memory[j];
        qstate_write_data[j] = service_word[j];
      end
    end
  end

  assign qstate_write_addr = corr_here ? corr_queue[9:3] : s9_group;

  // READY REFRESH
  // Later events of a cycle take precedence: compare or service write, then correction, then deactivation.
  logic [7:0] group_ready;
  logic [7:0] after_positive;          // tokens above 0 after a service write
  logic       group_refresh;
  logic       corr_ready;
  logic [25:0] corr_final_tokens;

  // every member's result is formed before the winner is known, so the select comes last
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      after_positive[j] = cache_refill[j] ? positive26(refilled_tokens[j]) : state_positive[j];
      if (s9_pass && winner[j])
        group_ready[j] = member_active[j] && positive26(winner_tokens[j]);
      else
        group_ready[j] = member_active[j] && after_positive[j];
    end
  end

  assign group_refresh = s9_pass || (s9_write && (s9_kind == SVC_ACTIVATE || s9_kind == SVC_QUEUE_STEP));
  assign corr_final_tokens = corr_on_winner ? corrected_winner_tokens : corrected_tokens;
  assign corr_ready = active[corr_queue] && positive26(corr_final_tokens);

  logic summary_clk;

  clock_gate u_gate_summary (
    .clk       (clk),
    .enable    (rst || s9_valid || corr_here || deact_valid || act_head_valid),
    .scan_en   (scan_en),
    .gated_clk (summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    if (rst) begin
      active <= '0;
      qready <= '0;
    end
    else begin
      for (int q = 0; q < 1024; q++) begin
        if (group_refresh && q / 8 == int'(s9_group))
          qready[q] <= group_ready[q % 8];
        if (corr_here && q == int'(corr_queue))
          qready[q] <= corr_ready;
        if (deact_valid && q == int'(deact_queue)) begin
          qready[q] <= 1'b0;
          active[q] <= 1'b0;
        end
        else if (act_grant && q == int'(act_head_queue)) begin
          active[q] <= 1'b1;
        end
      end
    end
  end

  // REFILL FLAGS
  // A bucket is short at zero tokens or less with a rate; only active queues count.
  logic winner_short;
  logic corr_short;
  logic service_short;

  always_comb begin
    winner_short = 1'b0;
    for (int j = 0; j < 8; j++)
      if (winner[j] && s9_rate_on[j] && !positive26(winner_tokens[j]))
        winner_short = 1'b1;
    winner_short = winner_short && s9_pass;
  end

  logic corr_rate_on;

  assign corr_rate_on = (qrate_write && s5_group == corr_queue[9:3]) ? row_rate_on[corr_queue[2:0]]
                                                                     : rate_on[corr_queue];
  assign corr_short = corr_here && corr_rate_on && active[corr_queue] && !positive26(corr_final_tokens);

  always_comb begin
    service_short = 1'b0;
    for (int j = 0; j < 8; j++)
      if (member_active[j] && s9_rate_on[j] && !after_positive[j])
        service_short = 1'b1;
    service_short = service_short && group_refresh && s9_write;
  end

  // STALE BITS
  // A pass that grants marks every member that trails the winner by a quarter of the finish range or more and
  // was not stale at its read stage. A marked active queue flags its group, and so does a queue-group step that
  // leaves an active queue stale because it is cached.
  function automatic logic far_behind22(input logic [21:0] winner_finish, input logic [21:0] member_finish);
    logic [21:0] difference;
    difference = winner_finish - member_finish;
    return !difference[21] && difference[20];
  endfunction

  logic [7:0] mark;
  logic [7:0] stale_clear;
  logic       stale_flag;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      mark[j] = 1'b0;
      for (int k = 0; k < 8; k++)
        if (k != j && winner[k] && far_behind22(state_finish[k], state_finish[j]))
          mark[j] = 1'b1;
      mark[j] = mark[j] && s9_pass && !s9_stale[j];
      stale_clear[j] = (s9_activate && activate_slot == 3'(j)) || (step_write && s9_stale[j] && !member_hit[j]);
    end
  end

  assign stale_flag = (|(mark & member_active)) || (step_write && (|(s9_stale & member_hit & member_active)));

  logic stale_clk;

  clock_gate u_gate_stale (
    .clk       (clk),
    .enable    (rst || s9_valid),
    .scan_en   (scan_en),
    .gated_clk (stale_clk)
  );

  logic [7:0] group_stale;

  assign group_stale = (qstale[8*s9_group +: 8] | mark) & ~stale_clear;

  // written by a constant select for each group, as the rate row is merged
  always_ff @(posedge stale_clk) begin
    if (rst)
      qstale <= '0;
    else begin
      for (int g = 0; g < 128; g++)
        if (s9_group == 7'(g))
          qstale[8*g +: 8] <= group_stale;
    end
  end

  // RETURNS
  // An activation in its write stage returns its tenant when no other queue of the group is active, and its VP
  // when no other tenant of the VP has an active queue either.
  logic [3:0] other_tenants;

  assign other_tenants = tactive[4*s9_group[6:2] +: 4] & ~(4'(1) << s9_group[1:0]);
  assign tenant_return = s9_activate && !(|(member_active & ~(8'(1) << activate_slot)));
  assign return_tenant = s9_group;
  assign vp_return = tenant_return && !(|other_tenants);

  always_comb begin
    flag_set = '0;
    if (winner_short || service_short || stale_flag)
      flag_set[s9_group] = 1'b1;
    if (corr_short)
      flag_set[corr_queue[9:3]] = 1'b1;
  end

  assign busy = s9_valid || corr_here;

endmodule
