// Deodar-ULS uplink scheduler top level

module deodar_uls #(
  parameter int NUM_QUEUES = 8,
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
  logic core_reset_next;
  logic half_reset;
  logic qtr_reset;
  logic ring_reset;
  logic div_sync_unsafe;
  logic divided_reset_hold;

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
  logic [QUEUE_BITS-1:0] head_queue;
  logic [SECTION_LENGTH_BITS-1:0] head_length;
  logic head_error;
  logic head_take;
  logic [QUEUE_BITS-1:0] take_queue;
  logic [NUM_QUEUES-1:0] take_select;
  logic [SECTION_LENGTH_BITS-1:0] take_length;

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
    .divided_reset_hold       (divided_reset_hold),
    .div_sync_unsafe          (div_sync_unsafe)
  );

  reset_synchronizer u_core_reset (
    .clk        (clk_core),
    .reset_in_n (rst_in_n),
    .reset_hold (1'b0),
    .reset_out  (core_reset),
    .reset_next (core_reset_next)
  );

  reset_synchronizer u_half_reset (
    .clk        (clk_half),
    .reset_in_n (rst_half_n),
    .reset_hold (divided_reset_hold),
    .reset_out  (half_reset),
    .reset_next ()
  );

  reset_synchronizer u_qtr_reset (
    .clk        (clk_qtr),
    .reset_in_n (rst_qtr_n),
    .reset_hold (divided_reset_hold),
    .reset_out  (qtr_reset),
    .reset_next ()
  );

  reset_synchronizer u_ring_reset (
    .clk        (clk_ring),
    .reset_in_n (rst_ring_n),
    .reset_hold (1'b0),
    .reset_out  (ring_reset),
    .reset_next ()
  );

  // Control
  register_file #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_register_file (
    .clk_core             (clk_core),
    .core_reset           (core_reset),
    .reg_request          (reg_request),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_acknowledge      (reg_acknowledge),
    .reg_read_data        (reg_read_data),
    .div_sync_unsafe      (div_sync_unsafe),
    .event_pulse          (event_pulse),
    .local_enable         (local_enable),
    .dst_mac              (dst_mac),
    .src_mac              (src_mac),
    .stream_valid         (stream_valid),
    .stream_eaxc          (stream_eaxc),
    .stream_window_offset (stream_window_offset),
    .stream_margin        (stream_margin)
  );

  ring_node #(
    .RING_NODE_ID (RING_NODE_ID)
  ) u_ring_node (
    .clk_ring        (clk_ring),
    .ring_reset      (ring_reset),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_acknowledge (reg_acknowledge),
    .reg_read_data   (reg_read_data)
  );

  // Local sections
  logic local_accepted_event;
  logic local_rejected_event;
  logic local_reset_drop_event;
  logic local_error_event;
  logic reorder_wait_event;
  logic window_drop_event;
  logic [EVENT_COUNTERS-1:0] local_event_pulse;

  // Nets shared with deadline_scheduler (declare once in the top)
  logic [NUM_QUEUES-1:0]          queue_space;
  logic                           desc_push_valid;
  logic [QUEUE_BITS-1:0]          desc_push_queue;
  logic [TIME_BITS-1:0]           desc_push_deadline;
  logic [SECTION_LENGTH_BITS-1:0] desc_push_length;
  logic                           desc_push_bad;
  logic [7:0]                     desc_push_start_block;
  logic [7:0]                     desc_push_start_byte;
  logic                           cmd_valid;
  logic [QUEUE_BITS-1:0]          cmd_queue;
  logic [SECTION_LENGTH_BITS-1:0] cmd_length;
  logic [7:0]                     cmd_start_block;
  logic [7:0]                     cmd_start_byte;
  logic                           cmd_skip;
  logic                           cmd_ready;
  logic [NUM_QUEUES-1:0]          dropped;
  logic [NUM_QUEUES-1:0]          head_present;
  logic [NUM_QUEUES-1:0]          head_skipped;
  logic [NUM_QUEUES-1:0][7:0]     head_start_block;
  logic [NUM_QUEUES-1:0][7:0]     head_start_byte;
  logic [QUEUE_BITS-1:0]          scan_queue;
  logic                           scan_taking;

  // Reorder buffer admission and write
  logic                           admit_valid;
  logic [QUEUE_BITS-1:0]          admit_queue;
  logic [SECTION_LENGTH_BITS-1:0] admit_length;
  logic                           admit_grant;
  logic [3:0]                     admit_offset;
  logic [NUM_QUEUES-1:0]          queue_crowded;
  logic [9:0]                     room_units;
  logic                           reorder_write_valid;
  logic [WORD_BITS-1:0]           reorder_write_data;
  logic [4:0]                     reorder_write_bytes;
  logic                           reorder_write_end;
  logic                           reorder_write_drop;
  logic                           reorder_write_ready;
  logic                           reorder_section_done;
  logic [7:0]                     section_start_block;
  logic [7:0]                     section_start_byte;


  local_ingress #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_local_ingress (
    .clk_core             (clk_core),
    .clk_half             (clk_half),
    .core_reset           (core_reset),
    .half_reset           (half_reset),
    .qtr_phase            (qtr_phase),
    .local_tdata          (local_tdata),
    .local_tkeep          (local_tkeep),
    .local_tlast          (local_tlast),
    .local_tuser          (local_tuser),
    .local_tvalid         (local_tvalid),
    .local_tready         (local_tready),
    .local_enable         (local_enable),
    .stream_valid         (stream_valid),
    .stream_eaxc          (stream_eaxc),
    .stream_window_offset (stream_window_offset),
    .queue_space          (queue_space),
    .desc_push_valid      (desc_push_valid),
    .desc_push_queue      (desc_push_queue),
    .desc_push_deadline   (desc_push_deadline),
    .desc_push_length     (desc_push_length),
    .desc_push_bad        (desc_push_bad),
    .desc_push_start_block (desc_push_start_block),
    .desc_push_start_byte (desc_push_start_byte),
    .admit_valid          (admit_valid),
    .admit_queue          (admit_queue),
    .admit_length         (admit_length),
    .admit_grant          (admit_grant),
    .admit_offset         (admit_offset),
    .queue_crowded        (queue_crowded),
    .room_units           (room_units),
    .write_valid          (reorder_write_valid),
    .write_data           (reorder_write_data),
    .write_bytes          (reorder_write_bytes),
    .write_end            (reorder_write_end),
    .write_drop           (reorder_write_drop),
    .write_ready          (reorder_write_ready),
    .section_done         (reorder_section_done),
    .section_start_block  (section_start_block),
    .section_start_byte   (section_start_byte),
    .accepted_event       (local_accepted_event),
    .rejected_event       (local_rejected_event),
    .reset_drop_event     (local_reset_drop_event),
    .error_event          (local_error_event)
  );

  reorder_buffer #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_reorder_buffer (
    .clk_core           (clk_core),
    .core_reset         (core_reset),
    .admit_valid        (admit_valid),
    .admit_queue        (admit_queue),
    .admit_length       (admit_length),
    .admit_grant        (admit_grant),
    .admit_offset       (admit_offset),
    .queue_crowded      (queue_crowded),
    .room_units         (room_units),
    .write_valid        (reorder_write_valid),
    .write_data         (reorder_write_data),
    .write_bytes        (reorder_write_bytes),
    .write_end          (reorder_write_end),
    .write_drop         (reorder_write_drop),
    .write_ready        (reorder_write_ready),
    .section_done       (reorder_section_done),
    .section_start_block (section_start_block),
    .section_start_byte (section_start_byte),
    .cmd_valid          (cmd_valid),
    .cmd_queue          (cmd_queue),
    .cmd_length         (cmd_length),
    .cmd_start_block    (cmd_start_block),
    .cmd_start_byte     (cmd_start_byte),
    .cmd_skip           (cmd_skip),
    .cmd_ready          (cmd_ready),
    .dropped            (dropped),
    .head_present       (head_present),
    .head_skipped       (head_skipped),
    .head_start_block   (head_start_block),
    .head_start_byte    (head_start_byte),
    .scan_held_queue    (scan_queue),
    .scan_taking        (scan_taking),
    .rob_word_valid     (rob_word_valid),
    .rob_word_data      (rob_word_data),
    .rob_word_first     (rob_word_first),
    .rob_word_offset    (rob_word_offset),
    .rob_word_last      (rob_word_last),
    .rob_word_ready     (rob_word_ready),
    .reorder_wait_event (reorder_wait_event)
  );

  deadline_scheduler #(
    .NUM_QUEUES (NUM_QUEUES),
    .QUEUE_BITS (QUEUE_BITS)
  ) u_deadline_scheduler (
    .clk_core           (clk_core),
    .clk_qtr            (clk_qtr),
    .core_reset         (core_reset),
    .qtr_reset          (qtr_reset),
    .qtr_phase          (qtr_phase),
    .time_ptp           (time_ptp),
    .time_valid         (time_valid),
    .stream_margin      (stream_margin),
    .desc_push_valid    (desc_push_valid),
    .desc_push_queue    (desc_push_queue),
    .desc_push_deadline (desc_push_deadline),
    .desc_push_length   (desc_push_length),
    .desc_push_bad      (desc_push_bad),
    .desc_push_start_block (desc_push_start_block),
    .desc_push_start_byte (desc_push_start_byte),
    .queue_space        (queue_space),
    .head_valid         (head_valid),
    .head_urgent        (head_urgent),
    .head_queue         (head_queue),
    .head_length        (head_length),
    .head_error         (head_error),
    .head_take          (head_take),
    .take_queue         (take_queue),
    .take_select        (take_select),
    .take_length        (take_length),
    .cmd_valid          (cmd_valid),
    .cmd_queue          (cmd_queue),
    .cmd_length         (cmd_length),
    .cmd_start_block    (cmd_start_block),
    .cmd_start_byte     (cmd_start_byte),
    .cmd_skip           (cmd_skip),
    .cmd_ready          (cmd_ready),
    .dropped            (dropped),
    .head_present       (head_present),
    .head_skipped       (head_skipped),
    .head_start_block   (head_start_block),
    .head_start_byte    (head_start_byte),
    .scan_queue         (scan_queue),
    .scan_taking        (scan_taking),
    .window_drop        (window_drop_event)
  );

  // Cut-through path
  logic [MAC_BEAT_BITS-1:0] south_beat_data;
  logic south_beat_valid;
  logic south_beat_first;
  logic south_beat_last;
  logic south_beat_user;
  logic [5:0] south_beat_last_byte;
  logic south_beat_header_ok;
  logic [BYPASS_BANKS-1:0] bypass_read_enable;
  logic [BYPASS_BANKS-1:0][7:0] bypass_read_row;
  logic [BYPASS_BANKS-1:0][WORD_BITS-1:0] bypass_read_data;
  logic bypass_row_release;
  logic [8:0] bypass_readable_pointer;
  logic bypass_frame_start;
  logic bypass_record_valid;
  logic [7:0] bypass_record_end_row;
  logic [5:0] bypass_record_last_byte;
  logic bypass_record_user;
  logic bypass_record_pop;
  logic [EVENT_COUNTERS-1:0] south_event_pulse;
  logic [EVENT_COUNTERS-1:0] bypass_event_pulse;
  logic [EVENT_COUNTERS-1:0] egress_event_pulse;

  south_ingress u_south_ingress (
    .clk_core        (clk_core),
    .clk_qtr         (clk_qtr),
    .qtr_phase       (qtr_phase),
    .core_reset      (core_reset),
    .qtr_reset       (qtr_reset),
    .south_rx_tdata  (south_rx_tdata),
    .south_rx_tkeep  (south_rx_tkeep),
    .south_rx_tlast  (south_rx_tlast),
    .south_rx_tuser  (south_rx_tuser),
    .south_rx_tvalid (south_rx_tvalid),
    .south_rx_tready (south_rx_tready),
    .beat_data       (south_beat_data),
    .beat_valid      (south_beat_valid),
    .beat_first      (south_beat_first),
    .beat_last       (south_beat_last),
    .beat_user       (south_beat_user),
    .beat_last_byte  (south_beat_last_byte),
    .beat_header_ok  (south_beat_header_ok),
    .event_pulse     (south_event_pulse)
  );

  bypass_buffer u_bypass_buffer (
    .clk_core         (clk_core),
    .qtr_phase        (qtr_phase),
    .core_reset       (core_reset),
    .qtr_reset        (qtr_reset),
    .beat_data        (south_beat_data),
    .beat_valid       (south_beat_valid),
    .beat_first       (south_beat_first),
    .beat_last        (south_beat_last),
    .beat_user        (south_beat_user),
    .beat_last_byte   (south_beat_last_byte),
    .beat_header_ok   (south_beat_header_ok),
    .bank_read_enable (bypass_read_enable),
    .bank_read_row    (bypass_read_row),
    .bank_read_data   (bypass_read_data),
    .row_release      (bypass_row_release),
    .readable_pointer (bypass_readable_pointer),
    .frame_start      (bypass_frame_start),
    .record_valid     (bypass_record_valid),
    .record_end_row   (bypass_record_end_row),
    .record_last_byte (bypass_record_last_byte),
    .record_user      (bypass_record_user),
    .record_pop       (bypass_record_pop),
    .event_pulse      (bypass_event_pulse)
  );

  egress_framer #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_egress_framer (
    .clk_core                (clk_core),
    .clk_qtr                 (clk_qtr),
    .qtr_phase               (qtr_phase),
    .core_reset              (core_reset),
    .core_reset_next         (core_reset_next),
    .qtr_reset               (qtr_reset),
    .head_valid              (head_valid),
    .head_urgent             (head_urgent),
    .head_queue              (head_queue),
    .head_length             (head_length),
    .head_error              (head_error),
    .head_take               (head_take),
    .take_queue              (take_queue),
    .take_select             (take_select),
    .take_length             (take_length),
    .rob_word_valid          (rob_word_valid),
    .rob_word_data           (rob_word_data),
    .rob_word_first          (rob_word_first),
    .rob_word_offset         (rob_word_offset),
    .rob_word_last           (rob_word_last),
    .rob_word_ready          (rob_word_ready),
    .dst_mac                 (dst_mac),
    .src_mac                 (src_mac),
    .stream_eaxc             (stream_eaxc),
    .bypass_frame_start      (bypass_frame_start),
    .bypass_readable_pointer (bypass_readable_pointer),
    .record_valid            (bypass_record_valid),
    .record_end_row          (bypass_record_end_row),
    .record_last_byte        (bypass_record_last_byte),
    .record_user             (bypass_record_user),
    .record_pop              (bypass_record_pop),
    .bank_read_enable        (bypass_read_enable),
    .bank_read_row           (bypass_read_row),
    .bank_read_data          (bypass_read_data),
    .row_release             (bypass_row_release),
    .north_tx_tdata          (north_tx_tdata),
    .north_tx_tkeep          (north_tx_tkeep),
    .north_tx_tlast          (north_tx_tlast),
    .north_tx_tuser          (north_tx_tuser),
    .north_tx_tvalid         (north_tx_tvalid),
    .north_tx_tready         (north_tx_tready),
    .event_pulse             (egress_event_pulse)
  );

  // Gather the counter events
  always_comb begin
    local_event_pulse = '0;
    local_event_pulse[COUNT_LOCAL_ACCEPTED] = local_accepted_event;
    local_event_pulse[COUNT_LOCAL_REJECTED] = local_rejected_event;
    local_event_pulse[COUNT_LOCAL_RESET_DROP] = local_reset_drop_event;
    local_event_pulse[COUNT_LOCAL_ERROR] = local_error_event;
    local_event_pulse[COUNT_REORDER_WAIT] = reorder_wait_event;
    local_event_pulse[COUNT_WINDOW_DROP] = window_drop_event;
  end

  assign event_pulse = local_event_pulse | south_event_pulse | bypass_event_pulse | egress_event_pulse;

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
