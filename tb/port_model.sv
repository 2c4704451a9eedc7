`timescale 1ns/1ps

module port_model (
  input  logic            clk,
  input  longint unsigned cycle,
  input  logic            len_valid,
  input  logic [25:0]     len_bytes,
  output logic            crd_valid
);

  // SETTINGS
  bit          returning = 1'b1;      // send a credit back once each frame has left
  int unsigned return_delay = 4;      // cycles from length feedback to the returned credit

  // STATE
  int unsigned     waiting = 0;       // credits to send, one a cycle
  longint unsigned returns [$];
  longint unsigned issued = 0;
  longint unsigned issued_at = 0;     // cycle of the last credit on the pins

  initial crd_valid = 1'b0;

  // A credit driven at edge N is taken by the block at edge N + 1
  always @(posedge clk) begin
    if (returning && len_valid && len_bytes != 26'd0)
      returns.push_back(cycle + return_delay);
    while (returns.size() > 0 && returns[0] <= cycle) begin
      void'(returns.pop_front());
      waiting++;
    end

    if (waiting > 0) begin
      waiting--;
      issued++;
      issued_at <= cycle + 1;
      crd_valid <= 1'b1;
    end else begin
      crd_valid <= 1'b0;
    end
  end

  // CONTROL
  function automatic void give(int unsigned count);
    waiting += count;
  endfunction

  function automatic void forget();
    waiting = 0;
    returns.delete();
  endfunction

  function automatic bit idle();
    return waiting == 0 && returns.size() == 0;
  endfunction

endmodule
