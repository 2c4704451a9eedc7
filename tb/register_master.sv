`timescale 1ns/1ps

module register_master
  import ogma_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  typedef enum {IDLE, REQUEST, RELEASE} phase_t;

  bit          eager = 1'b1;
  access_t     pending [$];
  phase_t      phase = IDLE;
  int unsigned submitted = 0;
  int unsigned finished = 0;         // accesses acknowledged or cut short by a reset
  logic [31:0] results [int];
  bit          cut [int];
  int unsigned edges = 0;
  int unsigned started_at = 0;
  int unsigned slowest = 0;          // reg_clk edges from request to acknowledge

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      if (phase == REQUEST) begin
        cut[finished] = 1'b1;
        finished++;
      end
      reg_req <= 1'b0;
      phase <= IDLE;
    end else begin
      edges++;
      // The next request may rise in the cycle after reg_ack is seen low. An eager master starts
      // it then, otherwise a cycle later.
      case (phase)
        IDLE, RELEASE: begin
          if (pending.size() > 0 && !reg_ack && (phase == IDLE || eager)) begin
            access_t access;
            access = pending.pop_front();
            reg_req <= 1'b1;
            reg_we <= access.write;
            reg_addr <= access.address;
            reg_wdata <= access.data;
            started_at = edges;
            phase <= REQUEST;
          end else if (!reg_ack) begin
            phase <= IDLE;
          end
        end
        REQUEST: begin
          if (reg_ack) begin
            results[finished] = reg_rdata;
            cut[finished] = 1'b0;
            finished++;
            if (edges - started_at > slowest)
              slowest = edges - started_at;
            reg_req <= 1'b0;
            phase <= RELEASE;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // ACCESSES
  function automatic int unsigned submit(bit write, logic [15:0] address, logic [31:0] data);
    access_t access;
    access.write = write;
    access.address = address;
    access.data = data;
    pending.push_back(access);
    submitted++;
    return submitted - 1;
  endfunction

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    int unsigned id;
    id = submit(1'b1, address, data);
    wait (finished > id);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    int unsigned id;
    id = submit(1'b0, address, 32'd0);
    wait (finished > id);
    data = cut[id] ? 32'hdead_dead : results[id];
  endtask

  function automatic bit requesting();
    return phase == REQUEST;
  endfunction

  function automatic bit busy();
    return pending.size() > 0 || phase != IDLE;
  endfunction

endmodule
