// Dumps the nets of the testbench's design between two times, as a second top beside the testbench.

`timescale 1ns/1ps

module activity_dump;

  string file_name = "activity.vcd";
  real from_ns = 0.0;
  real to_ns = 0.0;

  initial begin
    void'($value$plusargs("dump_file=%s", file_name));
    void'($value$plusargs("dump_from_ns=%f", from_ns));
    void'($value$plusargs("dump_to_ns=%f", to_ns));
    if (to_ns > from_ns) begin
      $dumpfile(file_name);
      $dumpvars(1, tb.dut);
      $dumpoff;
      #(from_ns);
      $dumpon;
      #(to_ns - from_ns);
      $dumpoff;
    end
  end

endmodule
