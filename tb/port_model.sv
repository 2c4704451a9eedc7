`timescale 1ns/1ps

module port_model (
  input  logic            clk,
  input  longint unsigned cycle,
  input  logic            gnt_valid,
  input  logic            gnt_ready,
  input  logic            len_valid,
  input  logic [25:0]     len_bytes,
  output logic            crd_valid
);

  // SETTINGS
  bit          returning = 1'b1;      // send a credit back once each frame has left
  int unsigned return_delay = 4;      // cycles from length feedback to the returned credit
  bit          holding = 1'b0;        // no credits on the pins, for instance while the block is in reset

  // STATE
  int unsigned     waiting = 0;       // credits to send, one a cycle
  longint unsigned returns [$];
  longint          at_block = 0;      // credits the block holds as the port sees it
  int unsigned     stale = 0;         // feedback words still due for grants from before a core reset
  longint unsigned issued = 0;
  longint unsigned issued_at = 0;     // edge that put the last credit on the pins

  initial crd_valid = 1'b0;

  // A credit driven at edge N is on the pins in the cycle after edge N.
  always @(posedge clk) begin
    if (gnt_valid && gnt_ready)
      at_block--;
    // A zero length leaves the credit with the block, unless the block dropped the feedback
    // because its grant came from before a core reset; the port then sends the credit again.
    if (len_valid) begin
      if (len_bytes != 26'd0) begin
        if (returning)
          returns.push_back(cycle + return_delay);
      end else if (stale > 0) begin
        waiting++;
      end else begin
        at_block++;
      end
      if (stale > 0)
        stale--;
    end
    while (returns.size() > 0 && returns[0] <= cycle) begin
      void'(returns.pop_front());
      waiting++;
    end

    if (waiting > 0 && !holding) begin
      waiting--;
      issued++;
      at_block++;
      issued_at = cycle;
      crd_valid <= 1'b1;
    end else begin
      crd_valid <= 1'b0;
    end
  end

  // CONTROL
  function automatic void give(int unsigned count);
    waiting += count;
  endfunction

  // After a core reset the block holds no credit, so every credit the port counts at the block
  // is sent again.
  function automatic void reissue(int unsigned feedback_due);
    if (at_block > 0)
      waiting += int'(at_block);
    at_block = 0;
    stale = feedback_due;
  endfunction

  function automatic bit idle();
    return waiting == 0 && returns.size() == 0;
  endfunction

endmodule
