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

  // Section commands to reorder_buffer
  output logic                                   cmd_valid,
  output logic [QUEUE_BITS-1:0]                  cmd_queue,
  output logic [SECTION_LENGTH_BITS-1:0]         cmd_length,
  output logic                                   cmd_discard,
  input  logic                                   cmd_ready,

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
    .queue_space   (queue_space),
    .pop           (pop),
    .take          (take_select),
    .popped        (popped),
    .fill          (fill),
    .fill_deadline (fill_deadline),
    .fill_length   (fill_length),
    .fill_bad      (fill_bad)
  );

  // Queue heads
  logic [NUM_QUEUES-1:0]                          rank_valid;
  logic [NUM_QUEUES-1:0]                          expired;
  logic [NUM_QUEUES-1:0]                          not_urgent;
  logic [NUM_QUEUES-1:0][TIME_BITS-1:0]           remaining;
  logic [NUM_QUEUES-1:0][SECTION_LENGTH_BITS-1:0] length;
  logic [NUM_QUEUES-1:0]                          error;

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
      .take          (take_select[q]),
      .drop          (drop_select[q]),
      .rank_valid    (rank_valid[q]),
      .expired       (expired[q]),
      .not_urgent    (not_urgent[q]),
      .remaining     (remaining[q]),
      .length        (length[q]),
      .error         (error[q])
    );
  end

  // Ranking
  logic                                           winner_valid;
  logic                                           take_room;
  logic                                           discard_room;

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

  // Pick one expired head a cycle
  logic                                           drop_pending;
  logic [NUM_QUEUES-1:0]                          drop_candidate;
  logic [QUEUE_BITS-1:0]                          drop_queue;
  logic [NUM_QUEUES-1:0]                          drop_search;
  logic [NUM_QUEUES-1:0]                          drop_first;
  logic                                           drop_live;
  logic                                           drop_now;
  logic [SECTION_LENGTH_BITS-1:0]                 drop_length;

  // Drop only in qtr phases 0 and 1, away from the pick in phase 2 and the take in phase 3.
  // A dropped head was already unranked in the key register of the cycle before, so the tree
  // never shows it at the next pick, and a take and a drop never meet. Drop no candidate whose
  // queue popped at the last edge, it was found on the old head.
  assign drop_live = drop_pending && !(|(drop_candidate & popped));
  assign drop_now = drop_live && discard_room && !qtr_phase[1];
  assign drop_select = drop_now ? drop_candidate : '0;

  // Search past the present candidate, so that the drop decision stays out of the search.
  // A candidate that is held is found again a cycle later. A queue popped at the last edge
  // already shows its next head's key, so it is searched at once.
  assign drop_search = expired & ~drop_candidate;

  always_comb begin
    drop_first = '0;
    for (int q = NUM_QUEUES - 1; q >= 0; q--) begin
      if (drop_search[q]) begin
        drop_first = '0;
        drop_first[q] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      drop_pending <= 1'b0;
      window_drop <= 1'b0;
    end else begin
      drop_pending <= |drop_search;
      window_drop <= drop_now;
    end
  end

  always_ff @(posedge clk_core) begin
    drop_candidate <= drop_first;
    drop_queue <= '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (drop_first[q]) begin
        drop_queue <= QUEUE_BITS'(q);
      end
    end
  end

  always_comb begin
    drop_length = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      drop_length = drop_length | ({SECTION_LENGTH_BITS{drop_candidate[q]}} & length[q]);
    end
  end

  // Queue the commands, takes ahead of discards of other queues

  command_fifo #(
    .QUEUE_BITS  (QUEUE_BITS),
    .LENGTH_BITS (SECTION_LENGTH_BITS),
    .DEPTH       (4)
  ) u_command_fifo (
    .clk          (clk_core),
    .reset        (core_reset),
    .push_valid   (head_take || drop_now),
    .push_queue   (head_take ? take_queue : drop_queue),
    .push_length  (head_take ? take_length : drop_length),
    .push_discard (!head_take),
    .take_room    (take_room),
    .discard_room (discard_room),
    .out_valid    (cmd_valid),
    .out_queue    (cmd_queue),
    .out_length   (cmd_length),
    .out_discard  (cmd_discard),
    .out_ready    (cmd_ready)
  );

endmodule
