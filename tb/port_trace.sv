`timescale 1ns/1ps

module port_trace (
  input logic            clk,
  input longint unsigned cycle,
  input logic            gnt_valid,
  input logic [9:0]      gnt_queue,
  input logic            act_ready,
  input logic            reg_ack
);
  string text;
  string last = "";

  // One line at each rising edge of clk where a value differs from the edge before, with gnt_queue only while
  // gnt_valid is high, since it means nothing otherwise.
  always @(posedge clk) begin
    text = $sformatf("%b %s %b %b", gnt_valid, gnt_valid === 1'b1 ? $sformatf("%0d", gnt_queue) : "-", act_ready,
                     reg_ack);
    if (text != last)
      $display("PORT %0d %s", cycle, text);
    last = text;
  end

  // Last values again, so that the span of the run shows
  final
    $display("PORT %0d %s", cycle, last);
endmodule

bind cases_tb port_trace u_port_trace (
  .clk       (clk),
  .cycle     (cycle),
  .gnt_valid (gnt_valid),
  .gnt_queue (gnt_queue),
  .act_ready (act_ready),
  .reg_ack   (reg_ack)
);
