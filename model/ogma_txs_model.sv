`timescale 1ns/1ps

module ogma_txs_model #(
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

  // LIMITS AND UNITS
  localparam int  NODES_QUEUE = 1024;
  localparam int  NODES_TENANT = 128;
  localparam int  NODES_PORT = 32;
  localparam int  GROUPS = 192;
  localparam int  FLIGHT = 32;
  localparam int  WALK = 128;
  localparam int  QTOK_MIN = -(1 << 25);
  localparam int  QTOK_MAX = (1 << 25) - 1;
  localparam int  TTOK_MIN = -4096;
  localparam int  TTOK_MAX = 4095;
  localparam int  VTOK_MIN = -(1 << 18);
  localparam int  VTOK_MAX = (1 << 18) - 1;
  localparam int  REFILL_INTERVAL = 4096;
  localparam int  ID_VALUE = 32'h4F47_0001;

  // operation kinds of the service slot
  localparam int  OP_ACTIVATE = 0;
  localparam int  OP_QUEUE_GROUP = 1;
  localparam int  OP_TENANT_GROUP = 2;
  localparam int  OP_PORT = 3;
  localparam int  OP_REGISTER = 4;

  // state memories named in the arbiter's address rule
  localparam int  MEM_NONE = 0;
  localparam int  MEM_QSTATE = 1;
  localparam int  MEM_TSTATE = 2;
  localparam int  MEM_VSTATE_A = 3;
  localparam int  MEM_VSTATE_B = 4;

  assign scan_out = 8'h00;

  // ARITHMETIC
  function automatic int clamp(longint value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return int'(value);
  endfunction

  function automatic int wrap(longint value, int width);
    return int'(value & ((64'd1 << width) - 1));
  endfunction

  // a precedes b in the modulo order of finish times
  function automatic bit precedes(int a, int b, int width);
    longint difference;
    difference = (longint'(a) - longint'(b)) & ((64'd1 << width) - 1);
    return difference >= (64'd1 << (width - 1));
  endfunction

  // Of two members the lower wins unless the higher one's finish time precedes its own, so a pair exactly half the
  // range apart goes to the higher one.
  function automatic bit wins(int finish [32], int j, int k, int width);
    return k < j ? precedes(finish[j], finish[k], width) : !precedes(finish[k], finish[j], width);
  endfunction

  // The eligible member that wins against every other eligible one, else the lowest eligible index
  function automatic int first_ahead(int finish [32], bit eligible [32], int members, int width);
    int lowest;
    lowest = -1;
    for (int j = 0; j < members; j++) begin
      bit ahead;
      if (!eligible[j])
        continue;
      if (lowest < 0)
        lowest = j;
      ahead = 1'b1;
      for (int k = 0; k < members; k++)
        if (k != j && eligible[k] && !wins(finish, j, k, width))
          ahead = 1'b0;
      if (ahead)
        return j;
    end
    return lowest;
  endfunction

  // The root's compare in eight groups of four. A candidate that wins in its group leads it, and the leader that
  // wins against every other group's leader is picked while each group with a candidate has a leader. Otherwise
  // the lowest-numbered candidate is picked.
  function automatic int root_ahead(int finish [32], bit eligible [32]);
    int  lowest;
    int  leader [8];
    bit  complete;
    lowest = -1;
    complete = 1'b1;
    for (int g = 0; g < 8; g++) begin
      bit present;
      present = 1'b0;
      leader[g] = -1;
      for (int j = 4 * g; j < 4 * g + 4; j++) begin
        bit ahead;
        if (!eligible[j])
          continue;
        present = 1'b1;
        if (lowest < 0)
          lowest = j;
        ahead = 1'b1;
        for (int k = 4 * g; k < 4 * g + 4; k++)
          if (k != j && eligible[k] && !wins(finish, j, k, 22))
            ahead = 1'b0;
        if (ahead)
          leader[g] = j;
      end
      if (present && leader[g] < 0)
        complete = 1'b0;
    end
    if (!complete)
      return lowest;

    for (int g = 0; g < 8; g++) begin
      bit ahead;
      if (leader[g] < 0)
        continue;
      ahead = 1'b1;
      for (int h = 0; h < 8; h++)
        if (h != g && leader[h] >= 0 && !wins(finish, leader[g], leader[h], 22))
          ahead = 1'b0;
      if (ahead)
        return leader[g];
    end
    return lowest;
  endfunction

  function automatic int refill(int tokens, int mantissa, int exponent, int elapsed, int shift, int depth);
    longint increase;
    longint sum;
    increase = ((longint'(mantissa) * longint'(elapsed)) << exponent) >>> shift;
    sum = longint'(tokens) + increase;
    return sum > depth ? depth : int'(sum);
  endfunction

  // Tenant and VP refills carry the fraction below one token unit: the increase is
  // floor(r * (stamp + elapsed)) - floor(r * stamp), with the old stamp taken as it is stored.
  function automatic int carried_increase(int mantissa, int exponent, int stamp, int elapsed, int shift);
    longint rate;
    rate = longint'(mantissa) << exponent;
    return int'(((rate * (longint'(stamp) + elapsed)) >>> shift) - ((rate * longint'(stamp)) >>> shift));
  endfunction

  function automatic int carried_refill(int tokens, int mantissa, int exponent, int stamp, int elapsed, int shift,
                                        int depth);
    longint sum;
    sum = longint'(tokens) + carried_increase(mantissa, exponent, stamp, elapsed, shift);
    return sum > depth ? depth : int'(sum);
  endfunction

  function automatic int elapsed_since(longint now, int stamp);
    return wrap(now - stamp, 16);
  endfunction

  function automatic int queue_increase(int length, int weight);
    longint product;
    product = (longint'(length) * weight) >> 8;
    return product > 65535 ? 65535 : int'(product);
  endfunction

  function automatic int tenant_increase(int length, int weight);
    longint product;
    product = (longint'(length) * weight) >> 8;
    return product > 16383 ? 16383 : int'(product);
  endfunction

  function automatic int tenant_units(int length);
    return (length + 16) / 32;
  endfunction

  function automatic int ceil64(int tokens);
    return (tokens + 63) >>> 6;
  endfunction

  // RATE FIELDS
  function automatic int q_mantissa(logic [39:0] field); return int'(field[11:0]); endfunction
  function automatic int q_exponent(logic [39:0] field); return int'(field[15:12]); endfunction
  function automatic int q_depth(logic [39:0] field); return int'(field[27:16]) * 8192; endfunction
  function automatic int q_weight(logic [39:0] field); return int'(field[39:28]); endfunction

  function automatic int n_cmant(logic [45:0] field); return int'(field[7:0]); endfunction
  function automatic int n_cexp(logic [45:0] field); return int'(field[11:8]); endfunction
  function automatic int n_emant(logic [45:0] field); return int'(field[19:12]); endfunction
  function automatic int n_eexp(logic [45:0] field); return int'(field[23:20]); endfunction
  function automatic int n_cbs(logic [45:0] field); return int'(field[29:24]); endfunction
  function automatic int n_ebs(logic [45:0] field); return int'(field[35:30]); endfunction
  function automatic int n_weight(logic [45:0] field); return int'(field[45:36]); endfunction

  // MEMORIES
  int          qmem_tokens [128][8];
  int          qmem_finish [128][8];
  int          qmem_stamp [128][8];
  logic [39:0] qrate [128][8];
  int          tmem_c [32][4];
  int          tmem_e [32][4];
  int          tmem_finish [32][4];
  logic [45:0] trate [32][4];
  int          vmem_c [32];
  int          vmem_e [32];
  int          vmem_finish [32];
  int          vmem_stamp [32];
  int          vmem_tgstamp [32];
  logic [45:0] vrate [32];

  // IN-FLIGHT CACHES
  bit qc_valid [NODES_QUEUE];
  int qc_refs [NODES_QUEUE];
  int qc_drain [NODES_QUEUE];
  int qc_tokens [NODES_QUEUE];
  int qc_finish [NODES_QUEUE];
  int qc_stamp [NODES_QUEUE];
  bit tc_valid [NODES_TENANT];
  int tc_refs [NODES_TENANT];
  int tc_drain [NODES_TENANT];
  int tc_c [NODES_TENANT];
  int tc_e [NODES_TENANT];
  int tc_finish [NODES_TENANT];
  bit vc_valid [NODES_PORT];
  int vc_refs [NODES_PORT];
  int vc_drain [NODES_PORT];
  int vc_c [NODES_PORT];
  int vc_e [NODES_PORT];
  int vc_finish [NODES_PORT];
  int vc_stamp [NODES_PORT];
  int qc_count = 0;
  int tc_count = 0;
  int q_draining [$];
  int t_draining [$];
  int v_draining [$];

  // SUMMARIES AND KEYS
  logic [NODES_QUEUE-1:0]  active = '0;
  logic [NODES_QUEUE-1:0]  qready = '0;
  logic [NODES_TENANT-1:0] tpos = '0;
  int snapc [NODES_PORT];
  int snape [NODES_PORT];
  int kfinish [NODES_PORT];
  int kinc [NODES_PORT];
  logic [45:0] key_field [NODES_PORT];  // rate word of the last key refresh in a cycle
  logic [NODES_PORT-1:0] key_check = '0;  // VPs refreshed with a rate and ENABLE set before the last edge
  logic [NODES_PORT-1:0] key_check_low = '0;  // the same, by a compare stage or a correction
  logic [GROUPS-1:0] flags = '0;
  logic [GROUPS-1:0] flags_set = '0;
  longint pick_cycle [4];
  int     pick_port [4];

  // STALE AND PENDING BITS
  logic [NODES_QUEUE-1:0]  qstale = '0;
  logic [NODES_TENANT-1:0] tstale = '0;
  logic [NODES_TENANT-1:0] tpend = '0;
  logic [NODES_PORT-1:0]   vstale = '0;
  logic [NODES_PORT-1:0]   vpend = '0;
  logic [NODES_QUEUE-1:0]  qstale_set;
  logic [NODES_QUEUE-1:0]  qstale_clear;
  logic [NODES_TENANT-1:0] tstale_set;
  logic [NODES_TENANT-1:0] tpend_set;
  logic [NODES_TENANT-1:0] tenant_clear;
  logic [NODES_PORT-1:0]   vstale_set;
  logic [NODES_PORT-1:0]   vpend_set;
  logic [NODES_PORT-1:0]   port_clear;
  bit     mark_pick = 1'b0;        // a root pick in the cycle before, whose marks are made now
  int     mark_port;
  int     mark_key;
  logic [NODES_PORT-1:0] mark_candidate;
  logic [NODES_PORT-1:0] mark_stale;
  bit     vtime_valid = 1'b0;      // a root pick has been made since reset
  int     vtime;                   // the finish key of the last root winner, before its charge

  // TIME BASE
  logic   core_sync_1 = 1'b0;
  logic   core_sync_2 = 1'b0;
  longint cycle = 0;

  // REGISTERS
  bit ctrl_enable = 1'b0;
  int nominal = 1518;
  int sweep_interval = 0;
  int depth_flags = 0;
  int depth_node = 0;
  int err_reserved = 0;
  int err_active = 0;
  int err_unmatched = 0;
  int err_credit = 0;

  // CREDITS AND PICKS
  logic crd_in = 1'b0;
  int   credits = 0;
  int   inflight = 0;

  // IN-FLIGHT FIFO
  int     fifo_queue [FLIGHT];
  bit     fifo_tclass [FLIGHT];
  bit     fifo_vclass [FLIGHT];
  int     fifo_iwq [FLIGHT];
  int     fifo_iwt [FLIGHT];
  int     fifo_iwv [FLIGHT];
  int     fifo_length [FLIGHT];
  longint fifo_head = 0;
  longint fifo_fb = 0;
  longint fifo_xfer = 0;
  longint fifo_tail = 0;

  // REFUND FIFO
  int refund_tenant [$];
  bit refund_tclass [$];
  bit refund_vclass [$];
  int refund_inct [$];
  int refund_incv [$];

  // FEEDBACK INPUT REGISTERS
  logic        len_in_valid = 1'b0;
  logic [9:0]  len_in_queue = '0;
  logic [25:0] len_in_bytes = '0;

  // CORRECTION PREPARED IN THE CYCLE BEFORE
  bit corr_valid = 1'b0;
  bit corr_qlevel = 1'b0;
  int corr_queue = 0;
  int corr_tenant = 0;
  bit corr_tclass = 1'b0;
  bit corr_vclass = 1'b0;
  int corr_dtq = 0;
  int corr_dfq = 0;
  int corr_dtt = 0;
  int corr_dft = 0;
  int corr_dtv = 0;
  int corr_dfv = 0;
  bit corr_credit = 1'b0;

  // ACTIVATION INTAKE
  logic [31:0] intake [$];

  // GRANT PASSES, indexed by root cycle modulo 16
  bit          p_live [16];
  longint      p_root [16];
  int          p_port [16];
  int          p_vc [16];
  int          p_ve [16];
  int          p_vf [16];
  int          p_vs [16];
  logic [45:0] p_vrate [16];
  int          p_tc [16][4];
  int          p_te [16][4];
  int          p_tf [16][4];
  logic [45:0] p_trate [16][4];
  bit          p_forward [16];
  int          p_forward_op [16];
  int          p_tc_read [16][4];
  int          p_te_read [16][4];
  bit          p_ok [16];
  int          p_tenant [16];
  bit          p_tclass [16];
  bit          p_vclass [16];
  int          p_inct [16];
  int          p_incv [16];
  int          p_iwt [16];
  int          p_iwv [16];
  int          p_qt [16][8];
  int          p_qf [16][8];
  int          p_qs [16][8];
  logic [39:0] p_qrate [16][8];
  bit          p_qstale [16][8];     // stale bits at the queue read stage
  bit          p_tstale [16][4];     // tenant bits at the VP and tenant read stage
  bit          p_tpend [16][4];

  // SERVICE OPERATIONS, indexed by service slot number modulo 2
  bit          o_live [2];
  longint      o_slot [2];
  int          o_kind [2];
  int          o_group [2];
  int          o_queue [2];
  int          o_qt [2][8];
  int          o_qf [2][8];
  int          o_qs [2][8];
  int          o_qs_start [2][8];    // stamp of each queue's state at the start of S + 2
  logic [39:0] o_qrate [2][8];
  int          o_tc [2][4];
  int          o_te [2][4];
  int          o_tf [2][4];
  logic [45:0] o_trate [2][4];
  int          o_tinc_c [2][4];
  int          o_tinc_e [2][4];
  int          o_vc [2];
  int          o_ve [2];
  int          o_vf [2];
  int          o_vs [2];
  int          o_vs_start [2];       // stamp of the VP's state at the start of S + 2
  logic [45:0] o_vrate [2];
  int          vmem_tgstamp_read [2];
  bit          o_hold [2];           // tenant-group refill held back in W
  bit          o_qstale [2][8];      // bits at the read stage S + 1
  bit          o_tstale [2][4];
  bit          o_tpend [2][4];
  bit          o_vstale [2];
  bit          o_vpend [2];

  // START OF CYCLE VIEW OF A TENANT AND VP COMPARE STAGE
  bit          view_vp_cached;
  int          view_vc;
  int          view_ve;
  int          view_vf;
  int          view_vs;
  bit          view_t_cached [4];
  int          view_tc [4];
  int          view_te [4];
  int          view_tf [4];
  bit          view_qany [4];
  bit          view_tpend [4];

  // ARBITER AND SWEEP
  longint service_count = 0;
  int     last_write_mem [2];
  int     last_write_addr [2];
  bit     last_valid = 1'b0;
  int     sweep_rr = 0;
  int     sweep_fp = 0;
  int     sweep_sc = 0;
  int     sweep_since = 0;
  int     reg_waited = 0;       // service slots with a register request not granted, up to 4

  // REGISTER PORT, CORE SIDE
  localparam int CORE_IDLE = 0;
  localparam int CORE_EXEC = 1;
  localparam int CORE_MEMORY = 2;
  localparam int CORE_DONE = 3;
  logic        req_sync_1 = 1'b0;
  logic        req_sync_2 = 1'b0;
  int          core_state = CORE_IDLE;
  bit          core_we = 1'b0;
  logic [15:0] core_addr = '0;
  logic [31:0] core_wdata = '0;
  int          mem_grants = 0;
  longint      mem_data_at = -1;
  longint      mem_request_at = 0;
  logic [31:0] mem_row = '0;
  logic        xack = 1'b0;
  logic [31:0] xrdata = '0;
  bit          config_pending = 1'b0;
  logic [15:0] config_address = '0;
  logic [31:0] config_data = '0;

  // REGISTER PORT, REGISTER SIDE
  logic        reg_sync_1 = 1'b0;
  logic        reg_sync_2 = 1'b0;
  logic        ack_sync_1 = 1'b0;
  logic        ack_sync_2 = 1'b0;
  logic        xreq = 1'b0;
  logic        xwe = 1'b0;
  logic [15:0] xaddr = '0;
  logic [31:0] xwdata = '0;

  // Diagnostics read by the testbench
  int     model_faults = 0;
  string  model_fault_text = "";
  longint grants_made = 0;
  longint passes_failed_early = 0;
  longint passes_refunded = 0;

  function automatic void fault(string text);
    model_faults++;
    if (model_faults == 1)
      model_fault_text = text;
  endfunction

  initial begin
    act_ready = 1'b0;
    gnt_valid = 1'b0;
    gnt_queue = '0;
    reg_ack = 1'b0;
    reg_rdata = '0;
    for (int g = 0; g < 128; g++)
      for (int j = 0; j < 8; j++)
        qrate[g][j] = '0;
    for (int v = 0; v < 32; v++) begin
      vrate[v] = '0;
      for (int i = 0; i < 4; i++)
        trate[v][i] = '0;
    end
    for (int v = 0; v < 32; v++)
      vmem_tgstamp[v] = 0;
    core_reset();
  end

  // SUMMARY VIEWS
  // a stale queue and a stale or pending tenant count as not ready until their restamp
  function automatic bit qany(int tenant);
    return |(qready[tenant * 8 +: 8] & ~qstale[tenant * 8 +: 8]);
  endfunction

  function automatic bit tready(int tenant);
    return tpos[tenant] && qany(tenant) && !tstale[tenant] && !tpend[tenant];
  endfunction

  function automatic bit vready(int port);
    for (int i = 0; i < 4; i++)
      if (tready(port * 4 + i))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit tactive(int tenant);
    return |active[tenant * 8 +: 8];
  endfunction

  function automatic bit vactive(int port);
    return |active[port * 32 +: 32];
  endfunction

  // a finish time that trails the winner's by a quarter of the range or more, and by less than half
  function automatic bit far_behind(int member, int winner, int width);
    longint difference;
    difference = (longint'(winner) - longint'(member)) & ((64'd1 << width) - 1);
    return difference >= (64'd1 << (width - 2)) && difference < (64'd1 << (width - 1));
  endfunction

  function automatic int key_class(int port);
    if (snapc[port] > 0)
      return 2;
    if (snape[port] > 0)
      return 1;
    return 0;
  endfunction

  function automatic int nominal_units64();
    return (nominal + 63) / 64;
  endfunction

  // root picks of a VP in the last four cycles, the current one included
  function automatic int recent_picks(int port, longint now);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++)
      if (pick_port[i] == port && pick_cycle[i] >= now - 3 && pick_cycle[i] <= now)
        count++;
    return count;
  endfunction

  // TRACE
  // +trace_from=N +trace_to=M print the model's decisions in core cycles N to M.
  longint trace_from = -1;
  longint trace_to = -1;
  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  function automatic bit tracing();
    return trace_from >= 0 && cycle >= trace_from && cycle <= trace_to;
  endfunction

  function automatic void refresh_key(int port, int ctokens, int etokens, int finish, bit reload, int increase,
                                      logic [45:0] field, longint now);
    int picks;
    picks = recent_picks(port, now);
    key_field[port] = field;
    if (reload)
      kinc[port] = increase;
    snapc[port] = clamp(longint'(ceil64(ctokens)) - picks * nominal_units64(), -4096, 4095);
    snape[port] = clamp(longint'(ceil64(etokens)) - picks * nominal_units64(), -4096, 4095);
    kfinish[port] = wrap(longint'(finish) + longint'(picks) * kinc[port], 22);
    if (tracing())
      $display("TRACE %0d key %0d tokens %0d %0d picks %0d snap %0d %0d finish %0d", now, port, ctokens, etokens,
               picks, snapc[port], snape[port], kfinish[port]);
  endfunction

  function automatic bit queue_short(int queue, int tokens);
    return active[queue] && tokens <= 0 && q_mantissa(qrate[queue / 8][queue % 8]) != 0;
  endfunction

  function automatic bit tenant_short(int tenant, int ctokens, int etokens);
    logic [45:0] field;
    field = trate[tenant / 4][tenant % 4];
    return (ctokens <= 0 && n_cmant(field) != 0) || (etokens <= 0 && n_emant(field) != 0);
  endfunction

  function automatic bit port_short(int port, int ctokens, int etokens);
    return (ctokens <= 0 && n_cmant(vrate[port]) != 0) || (etokens <= 0 && n_emant(vrate[port]) != 0);
  endfunction

  // judged by the rate word that an operation read
  function automatic bit node_short_read(logic [45:0] field, int ctokens, int etokens);
    return (ctokens <= 0 && n_cmant(field) != 0) || (etokens <= 0 && n_emant(field) != 0);
  endfunction

  // CACHE REFERENCES
  function automatic void queue_take(int queue);
    if (qc_valid[queue]) begin
      qc_refs[queue]++;
      qc_drain[queue] = 0;
    end else begin
      qc_valid[queue] = 1'b1;
      qc_refs[queue] = 1;
      qc_drain[queue] = 0;
      qc_count++;
      if (qc_count > 32)
        fault($sformatf("queue cache holds %0d entries", qc_count));
    end
  endfunction

  function automatic void tenant_take(int tenant);
    if (tc_valid[tenant]) begin
      tc_refs[tenant]++;
      tc_drain[tenant] = 0;
    end else begin
      tc_valid[tenant] = 1'b1;
      tc_refs[tenant] = 1;
      tc_drain[tenant] = 0;
      tc_count++;
      if (tc_count > 32)
        fault($sformatf("tenant cache holds %0d entries", tc_count));
    end
  endfunction

  function automatic void port_take(int port);
    if (vc_valid[port]) begin
      vc_refs[port]++;
      vc_drain[port] = 0;
    end else begin
      vc_valid[port] = 1'b1;
      vc_refs[port] = 1;
      vc_drain[port] = 0;
    end
  endfunction

  // RESET
  function automatic void core_reset();
    cycle = 0;
    ctrl_enable = 1'b0;
    nominal = 1518;
    sweep_interval = 0;
    depth_flags = 0;
    depth_node = 0;
    err_reserved = 0;
    err_active = 0;
    err_unmatched = 0;
    err_credit = 0;
    crd_in = 1'b0;
    credits = 0;
    inflight = 0;
    fifo_head = 0;
    fifo_fb = 0;
    fifo_xfer = 0;
    fifo_tail = 0;
    refund_tenant.delete();
    refund_tclass.delete();
    refund_vclass.delete();
    refund_inct.delete();
    refund_incv.delete();
    len_in_valid = 1'b0;
    corr_valid = 1'b0;
    intake.delete();
    for (int q = 0; q < NODES_QUEUE; q++) begin
      qc_valid[q] = 1'b0;
      qc_refs[q] = 0;
      qc_drain[q] = 0;
    end
    for (int t = 0; t < NODES_TENANT; t++) begin
      tc_valid[t] = 1'b0;
      tc_refs[t] = 0;
      tc_drain[t] = 0;
    end
    active = '0;
    qready = '0;
    tpos = '0;
    qstale = '0;
    tstale = '0;
    tpend = '0;
    vstale = '0;
    vpend = '0;
    mark_pick = 1'b0;
    key_check = '0;
    key_check_low = '0;
    vtime_valid = 1'b0;
    q_draining.delete();
    t_draining.delete();
    v_draining.delete();
    for (int v = 0; v < NODES_PORT; v++) begin
      vc_valid[v] = 1'b0;
      vc_refs[v] = 0;
      vc_drain[v] = 0;
      snapc[v] = 0;
      snape[v] = 0;
      kfinish[v] = 0;
      kinc[v] = 0;
    end
    qc_count = 0;
    tc_count = 0;
    flags = '0;
    for (int i = 0; i < 4; i++) begin
      pick_cycle[i] = -100;
      pick_port[i] = -1;
    end
    for (int i = 0; i < 16; i++)
      p_live[i] = 1'b0;
    for (int i = 0; i < 2; i++)
      o_live[i] = 1'b0;
    service_count = 0;
    last_valid = 1'b0;
    sweep_rr = 0;
    sweep_fp = 0;
    sweep_sc = 0;
    sweep_since = 0;
    reg_waited = 0;
    core_state = CORE_IDLE;
    mem_grants = 0;
    mem_data_at = -1;
    mem_request_at = 0;
    config_pending = 1'b0;
  endfunction

  // INITIALIZATION WALK
  function automatic void walk_step(longint now);
    int address;
    address = int'(now);
    for (int j = 0; j < 8; j++) begin
      qmem_tokens[address][j] = 0;
      qmem_finish[address][j] = 0;
      qmem_stamp[address][j] = 0;
    end
    if (address < 32) begin
      for (int i = 0; i < 4; i++) begin
        tmem_c[address][i] = 0;
        tmem_e[address][i] = 0;
        tmem_finish[address][i] = 0;
      end
      vmem_c[address] = 0;
      vmem_e[address] = 0;
      vmem_finish[address] = 0;
      vmem_stamp[address] = 0;
      vmem_tgstamp[address] = 0;
    end
  endfunction

  // REGISTER READS OF FLIP-FLOPS
  function automatic logic [31:0] read_flops(logic [15:0] address);
    logic [31:0] value;
    int index;
    value = '0;
    index = 0;
    if (address == 16'h0000)
      value = ID_VALUE;
    else if (address == 16'h0004)
      value = {31'd0, ctrl_enable};
    else if (address == 16'h0008)
      value = 32'(nominal);
    else if (address == 16'h000C)
      value = 32'(sweep_interval);
    else if (address == 16'h0010)
      value = {4'd0, 4'(REFILL_MULTIPLIERS), 8'(credits), 2'd0, 6'(inflight), 7'd0, 1'(cycle >= WALK)};
    else if (address == 16'h0014)
      value = {6'd0, 10'(depth_node), 13'd0, 3'(depth_flags)};
    else if (address == 16'h0018)
      value = 32'(err_reserved);
    else if (address == 16'h001C)
      value = 32'(err_active);
    else if (address == 16'h0020)
      value = 32'(err_unmatched);
    else if (address == 16'h0024)
      value = 32'(err_credit);
    else if (address >= 16'h0100 && address < 16'h0180) begin
      index = int'(address - 16'h0100) / 4;
      for (int b = 0; b < 32; b++)
        value[b] = active[index * 32 + b];
    end else if (address >= 16'h0180 && address < 16'h0200) begin
      index = int'(address - 16'h0180) / 4;
      for (int b = 0; b < 32; b++)
        value[b] = qready[index * 32 + b];
    end else if (address >= 16'h0200 && address < 16'h0210) begin
      index = int'(address - 16'h0200) / 4;
      for (int b = 0; b < 32; b++)
        value[b] = tready(index * 32 + b);
    end else if (address >= 16'h0280 && address < 16'h0300) begin
      index = int'(address - 16'h0280) / 4;
      value = {7'd0, vready(index), 2'(key_class(index)), 22'(kfinish[index])};
    end
    return value;
  endfunction

  function automatic bit needs_memory(logic [15:0] address, bit write);
    if (address >= 16'h4000 && address < 16'h6000)
      return 1'b1;
    if (address >= 16'h6000 && address < 16'h6500)
      return 1'b1;
    if (write)
      return 1'b0;
    if (address >= 16'h8000 && address < 16'hA000)
      return 1'b1;
    if (address >= 16'hA000 && address < 16'hA600)
      return 1'b1;
    return 1'b0;
  endfunction

  // state memory and address that a register read occupies
  function automatic void register_read_target(logic [15:0] address, output int memory, output int target);
    memory = MEM_NONE;
    target = 0;
    if (address >= 16'h8000 && address < 16'hA000) begin
      memory = MEM_QSTATE;
      target = int'(address - 16'h8000) / 64;
    end else if (address >= 16'hA000 && address < 16'hA400) begin
      memory = MEM_TSTATE;
      target = int'(address - 16'hA000) / 32;
    end else if (address >= 16'hA400 && address < 16'hA600) begin
      target = int'(address - 16'hA400) / 16;
      memory = address[3] ? MEM_VSTATE_B : MEM_VSTATE_A;
    end
  endfunction

  // Configuration written in the perform cycle steers the core from the next cycle on, while a
  // cleared counter or status counts an event of the perform cycle itself.
  function automatic void config_apply();
    if (!config_pending)
      return;
    config_pending = 1'b0;
    if (config_address == 16'h0004)
      ctrl_enable = config_data[0];
    else if (config_address == 16'h0008)
      nominal = int'(config_data[15:0]);
    else if (config_address == 16'h000C)
      sweep_interval = int'(config_data[7:0]);
  endfunction

  function automatic void flop_write(logic [15:0] address, logic [31:0] data);
    if (address == 16'h0004 || address == 16'h0008 || address == 16'h000C) begin
      config_pending = 1'b1;
      config_address = address;
      config_data = data;
    end else if (address == 16'h0014) begin
      depth_flags = 0;
      depth_node = 0;
    end else if (address == 16'h0018)
      err_reserved = 0;
    else if (address == 16'h001C)
      err_active = 0;
    else if (address == 16'h0020)
      err_unmatched = 0;
    else if (address == 16'h0024)
      err_credit = 0;
  endfunction

  function automatic int count_up(int counter);
    return counter >= 65535 ? 65535 : counter + 1;
  endfunction

  // memory word seen by a register read issued now
  function automatic logic [31:0] read_memory(logic [15:0] address);
    int node;
    logic [63:0] word;
    logic [45:0] half;
    word = '0;
    half = '0;
    if (address >= 16'h4000 && address < 16'h6000) begin
      node = int'(address - 16'h4000) / 8;
      if (address[2])
        return {20'd0, qrate[node / 8][node % 8][39:28]};
      return {4'd0, qrate[node / 8][node % 8][27:0]};
    end
    if (address >= 16'h6000 && address < 16'h6400) begin
      node = int'(address - 16'h6000) / 8;
      half = trate[node / 4][node % 4];
      return address[2] ? {10'd0, half[45:24]} : {8'd0, half[23:0]};
    end
    if (address >= 16'h6400 && address < 16'h6500) begin
      node = int'(address - 16'h6400) / 8;
      half = vrate[node];
      return address[2] ? {10'd0, half[45:24]} : {8'd0, half[23:0]};
    end
    if (address >= 16'h8000 && address < 16'hA000) begin
      node = int'(address - 16'h8000) / 8;
      word = {16'(qmem_stamp[node / 8][node % 8]), 22'(qmem_finish[node / 8][node % 8]),
              26'(qmem_tokens[node / 8][node % 8])};
      return address[2] ? word[63:32] : word[31:0];
    end
    if (address >= 16'hA000 && address < 16'hA400) begin
      node = int'(address - 16'hA000) / 8;
      half = {20'(tmem_finish[node / 4][node % 4]), 13'(tmem_e[node / 4][node % 4]), 13'(tmem_c[node / 4][node % 4])};
      return address[2] ? {18'd0, half[45:32]} : half[31:0];
    end
    if (address >= 16'hA400 && address < 16'hA600) begin
      node = int'(address - 16'hA400) / 16;
      if (address[3])
        half = {16'(vmem_tgstamp[node]), 16'(vmem_stamp[node]), 14'(vmem_finish[node] >> 8)};
      else
        half = {8'(vmem_finish[node]), 19'(vmem_e[node]), 19'(vmem_c[node])};
      return address[2] ? {18'd0, half[45:32]} : half[31:0];
    end
    return '0;
  endfunction

  function automatic void depth_check(int level, int node, int rate_mantissa, int rate_exponent, longint depth_bytes,
                                      int shift);
    longint scaled;
    longint needed;
    int interval;
    interval = REFILL_INTERVAL;
    if (level == 0)
      interval = REFILL_INTERVAL * ((8 + REFILL_MULTIPLIERS - 1) / REFILL_MULTIPLIERS);
    scaled = (longint'(rate_mantissa) << rate_exponent) * interval;
    needed = ((scaled + (64'd1 << shift) - 1) >> shift) + nominal;
    if (depth_bytes < needed) begin
      depth_flags |= 1 << level;
      depth_node = node;
    end
  endfunction

  // rate row write: the stored field with one word replaced
  function automatic void write_rate(logic [15:0] address, logic [31:0] data);
    int node;
    logic [39:0] field;
    logic [45:0] word;
    if (address >= 16'h4000 && address < 16'h6000) begin
      node = int'(address - 16'h4000) / 8;
      field = qrate[node / 8][node % 8];
      if (address[2])
        field[39:28] = data[11:0];
      else
        field[27:0] = data[27:0];
      qrate[node / 8][node % 8] = field;
      depth_check(0, node, q_mantissa(field), q_exponent(field), longint'(field[27:16]) * 64, 20);
    end else if (address >= 16'h6000 && address < 16'h6500) begin
      bit port;
      port = address >= 16'h6400;
      node = port ? int'(address - 16'h6400) / 8 : int'(address - 16'h6000) / 8;
      word = port ? vrate[node] : trate[node / 4][node % 4];
      if (address[2])
        word[45:24] = data[21:0];
      else
        word[23:0] = data[23:0];
      if (port)
        vrate[node] = word;
      else
        trate[node / 4][node % 4] = word;
      depth_check(port ? 2 : 1, node, n_cmant(word), n_cexp(word),
                  longint'(n_cbs(word)) * (port ? 4096 : 2048), 16);
      depth_check(port ? 2 : 1, node, n_emant(word), n_eexp(word),
                  longint'(n_ebs(word)) * (port ? 4096 : 2048), 16);
    end
  endfunction

  // CORE CLOCK
  logic        act_ready_next = 1'b0;
  logic        gnt_valid_next = 1'b0;
  logic [9:0]  gnt_queue_next = '0;
  logic        xack_next = 1'b0;
  logic [31:0] xrdata_next = '0;

  always @(posedge clk) begin
    if (!core_sync_2) begin
      core_reset();
      act_ready <= 1'b0;
      gnt_valid <= 1'b0;
      gnt_queue <= '0;
      xack <= 1'b0;
      xrdata <= '0;
      xack_next = 1'b0;
      xrdata_next = '0;
      gnt_queue_next = '0;
      req_sync_1 <= 1'b0;
      req_sync_2 <= 1'b0;
    end else begin
      core_step();
      act_ready <= act_ready_next;
      gnt_valid <= gnt_valid_next;
      gnt_queue <= gnt_queue_next;
      xack <= xack_next;
      xrdata <= xrdata_next;
      req_sync_1 <= xreq;
      req_sync_2 <= req_sync_1;
    end
    core_sync_1 <= rst_n;
    core_sync_2 <= core_sync_1;
  end

  function automatic void core_step();
    longint now;
    int     slot;
    bit     running;

    // decisions of this cycle
    bit     match;
    bit     prepare_refund;
    bit     prepare_feedback;
    bit     pick;
    int     pick_vp;
    bit     transfer;
    bit     grant_made;
    int     grant_q;
    bit     grant_tc;
    bit     grant_vc;
    int     grant_iwq;
    int     grant_iwt;
    int     grant_iwv;
    bit     refund_made;
    bit     early_fail;
    bit     credit_back;
    bit     pick_back;
    int     deact_queue;
    bit     pop_head;
    int     granted_kind;
    int     granted_group;
    int     granted_queue;
    bit     granted;
    bit     key_refreshed [NODES_PORT];
    bit     key_traffic [NODES_PORT];   // the last refresh of the cycle came from a compare stage or a correction
    logic [31:0] head;
    int     dropped_credit;

    now = cycle;
    slot = int'(now % 4);
    running = now >= WALK;
    match = 1'b0;
    prepare_refund = 1'b0;
    prepare_feedback = 1'b0;
    pick = 1'b0;
    pick_vp = 0;
    grant_made = 1'b0;
    grant_q = 0;
    grant_tc = 1'b0;
    grant_vc = 1'b0;
    grant_iwq = 0;
    grant_iwt = 0;
    grant_iwv = 0;
    refund_made = 1'b0;
    early_fail = 1'b0;
    credit_back = 1'b0;
    pick_back = 1'b0;
    deact_queue = -1;
    pop_head = 1'b0;
    granted = 1'b0;
    granted_kind = 0;
    granted_group = 0;
    granted_queue = 0;
    dropped_credit = 0;
    for (int v = 0; v < NODES_PORT; v++) begin
      key_refreshed[v] = 1'b0;
      key_traffic[v] = 1'b0;
    end
    flags_set = '0;
    qstale_set = '0;
    qstale_clear = '0;
    tstale_set = '0;
    tpend_set = '0;
    tenant_clear = '0;
    vstale_set = '0;
    vpend_set = '0;
    port_clear = '0;

    if (!running)
      walk_step(now);

    // KEY LEFT IN CLASS NONE
    // A refresh of the cycle before is judged on the key registers as it wrote them, a pick of that cycle
    // counted, so the flag is set one edge after the key. Pending charges can empty the key while the VP holds
    // tokens and no bucket is short.
    // A busy VP below 32 nominal charges in both buckets is flagged as well, so that its step lands before the
    // key runs out.
    for (int v = 0; v < NODES_PORT; v++) begin
      if (key_check[v] && key_class(v) == 0)
        flags_set[160 + v] = 1'b1;
      if (key_check_low[v] && snapc[v] < 32 * nominal_units64() && snape[v] < 32 * nominal_units64())
        flags_set[160 + v] = 1'b1;
    end

    // REGISTER PORT, CORE SIDE
    // A counter cleared in the perform cycle counts that cycle's event, so the access runs ahead
    // of this cycle's decisions.
    config_apply();
    register_core(now);

    // FEEDBACK MATCH
    if (len_in_valid) begin
      if (fifo_fb < fifo_xfer && fifo_queue[fifo_fb % FLIGHT] == int'(len_in_queue))
        match = 1'b1;
      else
        err_unmatched = count_up(err_unmatched);
    end

    // CORRECTION PREPARATION
    if (slot != 3) begin
      if (refund_tenant.size() > 0)
        prepare_refund = 1'b1;
      else if (fifo_head < fifo_tail && (fifo_head < fifo_fb || (match && fifo_fb == fifo_head)))
        prepare_feedback = 1'b1;
    end

    // ROOT MARKS OF THE PICK IN THE CYCLE BEFORE
    if (mark_pick)
      for (int v = 0; v < NODES_PORT; v++)
        if (v != mark_port && !mark_candidate[v] && !mark_stale[v] &&
            far_behind(kfinish[v], mark_key, 22)) begin
          vstale_set[v] = 1'b1;
          if (vactive(v))
            flags_set[160 + v] = 1'b1;
        end
    mark_pick = 1'b0;

    // ROOT PICK
    if (running && slot != 3 && ctrl_enable && credits > 0 && inflight < 32) begin
      int best;
      int best_class;
      bit eligible [NODES_PORT];
      best_class = 0;
      for (int v = 0; v < NODES_PORT; v++) begin
        mark_stale[v] = vstale[v];
        eligible[v] = key_class(v) != 0 && vready(v) && !vstale[v] && !vpend[v];
        if (eligible[v] && key_class(v) > best_class)
          best_class = key_class(v);
      end
      for (int v = 0; v < NODES_PORT; v++)
        eligible[v] = eligible[v] && key_class(v) == best_class;
      best = root_ahead(kfinish, eligible);
      // the candidates of the compare are the eligible VPs of the winner's class
      for (int v = 0; v < NODES_PORT; v++)
        mark_candidate[v] = best >= 0 && key_class(v) == best_class && vready(v) && !vstale[v] && !vpend[v];
      if (best >= 0) begin
        pick = 1'b1;
        pick_vp = best;
        mark_key = kfinish[best];
        if (tracing())
          $display("TRACE %0d root picks VP %0d class %0d finish %0d", now, best, best_class, kfinish[best]);
      end
    end
    pick_cycle[now % 4] = now;
    pick_port[now % 4] = pick ? pick_vp : -1;

    // PASS STAGE R + 1: VP AND TENANT READS
    begin
      int i;
      i = int'((now - 1) % 16);
      if (now >= 1 && p_live[i] && p_root[i] == now - 1) begin
        int v;
        v = p_port[i];
        p_vc[i] = vmem_c[v];
        p_ve[i] = vmem_e[v];
        p_vf[i] = vmem_finish[v];
        p_vs[i] = vmem_stamp[v];
        p_vrate[i] = vrate[v];
        p_forward[i] = 1'b0;
        for (int s = 0; s < 4; s++) begin
          p_tstale[i][s] = tstale[v * 4 + s];
          p_tpend[i][s] = tpend[v * 4 + s];
          p_tc[i][s] = tmem_c[v][s];
          p_te[i][s] = tmem_e[v][s];
          p_tf[i][s] = tmem_finish[v][s];
          p_trate[i][s] = trate[v][s];
        end
      end
    end

    // PASS STAGE R + 3: VP REFILL, TENANT FORWARD, INCREMENTS
    begin
      int i;
      i = int'((now - 3) % 16);
      if (now >= 3 && p_live[i] && p_root[i] == now - 3) begin
        int v;
        int elapsed;
        logic [45:0] field;
        v = p_port[i];
        field = p_vrate[i];
        elapsed = elapsed_since(p_root[i] + 1, p_vs[i]);
        p_vc[i] = carried_refill(p_vc[i], n_cmant(field), n_cexp(field), p_vs[i], elapsed, 16, n_cbs(field) * 4096);
        p_ve[i] = carried_refill(p_ve[i], n_emant(field), n_eexp(field), p_vs[i], elapsed, 16, n_ebs(field) * 4096);
        p_vs[i] = wrap(p_root[i] + 1, 16);

        // a tenant-group step on this VP that read before this pass and writes after it
        for (int o = 0; o < 2; o++) begin
          if (o_live[o] && o_kind[o] == OP_TENANT_GROUP && o_group[o] == v &&
              p_root[i] + 1 >= o_slot[o] + 2 && p_root[i] + 1 <= o_slot[o] + 4) begin
            p_forward[i] = 1'b1;
            p_forward_op[i] = o;
            for (int s = 0; s < 4; s++) begin
              p_tc_read[i][s] = p_tc[i][s];
              p_te_read[i][s] = p_te[i][s];
              p_tc[i][s] = clamp(longint'(p_tc[i][s]) + o_tinc_c[o][s], -(1 << 30), n_cbs(o_trate[o][s]) * 64);
              p_te[i][s] = clamp(longint'(p_te[i][s]) + o_tinc_e[o][s], -(1 << 30), n_ebs(o_trate[o][s]) * 64);
            end
          end
        end
      end
    end

    // QUEUE PASS STAGE R + 5: READS
    begin
      int i;
      i = int'((now - 5) % 16);
      if (now >= 5 && p_live[i] && p_root[i] == now - 5 && p_ok[i]) begin
        int g;
        g = p_tenant[i];
        for (int j = 0; j < 8; j++) begin
          p_qstale[i][j] = qstale[g * 8 + j];
          p_qt[i][j] = qmem_tokens[g][j];
          p_qf[i][j] = qmem_finish[g][j];
          p_qs[i][j] = qmem_stamp[g][j];
          p_qrate[i][j] = qrate[g][j];
        end
      end
    end

    // QUEUE PASS STAGE R + 7: REFILL OF THE SLOTS OUT OF TOKENS
    begin
      int i;
      i = int'((now - 7) % 16);
      if (now >= 7 && p_live[i] && p_root[i] == now - 7 && p_ok[i]) begin
        bit chosen [8];
        int given;
        longint read_cycle;
        read_cycle = p_root[i] + 5;
        for (int j = 0; j < 8; j++)
          chosen[j] = 1'b0;
        given = 0;
        while (given < REFILL_MULTIPLIERS) begin
          int best;
          best = -1;
          for (int j = 0; j < 8; j++)
            if (!chosen[j] && p_qt[i][j] <= 0)
              if (best < 0 || elapsed_since(read_cycle, p_qs[i][j]) > elapsed_since(read_cycle, p_qs[i][best]))
                best = j;
          if (best < 0)
            break;
          chosen[best] = 1'b1;
          given++;
        end
        for (int j = 0; j < 8; j++) begin
          if (chosen[j]) begin
            logic [39:0] field;
            field = p_qrate[i][j];
            p_qt[i][j] = refill(p_qt[i][j], q_mantissa(field), q_exponent(field),
                                elapsed_since(read_cycle, p_qs[i][j]), 13, q_depth(field));
            p_qs[i][j] = wrap(read_cycle, 16);
          end
        end
      end
    end

    // SERVICE OPERATION READS (S + 1) AND REFILL (S + 3)
    for (int o = 0; o < 2; o++) begin
      if (o_live[o] && o_slot[o] + 1 == now)
        service_read(o);
      if (o_live[o] && o_slot[o] + 2 == now && (o_kind[o] == OP_ACTIVATE || o_kind[o] == OP_QUEUE_GROUP))
        for (int j = 0; j < 8; j++)
          o_qs_start[o][j] = qc_valid[o_group[o] * 8 + j] ? qc_stamp[o_group[o] * 8 + j] : o_qs[o][j];
      if (o_live[o] && o_slot[o] + 2 == now && o_kind[o] == OP_PORT)
        o_vs_start[o] = vc_valid[o_group[o]] ? vc_stamp[o_group[o]] : o_vs[o];
      if (o_live[o] && o_slot[o] + 3 == now && o_kind[o] == OP_TENANT_GROUP) begin
        int elapsed;
        elapsed = elapsed_since(o_slot[o] + 1, vmem_tgstamp_read[o]);
        for (int s = 0; s < 4; s++) begin
          o_tinc_c[o][s] = carried_increase(n_cmant(o_trate[o][s]), n_cexp(o_trate[o][s]), vmem_tgstamp_read[o],
                                            elapsed, 21);
          o_tinc_e[o][s] = carried_increase(n_emant(o_trate[o][s]), n_eexp(o_trate[o][s]), vmem_tgstamp_read[o],
                                            elapsed, 21);
        end
      end
    end

    // ACTIVATION INTAKE HEAD
    if (running && intake.size() > 0) begin
      head = intake[0];
      if (head[31:11] != 0) begin
        pop_head = 1'b1;
        err_reserved = count_up(err_reserved);
      end else if (!head[10]) begin
        pop_head = 1'b1;
        deact_queue = int'(head[9:0]);
      end else if (active[head[9:0]]) begin
        pop_head = 1'b1;
        err_active = count_up(err_active);
      end
    end

    // SERVICE SLOT ARBITER
    if (running && slot == 3) begin
      bit act_request;
      bit reg_request;
      bit sweep_request;
      int sweep_group;
      bit sweep_rr_step;
      int since_now;
      bit rr_due;
      bit sweep_first;
      int limit;
      int reg_memory;
      int reg_target;

      act_request = intake.size() > 0 && intake[0][31:11] == 0 && intake[0][10] && !active[intake[0][9:0]];
      reg_request = core_state == CORE_MEMORY && mem_data_at < 0 && now >= mem_request_at;
      limit = sweep_interval < 42 ? sweep_interval : 42;
      since_now = sweep_since + 1;
      rr_due = since_now >= limit;
      sweep_group = -1;
      sweep_rr_step = 1'b0;
      if (sweep_sc == 3 && rr_due) begin
        sweep_group = sweep_rr;
        sweep_rr_step = 1'b1;
      end else begin
        if (flags != 0)
          for (int n = 0; n < GROUPS; n++) begin
            int g;
            g = (sweep_fp + n) % GROUPS;
            if (flags[g]) begin
              sweep_group = g;
              break;
            end
          end
        if (sweep_group < 0 && rr_due) begin
          sweep_group = sweep_rr;
          sweep_rr_step = 1'b1;
        end
      end
      sweep_request = sweep_group >= 0;
      register_read_target(core_addr, reg_memory, reg_target);
      sweep_first = (service_count % 4) == 3;

      // No activation in the slot before a reserved one, so that only a step of the sweep's own can hold the
      // sweep back there by the address rule.
      if ((service_count % 4) == 2)
        act_request = 1'b0;

      // A register access that has waited four service slots goes ahead of the activation.
      for (int turn = 0; turn < 3 && !granted; turn++) begin
        int who;
        int order [3];
        if (reg_waited >= 4)
          order = '{1, 0, 2};
        else
          order = '{0, 1, 2};
        if (sweep_first)
          who = turn == 0 ? 2 : order[turn - 1];
        else
          who = order[turn];
        if (who == 0 && act_request && !blocked(MEM_QSTATE, int'(intake[0][9:0]) / 8, MEM_NONE, 0, MEM_NONE, 0)) begin
          granted = 1'b1;
          granted_kind = OP_ACTIVATE;
          granted_group = int'(intake[0][9:0]) / 8;
          granted_queue = int'(intake[0][9:0]);
        end else if (who == 1 && reg_request && !blocked(reg_memory, reg_target, MEM_NONE, 0, MEM_NONE, 0)) begin
          granted = 1'b1;
          granted_kind = OP_REGISTER;
          granted_group = reg_target;
        end else if (who == 2 && sweep_request) begin
          bit stop;
          stop = 1'b0;
          if (sweep_group < 128)
            stop = blocked(MEM_QSTATE, sweep_group, MEM_NONE, 0, MEM_NONE, 0);
          else if (sweep_group < 160)
            stop = blocked(MEM_TSTATE, sweep_group - 128, MEM_VSTATE_A, sweep_group - 128, MEM_VSTATE_B,
                           sweep_group - 128);
          else
            stop = blocked(MEM_VSTATE_A, sweep_group - 160, MEM_VSTATE_B, sweep_group - 160, MEM_NONE, 0);
          if (!stop) begin
            granted = 1'b1;
            granted_kind = sweep_group < 128 ? OP_QUEUE_GROUP : (sweep_group < 160 ? OP_TENANT_GROUP : OP_PORT);
            granted_group = sweep_group < 128 ? sweep_group : (sweep_group < 160 ? sweep_group - 128 : sweep_group - 160);
            sweep_sc = (sweep_sc + 1) % 4;
            flags[sweep_group] = 1'b0;
            if (sweep_rr_step) begin
              sweep_rr = (sweep_rr + 1) % GROUPS;
              since_now = 0;
            end else begin
              sweep_fp = (sweep_group + 1) % GROUPS;
            end
          end
        end
      end
      sweep_since = since_now > 63 ? 63 : since_now;
      if (!reg_request)
        reg_waited = 0;
      else if (!(granted && granted_kind == OP_REGISTER) && reg_waited < 4)
        reg_waited++;
      service_count++;
      if (tracing()) begin
        string flagged;
        flagged = "";
        for (int g = 0; g < GROUPS; g++)
          if (flags[g] || flags_set[g])
            flagged = {flagged, $sformatf(" %0d", g)};
        $display("TRACE %0d service slot %0d: act %0d reg %0d sweep %0d (group %0d), granted %0d kind %0d group %0d, sc %0d fp %0d rr %0d flags%s",
                 now, service_count - 1, act_request, reg_request, sweep_request, sweep_group, granted, granted_kind,
                 granted_group, sweep_sc, sweep_fp, sweep_rr, flagged);
      end

      // the write set of this slot's operation, for the next slot's address rule
      last_valid = granted;
      last_write_mem[0] = MEM_NONE;
      last_write_mem[1] = MEM_NONE;
      if (granted) begin
        int o;
        o = int'((now >> 2) % 2);
        o_live[o] = 1'b1;
        o_hold[o] = 1'b0;
        o_slot[o] = now;
        o_kind[o] = granted_kind;
        o_group[o] = granted_group;
        o_queue[o] = granted_queue;
        if (granted_kind == OP_ACTIVATE || granted_kind == OP_QUEUE_GROUP) begin
          last_write_mem[0] = MEM_QSTATE;
          last_write_addr[0] = granted_group;
        end else if (granted_kind == OP_TENANT_GROUP) begin
          last_write_mem[0] = MEM_TSTATE;
          last_write_addr[0] = granted_group;
          last_write_mem[1] = MEM_VSTATE_B;
          last_write_addr[1] = granted_group;
        end else if (granted_kind == OP_PORT) begin
          last_write_mem[0] = MEM_VSTATE_A;
          last_write_addr[0] = granted_group;
          last_write_mem[1] = MEM_VSTATE_B;
          last_write_addr[1] = granted_group;
        end
        if (granted_kind == OP_ACTIVATE)
          pop_head = 1'b1;
        if (granted_kind == OP_REGISTER) begin
          mem_grants++;
          if (core_we && mem_grants >= 2) begin
            mem_data_at = now;
            register_finish(32'd0);
          end else if (!core_we) begin
            mem_data_at = now + 3;
          end else begin
            mem_request_at = now + 4;
          end
        end
      end
    end

    // START OF CYCLE VIEW FOR THE TENANT AND VP COMPARE STAGE
    begin
      int i;
      i = int'((now - 4) % 16);
      if (now >= 4 && p_live[i] && p_root[i] == now - 4) begin
        int v;
        v = p_port[i];
        view_vp_cached = vc_valid[v];
        view_vc = vc_c[v];
        view_ve = vc_e[v];
        view_vf = vc_finish[v];
        view_vs = vc_stamp[v];
        for (int s = 0; s < 4; s++) begin
          view_t_cached[s] = tc_valid[v * 4 + s];
          view_tc[s] = tc_c[v * 4 + s];
          view_te[s] = tc_e[v * 4 + s];
          view_tf[s] = tc_finish[v * 4 + s];
          view_qany[s] = qany(v * 4 + s);
          view_tpend[s] = tpend[v * 4 + s];
        end
      end
    end

    // ======================= UPDATES =======================

    // SERVICE WRITE STAGE (W = S + 5)
    for (int o = 0; o < 2; o++)
      if (o_live[o] && o_slot[o] + 5 == now && o_kind[o] != OP_REGISTER)
        service_write(o, now, key_refreshed, key_traffic);

    // TENANT AND VP COMPARE STAGE (R + 4)
    begin
      int i;
      i = int'((now - 4) % 16);
      if (now >= 4 && p_live[i] && p_root[i] == now - 4) begin

        // The forward was applied in R + 3, before the step's W could decide to hold back, so it is taken
        // out again here for a step that wrote nothing.
        if (p_forward[i] && o_hold[p_forward_op[i]])
          for (int s = 0; s < 4; s++) begin
            p_tc[i][s] = p_tc_read[i][s];
            p_te[i][s] = p_te_read[i][s];
          end
        tenant_compare(i, now, early_fail, key_refreshed, key_traffic);
      end
    end

    // QUEUE COMPARE STAGE (R + 9)
    begin
      int i;
      i = int'((now - 9) % 16);
      if (now >= 9 && p_live[i] && p_root[i] == now - 9) begin
        if (p_ok[i])
          queue_compare(i, now, grant_made, grant_q, grant_iwq, refund_made);
        if (grant_made) begin
          grant_tc = p_tclass[i];
          grant_vc = p_vclass[i];
          grant_iwt = p_iwt[i];
          grant_iwv = p_iwv[i];
        end
        if (refund_made) begin
          refund_tenant.push_back(p_tenant[i]);
          refund_tclass.push_back(p_tclass[i]);
          refund_vclass.push_back(p_vclass[i]);
          refund_inct.push_back(p_inct[i]);
          refund_incv.push_back(p_incv[i]);
          if (refund_tenant.size() > 4)
            fault("refund FIFO holds more than four entries");
        end
        p_live[i] = 1'b0;
      end
    end

    // CORRECTION APPLIED (X)
    if (corr_valid) begin
      if (tracing())
        $display("TRACE %0d correction queue %0d tenant %0d level %0d credit %0d dtv %0d dtt %0d", now, corr_queue,
                 corr_tenant, corr_qlevel, corr_credit, corr_dtv, corr_dtt);
      apply_correction(now, key_refreshed, key_traffic);
      pick_back = 1'b1;
      credit_back = corr_credit;
    end

    // CORRECTION PREPARED NOW, APPLIED IN THE NEXT CYCLE
    corr_valid = 1'b0;
    if (prepare_refund) begin
      corr_valid = 1'b1;
      corr_qlevel = 1'b0;
      corr_tenant = refund_tenant.pop_front();
      corr_queue = corr_tenant * 8;
      corr_tclass = refund_tclass.pop_front();
      corr_vclass = refund_vclass.pop_front();
      corr_dtt = tenant_units(nominal);
      corr_dtv = nominal;
      corr_dft = wrap(-longint'(refund_inct.pop_front()), 20);
      corr_dfv = wrap(-longint'(refund_incv.pop_front()), 22);
      corr_dtq = 0;
      corr_dfq = 0;
      corr_credit = 1'b1;
    end else if (prepare_feedback) begin
      int e;
      int length;
      e = int'(fifo_head % FLIGHT);
      length = fifo_head < fifo_fb ? fifo_length[e] : (len_in_bytes > 65535 ? 65535 : int'(len_in_bytes));
      corr_valid = 1'b1;
      corr_qlevel = 1'b1;
      corr_queue = fifo_queue[e];
      corr_tenant = fifo_queue[e] / 8;
      corr_tclass = fifo_tclass[e];
      corr_vclass = fifo_vclass[e];
      corr_dtq = (nominal - length) * 128;
      corr_dfq = wrap(longint'(queue_increase(length, fifo_iwq[e])) - queue_increase(nominal, fifo_iwq[e]), 22);
      corr_dtt = tenant_units(nominal) - tenant_units(length);
      corr_dft = wrap(longint'(tenant_increase(length, fifo_iwt[e])) - tenant_increase(nominal, fifo_iwt[e]), 20);
      corr_dtv = nominal - length;
      corr_dfv = wrap(longint'(queue_increase(length, fifo_iwv[e])) - queue_increase(nominal, fifo_iwv[e]), 22);
      corr_credit = length == 0;
      fifo_head++;
    end

    // ROOT KEY CHARGE
    // A key refresh of the picked VP in the same cycle already counts the pick.
    if (pick) begin
      int i;
      i = int'(now % 16);
      if (!key_refreshed[pick_vp]) begin
        if (key_class(pick_vp) == 2)
          snapc[pick_vp] = clamp(longint'(snapc[pick_vp]) - nominal_units64(), -4096, 4095);
        else
          snape[pick_vp] = clamp(longint'(snape[pick_vp]) - nominal_units64(), -4096, 4095);
        kfinish[pick_vp] = wrap(longint'(kfinish[pick_vp]) + kinc[pick_vp], 22);
      end
      p_live[i] = 1'b1;
      p_root[i] = now;
      p_port[i] = pick_vp;
      p_ok[i] = 1'b0;
      mark_pick = 1'b1;
      mark_port = pick_vp;
      vtime = mark_key;
      vtime_valid = 1'b1;
    end

    // DEACTIVATION, LAST IN THE ORDER OF REFRESH EVENTS
    if (deact_queue >= 0) begin
      active[deact_queue] = 1'b0;
      qready[deact_queue] = 1'b0;
    end
    if (granted && granted_kind == OP_ACTIVATE)
      active[granted_queue] = 1'b1;

    // KEYS TO JUDGE NEXT CYCLE
    // A refresh counts only while ENABLE is set, so keys refreshed from rate words not yet written never
    // raise a flag before software starts the block.
    for (int v = 0; v < NODES_PORT; v++)
      key_check[v] = ctrl_enable && key_refreshed[v] &&
                     (n_cmant(key_field[v]) != 0 || n_emant(key_field[v]) != 0);
    for (int v = 0; v < NODES_PORT; v++)
      key_check_low[v] = key_check[v] && key_traffic[v];

    // FLAGS SET AT THE COMING EDGE
    flags |= flags_set;

    // STALE AND PENDING BITS, A RESTAMP LAST
    qstale = (qstale | qstale_set) & ~qstale_clear;
    tstale = (tstale | tstale_set) & ~tenant_clear;
    tpend = (tpend | tpend_set) & ~tenant_clear;
    vstale = (vstale | vstale_set) & ~port_clear;
    vpend = (vpend | vpend_set) & ~port_clear;

    // DRAIN
    drain_step();

    // GRANT INTERFACE
    transfer = gnt_valid && gnt_ready;
    if (transfer)
      fifo_xfer++;
    if (match) begin
      fifo_length[fifo_fb % FLIGHT] = len_in_bytes > 65535 ? 65535 : int'(len_in_bytes);
      fifo_fb++;
    end
    if (grant_made) begin
      int e;
      if (fifo_tail - fifo_head >= FLIGHT)
        fault("in-flight FIFO overflow");
      e = int'(fifo_tail % FLIGHT);
      fifo_queue[e] = grant_q;
      fifo_tclass[e] = grant_tc;
      fifo_vclass[e] = grant_vc;
      fifo_iwq[e] = grant_iwq;
      fifo_iwt[e] = grant_iwt;
      fifo_iwv[e] = grant_iwv;
      fifo_tail++;
      grants_made++;
    end

    // CREDITS AND PICKS IN FLIGHT
    if (crd_in) begin
      if (credits >= 255) begin
        dropped_credit = 1;
        err_credit = count_up(err_credit);
      end
    end
    credits = credits + (crd_in && dropped_credit == 0 ? 1 : 0) - (pick ? 1 : 0) + (early_fail ? 1 : 0) +
              (credit_back ? 1 : 0);
    inflight = inflight + (pick ? 1 : 0) - (early_fail ? 1 : 0) - (pick_back ? 1 : 0);
    if (inflight < 0 || inflight > 32)
      fault($sformatf("picks in flight out of range: %0d", inflight));

    // INTAKE
    if (pop_head)
      void'(intake.pop_front());
    if (act_valid && act_ready)
      intake.push_back(act_data);

    // INPUT REGISTERS
    crd_in = crd_valid;
    len_in_valid = len_valid;
    len_in_queue = len_queue;
    len_in_bytes = len_bytes;

    // OUTPUT REGISTERS
    act_ready_next = (now + 1 >= WALK) && intake.size() <= 3;
    gnt_valid_next = fifo_xfer < fifo_tail;
    if (fifo_xfer < fifo_tail)
      gnt_queue_next = 10'(fifo_queue[fifo_xfer % FLIGHT]);

    for (int o = 0; o < 2; o++)
      if (o_live[o] && now >= o_slot[o] + 6)
        o_live[o] = 1'b0;

    cycle = now + 1;
  endfunction

  // ADDRESS RULE OF THE ARBITER
  function automatic bit blocked(int mem_a, int addr_a, int mem_b, int addr_b, int mem_c, int addr_c);
    if (!last_valid)
      return 1'b0;
    for (int w = 0; w < 2; w++) begin
      if (last_write_mem[w] == MEM_NONE)
        continue;
      if (mem_a != MEM_NONE && mem_a == last_write_mem[w] && addr_a == last_write_addr[w])
        return 1'b1;
      if (mem_b != MEM_NONE && mem_b == last_write_mem[w] && addr_b == last_write_addr[w])
        return 1'b1;
      if (mem_c != MEM_NONE && mem_c == last_write_mem[w] && addr_c == last_write_addr[w])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // SERVICE OPERATION READ (S + 1)
  function automatic void service_read(int o);
    int g;
    g = o_group[o];
    case (o_kind[o])
      OP_ACTIVATE, OP_QUEUE_GROUP: begin
        for (int j = 0; j < 8; j++) begin
          o_qstale[o][j] = qstale[g * 8 + j];
          o_qt[o][j] = qmem_tokens[g][j];
          o_qf[o][j] = qmem_finish[g][j];
          o_qs[o][j] = qmem_stamp[g][j];
          o_qrate[o][j] = qrate[g][j];
        end
      end
      OP_TENANT_GROUP: begin
        for (int s = 0; s < 4; s++) begin
          o_tstale[o][s] = tstale[g * 4 + s];
          o_tpend[o][s] = tpend[g * 4 + s];
          o_tc[o][s] = tmem_c[g][s];
          o_te[o][s] = tmem_e[g][s];
          o_tf[o][s] = tmem_finish[g][s];
          o_trate[o][s] = trate[g][s];
        end
        vmem_tgstamp_read[o] = vmem_tgstamp[g];
      end
      OP_PORT: begin
        o_vstale[o] = vstale[g];
        o_vpend[o] = vpend[g];
        o_vc[o] = vmem_c[g];
        o_ve[o] = vmem_e[g];
        o_vf[o] = vmem_finish[g];
        o_vs[o] = vmem_stamp[g];
        o_vrate[o] = vrate[g];
      end
      OP_REGISTER: begin
        if (core_we && mem_grants >= 2)
          write_rate(core_addr, core_wdata);
        else
          mem_row = read_memory(core_addr);
      end
      default: ;
    endcase
  endfunction

  // SERVICE WRITE STAGE
  function automatic void service_write(int o, longint now, ref bit key_refreshed [NODES_PORT],
                                        ref bit key_traffic [NODES_PORT]);
    int g;
    longint stamp_cycle;
    g = o_group[o];
    stamp_cycle = o_slot[o] + 1;
    case (o_kind[o])
      OP_ACTIVATE, OP_QUEUE_GROUP: begin
        int tokens [8];
        int finish [8];
        int stamp [8];
        bit chosen [8];
        bit updated [8];
        int given;
        bit short_left;

        // multipliers to the oldest stamps of S + 2, cached slots included
        for (int j = 0; j < 8; j++) begin
          tokens[j] = o_qt[o][j];
          finish[j] = o_qf[o][j];
          stamp[j] = o_qs[o][j];
          chosen[j] = 1'b0;
          updated[j] = 1'b0;
        end
        given = 0;
        while (given < REFILL_MULTIPLIERS) begin
          int best;
          best = -1;
          for (int j = 0; j < 8; j++)
            if (!chosen[j])
              if (best < 0 || elapsed_since(stamp_cycle, o_qs_start[o][j]) >
                              elapsed_since(stamp_cycle, o_qs_start[o][best]))
                best = j;
          if (best < 0)
            break;
          chosen[best] = 1'b1;
          given++;
        end

        // The refill lands on the state as it stands in W, and only while that state still has the stamp
        // of S + 2. An entry that a compare stage allocated since then from a refilled snapshot keeps its own.
        for (int j = 0; j < 8; j++) begin
          int q;
          int increase;
          logic [39:0] field;
          q = g * 8 + j;
          if (!chosen[j])
            continue;
          field = o_qrate[o][j];
          increase = refill(0, q_mantissa(field), q_exponent(field), elapsed_since(stamp_cycle, o_qs_start[o][j]),
                            13, 1 << 30);
          if (qc_valid[q]) begin
            if (qc_stamp[q] == o_qs_start[o][j]) begin
              qc_tokens[q] = clamp(longint'(qc_tokens[q]) + increase, QTOK_MIN, q_depth(field));
              qc_stamp[q] = wrap(stamp_cycle, 16);
              updated[j] = 1'b1;
            end
          end else if (stamp[j] == o_qs_start[o][j]) begin
            tokens[j] = clamp(longint'(tokens[j]) + increase, QTOK_MIN, q_depth(field));
            stamp[j] = wrap(stamp_cycle, 16);
          end
        end

        // An activation restamps its queue, a queue-group step every uncached queue stale at S + 1. The reference
        // is the earliest finish time among the other queues that were not stale, the active ones if any.
        begin
          int  slot_of;
          int  earliest;
          bit  found;
          bit  active_reference;
          bit  reference [8];
          slot_of = o_kind[o] == OP_ACTIVATE ? o_queue[o] % 8 : -1;
          active_reference = 1'b0;
          for (int j = 0; j < 8; j++) begin
            reference[j] = j != slot_of && !o_qstale[o][j];
            if (reference[j] && active[g * 8 + j])
              active_reference = 1'b1;
          end
          found = 1'b0;
          earliest = 0;
          for (int j = 0; j < 8; j++) begin
            int q;
            int f;
            q = g * 8 + j;
            if (!reference[j] || (active_reference && !active[q]))
              continue;
            f = qc_valid[q] ? qc_finish[q] : finish[j];
            if (!found || precedes(f, earliest, 22)) begin
              earliest = f;
              found = 1'b1;
            end
          end
          for (int j = 0; j < 8; j++) begin
            int q;
            int own;
            q = g * 8 + j;
            if (o_kind[o] == OP_ACTIVATE ? j != slot_of : !o_qstale[o][j])
              continue;

            // a step leaves a cached queue stale, and flags the group again while the queue is active
            if (o_kind[o] == OP_QUEUE_GROUP && qc_valid[q]) begin
              if (active[q])
                flags_set[g] = 1'b1;
              continue;
            end
            qstale_clear[q] = 1'b1;
            own = qc_valid[q] ? qc_finish[q] : finish[j];
            if (found && o_qstale[o][j])
              own = earliest;
            else if (active_reference && precedes(own, earliest, 22))
              own = earliest;
            else if (o_kind[o] == OP_QUEUE_GROUP)
              continue;
            if (qc_valid[q]) begin
              qc_finish[q] = own;
              updated[j] = 1'b1;
            end else begin
              finish[j] = own;
            end
          end

          // the first active queue of a tenant, or of a VP, returns it
          if (o_kind[o] == OP_ACTIVATE) begin
            int t;
            int v;
            bit others;
            t = g;
            v = g / 4;
            others = 1'b0;
            for (int j = 0; j < 8; j++)
              if (j != slot_of && active[g * 8 + j])
                others = 1'b1;
            if (!others) begin
              tpend_set[t] = 1'b1;
              flags_set[128 + v] = 1'b1;
              for (int k = 0; k < 4; k++)
                if (v * 4 + k != t && tactive(v * 4 + k))
                  others = 1'b1;
              if (!others) begin
                vpend_set[v] = 1'b1;
                flags_set[160 + v] = 1'b1;
              end
            end
          end
        end

        // writes of the uncached members and summaries of all eight
        short_left = 1'b0;
        for (int j = 0; j < 8; j++) begin
          int q;
          int t;
          q = g * 8 + j;
          if (!qc_valid[q]) begin
            qmem_tokens[g][j] = tokens[j];
            qmem_finish[g][j] = finish[j];
            qmem_stamp[g][j] = stamp[j];
          end else if (updated[j] && qc_refs[q] == 0) begin
            qmem_tokens[g][j] = qc_tokens[q];
            qmem_finish[g][j] = qc_finish[q];
            qmem_stamp[g][j] = qc_stamp[q];
          end
          t = qc_valid[q] ? qc_tokens[q] : tokens[j];
          qready[q] = active[q] && t > 0;
          if (active[q] && t <= 0 && q_mantissa(o_qrate[o][j]) != 0)
            short_left = 1'b1;
        end
        if (short_left)
          flags_set[g] = 1'b1;
      end

      OP_TENANT_GROUP: begin
        bit short_left;
        bit any_short;
        bit recovers;
        int elapsed;

        // hold-back, judged on the buckets as they stand in W and the rates read in S + 1
        any_short = 1'b0;
        recovers = 1'b0;
        for (int s = 0; s < 4; s++) begin
          int t;
          int c;
          int e;
          t = g * 4 + s;
          c = tc_valid[t] ? tc_c[t] : o_tc[o][s];
          e = tc_valid[t] ? tc_e[t] : o_te[o][s];
          if (c <= 0 && n_cmant(o_trate[o][s]) != 0) begin
            any_short = 1'b1;
            if (clamp(longint'(c) + o_tinc_c[o][s], -(1 << 30), n_cbs(o_trate[o][s]) * 64) > 0)
              recovers = 1'b1;
          end
          if (e <= 0 && n_emant(o_trate[o][s]) != 0) begin
            any_short = 1'b1;
            if (clamp(longint'(e) + o_tinc_e[o][s], -(1 << 30), n_ebs(o_trate[o][s]) * 64) > 0)
              recovers = 1'b1;
          end
        end
        elapsed = elapsed_since(stamp_cycle, vmem_tgstamp_read[o]);
        o_hold[o] = any_short && !recovers && elapsed < 32768;

        // Restamp of the tenants stale or pending at S + 1, written also when the refill is held back. The
        // reference is the earliest finish time among the other tenants, the active ones if there are any.
        begin
          int  earliest;
          bit  found;
          bit  active_reference;
          active_reference = 1'b0;
          for (int s = 0; s < 4; s++)
            if (!o_tstale[o][s] && !o_tpend[o][s] && tactive(g * 4 + s))
              active_reference = 1'b1;
          found = 1'b0;
          earliest = 0;
          for (int s = 0; s < 4; s++) begin
            int t;
            int f;
            t = g * 4 + s;
            if (o_tstale[o][s] || o_tpend[o][s] || (active_reference && !tactive(t)))
              continue;
            f = tc_valid[t] ? tc_finish[t] : o_tf[o][s];
            if (!found || precedes(f, earliest, 20)) begin
              earliest = f;
              found = 1'b1;
            end
          end
          for (int s = 0; s < 4; s++) begin
            int t;
            int own;
            t = g * 4 + s;
            if (!o_tstale[o][s] && !o_tpend[o][s])
              continue;
            tenant_clear[t] = 1'b1;
            own = tc_valid[t] ? tc_finish[t] : o_tf[o][s];
            if (found && o_tstale[o][s])
              own = earliest;
            else if (active_reference && precedes(own, earliest, 20))
              own = earliest;
            if (tc_valid[t]) begin
              tc_finish[t] = own;
              if (tc_refs[t] == 0)
                tmem_finish[g][s] = own;
            end else begin
              o_tf[o][s] = own;
              tmem_finish[g][s] = own;
            end
          end
        end
        if (tracing())
          $display("TRACE %0d tenant step %0d: tgstamp %0d inc %0d %0d, held %0d", now, g, vmem_tgstamp_read[o],
                   o_tinc_c[o][0], o_tinc_e[o][0], o_hold[o]);

        if (o_hold[o]) begin
          for (int s = 0; s < 4; s++) begin
            int t;
            t = g * 4 + s;
            tpos[t] = tc_valid[t] ? (tc_c[t] > 0 || tc_e[t] > 0) : (o_tc[o][s] > 0 || o_te[o][s] > 0);
          end
          flags_set[128 + g] = 1'b1;
          return;
        end

        short_left = 1'b0;
        for (int s = 0; s < 4; s++) begin
          int t;
          int depth_c;
          int depth_e;
          t = g * 4 + s;
          depth_c = n_cbs(o_trate[o][s]) * 64;
          depth_e = n_ebs(o_trate[o][s]) * 64;
          if (!tc_valid[t]) begin
            tmem_c[g][s] = clamp(longint'(o_tc[o][s]) + o_tinc_c[o][s], -(1 << 30), depth_c);
            tmem_e[g][s] = clamp(longint'(o_te[o][s]) + o_tinc_e[o][s], -(1 << 30), depth_e);
            tmem_finish[g][s] = o_tf[o][s];
            tpos[t] = tmem_c[g][s] > 0 || tmem_e[g][s] > 0;
            if (node_short_read(o_trate[o][s], tmem_c[g][s], tmem_e[g][s]))
              short_left = 1'b1;
          end else begin
            tc_c[t] = clamp(longint'(tc_c[t]) + o_tinc_c[o][s], -(1 << 30), depth_c);
            tc_e[t] = clamp(longint'(tc_e[t]) + o_tinc_e[o][s], -(1 << 30), depth_e);
            if (tc_refs[t] == 0) begin
              tmem_c[g][s] = tc_c[t];
              tmem_e[g][s] = tc_e[t];
              tmem_finish[g][s] = tc_finish[t];
            end
            tpos[t] = tc_c[t] > 0 || tc_e[t] > 0;
            if (node_short_read(o_trate[o][s], tc_c[t], tc_e[t]))
              short_left = 1'b1;
          end
        end
        vmem_tgstamp[g] = wrap(stamp_cycle, 16);
        if (short_left)
          flags_set[128 + g] = 1'b1;
      end

      OP_PORT: begin
        int c;
        int e;
        int f;
        bit to_vtime;
        logic [45:0] field;
        field = o_vrate[o];

        // restamp of a VP stale or pending at S + 1, from the last root winner's finish key
        f = vc_valid[g] ? vc_finish[g] : o_vf[o];
        to_vtime = 1'b0;
        if (o_vstale[o] || o_vpend[o]) begin
          port_clear[g] = 1'b1;
          if (vtime_valid && (o_vstale[o] || precedes(f, vtime, 22))) begin
            f = vtime;
            to_vtime = 1'b1;
          end
        end
        // refill from the stamp of S + 2, applied only to a state that still has it
        begin
          int elapsed;
          int increase_c;
          int increase_e;
          elapsed = elapsed_since(stamp_cycle, o_vs_start[o]);
          increase_c = carried_increase(n_cmant(field), n_cexp(field), o_vs_start[o], elapsed, 16);
          increase_e = carried_increase(n_emant(field), n_eexp(field), o_vs_start[o], elapsed, 16);
          if (!vc_valid[g]) begin
            c = o_vc[o];
            e = o_ve[o];
            vmem_stamp[g] = o_vs[o];
            if (o_vs[o] == o_vs_start[o]) begin
              c = clamp(longint'(c) + increase_c, VTOK_MIN, n_cbs(field) * 4096);
              e = clamp(longint'(e) + increase_e, VTOK_MIN, n_ebs(field) * 4096);
              vmem_stamp[g] = wrap(stamp_cycle, 16);
            end
            vmem_c[g] = c;
            vmem_e[g] = e;
            vmem_finish[g] = f;
          end else begin
            bit updated;
            updated = to_vtime;
            if (vc_stamp[g] == o_vs_start[o]) begin
              vc_c[g] = clamp(longint'(vc_c[g]) + increase_c, VTOK_MIN, n_cbs(field) * 4096);
              vc_e[g] = clamp(longint'(vc_e[g]) + increase_e, VTOK_MIN, n_ebs(field) * 4096);
              vc_stamp[g] = wrap(stamp_cycle, 16);
              updated = 1'b1;
            end
            c = vc_c[g];
            e = vc_e[g];
            vc_finish[g] = f;
            if (updated && vc_refs[g] == 0) begin
              vmem_c[g] = c;
              vmem_e[g] = e;
              vmem_finish[g] = f;
              vmem_stamp[g] = vc_stamp[g];
            end
          end
        end
        if (tracing())
          $display("TRACE %0d VP step %0d cached %0d tokens %0d %0d", now, g, vc_valid[g], c, e);
        refresh_key(g, c, e, f, 1'b1, queue_increase(nominal, n_weight(field)), field, now);
        key_refreshed[g] = 1'b1;
        key_traffic[g] = 1'b0;
        if (node_short_read(field, c, e))
          flags_set[160 + g] = 1'b1;
      end
      default: ;
    endcase
  endfunction

  // TENANT AND VP COMPARE STAGE
  function automatic void tenant_compare(int i, longint now, ref bit early_fail, ref bit key_refreshed [NODES_PORT],
                                         ref bit key_traffic [NODES_PORT]);
    int v;
    int vc;
    int ve;
    int vf;
    int vs;
    bit vp_cached;
    bit vp_ok;
    bit vclass;
    int tc [4];
    int te [4];
    int tf [4];
    bit t_cached [4];
    bit fresh [4];
    int winner;
    bit wclass;
    int incv;
    int iwv;
    int inct;
    int iwt;
    logic [45:0] vfield;
    logic [45:0] tfield;

    v = p_port[i];
    vfield = p_vrate[i];

    // VP state: the entry, or the refilled snapshot
    vp_cached = view_vp_cached;
    if (vp_cached) begin
      vc = view_vc;
      ve = view_ve;
      vf = view_vf;
      vs = view_vs;
    end else begin
      vc = p_vc[i];
      ve = p_ve[i];
      vf = p_vf[i];
      vs = p_vs[i];
    end
    vp_ok = vc > 0 || ve > 0;
    vclass = vc > 0;

    // tenants: the entries, or the snapshot
    for (int s = 0; s < 4; s++) begin
      int t;
      t = v * 4 + s;
      t_cached[s] = view_t_cached[s];
      tc[s] = t_cached[s] ? view_tc[s] : p_tc[i][s];
      te[s] = t_cached[s] ? view_te[s] : p_te[i][s];
      tf[s] = t_cached[s] ? view_tf[s] : p_tf[i][s];
    end
    // a stale or pending tenant takes no part until its restamp
    for (int s = 0; s < 4; s++)
      fresh[s] = !p_tstale[i][s] && !p_tpend[i][s] && !view_tpend[s];
    winner = -1;
    wclass = 1'b1;
    for (int s = 0; s < 4; s++)
      if (view_qany[s] && fresh[s] && tc[s] > 0)
        if (winner < 0 || precedes(tf[s], tf[winner], 20))
          winner = s;
    if (winner < 0) begin
      wclass = 1'b0;
      for (int s = 0; s < 4; s++)
        if (view_qany[s] && fresh[s] && te[s] > 0)
          if (winner < 0 || precedes(tf[s], tf[winner], 20))
            winner = s;
    end

    // a tenant left far behind the winner is marked stale, and flags its group while it is active
    if (winner >= 0)
      for (int s = 0; s < 4; s++)
        if (s != winner && !p_tstale[i][s] && far_behind(tf[s], tf[winner], 20)) begin
          tstale_set[v * 4 + s] = 1'b1;
          if (tactive(v * 4 + s))
            flags_set[128 + v] = 1'b1;
        end

    incv = queue_increase(nominal, n_weight(vfield));
    iwv = n_weight(vfield);
    p_ok[i] = vp_ok && winner >= 0;
    if (tracing())
      $display("TRACE %0d VP pass of %0d: VP tokens %0d %0d cached %0d, tenants c %0d %0d %0d %0d e %0d %0d %0d %0d qany %b%b%b%b, winner %0d class %0d",
               now, p_root[i], vc, ve, vp_cached, tc[0], tc[1], tc[2], tc[3], te[0], te[1], te[2], te[3],
               view_qany[0], view_qany[1], view_qany[2], view_qany[3], winner, wclass);

    if (p_ok[i]) begin
      int t;
      t = v * 4 + winner;
      tfield = p_trate[i][winner];
      iwt = n_weight(tfield);
      inct = tenant_increase(nominal, iwt);

      // VP charge: the entry, or a new entry from the refilled snapshot
      if (!vp_cached) begin
        vc_c[v] = vc;
        vc_e[v] = ve;
        vc_finish[v] = vf;
        vc_stamp[v] = vs;
      end
      port_take(v);
      if (vclass)
        vc_c[v] = clamp(longint'(vc_c[v]) - nominal, VTOK_MIN, VTOK_MAX);
      else
        vc_e[v] = clamp(longint'(vc_e[v]) - nominal, VTOK_MIN, VTOK_MAX);
      vc_finish[v] = wrap(longint'(vc_finish[v]) + incv, 22);

      // tenant charge; an entry updated by a service write in this cycle already holds the update
      if (!t_cached[winner]) begin
        tc_c[t] = tc[winner];
        tc_e[t] = te[winner];
        tc_finish[t] = tf[winner];
      end
      tenant_take(t);
      if (wclass)
        tc_c[t] = clamp(longint'(tc_c[t]) - tenant_units(nominal), TTOK_MIN, TTOK_MAX);
      else
        tc_e[t] = clamp(longint'(tc_e[t]) - tenant_units(nominal), TTOK_MIN, TTOK_MAX);
      tc_finish[t] = wrap(longint'(tc_finish[t]) + inct, 20);

      if (vclass ? (vc_c[v] <= 0 && n_cmant(vfield) != 0) : (vc_e[v] <= 0 && n_emant(vfield) != 0))
        flags_set[160 + v] = 1'b1;
      if (wclass ? (tc_c[t] <= 0 && n_cmant(tfield) != 0) : (tc_e[t] <= 0 && n_emant(tfield) != 0))
        flags_set[128 + v] = 1'b1;

      p_tenant[i] = t;
      p_tclass[i] = wclass;
      p_vclass[i] = vclass;
      p_inct[i] = inct;
      p_incv[i] = incv;
      p_iwt[i] = iwt;
      p_iwv[i] = iwv;
    end else begin
      early_fail = 1'b1;
      passes_failed_early++;
      p_live[i] = 1'b0;
    end

    // summaries: tpos of the four tenants and the VP key
    for (int s = 0; s < 4; s++) begin
      int t;
      t = v * 4 + s;
      if (tc_valid[t])
        tpos[t] = tc_c[t] > 0 || tc_e[t] > 0;
      else
        tpos[t] = tc[s] > 0 || te[s] > 0;
    end
    // a failed pass on the VP of a VP step leaves the key to the step
    key_traffic[v] = !(key_refreshed[v] && !p_ok[i]);
    if (vc_valid[v])
      refresh_key(v, vc_c[v], vc_e[v], vc_finish[v], 1'b1, incv, vfield, now);
    else if (!key_refreshed[v])
      refresh_key(v, vc, ve, vf, 1'b1, incv, vfield, now);
    key_refreshed[v] = 1'b1;
  endfunction

  // QUEUE COMPARE STAGE
  function automatic void queue_compare(int i, longint now, ref bit grant_made, ref int grant_q, ref int grant_iwq,
                                        ref bit refund_made);
    int g;
    int tokens [8];
    int finish [8];
    int stamp [8];
    bit cached [8];
    int member_finish [32];
    bit eligible [32];
    int winner;
    g = p_tenant[i];
    for (int j = 0; j < 8; j++) begin
      int q;
      q = g * 8 + j;
      cached[j] = qc_valid[q];
      tokens[j] = cached[j] ? qc_tokens[q] : p_qt[i][j];
      finish[j] = cached[j] ? qc_finish[q] : p_qf[i][j];
      stamp[j] = cached[j] ? qc_stamp[q] : p_qs[i][j];
    end
    for (int j = 0; j < 32; j++) begin
      member_finish[j] = j < 8 ? finish[j] : 0;
      eligible[j] = j < 8 && active[g * 8 + j] && !p_qstale[i][j] && tokens[j] > 0;
    end
    winner = first_ahead(member_finish, eligible, 8, 22);
    if (winner >= 0)
      for (int j = 0; j < 8; j++)
        if (j != winner && !p_qstale[i][j] && far_behind(finish[j], finish[winner], 22)) begin
          qstale_set[g * 8 + j] = 1'b1;
          if (active[g * 8 + j])
            flags_set[g] = 1'b1;
        end
    if (tracing())
      $display("TRACE %0d queue pass of %0d on tenant %0d: tokens %0d %0d %0d %0d %0d %0d %0d %0d active %b winner %0d",
               now, p_root[i], g, tokens[0], tokens[1], tokens[2], tokens[3], tokens[4], tokens[5], tokens[6],
               tokens[7], active[g * 8 +: 8], winner);

    if (winner >= 0) begin
      int q;
      int iwq;
      logic [39:0] field;
      q = g * 8 + winner;
      field = p_qrate[i][winner];
      iwq = q_weight(field);
      if (!cached[winner]) begin
        qc_tokens[q] = tokens[winner];
        qc_finish[q] = finish[winner];
        qc_stamp[q] = stamp[winner];
      end
      queue_take(q);
      qc_tokens[q] = clamp(longint'(qc_tokens[q]) - longint'(nominal) * 128, QTOK_MIN, QTOK_MAX);
      qc_finish[q] = wrap(longint'(qc_finish[q]) + queue_increase(nominal, iwq), 22);
      if (qc_tokens[q] <= 0 && q_mantissa(field) != 0)
        flags_set[g] = 1'b1;
      grant_made = 1'b1;
      grant_q = q;
      grant_iwq = iwq;
    end else begin
      refund_made = 1'b1;
      passes_refunded++;
    end

    for (int j = 0; j < 8; j++) begin
      int q;
      q = g * 8 + j;
      qready[q] = active[q] && (qc_valid[q] ? qc_tokens[q] : tokens[j]) > 0;
    end
  endfunction

  // CORRECTION
  function automatic void apply_correction(longint now, ref bit key_refreshed [NODES_PORT],
                                          ref bit key_traffic [NODES_PORT]);
    int q;
    int t;
    int v;
    q = corr_queue;
    t = corr_tenant;
    v = t / 4;

    if (corr_qlevel) begin
      if (!qc_valid[q] || qc_refs[q] == 0)
        fault($sformatf("correction for queue %0d without a held entry", q));
      qc_tokens[q] = clamp(longint'(qc_tokens[q]) + corr_dtq, QTOK_MIN, QTOK_MAX);
      qc_finish[q] = wrap(longint'(qc_finish[q]) + corr_dfq, 22);
      qc_refs[q]--;
      qready[q] = active[q] && qc_tokens[q] > 0;
      if (queue_short(q, qc_tokens[q]))
        flags_set[q / 8] = 1'b1;
      if (qc_refs[q] == 0) begin
        qmem_tokens[q / 8][q % 8] = qc_tokens[q];
        qmem_finish[q / 8][q % 8] = qc_finish[q];
        qmem_stamp[q / 8][q % 8] = qc_stamp[q];
        qc_drain[q] = 5;
        q_draining.push_back(q);
      end
    end

    if (!tc_valid[t] || tc_refs[t] == 0)
      fault($sformatf("correction for tenant %0d without a held entry", t));
    if (corr_tclass)
      tc_c[t] = clamp(longint'(tc_c[t]) + corr_dtt, TTOK_MIN, TTOK_MAX);
    else
      tc_e[t] = clamp(longint'(tc_e[t]) + corr_dtt, TTOK_MIN, TTOK_MAX);
    tc_finish[t] = wrap(longint'(tc_finish[t]) + corr_dft, 20);
    tc_refs[t]--;
    tpos[t] = tc_c[t] > 0 || tc_e[t] > 0;
    begin
      logic [45:0] field;
      field = trate[v][t % 4];
      if (corr_tclass ? (tc_c[t] <= 0 && n_cmant(field) != 0) : (tc_e[t] <= 0 && n_emant(field) != 0))
        flags_set[128 + v] = 1'b1;
    end
    if (tc_refs[t] == 0) begin
      tmem_c[v][t % 4] = tc_c[t];
      tmem_e[v][t % 4] = tc_e[t];
      tmem_finish[v][t % 4] = tc_finish[t];
      tc_drain[t] = 5;
      t_draining.push_back(t);
      if (tenant_short(t, tc_c[t], tc_e[t]))
        flags_set[128 + v] = 1'b1;
    end

    if (!vc_valid[v] || vc_refs[v] == 0)
      fault($sformatf("correction for VP %0d without a held entry", v));
    if (corr_vclass)
      vc_c[v] = clamp(longint'(vc_c[v]) + corr_dtv, VTOK_MIN, VTOK_MAX);
    else
      vc_e[v] = clamp(longint'(vc_e[v]) + corr_dtv, VTOK_MIN, VTOK_MAX);
    vc_finish[v] = wrap(longint'(vc_finish[v]) + corr_dfv, 22);
    vc_refs[v]--;
    refresh_key(v, vc_c[v], vc_e[v], vc_finish[v], 1'b0, 0, vrate[v], now);
    key_refreshed[v] = 1'b1;
    key_traffic[v] = 1'b1;
    if (corr_vclass ? (vc_c[v] <= 0 && n_cmant(vrate[v]) != 0) : (vc_e[v] <= 0 && n_emant(vrate[v]) != 0))
      flags_set[160 + v] = 1'b1;
    if (vc_refs[v] == 0) begin
      vmem_c[v] = vc_c[v];
      vmem_e[v] = vc_e[v];
      vmem_finish[v] = vc_finish[v];
      vmem_stamp[v] = vc_stamp[v];
      vc_drain[v] = 5;
      v_draining.push_back(v);
      if (port_short(v, vc_c[v], vc_e[v]))
        flags_set[160 + v] = 1'b1;
    end
  endfunction

  // An entry retired in cycle X stays valid through X + 4 and is free from X + 5. An entry taken
  // again while draining leaves the list with its reference count above zero.
  function automatic void drain_step();
    int keep [$];
    keep.delete();
    foreach (q_draining[n]) begin
      int q;
      q = q_draining[n];
      if (!qc_valid[q] || qc_refs[q] != 0)
        continue;
      qc_drain[q]--;
      if (qc_drain[q] <= 0) begin
        qc_valid[q] = 1'b0;
        qc_count--;
      end else begin
        keep.push_back(q);
      end
    end
    q_draining = keep;
    keep.delete();
    foreach (t_draining[n]) begin
      int t;
      t = t_draining[n];
      if (!tc_valid[t] || tc_refs[t] != 0)
        continue;
      tc_drain[t]--;
      if (tc_drain[t] <= 0) begin
        tc_valid[t] = 1'b0;
        tc_count--;
      end else begin
        keep.push_back(t);
      end
    end
    t_draining = keep;
    keep.delete();
    foreach (v_draining[n]) begin
      int v;
      v = v_draining[n];
      if (!vc_valid[v] || vc_refs[v] != 0)
        continue;
      vc_drain[v]--;
      if (vc_drain[v] <= 0)
        vc_valid[v] = 1'b0;
      else
        keep.push_back(v);
    end
    v_draining = keep;
  endfunction

  // REGISTER ACCESS IN THE CORE
  // The core sees the request in the cycle its second synchronizer stage is high, copies it at the
  // edge that ends that cycle and performs a flip-flop access in the next cycle. A request that falls
  // while the access is under way comes only from a reset of the register side, and the access then
  // ends without an acknowledge.
  bit core_request_fell = 1'b0;

  function automatic void register_finish(logic [31:0] data);
    xrdata_next = data;
    if (core_request_fell || !req_sync_2) begin
      core_state = CORE_IDLE;
    end else begin
      xack_next = 1'b1;
      core_state = CORE_DONE;
    end
  endfunction

  function automatic void register_core(longint now);
    if (core_state != CORE_IDLE && core_state != CORE_DONE && !req_sync_2)
      core_request_fell = 1'b1;
    case (core_state)
      CORE_IDLE: begin
        if (req_sync_2) begin
          core_we = xwe;
          core_addr = {xaddr[15:2], 2'b00};
          core_wdata = xwdata;
          core_state = CORE_EXEC;
          core_request_fell = 1'b0;
        end
      end
      CORE_EXEC: begin
        if (needs_memory(core_addr, core_we)) begin
          core_state = CORE_MEMORY;
          mem_grants = 0;
          mem_data_at = -1;
          mem_request_at = now + 1;
        end else begin
          if (core_we)
            flop_write(core_addr, core_wdata);
          register_finish(core_we ? 32'd0 : read_flops(core_addr));
        end
      end
      CORE_MEMORY: begin
        if (mem_data_at >= 0 && now >= mem_data_at)
          register_finish(core_we ? 32'd0 : mem_row);
      end
      CORE_DONE: begin
        if (!req_sync_2) begin
          xack_next = 1'b0;
          core_state = CORE_IDLE;
        end
      end
      default: core_state = CORE_IDLE;
    endcase
  endfunction

  // REGISTER CLOCK
  // The acknowledge synchronizer has no reset, so after a reset of this side a request waits until
  // the core's acknowledge of an access it had already seen has fallen.
  always @(posedge reg_clk) begin
    ack_sync_1 <= xack;
    ack_sync_2 <= ack_sync_1;
    if (!reg_sync_2) begin
      xreq <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (reg_req && !xreq && !reg_ack && !ack_sync_2) begin
      xreq <= 1'b1;
      xwe <= reg_we;
      xaddr <= reg_addr;
      xwdata <= reg_wdata;
    end else if (xreq && ack_sync_2) begin
      xreq <= 1'b0;
      reg_ack <= 1'b1;
      reg_rdata <= xrdata;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
    reg_sync_1 <= reg_rst_n;
    reg_sync_2 <= reg_sync_1;
  end

endmodule
