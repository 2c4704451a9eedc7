`timescale 1ns/1ps

package ogma_tb_pkg;

  // TREE SIZES
  localparam int QUEUES = 1024;
  localparam int TENANTS = 128;
  localparam int PORTS = 32;
  localparam int QUEUES_PER_TENANT = 8;
  localparam int QUEUES_PER_PORT = 32;

  // INTERFACE LIMITS
  localparam int FEEDBACK_LATENCY_LIMIT = 16;
  localparam int CREDIT_GRANT_LIMIT = 14;
  localparam longint unsigned LENGTH_MAX = 64'h3ff_ffff;

  // NODE CACHE CHECKS
  // The checkers bound into the node caches count here, and each bench adds the violations to its errors.
  int unsigned     cache_violations = 0;
  longint unsigned cache_checked_cycles = 0;

  typedef struct {
    longint unsigned due;
    logic [9:0] queue;
    logic [25:0] bytes;
  } feedback_t;

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  function automatic logic [31:0] activation_word(int queue, bit activate);
    return {21'd0, activate, queue[9:0]};
  endfunction

  function automatic int tenant_of(int queue);
    return queue / QUEUES_PER_TENANT;
  endfunction

  function automatic int port_of(int queue);
    return queue / QUEUES_PER_PORT;
  endfunction

endpackage
