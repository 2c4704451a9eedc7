`timescale 1ns/1ps

module fetch_engine
  import ogma_tb_pkg::*;
(
  input  logic            clk,
  input  longint unsigned cycle,
  input  logic            fetch_valid,
  input  logic [9:0]      fetch_queue,
  input  logic [25:0]     fetch_bytes,
  output logic            gnt_ready,
  output logic            len_valid,
  output logic [9:0]      len_queue,
  output logic [25:0]     len_bytes
);

  // SETTINGS
  int unsigned latency = FEEDBACK_LATENCY_LIMIT;  // grant transfer to feedback, in cycles
  int unsigned latency_spread = 0;                // extra random latency on top
  int unsigned ready_percent = 100;
  bit          stalled = 1'b0;
  bit          held = 1'b0;                       // feedback kept back until released

  // STATE
  feedback_t       schedule [$];
  longint unsigned last_due = 0;
  longint unsigned sent = 0;
  longint unsigned late = 0;
  int              spurious_queue = -1;           // one unmatched feedback word to send when free

  initial begin
    gnt_ready = 1'b0;
    len_valid = 1'b0;
    len_queue = '0;
    len_bytes = '0;
  end

  // FEEDBACK SCHEDULE
  // A fetch seen at edge N belongs to the transfer at edge N - 1, so feedback driven at
  // edge N + latency - 2 is taken by the block exactly latency cycles after the transfer.
  always @(posedge clk) begin
    if (fetch_valid) begin
      feedback_t entry;
      longint unsigned due;
      int unsigned wanted;
      wanted = latency + (latency_spread > 0 ? $urandom_range(latency_spread, 0) : 0);
      if (wanted < 2)
        wanted = 2;
      due = cycle + wanted - 2;
      if (due <= last_due)
        due = last_due + 1;
      if (due + 2 - cycle > FEEDBACK_LATENCY_LIMIT)
        late++;
      last_due = due;
      entry.due = due;
      entry.queue = fetch_queue;
      entry.bytes = fetch_bytes;
      schedule.push_back(entry);
    end

    if (schedule.size() > 0 && schedule[0].due <= cycle && !held) begin
      feedback_t entry;
      entry = schedule.pop_front();
      len_valid <= 1'b1;
      len_queue <= entry.queue;
      len_bytes <= entry.bytes;
      sent++;
    end else if (spurious_queue >= 0) begin
      len_valid <= 1'b1;
      len_queue <= spurious_queue[9:0];
      len_bytes <= 26'd64;
      spurious_queue = -1;
    end else begin
      // idle feedback fields carry noise that the block must ignore
      len_valid <= 1'b0;
      len_queue <= 10'($urandom);
      len_bytes <= 26'($urandom);
    end

    gnt_ready <= !stalled && ($urandom_range(99, 0) < ready_percent);
  end

  function automatic int unsigned pending();
    return schedule.size();
  endfunction

endmodule
