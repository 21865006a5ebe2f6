// Deodar-ULS uplink scheduler top level

module deodar_uls #(
  parameter int NUM_QUEUES = 16,
  parameter logic [7:0] RING_NODE_ID = 8'h10
) (
  // Clocks, divider strobe and resets
  input  logic         clk_in,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         div_sync,
  input  logic         rst_in_n,
  input  logic         rst_half_n,
  input  logic         rst_qtr_n,
  input  logic         rst_ring_n,

  // Scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // South MAC receive
  input  logic [511:0] south_rx_tdata,
  input  logic [63:0]  south_rx_tkeep,
  input  logic         south_rx_tlast,
  input  logic         south_rx_tuser,
  input  logic         south_rx_tvalid,
  output logic         south_rx_tready,

  // North MAC transmit
  output logic [511:0] north_tx_tdata,
  output logic [63:0]  north_tx_tkeep,
  output logic         north_tx_tlast,
  output logic         north_tx_tuser,
  output logic         north_tx_tvalid,
  input  logic         north_tx_tready,

  // Local sections from the compression engine
  input  logic [255:0] local_tdata,
  input  logic [31:0]  local_tkeep,
  input  logic         local_tlast,
  input  logic         local_tuser,
  input  logic         local_tvalid,
  output logic         local_tready,

  // Time bus
  input  logic [63:0]  time_ptp,
  input  logic         time_valid,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data
);

  import deodar_pkg::*;

  localparam int QUEUE_BITS = $clog2(NUM_QUEUES);

  // Clocks and resets
  logic clk_core;
  logic clk_half;
  logic clk_qtr;
  logic clk_ring;
  logic [1:0] qtr_phase;
  logic core_reset;
  logic half_reset;
  logic qtr_reset;
  logic ring_reset;
  logic div_sync_unsafe;

  // Configuration
  logic local_enable;
  logic [47:0] dst_mac;
  logic [47:0] src_mac;
  logic [NUM_QUEUES-1:0] stream_valid;
  logic [NUM_QUEUES-1:0][15:0] stream_eaxc;
  logic [NUM_QUEUES-1:0][TIME_BITS-1:0] stream_window_offset;
  logic [NUM_QUEUES-1:0][TIME_BITS-1:0] stream_margin;

  // Register access from the ring
  logic reg_request;
  logic reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic reg_acknowledge;
  logic [31:0] reg_read_data;

  // Scheduler pick
  logic head_valid;
  logic head_urgent;
  logic [TIME_BITS-1:0] head_urgency;
  logic [QUEUE_BITS-1:0] head_queue;
  logic [SECTION_LENGTH_BITS-1:0] head_length;
  logic head_error;
  logic head_take;
  logic [TIME_BITS-1:0] time_now;

  // Reorder read stream
  logic rob_word_valid;
  logic [WORD_BITS-1:0] rob_word_data;
  logic rob_word_first;
  logic rob_word_last;
  logic [3:0] rob_word_offset;
  logic rob_word_ready;

  // Events
  logic [EVENT_COUNTERS-1:0] event_pulse;

  clock_generator u_clock_generator (
    .clk_in                   (clk_in),
    .ring_clk                 (ring_clk),
    .scan_clk                 (scan_clk),
    .scan_mode                (scan_mode),
    .div_sync                 (div_sync),
    .divided_domains_in_reset (half_reset & qtr_reset),
    .clk_core                 (clk_core),
    .clk_half                 (clk_half),
    .clk_qtr                  (clk_qtr),
    .clk_ring                 (clk_ring),
    .qtr_phase                (qtr_phase),
    .div_sync_unsafe          (div_sync_unsafe)
  );

  reset_synchronizer u_core_reset (
    .clk        (clk_core),
    .reset_in_n (rst_in_n),
    .reset_out  (core_reset)
  );

  reset_synchronizer u_half_reset (
    .clk        (clk_half),
    .reset_in_n (rst_half_n),
    .reset_out  (half_reset)
  );

  reset_synchronizer u_qtr_reset (
    .clk        (clk_qtr),
    .reset_in_n (rst_qtr_n),
    .reset_out  (qtr_reset)
  );

  reset_synchronizer u_ring_reset (
    .clk        (clk_ring),
    .reset_in_n (rst_ring_n),
    .reset_out  (ring_reset)
  );

  // UNITS

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
