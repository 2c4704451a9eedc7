// Access arbiter of the service slot and the start of each service operation.

module service (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  slot,
  input  logic [1:0]  frame,          // service slots counted from reset, modulo 4
  input  logic        run,

  // REQUESTERS
  input  logic        act_head_valid,
  input  logic [9:0]  act_head_queue,
  output logic        act_grant,
  input  logic        reg_mem_req,
  input  logic [2:0]  reg_mem_kind,
  input  logic [9:0]  reg_mem_addr,
  input  logic [1:0]  reg_mem_word,
  input  logic        reg_mem_write,
  input  logic [45:0] reg_mem_wdata,
  output logic        reg_mem_grant,
  output logic [63:0] reg_mem_rdata,
  input  logic        sweep_req,
  input  logic [7:0]  sweep_group,
  output logic        sweep_grant,

  // OPERATION, VALID IN S + 1
  output logic        svc_valid,
  output logic [2:0]  svc_kind,
  output logic [9:0]  svc_group,
  output logic [2:0]  svc_target,
  output logic [1:0]  svc_word,
  output logic [45:0] svc_wdata,

  // READ-BACK FROM THE LEVELS, IN S + 2
  input  logic [63:0] queue_read_data,
  input  logic [45:0] tenant_read_data,
  input  logic [45:0] vp_read_data
);

  localparam logic [2:0] SVC_ACTIVATE = 3'd0;
  localparam logic [2:0] SVC_QUEUE_STEP = 3'd1;
  localparam logic [2:0] SVC_TENANT_STEP = 3'd2;
  localparam logic [2:0] SVC_VP_STEP = 3'd3;
  localparam logic [2:0] SVC_READ = 3'd4;
  localparam logic [2:0] SVC_RATE_WRITE = 3'd5;

  // written state of the last operation: none, queue group, tenant group with VP word B, VP
  localparam logic [1:0] WROTE_NONE = 2'd0;
  localparam logic [1:0] WROTE_QUEUE = 2'd1;
  localparam logic [1:0] WROTE_TENANT = 2'd2;
  localparam logic [1:0] WROTE_VP = 2'd3;

  logic       slot_open;
  logic [1:0] wrote;
  logic [6:0] wrote_addr;

  assign slot_open = run && slot == 2'd3;

  // READ CONFLICTS
  // A read of the state that the previous operation writes would meet that write at one edge.
  logic queue_blocked;
  logic sweep_blocked;
  logic reg_blocked;

  // tenant groups and VPs both start on a multiple of 32, so the VP is the low five bits
  assign queue_blocked = wrote == WROTE_QUEUE && wrote_addr == act_head_queue[9:3];

  always_comb begin
    if (sweep_group < 8'd128)
      sweep_blocked = wrote == WROTE_QUEUE && wrote_addr == sweep_group[6:0];
    else
      sweep_blocked = (wrote == WROTE_TENANT || wrote == WROTE_VP) && wrote_addr[4:0] == sweep_group[4:0];
  end

  always_comb begin
    reg_blocked = 1'b0;
    if (!reg_mem_write) begin
      case (reg_mem_kind)
        3'd3: reg_blocked = wrote == WROTE_QUEUE && wrote_addr == reg_mem_addr[9:3];
        3'd4: reg_blocked = wrote == WROTE_TENANT && wrote_addr[4:0] == reg_mem_addr[6:2];
        3'd5: reg_blocked = (wrote == WROTE_TENANT || wrote == WROTE_VP) && wrote_addr[4:0] == reg_mem_addr[4:0];
        default: reg_blocked = 1'b0;
      endcase
    end
  end

  // GRANT
  // Activation, register access, sweep; every fourth service slot puts a requesting sweep first. A register access
  // that has waited four service slots goes ahead of the activation, so that sustained activations cannot hold it
  // off and hang the register bus.
  logic act_may;
  logic reg_may;
  logic sweep_may;
  logic sweep_first;
  logic reg_urgent;
  logic [2:0] reg_waited;     // service slots with a register request not granted, up to 4

  // No activation before a reserved slot, so that only the sweep's own step can block it there.
  assign act_may = slot_open && act_head_valid && !queue_blocked && frame != 2'd2;
  assign reg_may = slot_open && reg_mem_req && !reg_blocked;
  assign sweep_may = slot_open && sweep_req && !sweep_blocked;
  assign sweep_first = frame == 2'd3;
  assign reg_urgent = reg_waited[2];

  always_comb begin
    act_grant = 1'b0;
    reg_mem_grant = 1'b0;
    sweep_grant = 1'b0;
    if (sweep_first && sweep_may)
      sweep_grant = 1'b1;
    else if (reg_urgent && reg_may)
      reg_mem_grant = 1'b1;
    else if (act_may)
      act_grant = 1'b1;
    else if (reg_may)
      reg_mem_grant = 1'b1;
    else if (sweep_may)
      sweep_grant = 1'b1;
  end

  // OPERATION
  // The operation is registered here and read by the levels in S + 1, its read issue cycle.
  logic       grant_any;
  logic [2:0] next_kind;
  logic [9:0] next_group;

  assign grant_any = act_grant || reg_mem_grant || sweep_grant;

  always_comb begin
    if (act_grant) begin
      next_kind = SVC_ACTIVATE;
      next_group = act_head_queue;
    end
    else if (reg_mem_grant) begin
      next_kind = reg_mem_write ? SVC_RATE_WRITE : SVC_READ;
      next_group = reg_mem_addr;
    end
    else if (sweep_group < 8'd128) begin
      next_kind = SVC_QUEUE_STEP;
      next_group = {3'd0, sweep_group[6:0]};
    end
    else if (sweep_group < 8'd160) begin
      next_kind = SVC_TENANT_STEP;
      next_group = {5'd0, sweep_group[4:0]};
    end
    else begin
      next_kind = SVC_VP_STEP;
      next_group = {5'd0, sweep_group[4:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      svc_valid <= 1'b0;
    else
      svc_valid <= grant_any;
  end

  // ARBITER STATE
  logic state_clk;

  clock_gate u_gate_state (
    .clk       (clk),
    .enable    (rst || slot_open),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst) begin
      wrote <= WROTE_NONE;
      wrote_addr <= '0;
    end
    else if (act_grant || (sweep_grant && next_kind == SVC_QUEUE_STEP)) begin
      wrote <= WROTE_QUEUE;
      wrote_addr <= act_grant ? act_head_queue[9:3] : sweep_group[6:0];
    end
    else if (sweep_grant && next_kind == SVC_TENANT_STEP) begin
      wrote <= WROTE_TENANT;
      wrote_addr <= {2'd0, sweep_group[4:0]};
    end
    else if (sweep_grant && next_kind == SVC_VP_STEP) begin
      wrote <= WROTE_VP;
      wrote_addr <= {2'd0, sweep_group[4:0]};
    end
    else begin
      wrote <= WROTE_NONE;
      wrote_addr <= '0;
    end
  end

  // The count runs over both slots of a rate write, whose second request comes in the next service slot, and clears
  // in a service slot without a register request.
  always_ff @(posedge state_clk) begin
    if (rst)
      reg_waited <= 3'd0;
    else if (!reg_mem_req)
      reg_waited <= 3'd0;
    else if (!reg_mem_grant && !reg_urgent)
      reg_waited <= reg_waited + 3'd1;
  end

  always_ff @(posedge state_clk) begin
    svc_kind <= next_kind;
    svc_group <= next_group;
    svc_target <= reg_mem_kind;
    svc_word <= reg_mem_word;
    svc_wdata <= reg_mem_wdata;
  end

  // REGISTER READ-BACK
  // The level reads in S + 1 and its data is captured at the end of S + 2.
  logic [1:0]      read_pending;
  logic [1:0][2:0] read_target;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
      read_target <= '0;
    end
    else begin
      read_pending <= {read_pending[0], reg_mem_grant && !reg_mem_write};
      read_target <= {read_target[0], reg_mem_kind};
    end
  end

  logic data_clk;

  clock_gate u_gate_data (
    .clk       (clk),
    .enable    (rst || read_pending[1]),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst)
      reg_mem_rdata <= '0;
    else begin
      case (read_target[1])
        3'd0, 3'd3: reg_mem_rdata <= queue_read_data;
        3'd1, 3'd4: reg_mem_rdata <= {18'd0, tenant_read_data};
        default: reg_mem_rdata <= {18'd0, vp_read_data};
      endcase
    end
  end

endmodule
