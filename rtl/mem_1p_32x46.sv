// Single-port 32 by 46 memory with whole-word writes.

module mem_1p_32x46 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  addr,
  input  logic [45:0] write_data,
  output logic [45:0] read_data   // held on writes and while idle
);

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
