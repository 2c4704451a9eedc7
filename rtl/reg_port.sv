// Register-clock side of the register port and its request to the core.

module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        xreq,
  output logic        xwe,
  output logic [15:0] xaddr,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata
);

  // ACKNOWLEDGE SYNCHRONIZER
  logic ack_seen;

  sync_bits #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (reg_clk),
    .async_in (xack),
    .sync_out (ack_seen)
  );

  // HANDSHAKE
  // A request is taken only while the core's acknowledge is low, which also covers the wait after a reset of this
  // side while the core finishes an access that it had already seen.
  logic accept;
  logic done;

  assign accept = reg_req && !xreq && !reg_ack && !ack_seen;
  assign done = xreq && ack_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      xreq <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (accept)
        xreq <= 1'b1;
      else if (done)
        xreq <= 1'b0;
      if (done)
        reg_ack <= 1'b1;
      else if (!reg_req)
        reg_ack <= 1'b0;
    end
  end

  // HELD DATA
  // Address and data stay fixed while xreq is high, and the core copies them once it sees the request.
  // No register has bits above 27, so those of the write data are not kept.
  logic [15:2] word_address;
  logic [27:0] word_data;

  always_ff @(posedge reg_clk) begin
    if (accept) begin
      xwe <= reg_we;
      word_address <= reg_addr[15:2];
      word_data <= reg_wdata[27:0];
    end
  end

  assign xaddr = {word_address, 2'd0};
  assign xwdata = {4'd0, word_data};

  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      reg_rdata <= 32'd0;
    else if (done)
      reg_rdata <= xrdata;
  end

endmodule
