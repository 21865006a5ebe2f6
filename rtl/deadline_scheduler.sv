// Deadline scheduler

module deadline_scheduler
  import deodar_pkg::*;
#(
  parameter int NUM_QUEUES = 16,
  parameter int QUEUE_BITS = $clog2(NUM_QUEUES)
) (
  input  logic                                   clk_core,
  input  logic                                   clk_qtr,
  input  logic                                   core_reset,
  input  logic                                   qtr_reset,
  input  logic [1:0]                             qtr_phase,

  // Time bus
  input  logic [63:0]                            time_ptp,
  input  logic                                   time_valid,

  // Configuration
  input  logic [NUM_QUEUES-1:0][TIME_BITS-1:0]   stream_margin,

  // Descriptor push from local_ingress
  input  logic                                   desc_push_valid,
  input  logic [QUEUE_BITS-1:0]                  desc_push_queue,
  input  logic [TIME_BITS-1:0]                   desc_push_deadline,
  input  logic [SECTION_LENGTH_BITS-1:0]         desc_push_length,
  input  logic                                   desc_push_bad,
  input  logic [7:0]                             desc_push_start_block,
  input  logic [7:0]                             desc_push_start_byte,
  output logic [NUM_QUEUES-1:0]                  queue_space,

  // Pick interface to egress_framer
  output logic                                   head_valid,
  output logic                                   head_urgent,
  output logic [QUEUE_BITS-1:0]                  head_queue,
  output logic [SECTION_LENGTH_BITS-1:0]         head_length,
  output logic                                   head_error,
  input  logic                                   head_take,
  input  logic [QUEUE_BITS-1:0]                  take_queue,
  input  logic [NUM_QUEUES-1:0]                  take_select,
  input  logic [SECTION_LENGTH_BITS-1:0]         take_length,

  // Take commands and drops to reorder_buffer
  output logic                                   cmd_valid,
  output logic [QUEUE_BITS-1:0]                  cmd_queue,
  output logic [SECTION_LENGTH_BITS-1:0]         cmd_length,
  output logic [7:0]                             cmd_start_block,
  output logic [7:0]                             cmd_start_byte,
  output logic                                   cmd_skip,
  input  logic                                   cmd_ready,
  output logic [NUM_QUEUES-1:0]                  dropped,

  // Queue heads and held takes for the idle scan of the reorder buffer
  output logic [NUM_QUEUES-1:0]                  head_present,
  output logic [NUM_QUEUES-1:0]                  head_skipped,
  output logic [NUM_QUEUES-1:0][7:0]             head_start_block,
  output logic [NUM_QUEUES-1:0][7:0]             head_start_byte,
  input  logic [QUEUE_BITS-1:0]                  scan_queue,
  output logic                                   scan_taking,

  // Event
  output logic                                   window_drop
);

  // Capture the time bus. It is cleared only by the core reset, which starts time_now
  // from 0 again, and it holds its value while the clk_qtr domain is in reset.
  logic [TIME_BITS-1:0] time_captured;

  always_ff @(posedge clk_qtr) begin
    if (core_reset) begin
      time_captured <= '0;
    end else if (time_valid && !qtr_reset) begin
      time_captured <= time_ptp[TIME_BITS-1:0];
    end
  end

  // Copy the time for each group of four queue heads. The keep attribute stops synthesis
  // from merging the copies.
  localparam int TIME_GROUP = 4;
  localparam int TIME_COPIES = (NUM_QUEUES + TIME_GROUP - 1) / TIME_GROUP;

  logic [TIME_COPIES-1:0][TIME_BITS-1:0] time_local;

  for (genvar c = 0; c < TIME_COPIES; c++) begin : g_time_copy
    (* keep *)
    always_ff @(posedge clk_core) begin
      time_local[c] <= time_captured;
    end
  end

  // Pops of this cycle. The take commits to the pick registered in the egress, so its queue
  // comes one-hot from a register and not from the tree.
  logic [NUM_QUEUES-1:0]                          drop_select;
  logic [NUM_QUEUES-1:0]                          pop;
  logic [NUM_QUEUES-1:0]                          popped;

  assign pop = take_select | drop_select;

  always_ff @(posedge clk_core) begin
    popped <= pop;
  end

  // Descriptor store
  logic [NUM_QUEUES-1:0]                          fill;
  logic [TIME_BITS-1:0]                           fill_deadline;
  logic [SECTION_LENGTH_BITS-1:0]                 fill_length;
  logic                                           fill_bad;
  logic [7:0]                                     fill_start_block;
  logic [7:0]                                     fill_start_byte;

  descriptor_store #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_descriptor_store (
    .clk           (clk_core),
    .reset         (core_reset),
    .push_valid    (desc_push_valid),
    .push_queue    (desc_push_queue),
    .push_deadline (desc_push_deadline),
    .push_length   (desc_push_length),
    .push_bad      (desc_push_bad),
    .push_start_block (desc_push_start_block),
    .push_start_byte (desc_push_start_byte),
    .queue_space   (queue_space),
    .pop           (pop),
    .take          (take_select),
    .popped        (popped),
    .fill          (fill),
    .fill_deadline (fill_deadline),
    .fill_length   (fill_length),
    .fill_bad      (fill_bad),
    .fill_start_block (fill_start_block),
    .fill_start_byte (fill_start_byte)
  );

  // Queue heads
  logic [NUM_QUEUES-1:0]                          rank_valid;
  logic [NUM_QUEUES-1:0]                          expired;
  logic [NUM_QUEUES-1:0]                          not_urgent;
  logic [NUM_QUEUES-1:0][TIME_BITS-1:0]           remaining;
  logic [NUM_QUEUES-1:0][SECTION_LENGTH_BITS-1:0] length;
  logic [NUM_QUEUES-1:0]                          error;
  logic [NUM_QUEUES-1:0][7:0]                     start_block;
  logic [NUM_QUEUES-1:0][7:0]                     start_byte;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    queue_head u_queue_head (
      .clk           (clk_core),
      .reset         (core_reset),
      .time_now      (time_local[q / TIME_GROUP]),
      .margin        (stream_margin[q]),
      .fill          (fill[q]),
      .fill_deadline (fill_deadline),
      .fill_length   (fill_length),
      .fill_bad      (fill_bad),
      .fill_start_block (fill_start_block),
      .fill_start_byte (fill_start_byte),
      .take          (take_select[q]),
      .drop          (drop_select[q]),
      .rank_valid    (rank_valid[q]),
      .expired       (expired[q]),
      .not_urgent    (not_urgent[q]),
      .remaining     (remaining[q]),
      .length        (length[q]),
      .present       (head_present[q]),
      .error         (error[q]),
      .start_block   (start_block[q]),
      .start_byte    (start_byte[q])
    );
  end

  // Ranking
  logic                                           winner_valid;
  logic                                           take_room;

  urgency_ranking_tree #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_urgency_ranking_tree (
    .clk            (clk_core),
    .reset          (core_reset),
    .rank_valid     (rank_valid),
    .not_urgent     (not_urgent),
    .remaining      (remaining),
    .length         (length),
    .error          (error),
    .winner_valid   (winner_valid),
    .winner_urgent  (head_urgent),
    .winner_queue   (head_queue),
    .winner_length  (head_length),
    .winner_error   (head_error)
  );

  // Show a head only while its take fits. The egress picks only in the cycle three after a
  // take, when the winner is ranked from the next head's key, so the old head that the tree
  // still holds in between is never picked.
  assign head_valid = winner_valid && take_room;

  // Drop each queue's expired head on its own, in qtr phases 0 and 1, away from the pick in phase 2
  // and the take in phase 3. The pick in phase 2 ranks keys registered two cycles before it, so a
  // head dropped in phase 1 must already have been expired in the key register of phase 0. A take
  // and a drop never meet, and a queue popped at the last edge already shows its next head's key.
  logic [NUM_QUEUES-1:0]                          expired_before;
  logic [NUM_QUEUES-1:0]                          skipped;

  always_comb begin
    case (qtr_phase)
      2'd0:    drop_select = expired;
      2'd1:    drop_select = expired & expired_before;
      default: drop_select = '0;
    endcase
  end

  // Remember the dropped bytes ahead of each queue's next head, for its take
  always_ff @(posedge clk_core) begin
    expired_before <= expired;
    if (core_reset) begin
      skipped <= '0;
      dropped <= '0;
    end else begin
      skipped <= (skipped & ~take_select) | drop_select;
      dropped <= drop_select;
    end
  end

  // Count every drop, one event a cycle
  localparam int BACKLOG_BITS = $clog2(4 * NUM_QUEUES);

  logic [BACKLOG_BITS-1:0]                        drop_backlog;
  logic [BACKLOG_BITS-1:0]                        drop_total;
  logic                                           drop_event;

  always_comb begin
    drop_total = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      drop_total = drop_total + BACKLOG_BITS'(drop_select[q]);
      end
    end

  assign drop_event = drop_backlog != '0 || drop_select != '0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      drop_backlog <= '0;
      window_drop <= 1'b0;
    end else begin
      drop_backlog <= drop_backlog + drop_total - BACKLOG_BITS'(drop_event);
      window_drop <= drop_event;
  end
  end

  // Select the taken head's start and skip flag by the one-hot take register
  logic [7:0]                                     take_start_block;
  logic [7:0]                                     take_start_byte;
  logic                                           take_skip;

  always_comb begin
    take_start_block = '0;
    take_start_byte = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      take_start_block = take_start_block | ({8{take_select[q]}} & start_block[q]);
      take_start_byte = take_start_byte | ({8{take_select[q]}} & start_byte[q]);
    end
  end

  assign take_skip = |(take_select & skipped);

  assign head_skipped = skipped;
  assign head_start_block = start_block;
  assign head_start_byte = start_byte;

  // Queue the takes
  localparam int COMMAND_DEPTH = 5;

  logic [COMMAND_DEPTH-1:0][QUEUE_BITS-1:0]       held_queue;
  logic [COMMAND_DEPTH-1:0]                       held_valid;

  command_fifo #(
    .QUEUE_BITS  (QUEUE_BITS),
    .LENGTH_BITS (SECTION_LENGTH_BITS),
    .DEPTH       (COMMAND_DEPTH)
  ) u_command_fifo (
    .clk              (clk_core),
    .reset            (core_reset),
    .push_valid       (head_take),
    .push_queue       (take_queue),
    .push_length      (take_length),
    .push_start_block (take_start_block),
    .push_start_byte  (take_start_byte),
    .push_skip        (take_skip),
    .take_room        (take_room),
    .out_valid        (cmd_valid),
    .out_queue        (cmd_queue),
    .out_length       (cmd_length),
    .out_start_block  (cmd_start_block),
    .out_start_byte   (cmd_start_byte),
    .out_skip         (cmd_skip),
    .out_ready        (cmd_ready),
    .held_queue       (held_queue),
    .held_valid       (held_valid)
  );

  // Tell the scan whether a take of its queue is in the FIFO or leaves the egress now, as the
  // reorder buffer sees a take only when the FIFO hands it over
  always_comb begin
    scan_taking = head_take && take_queue == scan_queue;
    for (int i = 0; i < COMMAND_DEPTH; i++) begin
      scan_taking = scan_taking || (held_valid[i] && held_queue[i] == scan_queue);
    end
  end

endmodule
