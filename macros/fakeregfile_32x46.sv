// Behavioural model of the 32x46 two-port register file macro.

module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in  // 1 writes the bit
);

  logic [45:0] memory [0:31];  // starts unknown

  // WRITE PORT
  // An unknown enable or address of a possible write makes every word X, since the word that changed is unknown.
  // Unknown mask or data bits give X in the bits they touch.
  always @(posedge wclk) begin
    if ((^{wen_in, wen_in & ^waddr_in}) === 1'bx) begin
      for (int word = 0; word < 32; word++)
        memory[word] <= 'x;
    end
    else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read and a write of the same address at one edge return the old word. Read data holds while ren_in is low,
  // and an unknown enable or address of a possible read gives X.
  always @(posedge rclk) begin
    if ((^{ren_in, ren_in & ^raddr_in}) === 1'bx)
      rdata_out <= 'x;
    else if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
