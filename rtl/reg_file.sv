// Core side of the register port, with the registers, counters and memory accesses it serves.

module reg_file #(
  parameter int REFILL_MULTIPLIERS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run,
  input  logic        xreq,
  input  logic        xwe,
  input  logic [15:0] xaddr,
  input  logic [31:0] xwdata,
  output logic        xack,
  output logic [31:0] xrdata,
  output logic        reg_mem_req,
  output logic [2:0]  reg_mem_kind,
  output logic [9:0]  reg_mem_addr,
  output logic [1:0]  reg_mem_word,
  output logic        reg_mem_write,
  output logic [45:0] reg_mem_wdata,
  input  logic        reg_mem_grant,
  input  logic [63:0] reg_mem_rdata,
  output logic        ctrl_enable,
  output logic [15:0] nominal,
  output logic [15:0] nominal_next,   // the value NOMINAL takes at the coming edge
  output logic [7:0]  sweep_interval,
  input  logic        err_reserved,
  input  logic        err_active,
  input  logic        err_unmatched,
  input  logic        err_credit,
  input  logic [5:0]  status_inflight,
  input  logic [7:0]  status_credits,
  output logic [4:0]  view_select,
  input  logic [31:0] view_active,
  input  logic [31:0] view_ready,
  input  logic [31:0] view_tready,
  input  logic [31:0] view_key
);

  localparam logic [31:0] IDENTIFICATION = 32'h4F47_0001;
  localparam logic [15:0] NOMINAL_RESET = 16'd1518;

  // With fewer than eight refill multipliers a queue waits twice as long for the sweep.
  localparam int QUEUE_SHIFT = REFILL_MULTIPLIERS < 8 ? 7 : 8;

  // REQUEST SYNCHRONIZER
  logic request_seen;

  sync_bits #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (xreq),
    .sync_out (request_seen)
  );

  // SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    PERFORM,
    MEMORY,
    MEMORY_DATA,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        accept;
  logic        finish;
  logic        abandoned;      // the request fell before the access was done
  logic        write_phase;    // second service slot of a rate write
  logic [1:0]  data_wait;
  logic        memory_access;
  logic        memory_grant;
  logic        data_ready;

  assign accept = state == IDLE && request_seen;
  assign memory_grant = state == MEMORY && reg_mem_grant;
  assign data_ready = state == MEMORY_DATA && data_wait == 2'd2;

  // ACCESS COPY
  logic        access_clk;
  logic        access_write;
  logic [15:2] address;
  logic [27:0] write_data;

  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= xwe;
    address <= xaddr[15:2];
    write_data <= xwdata[27:0];
  end

  // ADDRESS DECODE
  logic control_space;
  logic summary_space;
  logic queue_rate;
  logic tenant_rate;
  logic vp_rate;
  logic queue_state;
  logic tenant_state;
  logic vp_state;
  logic rate_space;
  logic state_space;
  logic perform_write;

  assign control_space = address[15:8] == 8'h00;
  assign summary_space = address[15:10] == 6'd0 && address[9:8] != 2'd0;
  assign queue_rate = address[15:13] == 3'b010;
  assign tenant_rate = address[15:10] == 6'b011000;
  assign vp_rate = address[15:8] == 8'h64;
  assign queue_state = address[15:13] == 3'b100;
  assign tenant_state = address[15:10] == 6'b101000;
  assign vp_state = address[15:9] == 7'b1010010;
  assign rate_space = queue_rate || tenant_rate || vp_rate;
  assign state_space = queue_state || tenant_state || vp_state;

  // State words are read only, so a write to them needs no service slot.
  assign memory_access = rate_space || (state_space && !access_write);
  assign perform_write = state == PERFORM && access_write;

  always_comb begin
    reg_mem_kind = 3'd0;
    reg_mem_addr = address[12:3];
    if (tenant_rate) begin
      reg_mem_kind = 3'd1;
      reg_mem_addr = {3'd0, address[9:3]};
    end else if (vp_rate) begin
      reg_mem_kind = 3'd2;
      reg_mem_addr = {5'd0, address[7:3]};
    end else if (queue_state) begin
      reg_mem_kind = 3'd3;
    end else if (tenant_state) begin
      reg_mem_kind = 3'd4;
      reg_mem_addr = {3'd0, address[9:3]};
    end else if (vp_state) begin
      reg_mem_kind = 3'd5;
      reg_mem_addr = {5'd0, address[8:4]};
    end
  end

  assign reg_mem_word = address[3:2];
  assign reg_mem_write = write_phase;
  assign view_select = address[6:2];

  // STATE MACHINE
  // A request that falls while the core is busy can only come from a reset of the register side. The access is
  // then finished without an acknowledge, so that a new request behind it is not taken for the old one.
  always_comb begin
    finish = 1'b0;
    if (state == PERFORM && !memory_access)
      finish = 1'b1;
    if (memory_grant && write_phase)
      finish = 1'b1;
    if (data_ready && !access_write)
      finish = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      xack <= 1'b0;
      reg_mem_req <= 1'b0;
      write_phase <= 1'b0;
      abandoned <= 1'b0;
      data_wait <= 2'd0;
    end else begin
      if (accept)
        abandoned <= 1'b0;
      else if (!request_seen)
        abandoned <= 1'b1;

      case (state)
        PERFORM: begin
          if (memory_access) begin
            state <= MEMORY;
            reg_mem_req <= 1'b1;
            write_phase <= 1'b0;
          end
        end
        MEMORY: begin
          if (reg_mem_grant) begin
            reg_mem_req <= 1'b0;
            data_wait <= 2'd0;
            if (!write_phase)
              state <= MEMORY_DATA;
          end
        end
        MEMORY_DATA: begin
          data_wait <= data_wait + 2'd1;
          if (data_ready && access_write) begin
            state <= MEMORY;
            reg_mem_req <= 1'b1;
            write_phase <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_seen) begin
            state <= IDLE;
            xack <= 1'b0;
          end
        end
        default: begin
          if (accept)
            state <= PERFORM;
        end
      endcase

      if (finish) begin
        if (abandoned || !request_seen) begin
          state <= IDLE;
        end else begin
          state <= ACKNOWLEDGE;
          xack <= 1'b1;
        end
      end
    end
  end

  // RATE FIELD
  // The node's whole field is read, the written word replaced, and the field written back in the next slot.
  logic        field_clk;
  logic [45:0] field;
  logic [45:0] merged_field;

  always_comb begin
    merged_field = reg_mem_rdata[45:0];
    if (queue_rate) begin
      merged_field[45:40] = 6'd0;
      if (address[2])
        merged_field[39:28] = write_data[11:0];
      else
        merged_field[27:0] = write_data[27:0];
    end else if (address[2]) begin
      merged_field[45:24] = write_data[21:0];
    end else begin
      merged_field[23:0] = write_data[23:0];
    end
  end

  clock_gate u_field_gate (
    .clk       (clk),
    .enable    (data_ready && access_write),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk)
    field <= merged_field;

  assign reg_mem_wdata = field;

  // DEPTH RULE
  // A bucket must hold its rate over the sweep's worst refill interval plus one nominal frame.
  logic [26:0] queue_rate_bytes;
  logic [22:0] committed_rate_bytes;
  logic [22:0] excess_rate_bytes;
  logic [20:0] queue_need;
  logic [20:0] committed_need;
  logic [20:0] excess_need;
  logic [17:0] queue_depth;
  logic [17:0] committed_depth;
  logic [17:0] excess_depth;
  logic        queue_short;
  logic        committed_short;
  logic        excess_short;
  logic        depth_violation;
  logic [2:0]  depth_level;
  logic [9:0]  depth_node_new;

  assign queue_rate_bytes = {15'd0, field[11:0]} << field[15:12];
  assign committed_rate_bytes = {15'd0, field[7:0]} << field[11:8];
  assign excess_rate_bytes = {15'd0, field[19:12]} << field[23:20];

  assign queue_need = 21'((queue_rate_bytes + 27'((1 << QUEUE_SHIFT) - 1)) >> QUEUE_SHIFT) + {5'd0, nominal};
  assign committed_need = 21'((committed_rate_bytes + 23'd15) >> 4) + {5'd0, nominal};
  assign excess_need = 21'((excess_rate_bytes + 23'd15) >> 4) + {5'd0, nominal};

  assign queue_depth = {field[27:16], 6'd0};
  assign committed_depth = vp_rate ? {field[29:24], 12'd0} : {1'b0, field[29:24], 11'd0};
  assign excess_depth = vp_rate ? {field[35:30], 12'd0} : {1'b0, field[35:30], 11'd0};

  assign queue_short = {3'd0, queue_depth} < queue_need;
  assign committed_short = {3'd0, committed_depth} < committed_need;
  assign excess_short = {3'd0, excess_depth} < excess_need;

  assign depth_level = {vp_rate, tenant_rate, queue_rate};
  assign depth_violation = memory_grant && write_phase && (queue_rate ? queue_short : committed_short || excess_short);
  assign depth_node_new = reg_mem_addr;

  // CONFIGURATION
  logic config_clk;
  logic config_write;

  assign config_write = perform_write && control_space && address[7:2] != 6'd0 && address[7:2] <= 6'd3;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (rst || config_write),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  assign nominal_next = (config_write && address[7:2] == 6'd2) ? write_data[15:0] : nominal;

  always_ff @(posedge config_clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      nominal <= NOMINAL_RESET;
      sweep_interval <= 8'd0;
    end else begin
      case (address[7:2])
        6'd1: ctrl_enable <= write_data[0];
        6'd2: nominal <= write_data[15:0];
        default: sweep_interval <= write_data[7:0];
      endcase
    end
  end

  // DEPTH STATUS
  logic [2:0] depth_seen;
  logic [9:0] depth_node;
  logic       depth_clear;

  assign depth_clear = perform_write && control_space && address[7:2] == 6'd5;

  always_ff @(posedge clk) begin
    if (rst) begin
      depth_seen <= 3'd0;
      depth_node <= 10'd0;
    end else if (depth_violation) begin
      depth_seen <= (depth_clear ? 3'd0 : depth_seen) | depth_level;
      depth_node <= depth_node_new;
    end else if (depth_clear) begin
      depth_seen <= 3'd0;
      depth_node <= 10'd0;
    end
  end

  // ERROR COUNTERS
  logic [15:0] count_reserved;
  logic [15:0] count_active;
  logic [15:0] count_unmatched;
  logic [15:0] count_credit;

  function automatic logic [15:0] counted(logic [15:0] value, logic event_seen, logic clear);
    if (clear)
      return {15'd0, event_seen};
    if (event_seen && value != 16'hffff)
      return value + 16'd1;
    return value;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      count_reserved <= 16'd0;
      count_active <= 16'd0;
      count_unmatched <= 16'd0;
      count_credit <= 16'd0;
    end else begin
      count_reserved <= counted(count_reserved, err_reserved, perform_write && control_space && address[7:2] == 6'd6);
      count_active <= counted(count_active, err_active, perform_write && control_space && address[7:2] == 6'd7);
      count_unmatched <= counted(count_unmatched, err_unmatched,
                                 perform_write && control_space && address[7:2] == 6'd8);
      count_credit <= counted(count_credit, err_credit, perform_write && control_space && address[7:2] == 6'd9);
    end
  end

  // READ DATA
  logic [31:0] control_word;
  logic [31:0] summary_word;
  logic [31:0] memory_word;

  always_comb begin
    case (address[7:2])
      6'd0: control_word = IDENTIFICATION;
      6'd1: control_word = {31'd0, ctrl_enable};
      6'd2: control_word = {16'd0, nominal};
      6'd3: control_word = {24'd0, sweep_interval};
      6'd4: control_word = {4'd0, 4'(REFILL_MULTIPLIERS), status_credits, 2'd0, status_inflight, 7'd0, run};
      6'd5: control_word = {6'd0, depth_node, 13'd0, depth_seen};
      6'd6: control_word = {16'd0, count_reserved};
      6'd7: control_word = {16'd0, count_active};
      6'd8: control_word = {16'd0, count_unmatched};
      6'd9: control_word = {16'd0, count_credit};
      default: control_word = 32'd0;
    endcase
  end

  always_comb begin
    case (address[9:7])
      3'b010: summary_word = view_active;
      3'b011: summary_word = view_ready;
      3'b100: summary_word = address[6:4] == 3'd0 ? view_tready : 32'd0;
      3'b101: summary_word = view_key;
      default: summary_word = 32'd0;
    endcase
  end

  always_comb begin
    if (queue_rate)
      memory_word = address[2] ? {20'd0, reg_mem_rdata[39:28]} : {4'd0, reg_mem_rdata[27:0]};
    else if (rate_space)
      memory_word = address[2] ? {10'd0, reg_mem_rdata[45:24]} : {8'd0, reg_mem_rdata[23:0]};
    else if (queue_state)
      memory_word = address[2] ? reg_mem_rdata[63:32] : reg_mem_rdata[31:0];
    else
      memory_word = address[2] ? {18'd0, reg_mem_rdata[45:32]} : reg_mem_rdata[31:0];
  end

  // RESULT
  // Writes return zero. The result is not reset, so that it stays put while the other side may still sample it.
  logic result_clk;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (access_write)
      xrdata <= 32'd0;
    else if (state == MEMORY_DATA)
      xrdata <= memory_word;
    else if (summary_space)
      xrdata <= summary_word;
    else if (control_space)
      xrdata <= control_word;
    else
      xrdata <= 32'd0;
  end

endmodule
