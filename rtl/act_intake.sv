// Activation intake, a four-word FIFO whose head is handled in arrival order.

module act_intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic [6:0]  init_addr,
  input  logic        act_valid,
  output logic        act_ready,
  input  logic [31:0] act_data,
  output logic        act_head_valid,
  output logic [9:0]  act_head_queue,
  input  logic        act_head_active,
  input  logic        act_grant,
  output logic        deact_valid,
  output logic [9:0]  deact_queue,
  output logic        err_reserved,
  output logic        err_active
);

  // STORAGE
  logic [9:0] entry_queue [4];
  logic       entry_activate [4];
  logic       entry_reserved [4];   // some bit of act_data[31:11] was set
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;

  // HEAD DECODE
  logic head_present;
  logic head_reserved;
  logic head_activate;
  logic pop;
  logic push;

  assign head_present = run && count != 3'd0;
  assign head_reserved = entry_reserved[read_pointer];
  assign head_activate = entry_activate[read_pointer];
  assign act_head_queue = entry_queue[read_pointer];
  assign deact_queue = entry_queue[read_pointer];

  assign act_head_valid = head_present && !head_reserved && head_activate && !act_head_active;
  assign deact_valid = head_present && !head_reserved && !head_activate;
  assign err_reserved = head_present && head_reserved;
  assign err_active = head_present && !head_reserved && head_activate && act_head_active;

  // A waiting activation leaves only when the service slot takes it.
  assign pop = err_reserved || deact_valid || err_active || (act_head_valid && act_grant);
  assign push = act_valid && act_ready;

  // WRITE
  always_ff @(posedge clk) begin
    if (push) begin
      entry_queue[write_pointer] <= act_data[9:0];
      entry_activate[write_pointer] <= act_data[10];
      entry_reserved[write_pointer] <= |act_data[31:11];
    end
  end

  // POINTERS AND READY
  // act_ready looks one edge ahead, so the walk's last address raises it for cycle 128.
  logic [2:0] count_next;
  logic       run_next;

  assign count_next = count + {2'd0, push} - {2'd0, pop};
  assign run_next = run || init_addr == 7'd127;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      act_ready <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count_next;
      act_ready <= run_next && count_next != 3'd4;
    end
  end

endmodule
