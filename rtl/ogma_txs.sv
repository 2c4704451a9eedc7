// Transmit shaping scheduler of one 400 GbE port: picks the queue that sends next for every credit.

module ogma_txs #(
  parameter int REFILL_MULTIPLIERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        act_valid,
  output logic        act_ready,
  input  logic [31:0] act_data,
  input  logic        crd_valid,
  output logic        gnt_valid,
  input  logic        gnt_ready,
  output logic [9:0]  gnt_queue,
  input  logic        len_valid,
  input  logic [9:0]  len_queue,
  input  logic [25:0] len_bytes,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic rst_n_core;
  logic rst;
  logic reg_rst_n_sync;
  logic reg_rst;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_n_core)
  );

  reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .rst_n_sync  (reg_rst_n_sync)
  );

  assign rst = !rst_n_core;
  assign reg_rst = !reg_rst_n_sync;

  // The chains are stitched in layout, which connects scan_in and drives scan_out.
  assign scan_out = '0;

  // TIME BASE
  logic [15:0] now;
  logic [1:0]  slot;
  logic        run;
  logic [6:0]  init_addr;
  logic        init_walk;
  logic        init_small;

  timebase u_timebase (
    .clk       (clk),
    .rst       (rst),
    .now       (now),
    .slot      (slot),
    .run       (run),
    .init_addr (init_addr)
  );

  assign init_walk = !run && !rst;
  assign init_small = init_walk && init_addr < 7'd32;

  // SIGNALS BETWEEN UNITS
  logic         ctrl_enable;
  logic [15:0]  nominal;
  logic [15:0]  nominal_next;
  logic [7:0]   sweep_interval;
  logic         credit_avail;
  logic         inflight_full;
  logic         pick;
  logic         root_valid;
  logic [4:0]   root_vp;
  logic [31:0]  vready;
  logic [127:0] qany;

  logic         key_activity;
  logic         key_refresh;
  logic [4:0]   key_vp;
  logic [12:0]  key_snapc;
  logic [12:0]  key_snape;
  logic [21:0]  key_finish;
  logic [47:0]  key_picked;
  logic [15:0]  key_inc;
  logic         key_inc_load;
  logic         key2_refresh;
  logic [4:0]   key2_vp;
  logic [12:0]  key2_snapc;
  logic [12:0]  key2_snape;
  logic [21:0]  key2_finish;
  logic [47:0]  key2_picked;
  logic [15:0]  key2_inc;
  logic         key2_inc_load;
  logic [1:0]   key_rate_on;
  logic [1:0]   key2_rate_on;
  logic [31:0][15:0] key_inc_now;

  logic         vp_ok;
  logic         vp_class;
  logic [15:0]  vp_incv;
  logic [9:0]   vp_iwv;
  logic         tenant_found;
  logic         fail_early;
  logic         to_queue_stage;
  logic         to_queue_valid;
  logic [6:0]   to_queue_tenant;
  logic [51:0]  to_queue_info;

  logic         grant_valid;
  logic [9:0]   grant_queue;
  logic         grant_tclass;
  logic         grant_vclass;
  logic [11:0]  grant_iwq;
  logic [9:0]   grant_iwt;
  logic [9:0]   grant_iwv;
  logic         refund_valid;
  logic [6:0]   refund_tenant;
  logic         refund_tclass;
  logic         refund_vclass;
  logic [13:0]  refund_inct;
  logic [15:0]  refund_incv;

  logic         corr_valid;
  logic [9:0]   corr_queue;
  logic         corr_qlevel;
  logic         corr_tclass;
  logic         corr_vclass;
  logic [25:0]  corr_dtq;
  logic [21:0]  corr_dfq;
  logic [12:0]  corr_dtt;
  logic [19:0]  corr_dft;
  logic [18:0]  corr_dtv;
  logic [21:0]  corr_dfv;
  logic         corr_done;
  logic         corr_credit;

  logic         act_head_valid;
  logic [9:0]   act_head_queue;
  logic         act_head_active;
  logic         act_grant;
  logic         deact_valid;
  logic [9:0]   deact_queue;

  logic         reg_mem_req;
  logic [2:0]   reg_mem_kind;
  logic [9:0]   reg_mem_addr;
  logic [1:0]   reg_mem_word;
  logic         reg_mem_write;
  logic [45:0]  reg_mem_wdata;
  logic         reg_mem_grant;
  logic [63:0]  reg_mem_rdata;

  logic         svc_valid;
  logic [2:0]   svc_kind;
  logic [9:0]   svc_group;
  logic [2:0]   svc_target;
  logic [1:0]   svc_word;
  logic [45:0]  svc_wdata;
  logic [63:0]  queue_read_data;
  logic [45:0]  tenant_read_data;
  logic [45:0]  vp_read_data;

  logic         sweep_req;
  logic [7:0]   sweep_group;
  logic         sweep_grant;
  logic [127:0] queue_flags;
  logic [31:0]  tenant_flags;
  logic [31:0]  vp_flags;
  logic         queue_busy;
  logic         tenant_busy;
  logic         tenant_step_held;
  logic         vp_busy;

  logic         err_reserved;
  logic         err_active;
  logic         err_unmatched;
  logic         err_credit;
  logic [5:0]   status_inflight;
  logic [7:0]   status_credits;
  logic [4:0]   view_select;
  logic [31:0]  view_active;
  logic [31:0]  view_ready;
  logic [31:0]  view_tready;
  logic [31:0]  view_key;

  logic         fb_waiting;
  logic [9:0]   fb_queue;
  logic         fb_match;
  logic [9:0]   head_queue;
  logic         head_tclass;
  logic         head_vclass;
  logic [11:0]  head_iwq;
  logic [9:0]   head_iwt;
  logic [9:0]   head_iwv;
  logic         head_advance;
  logic [11:0]  after_iwq;
  logic [9:0]   after_iwt;
  logic [9:0]   after_iwv;

  logic         xreq;
  logic         xwe;
  logic [15:0]  xaddr;
  logic [31:0]  xwdata;
  logic         xack;
  logic [31:0]  xrdata;

  // memory ports
  logic [7:0]       qstate_read_en;
  logic [6:0]       qstate_read_addr;
  logic [7:0][63:0] qstate_read_data;
  logic [7:0]       qstate_write_en;
  logic [6:0]       qstate_write_addr;
  logic [7:0][63:0] qstate_write_data;
  logic             qrate_enable;
  logic             qrate_write;
  logic [6:0]       qrate_addr;
  logic [4:0][63:0] qrate_write_data;
  logic [4:0][63:0] qrate_read_data;
  logic [3:0]       tstate_read_en;
  logic [4:0]       tstate_read_addr;
  logic [3:0][45:0] tstate_read_data;
  logic [3:0]       tstate_write_en;
  logic [4:0]       tstate_write_addr;
  logic [3:0][45:0] tstate_write_data;
  logic [3:0]       trate_enable;
  logic             trate_write;
  logic [4:0]       trate_addr;
  logic [45:0]      trate_write_data;
  logic [3:0][45:0] trate_read_data;
  logic [1:0]       vstate_read_en;
  logic [4:0]       vstate_read_addr;
  logic [1:0][45:0] vstate_read_data;
  logic [1:0]       vstate_write_en;
  logic [4:0]       vstate_write_addr;
  logic [1:0][45:0] vstate_write_data;
  logic [45:0]      vstate_b_write_mask;
  logic             vrate_enable;
  logic             vrate_write;
  logic [4:0]       vrate_addr;
  logic [45:0]      vrate_write_data;
  logic [45:0]      vrate_read_data;

  // restamp of returning and stale nodes
  logic [127:0]     tactive;
  logic [31:0]      vactive;
  logic             tenant_return;
  logic [6:0]       return_tenant;
  logic             vp_return;
  logic             restamp_done;
  logic [4:0]       restamp_vp;
  logic [31:0]      vp_stale;
  logic [31:0]      vp_pend;
  logic             vtime_valid;
  logic [21:0]      vtime;
  logic [31:0]      root_flags;
  logic             root_busy;

  // ROOT
  root u_root (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .slot          (slot),
    .run           (run),
    .ctrl_enable   (ctrl_enable),
    .credit_avail  (credit_avail),
    .inflight_full (inflight_full),
    .nominal       (nominal),
    .vready        (vready),
    .pick          (pick),
    .root_valid    (root_valid),
    .root_vp       (root_vp),
    .key_activity  (key_activity),
    .key_refresh   (key_refresh),
    .key_vp        (key_vp),
    .key_snapc     (key_snapc),
    .key_snape     (key_snape),
    .key_finish    (key_finish),
    .key_picked    (key_picked),
    .key_inc       (key_inc),
    .key_inc_load  (key_inc_load),
    .key2_refresh  (key2_refresh),
    .key2_vp       (key2_vp),
    .key2_snapc    (key2_snapc),
    .key2_snape    (key2_snape),
    .key2_finish   (key2_finish),
    .key2_picked   (key2_picked),
    .key2_inc      (key2_inc),
    .key2_inc_load (key2_inc_load),
    .key_rate_on   (key_rate_on),
    .key2_rate_on  (key2_rate_on),
    .key_inc_now   (key_inc_now),
    .vactive       (vactive),
    .vp_return     (vp_return),
    .return_vp     (return_tenant[6:2]),
    .restamp_done  (restamp_done),
    .restamp_vp    (restamp_vp),
    .vp_stale      (vp_stale),
    .vp_pend       (vp_pend),
    .vtime_valid   (vtime_valid),
    .vtime         (vtime),
    .mark_flags    (root_flags),
    .mark_busy     (root_busy),
    .view_select   (view_select),
    .view_key      (view_key)
  );

  // VP LEVEL
  vp_pass u_vp_pass (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .now                 (now),
    .nominal             (nominal),
    .root_valid          (root_valid),
    .root_vp             (root_vp),
    .vp_ok               (vp_ok),
    .vp_class            (vp_class),
    .vp_incv             (vp_incv),
    .vp_iwv              (vp_iwv),
    .tenant_found        (tenant_found),
    .fail_early          (fail_early),
    .key_activity        (key_activity),
    .key_refresh         (key_refresh),
    .key_vp              (key_vp),
    .key_snapc           (key_snapc),
    .key_snape           (key_snape),
    .key_finish          (key_finish),
    .key_picked          (key_picked),
    .key_inc             (key_inc),
    .key_inc_load        (key_inc_load),
    .key2_refresh        (key2_refresh),
    .key2_vp             (key2_vp),
    .key2_snapc          (key2_snapc),
    .key2_snape          (key2_snape),
    .key2_finish         (key2_finish),
    .key2_picked         (key2_picked),
    .key2_inc            (key2_inc),
    .key2_inc_load       (key2_inc_load),
    .key_rate_on         (key_rate_on),
    .key2_rate_on        (key2_rate_on),
    .key_inc_now         (key_inc_now),
    .svc_valid           (svc_valid),
    .svc_kind            (svc_kind),
    .svc_group           (svc_group[4:0]),
    .svc_target          (svc_target),
    .svc_word_b          (svc_word[1]),
    .svc_wdata           (svc_wdata),
    .tenant_step_held    (tenant_step_held),
    .reg_read_data       (vp_read_data),
    .vp_stale            (vp_stale),
    .vp_pend             (vp_pend),
    .vtime_valid         (vtime_valid),
    .vtime               (vtime),
    .restamp_done        (restamp_done),
    .restamp_vp          (restamp_vp),
    .corr_valid          (corr_valid),
    .corr_vp             (corr_queue[9:5]),
    .corr_vclass         (corr_vclass),
    .corr_dtv            (corr_dtv),
    .corr_dfv            (corr_dfv),
    .flag_set            (vp_flags),
    .busy                (vp_busy),
    .vstate_read_en      (vstate_read_en),
    .vstate_read_addr    (vstate_read_addr),
    .vstate_read_data    (vstate_read_data),
    .vstate_write_en     (vstate_write_en),
    .vstate_write_addr   (vstate_write_addr),
    .vstate_write_data   (vstate_write_data),
    .vstate_b_write_mask (vstate_b_write_mask),
    .vrate_enable        (vrate_enable),
    .vrate_write         (vrate_write),
    .vrate_addr          (vrate_addr),
    .vrate_write_data    (vrate_write_data),
    .vrate_read_data     (vrate_read_data)
  );

  // TENANT LEVEL
  tenant_pass u_tenant_pass (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .now               (now),
    .nominal           (nominal),
    .root_valid        (root_valid),
    .root_vp           (root_vp),
    .vp_ok             (vp_ok),
    .vp_class          (vp_class),
    .vp_incv           (vp_incv),
    .vp_iwv            (vp_iwv),
    .tenant_found      (tenant_found),
    .to_queue_stage    (to_queue_stage),
    .to_queue_valid    (to_queue_valid),
    .to_queue_tenant   (to_queue_tenant),
    .to_queue_info     (to_queue_info),
    .svc_valid         (svc_valid),
    .svc_kind          (svc_kind),
    .svc_group         (svc_group[6:0]),
    .svc_target        (svc_target),
    .svc_wdata         (svc_wdata),
    .tgstamp           (vstate_read_data[1][45:30]),
    .step_held         (tenant_step_held),
    .reg_read_data     (tenant_read_data),
    .corr_valid        (corr_valid),
    .corr_tenant       (corr_queue[9:3]),
    .corr_tclass       (corr_tclass),
    .corr_dtt          (corr_dtt),
    .corr_dft          (corr_dft),
    .qany              (qany),
    .tactive           (tactive),
    .tenant_return     (tenant_return),
    .return_tenant     (return_tenant),
    .vready            (vready),
    .flag_set          (tenant_flags),
    .busy              (tenant_busy),
    .view_select       (view_select[1:0]),
    .view_tready       (view_tready),
    .tstate_read_en    (tstate_read_en),
    .tstate_read_addr  (tstate_read_addr),
    .tstate_read_data  (tstate_read_data),
    .tstate_write_en   (tstate_write_en),
    .tstate_write_addr (tstate_write_addr),
    .tstate_write_data (tstate_write_data),
    .trate_enable      (trate_enable),
    .trate_write       (trate_write),
    .trate_addr        (trate_addr),
    .trate_write_data  (trate_write_data),
    .trate_read_data   (trate_read_data)
  );

  // QUEUE LEVEL
  queue_pass #(
    .REFILL_MULTIPLIERS (REFILL_MULTIPLIERS)
  ) u_queue_pass (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .now               (now),
    .nominal           (nominal),
    .to_queue_stage    (to_queue_stage),
    .to_queue_valid    (to_queue_valid),
    .to_queue_tenant   (to_queue_tenant),
    .to_queue_info     (to_queue_info),
    .svc_valid         (svc_valid),
    .svc_kind          (svc_kind),
    .svc_group         (svc_group),
    .svc_target        (svc_target),
    .svc_wdata         (svc_wdata[39:0]),
    .reg_read_data     (queue_read_data),
    .act_head_valid    (act_head_valid),
    .act_head_queue    (act_head_queue),
    .act_head_active   (act_head_active),
    .act_grant         (act_grant),
    .deact_valid       (deact_valid),
    .deact_queue       (deact_queue),
    .corr_valid        (corr_valid),
    .corr_queue        (corr_queue),
    .corr_qlevel       (corr_qlevel),
    .corr_dtq          (corr_dtq),
    .corr_dfq          (corr_dfq),
    .grant_valid       (grant_valid),
    .grant_queue       (grant_queue),
    .grant_tclass      (grant_tclass),
    .grant_vclass      (grant_vclass),
    .grant_iwq         (grant_iwq),
    .grant_iwt         (grant_iwt),
    .grant_iwv         (grant_iwv),
    .refund_valid      (refund_valid),
    .refund_tenant     (refund_tenant),
    .refund_tclass     (refund_tclass),
    .refund_vclass     (refund_vclass),
    .refund_inct       (refund_inct),
    .refund_incv       (refund_incv),
    .qany              (qany),
    .tactive           (tactive),
    .vactive           (vactive),
    .tenant_return     (tenant_return),
    .return_tenant     (return_tenant),
    .vp_return         (vp_return),
    .flag_set          (queue_flags),
    .busy              (queue_busy),
    .view_select       (view_select),
    .view_active       (view_active),
    .view_ready        (view_ready),
    .qstate_read_en    (qstate_read_en),
    .qstate_read_addr  (qstate_read_addr),
    .qstate_read_data  (qstate_read_data),
    .qstate_write_en   (qstate_write_en),
    .qstate_write_addr (qstate_write_addr),
    .qstate_write_data (qstate_write_data),
    .qrate_enable      (qrate_enable),
    .qrate_write       (qrate_write),
    .qrate_addr        (qrate_addr),
    .qrate_write_data  (qrate_write_data),
    .qrate_read_data   (qrate_read_data)
  );

  // SERVICE SLOT
  sweep u_sweep (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .slot           (slot),
    .run            (run),
    .sweep_interval (sweep_interval),
    .flag_set       ({vp_flags | root_flags, tenant_flags, queue_flags}),
    .flag_event     (queue_busy || tenant_busy || vp_busy || root_busy),
    .sweep_req      (sweep_req),
    .sweep_group    (sweep_group),
    .sweep_grant    (sweep_grant)
  );

  service u_service (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .slot             (slot),
    .frame            (now[3:2]),
    .run              (run),
    .act_head_valid   (act_head_valid),
    .act_head_queue   (act_head_queue),
    .act_grant        (act_grant),
    .reg_mem_req      (reg_mem_req),
    .reg_mem_kind     (reg_mem_kind),
    .reg_mem_addr     (reg_mem_addr),
    .reg_mem_word     (reg_mem_word),
    .reg_mem_write    (reg_mem_write),
    .reg_mem_wdata    (reg_mem_wdata),
    .reg_mem_grant    (reg_mem_grant),
    .reg_mem_rdata    (reg_mem_rdata),
    .sweep_req        (sweep_req),
    .sweep_group      (sweep_group),
    .sweep_grant      (sweep_grant),
    .svc_valid        (svc_valid),
    .svc_kind         (svc_kind),
    .svc_group        (svc_group),
    .svc_target       (svc_target),
    .svc_word         (svc_word),
    .svc_wdata        (svc_wdata),
    .queue_read_data  (queue_read_data),
    .tenant_read_data (tenant_read_data),
    .vp_read_data     (vp_read_data)
  );

  // ACTIVATION INTAKE
  act_intake u_act_intake (
    .clk             (clk),
    .rst             (rst),
    .run             (run),
    .init_addr       (init_addr),
    .act_valid       (act_valid),
    .act_ready       (act_ready),
    .act_data        (act_data),
    .act_head_valid  (act_head_valid),
    .act_head_queue  (act_head_queue),
    .act_head_active (act_head_active),
    .act_grant       (act_grant),
    .deact_valid     (deact_valid),
    .deact_queue     (deact_queue),
    .err_reserved    (err_reserved),
    .err_active      (err_active)
  );

  // GRANT INTERFACE AND FEEDBACK
  grant_if u_grant_if (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .crd_valid       (crd_valid),
    .gnt_valid       (gnt_valid),
    .gnt_ready       (gnt_ready),
    .gnt_queue       (gnt_queue),
    .credit_avail    (credit_avail),
    .inflight_full   (inflight_full),
    .pick            (pick),
    .fail_early      (fail_early),
    .grant_valid     (grant_valid),
    .grant_queue     (grant_queue),
    .grant_tclass    (grant_tclass),
    .grant_vclass    (grant_vclass),
    .grant_iwq       (grant_iwq),
    .grant_iwt       (grant_iwt),
    .grant_iwv       (grant_iwv),
    .corr_done       (corr_done),
    .corr_credit     (corr_credit),
    .fb_waiting      (fb_waiting),
    .fb_queue        (fb_queue),
    .fb_match        (fb_match),
    .head_queue      (head_queue),
    .head_tclass     (head_tclass),
    .head_vclass     (head_vclass),
    .head_iwq        (head_iwq),
    .head_iwt        (head_iwt),
    .head_iwv        (head_iwv),
    .head_advance    (head_advance),
    .after_iwq       (after_iwq),
    .after_iwt       (after_iwt),
    .after_iwv       (after_iwv),
    .err_credit      (err_credit),
    .status_inflight (status_inflight),
    .status_credits  (status_credits)
  );

  feedback u_feedback (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .slot          (slot),
    .nominal       (nominal),
    .nominal_next  (nominal_next),
    .len_valid     (len_valid),
    .len_queue     (len_queue),
    .len_bytes     (len_bytes),
    .fb_waiting    (fb_waiting),
    .fb_queue      (fb_queue),
    .fb_match      (fb_match),
    .head_queue    (head_queue),
    .head_tclass   (head_tclass),
    .head_vclass   (head_vclass),
    .head_iwq      (head_iwq),
    .head_iwt      (head_iwt),
    .head_iwv      (head_iwv),
    .head_advance  (head_advance),
    .after_iwq     (after_iwq),
    .after_iwt     (after_iwt),
    .after_iwv     (after_iwv),
    .refund_valid  (refund_valid),
    .refund_tenant (refund_tenant),
    .refund_tclass (refund_tclass),
    .refund_vclass (refund_vclass),
    .refund_inct   (refund_inct),
    .refund_incv   (refund_incv),
    .corr_valid    (corr_valid),
    .corr_queue    (corr_queue),
    .corr_qlevel   (corr_qlevel),
    .corr_tclass   (corr_tclass),
    .corr_vclass   (corr_vclass),
    .corr_dtq      (corr_dtq),
    .corr_dfq      (corr_dfq),
    .corr_dtt      (corr_dtt),
    .corr_dft      (corr_dft),
    .corr_dtv      (corr_dtv),
    .corr_dfv      (corr_dfv),
    .corr_done     (corr_done),
    .corr_credit   (corr_credit),
    .err_unmatched (err_unmatched)
  );

  // REGISTER PORT
  reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst   (reg_rst),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .xreq      (xreq),
    .xwe       (xwe),
    .xaddr     (xaddr),
    .xwdata    (xwdata),
    .xack      (xack),
    .xrdata    (xrdata)
  );

  reg_file #(
    .REFILL_MULTIPLIERS (REFILL_MULTIPLIERS)
  ) u_reg_file (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .run             (run),
    .xreq            (xreq),
    .xwe             (xwe),
    .xaddr           (xaddr),
    .xwdata          (xwdata),
    .xack            (xack),
    .xrdata          (xrdata),
    .reg_mem_req     (reg_mem_req),
    .reg_mem_kind    (reg_mem_kind),
    .reg_mem_addr    (reg_mem_addr),
    .reg_mem_word    (reg_mem_word),
    .reg_mem_write   (reg_mem_write),
    .reg_mem_wdata   (reg_mem_wdata),
    .reg_mem_grant   (reg_mem_grant),
    .reg_mem_rdata   (reg_mem_rdata),
    .ctrl_enable     (ctrl_enable),
    .nominal         (nominal),
    .nominal_next    (nominal_next),
    .sweep_interval  (sweep_interval),
    .err_reserved    (err_reserved),
    .err_active      (err_active),
    .err_unmatched   (err_unmatched),
    .err_credit      (err_credit),
    .status_inflight (status_inflight),
    .status_credits  (status_credits),
    .view_select     (view_select),
    .view_active     (view_active),
    .view_ready      (view_ready),
    .view_tready     (view_tready),
    .view_key        (view_key)
  );

  // MEMORIES
  // The initialization walk zeroes every state word in cycles 0 to 127.
  mem_2p_128x64 u_qstate_0 (
    .clk        (clk),
    .read_en    (qstate_read_en[0]),
    .read_addr  (qstate_read_addr),
    .read_data  (qstate_read_data[0]),
    .write_en   (init_walk || qstate_write_en[0]),
    .write_addr (init_walk ? init_addr : qstate_write_addr),
    .write_data (init_walk ? 64'd0 : qstate_write_data[0]),
    .write_mask ({64{1'b1}})
  );

  mem_2p_128x64 u_qstate_1 (
    .clk        (clk),
    .read_en    (qstate_read_en[1]),
    .read_addr  (qstate_read_addr),
    .read_data  (qstate_read_data[1]),
    .write_en   (init_walk || qstate_write_en[1]),
    .write_addr (init_walk ? init_addr : qstate_write_addr),
    .write_data (init_walk ? 64'd0 : qstate_write_data[1]),
    .write_mask ({64{1'b1}})
  );

  mem_2p_128x64 u_qstate_2 (
    .clk        (clk),
    .read_en    (qstate_read_en[2]),
    .read_addr  (qstate_read_addr),
    .read_data  (qstate_read_data[2]),
    .write_en   (init_walk || qstate_write_en[2]),
    .write_addr (init_walk ? init_addr : qstate_write_addr),
    .write_data (init_walk ? 64'd0 : qstate_write_data[2]),
    .write_mask ({64{1'b1}})
  );

  mem_2p_128x64 u_qstate_3 (
    .clk        (clk),
    .read_en    (qstate_read_en[3]),
    .read_addr  (qstate_read_addr),
    .read_data  (qstate_read_data[3]),
    .write_en   (init_walk || qstate_write_en[3]),
    .write_addr (init_walk ? init_addr : qstate_write_addr),
    .write_data (init_walk ? 64'd0 : qstate_write_data[3]),
    .write_mask ({64{1'b1}})
  );

  mem_2p_128x64 u_qstate_4 (
    .clk        (clk),
    .read_en    (qstate_read_en[4]),
    .read_addr  (qstate_read_addr),
    .read_data  (qstate_read_data[4]),
    .write_en   (init_walk || qstate_write_en[4]),
    .write_addr (init_walk ? init_addr : qstate_write_addr),
    .write_data (init_walk ? 64'd0 : qstate_write_data[4]),
    .write_mask ({64{1'b1}})
  );

  mem_2p_128x64 u_qstate_5 (
    .clk        (clk),
    .read_en    (qstate_read_en[5]),
    .read_addr  (qstate_read_addr),
    .read_data  (qstate_read_data[5]),
    .write_en   (init_walk || qstate_write_en[5]),
    .write_addr (init_walk ? init_addr : qstate_write_addr),
    .write_data (init_walk ? 64'd0 : qstate_write_data[5]),
    .write_mask ({64{1'b1}})
  );

  mem_2p_128x64 u_qstate_6 (
    .clk        (clk),
    .read_en    (qstate_read_en[6]),
    .read_addr  (qstate_read_addr),
    .read_data  (qstate_read_data[6]),
    .write_en   (init_walk || qstate_write_en[6]),
    .write_addr (init_walk ? init_addr : qstate_write_addr),
    .write_data (init_walk ? 64'd0 : qstate_write_data[6]),
    .write_mask ({64{1'b1}})
  );

  mem_2p_128x64 u_qstate_7 (
    .clk        (clk),
    .read_en    (qstate_read_en[7]),
    .read_addr  (qstate_read_addr),
    .read_data  (qstate_read_data[7]),
    .write_en   (init_walk || qstate_write_en[7]),
    .write_addr (init_walk ? init_addr : qstate_write_addr),
    .write_data (init_walk ? 64'd0 : qstate_write_data[7]),
    .write_mask ({64{1'b1}})
  );

  mem_1p_128x64 u_qrate_0 (
    .clk        (clk),
    .enable     (qrate_enable),
    .write      (qrate_write),
    .addr       (qrate_addr),
    .write_data (qrate_write_data[0]),
    .read_data  (qrate_read_data[0])
  );

  mem_1p_128x64 u_qrate_1 (
    .clk        (clk),
    .enable     (qrate_enable),
    .write      (qrate_write),
    .addr       (qrate_addr),
    .write_data (qrate_write_data[1]),
    .read_data  (qrate_read_data[1])
  );

  mem_1p_128x64 u_qrate_2 (
    .clk        (clk),
    .enable     (qrate_enable),
    .write      (qrate_write),
    .addr       (qrate_addr),
    .write_data (qrate_write_data[2]),
    .read_data  (qrate_read_data[2])
  );

  mem_1p_128x64 u_qrate_3 (
    .clk        (clk),
    .enable     (qrate_enable),
    .write      (qrate_write),
    .addr       (qrate_addr),
    .write_data (qrate_write_data[3]),
    .read_data  (qrate_read_data[3])
  );

  mem_1p_128x64 u_qrate_4 (
    .clk        (clk),
    .enable     (qrate_enable),
    .write      (qrate_write),
    .addr       (qrate_addr),
    .write_data (qrate_write_data[4]),
    .read_data  (qrate_read_data[4])
  );

  mem_2p_32x46 u_tstate_0 (
    .clk        (clk),
    .read_en    (tstate_read_en[0]),
    .read_addr  (tstate_read_addr),
    .read_data  (tstate_read_data[0]),
    .write_en   (init_small || tstate_write_en[0]),
    .write_addr (init_small ? init_addr[4:0] : tstate_write_addr),
    .write_data (init_small ? 46'd0 : tstate_write_data[0]),
    .write_mask ({46{1'b1}})
  );

  mem_2p_32x46 u_tstate_1 (
    .clk        (clk),
    .read_en    (tstate_read_en[1]),
    .read_addr  (tstate_read_addr),
    .read_data  (tstate_read_data[1]),
    .write_en   (init_small || tstate_write_en[1]),
    .write_addr (init_small ? init_addr[4:0] : tstate_write_addr),
    .write_data (init_small ? 46'd0 : tstate_write_data[1]),
    .write_mask ({46{1'b1}})
  );

  mem_2p_32x46 u_tstate_2 (
    .clk        (clk),
    .read_en    (tstate_read_en[2]),
    .read_addr  (tstate_read_addr),
    .read_data  (tstate_read_data[2]),
    .write_en   (init_small || tstate_write_en[2]),
    .write_addr (init_small ? init_addr[4:0] : tstate_write_addr),
    .write_data (init_small ? 46'd0 : tstate_write_data[2]),
    .write_mask ({46{1'b1}})
  );

  mem_2p_32x46 u_tstate_3 (
    .clk        (clk),
    .read_en    (tstate_read_en[3]),
    .read_addr  (tstate_read_addr),
    .read_data  (tstate_read_data[3]),
    .write_en   (init_small || tstate_write_en[3]),
    .write_addr (init_small ? init_addr[4:0] : tstate_write_addr),
    .write_data (init_small ? 46'd0 : tstate_write_data[3]),
    .write_mask ({46{1'b1}})
  );

  mem_2p_32x46 u_vstate_0 (
    .clk        (clk),
    .read_en    (vstate_read_en[0]),
    .read_addr  (vstate_read_addr),
    .read_data  (vstate_read_data[0]),
    .write_en   (init_small || vstate_write_en[0]),
    .write_addr (init_small ? init_addr[4:0] : vstate_write_addr),
    .write_data (init_small ? 46'd0 : vstate_write_data[0]),
    .write_mask ({46{1'b1}})
  );

  mem_2p_32x46 u_vstate_1 (
    .clk        (clk),
    .read_en    (vstate_read_en[1]),
    .read_addr  (vstate_read_addr),
    .read_data  (vstate_read_data[1]),
    .write_en   (init_small || vstate_write_en[1]),
    .write_addr (init_small ? init_addr[4:0] : vstate_write_addr),
    .write_data (init_small ? 46'd0 : vstate_write_data[1]),
    .write_mask (init_small ? {46{1'b1}} : vstate_b_write_mask)
  );

  mem_1p_32x46 u_trate_0 (
    .clk        (clk),
    .enable     (trate_enable[0]),
    .write      (trate_write),
    .addr       (trate_addr),
    .write_data (trate_write_data),
    .read_data  (trate_read_data[0])
  );

  mem_1p_32x46 u_trate_1 (
    .clk        (clk),
    .enable     (trate_enable[1]),
    .write      (trate_write),
    .addr       (trate_addr),
    .write_data (trate_write_data),
    .read_data  (trate_read_data[1])
  );

  mem_1p_32x46 u_trate_2 (
    .clk        (clk),
    .enable     (trate_enable[2]),
    .write      (trate_write),
    .addr       (trate_addr),
    .write_data (trate_write_data),
    .read_data  (trate_read_data[2])
  );

  mem_1p_32x46 u_trate_3 (
    .clk        (clk),
    .enable     (trate_enable[3]),
    .write      (trate_write),
    .addr       (trate_addr),
    .write_data (trate_write_data),
    .read_data  (trate_read_data[3])
  );

  mem_1p_32x46 u_vrate (
    .clk        (clk),
    .enable     (vrate_enable),
    .write      (vrate_write),
    .addr       (vrate_addr),
    .write_data (vrate_write_data),
    .read_data  (vrate_read_data)
  );

endmodule
