`timescale 1ns/1ps

module queue_manager
  import ogma_tb_pkg::*;
(
  input  logic            clk,
  input  longint unsigned cycle,
  output logic            act_valid,
  input  logic            act_ready,
  output logic [31:0]     act_data,
  input  logic            gnt_valid,
  input  logic            gnt_ready,
  input  logic [9:0]      gnt_queue,
  output logic            fetch_valid,
  output logic [9:0]      fetch_queue,
  output logic [25:0]     fetch_bytes
);

  // QUEUE STATE
  int unsigned backlog [QUEUES];
  bit          endless [QUEUES];       // backlogged for the whole run
  bit          listed [QUEUES];        // the last command sent for the queue activates it
  int unsigned length_low [QUEUES];
  int unsigned length_high [QUEUES];

  // RANDOM ARRIVALS
  int unsigned arrival_percent = 0;
  int unsigned arrival_first = 0;
  int unsigned arrival_last = QUEUES - 1;
  int unsigned gap_percent = 0;        // chance of an idle cycle before the next command

  // STATISTICS
  longint unsigned grants [QUEUES];
  longint unsigned bytes [QUEUES];
  longint unsigned empty_grants = 0;
  longint unsigned commands_sent = 0;
  longint unsigned last_grant_at = 0;

  logic [31:0] commands [$];

  initial begin
    act_valid = 1'b0;
    act_data = '0;
    fetch_valid = 1'b0;
    fetch_queue = '0;
    fetch_bytes = '0;
    for (int q = 0; q < QUEUES; q++) begin
      backlog[q] = 0;
      endless[q] = 1'b0;
      listed[q] = 1'b0;
      length_low[q] = 64;
      length_high[q] = 64;
      grants[q] = 0;
      bytes[q] = 0;
    end
  end

  always @(posedge clk) begin
    // intake transfer
    if (act_valid && act_ready) begin
      void'(commands.pop_front());
      commands_sent++;
    end

    // descriptor fetch of the granted queue
    if (gnt_valid && gnt_ready) begin
      int q;
      int unsigned length;
      q = int'(gnt_queue);
      grants[q]++;
      last_grant_at = cycle;
      if (backlog[q] > 0 || endless[q]) begin
        length = $urandom_range(length_high[q], length_low[q]);
        bytes[q] += length;
        if (!endless[q]) begin
          backlog[q]--;
          if (backlog[q] == 0) begin
            commands.push_back(activation_word(q, 1'b0));
            listed[q] = 1'b0;
          end
        end
      end else begin
        length = 0;
        empty_grants++;
      end
      fetch_valid <= 1'b1;
      fetch_queue <= gnt_queue;
      fetch_bytes <= 26'(length);
    end else begin
      fetch_valid <= 1'b0;
    end

    if (arrival_percent > 0 && $urandom_range(99, 0) < arrival_percent)
      add(int'($urandom_range(arrival_last, arrival_first)), 1);

    // next intake word
    if (act_valid && !act_ready) begin
      act_valid <= 1'b1;
    end else if (commands.size() > 0 && $urandom_range(99, 0) >= gap_percent) begin
      act_valid <= 1'b1;
      act_data <= commands[0];
    end else begin
      act_valid <= 1'b0;
    end
  end

  // CONTROL
  function automatic void add(int q, int unsigned frames);
    backlog[q] += frames;
    if (!listed[q] && frames > 0) begin
      commands.push_back(activation_word(q, 1'b1));
      listed[q] = 1'b1;
    end
  endfunction

  function automatic void keep_full(int q);
    endless[q] = 1'b1;
    add(q, 1);
  endfunction

  function automatic void set_length(int q, int unsigned low, int unsigned high);
    length_low[q] = low;
    length_high[q] = high;
  endfunction

  function automatic void send_raw(logic [31:0] word);
    commands.push_back(word);
  endfunction

  // After a core reset the block has no active queues, so every queue that still has
  // frames is activated again. A word already on the pins stays there until it is taken.
  function automatic void restart();
    logic [31:0] shown;
    shown = act_valid ? commands[0] : 32'd0;
    commands.delete();
    if (act_valid)
      commands.push_back(shown);
    for (int q = 0; q < QUEUES; q++) begin
      listed[q] = 1'b0;
      if (backlog[q] > 0 || endless[q]) begin
        listed[q] = 1'b1;
        if (!(act_valid && shown[10] && int'(shown[9:0]) == q))
          commands.push_back(activation_word(q, 1'b1));
      end
    end
  endfunction

  function automatic void clear_statistics();
    for (int q = 0; q < QUEUES; q++) begin
      grants[q] = 0;
      bytes[q] = 0;
    end
    empty_grants = 0;
  endfunction

  function automatic bit quiet();
    return commands.size() == 0 && !act_valid;
  endfunction

endmodule
