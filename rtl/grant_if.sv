// Credit count, grant output register and the in-flight FIFO behind it.

module grant_if (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        crd_valid,
  output logic        gnt_valid,
  input  logic        gnt_ready,
  output logic [9:0]  gnt_queue,
  output logic        credit_avail,
  output logic        inflight_full,
  input  logic        pick,
  input  logic        fail_early,
  input  logic        grant_valid,
  input  logic [9:0]  grant_queue,
  input  logic        grant_tclass,
  input  logic        grant_vclass,
  input  logic [11:0] grant_iwq,
  input  logic [9:0]  grant_iwt,
  input  logic [9:0]  grant_iwv,
  input  logic        corr_done,
  input  logic        corr_credit,
  output logic        fb_waiting,      // a transferred grant awaits feedback
  output logic [9:0]  fb_queue,
  input  logic        fb_match,
  input  logic [15:0] fb_length,
  output logic        head_recorded,   // the oldest unprepared grant has its feedback
  output logic [9:0]  head_queue,
  output logic        head_tclass,
  output logic        head_vclass,
  output logic [11:0] head_iwq,
  output logic [9:0]  head_iwt,
  output logic [9:0]  head_iwv,
  output logic [15:0] head_length,
  input  logic        head_advance,
  output logic        err_credit,
  output logic [5:0]  status_inflight,
  output logic [7:0]  status_credits
);

  // CREDITS
  logic       credit_in;
  logic [7:0] credits;
  logic [8:0] credit_sum;
  logic       credit_taken;

  assign credit_taken = credit_in && credits != 8'd255;
  assign err_credit = credit_in && credits == 8'd255;
  assign credit_sum = {1'b0, credits} + {8'd0, credit_taken} + {8'd0, fail_early} + {8'd0, corr_credit} - {8'd0, pick};

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      credits <= 8'd0;
    end else begin
      credit_in <= crd_valid;
      credits <= credit_sum[8] ? 8'd255 : credit_sum[7:0];
    end
  end

  assign credit_avail = credits != 8'd0;
  assign status_credits = credits;

  // PICKS IN FLIGHT
  logic [5:0] inflight;

  always_ff @(posedge clk) begin
    if (rst)
      inflight <= 6'd0;
    else
      inflight <= inflight + {5'd0, pick} - {5'd0, fail_early} - {5'd0, corr_done};
  end

  assign inflight_full = inflight == 6'd32;
  assign status_inflight = inflight;

  // POINTERS
  // Six bits each, so that 32 entries in one section are told apart from none.
  logic [5:0] tail;
  logic [5:0] xfer;
  logic [5:0] fb;
  logic [5:0] head;
  logic       transfer;

  assign transfer = gnt_valid && gnt_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= 6'd0;
      xfer <= 6'd0;
      fb <= 6'd0;
      head <= 6'd0;
    end else begin
      if (grant_valid)
        tail <= tail + 6'd1;
      if (transfer)
        xfer <= xfer + 6'd1;
      if (fb_match)
        fb <= fb + 6'd1;
      if (head_advance)
        head <= head + 6'd1;
    end
  end

  // ENTRIES
  // Each entry has one gate for the grant's fields and one for its length, which arrive in different cycles.
  logic [9:0]  entry_queue [32];
  logic        entry_tclass [32];
  logic        entry_vclass [32];
  logic [11:0] entry_iwq [32];
  logic [9:0]  entry_iwt [32];
  logic [9:0]  entry_iwv [32];
  logic [15:0] entry_length [32];

  for (genvar index = 0; index < 32; index++) begin : g_entry
    logic        grant_clk;
    logic        length_clk;
    logic [9:0]  queue;
    logic        tclass;
    logic        vclass;
    logic [11:0] iwq;
    logic [9:0]  iwt;
    logic [9:0]  iwv;
    logic [15:0] length;

    clock_gate u_grant_gate (
      .clk       (clk),
      .enable    (grant_valid && tail[4:0] == index),
      .scan_en   (scan_en),
      .gated_clk (grant_clk)
    );

    clock_gate u_length_gate (
      .clk       (clk),
      .enable    (fb_match && fb[4:0] == index),
      .scan_en   (scan_en),
      .gated_clk (length_clk)
    );

    always_ff @(posedge grant_clk) begin
      queue <= grant_queue;
      tclass <= grant_tclass;
      vclass <= grant_vclass;
      iwq <= grant_iwq;
      iwt <= grant_iwt;
      iwv <= grant_iwv;
    end

    always_ff @(posedge length_clk)
      length <= fb_length;

    assign entry_queue[index] = queue;
    assign entry_tclass[index] = tclass;
    assign entry_vclass[index] = vclass;
    assign entry_iwq[index] = iwq;
    assign entry_iwt[index] = iwt;
    assign entry_iwv[index] = iwv;
    assign entry_length[index] = length;
  end

  // FEEDBACK AND CORRECTION VIEWS
  assign fb_waiting = fb != xfer;
  assign fb_queue = entry_queue[fb[4:0]];

  assign head_recorded = head != fb;
  assign head_queue = entry_queue[head[4:0]];
  assign head_tclass = entry_tclass[head[4:0]];
  assign head_vclass = entry_vclass[head[4:0]];
  assign head_iwq = entry_iwq[head[4:0]];
  assign head_iwt = entry_iwt[head[4:0]];
  assign head_iwv = entry_iwv[head[4:0]];
  assign head_length = entry_length[head[4:0]];

  // OUTPUT REGISTER
  // Both outcomes of the transfer are prepared ahead, so gnt_ready only selects between them.
  logic [5:0] waiting;
  logic [4:0] next_slot;
  logic       stay_valid;
  logic [9:0] stay_queue;
  logic       moved_valid;
  logic [9:0] moved_queue;

  assign waiting = tail - xfer;
  assign next_slot = xfer[4:0] + 5'd1;

  assign stay_valid = gnt_valid || grant_valid;
  assign stay_queue = gnt_valid ? gnt_queue : grant_queue;
  assign moved_valid = waiting > 6'd1 || grant_valid;
  assign moved_queue = waiting > 6'd1 ? entry_queue[next_slot] : grant_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      gnt_valid <= 1'b0;
      gnt_queue <= 10'd0;
    end else if (gnt_ready && gnt_valid) begin
      gnt_valid <= moved_valid;
      if (moved_valid)
        gnt_queue <= moved_queue;
    end else begin
      gnt_valid <= stay_valid;
      if (stay_valid)
        gnt_queue <= stay_queue;
    end
  end

endmodule
