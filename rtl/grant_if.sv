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
  output logic [9:0]  head_queue,
  output logic        head_tclass,
  output logic        head_vclass,
  output logic [11:0] head_iwq,
  output logic [9:0]  head_iwt,
  output logic [9:0]  head_iwv,
  input  logic        head_advance,
  output logic [11:0] after_iwq,       // inverse weights of the entry after head
  output logic [9:0]  after_iwt,
  output logic [9:0]  after_iwv,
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
  logic [4:0] head_after;      // head + 1, kept apart to spare the increment in the select
  logic       transfer;

  assign transfer = gnt_valid && gnt_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= 6'd0;
      xfer <= 6'd0;
      fb <= 6'd0;
      head <= 6'd0;
      head_after <= 5'd1;
    end else begin
      if (grant_valid)
        tail <= tail + 6'd1;
      if (transfer)
        xfer <= xfer + 6'd1;
      if (fb_match)
        fb <= fb + 6'd1;
      if (head_advance) begin
        head <= head + 6'd1;
        head_after <= head_after + 5'd1;
      end
    end
  end

  // ENTRIES
  logic [9:0]  entry_queue [32];
  logic        entry_tclass [32];
  logic        entry_vclass [32];
  logic [11:0] entry_iwq [32];
  logic [9:0]  entry_iwt [32];
  logic [9:0]  entry_iwv [32];

  for (genvar index = 0; index < 32; index++) begin : g_entry
    logic        grant_clk;
    logic [9:0]  queue;
    logic        tclass;
    logic        vclass;
    logic [11:0] iwq;
    logic [9:0]  iwt;
    logic [9:0]  iwv;

    clock_gate u_grant_gate (
      .clk       (clk),
      .enable    (grant_valid && tail[4:0] == index),
      .scan_en   (scan_en),
      .gated_clk (grant_clk)
    );

    always_ff @(posedge grant_clk) begin
      queue <= grant_queue;
      tclass <= grant_tclass;
      vclass <= grant_vclass;
      iwq <= grant_iwq;
      iwt <= grant_iwt;
      iwv <= grant_iwv;
    end

    assign entry_queue[index] = queue;
    assign entry_tclass[index] = tclass;
    assign entry_vclass[index] = vclass;
    assign entry_iwq[index] = iwq;
    assign entry_iwt[index] = iwt;
    assign entry_iwv[index] = iwv;
  end

  // FEEDBACK VIEW
  // The queue at fb is kept in its own register, so that the match needs no 32-way select.
  logic [5:0] fb_next;
  logic [4:0] fb_after;

  assign fb_next = fb + {5'd0, fb_match};
  assign fb_after = fb[4:0] + 5'd1;
  assign fb_waiting = fb != xfer;

  always_ff @(posedge clk) begin
    if (grant_valid && tail == fb_next)
      fb_queue <= grant_queue;
    else if (fb_match)
      fb_queue <= entry_queue[fb_after];
  end

  // HEAD COPY
  // The entry at head is copied into its own registers one edge ahead, so that the correction arithmetic starts from
  // flops and not from the 32-way select. A grant written to the coming head entry goes in directly.
  logic [5:0] head_next;
  logic       head_load;
  logic       head_clk;

  assign head_next = head + {5'd0, head_advance};
  assign head_load = (grant_valid && tail == head_next) || head_advance;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (grant_valid && tail == head_next) begin
      head_queue <= grant_queue;
      head_tclass <= grant_tclass;
      head_vclass <= grant_vclass;
      head_iwq <= grant_iwq;
      head_iwt <= grant_iwt;
      head_iwv <= grant_iwv;
    end else begin
      head_queue <= entry_queue[head_after];
      head_tclass <= entry_tclass[head_after];
      head_vclass <= entry_vclass[head_after];
      head_iwq <= entry_iwq[head_after];
      head_iwt <= entry_iwt[head_after];
      head_iwv <= entry_iwv[head_after];
    end
  end

  assign after_iwq = entry_iwq[head_after];
  assign after_iwt = entry_iwt[head_after];
  assign after_iwv = entry_iwv[head_after];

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
