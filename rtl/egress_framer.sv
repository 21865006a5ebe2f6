// North egress framer and merge

module egress_framer
  import deodar_pkg::*;
#(
  parameter int NUM_QUEUES = 16,
  localparam int QUEUE_BITS = $clog2(NUM_QUEUES)
) (
  input  logic                                 clk_core,
  input  logic                                 clk_qtr,
  input  logic [1:0]                           qtr_phase,
  input  logic                                 core_reset,
  input  logic                                 core_reset_next,
  input  logic                                 qtr_reset,

  input  logic                                 head_valid,
  input  logic                                 head_urgent,
  input  logic [QUEUE_BITS-1:0]                head_queue,
  input  logic [SECTION_LENGTH_BITS-1:0]       head_length,
  input  logic                                 head_error,
  output logic                                 head_take,
  output logic [QUEUE_BITS-1:0]                take_queue,
  output logic [NUM_QUEUES-1:0]                take_select,
  output logic [SECTION_LENGTH_BITS-1:0]       take_length,

  input  logic                                 rob_word_valid,
  input  logic [WORD_BITS-1:0]                 rob_word_data,
  input  logic                                 rob_word_first,
  input  logic [3:0]                           rob_word_offset,
  input  logic                                 rob_word_last,
  output logic                                 rob_word_ready,

  input  logic [47:0]                          dst_mac,
  input  logic [47:0]                          src_mac,
  input  logic [NUM_QUEUES-1:0][15:0]          stream_eaxc,

  input  logic                                 bypass_frame_start,
  input  logic [8:0]                           bypass_readable_pointer,
  input  logic                                 record_valid,
  input  logic [7:0]                           record_end_row,
  input  logic [5:0]                           record_last_byte,
  input  logic                                 record_user,
  output logic                                 record_pop,
  output logic [BYPASS_BANKS-1:0]              bank_read_enable,
  output logic [BYPASS_BANKS-1:0][7:0]         bank_read_row,
  input  logic [BYPASS_BANKS-1:0][WORD_BITS-1:0] bank_read_data,
  output logic                                 row_release,

  output logic [MAC_BEAT_BITS-1:0]             north_tx_tdata,
  output logic [MAC_BEAT_BYTES-1:0]            north_tx_tkeep,
  output logic                                 north_tx_tlast,
  output logic                                 north_tx_tuser,
  output logic                                 north_tx_tvalid,
  input  logic                                 north_tx_tready,

  output logic [EVENT_COUNTERS-1:0]            event_pulse
);

  localparam int ENTRIES = 3;

  logic flush;
  logic [3:0] phase;
  logic reset_seen;
  logic core_reset_held;

  // Picked frames, entry 0 is the one being issued
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_local;
  logic [ENTRIES-1:0] entry_known;
  logic [ENTRIES-1:0] entry_first;
  logic [ENTRIES-1:0][7:0] entry_remaining;
  logic [ENTRIES-1:0][8:0] entry_row;
  logic [ENTRIES-1:0][5:0] entry_last_byte;
  logic [ENTRIES-1:0] entry_user;
  logic [ENTRIES-1:0][SECTION_LENGTH_BITS-1:0] entry_length;
  logic [ENTRIES-1:0][15:0] entry_eaxc;
  logic [ENTRIES-1:0][7:0] entry_sequence;

  logic [ENTRIES-1:0] next_valid;
  logic [ENTRIES-1:0] next_local;
  logic [ENTRIES-1:0] next_known;
  logic [ENTRIES-1:0] next_first;
  logic [ENTRIES-1:0][7:0] next_remaining;
  logic [ENTRIES-1:0][8:0] next_row;
  logic [ENTRIES-1:0][5:0] next_last_byte;
  logic [ENTRIES-1:0] next_user;
  logic [ENTRIES-1:0][SECTION_LENGTH_BITS-1:0] next_length;
  logic [ENTRIES-1:0][15:0] next_eaxc;
  logic [ENTRIES-1:0][7:0] next_sequence;

  // Pick, then the take one cycle later
  logic [3:0] beats_ahead;
  logic pick_enable;
  logic head_shown;
  logic bypass_ready;
  logic pick_local;
  logic pick_bypass;
  logic local_picked;
  logic bypass_picked;
  logic [QUEUE_BITS-1:0] picked_queue;
  logic [7:0] picked_beats;
  logic [5:0] picked_last_byte;
  logic picked_error;
  logic [SECTION_LENGTH_BITS-1:0] picked_length;
  logic [15:0] picked_eaxc;
  logic [7:0] picked_sequence;
  logic take_local;
  logic take_bypass;
  logic [7:0] bypass_pending;
  logic [8:0] bypass_next_start;
  logic [NUM_QUEUES-1:0][7:0] sequence_table;
  logic taken_local;
  logic [QUEUE_BITS-1:0] taken_queue;
  logic [7:0] taken_sequence;
  logic [13:0] take_end_byte;
  logic [7:0] take_beats;
  logic [ENTRIES-1:0] fill_open;
  logic [ENTRIES-1:0] fill_select;
  logic fill_any;
  logic [8:0] fill_row;
  logic [8:0] record_start;
  logic [7:0] record_beats;
  logic record_wraps;
  logic [8:0] record_next_start;
  logic [1:0] push_index;

  // Issue
  logic issue_now;
  logic issue_last_now;
  logic issue_valid;
  logic issue_local;
  logic issue_first;
  logic issue_last;
  logic [7:0] issue_row;
  logic [5:0] issue_last_byte;
  logic issue_user;
  logic [SECTION_LENGTH_BITS-1:0] issue_length;
  logic [15:0] issue_eaxc;
  logic [7:0] issue_sequence;

  // Word zero holding register and gearbox slots
  logic [WORD_BITS-1:0] lead_word;
  logic lead_full;
  logic lead_local;
  logic lead_last;
  logic [7:0] lead_row;
  logic [5:0] lead_last_byte;
  logic lead_user;
  logic lead_load;

  logic [BYPASS_BANKS-1:0][WORD_BITS-1:0] slot;
  logic [2:0] slot_count;
  logic slot_local;
  logic slot_last;
  logic [7:0] slot_row;
  logic [5:0] slot_last_byte;
  logic slot_user;
  logic slots_full;
  logic slots_empty;
  logic slot_start;
  logic slots_taken;
  logic frame_sent;
  logic frame_sent_local;

  // Local words
  logic word_request;
  logic frame_begin;
  logic word_available;
  logic [WORD_BITS-1:0] word_data;
  logic draining;
  logic section_end;
  logic word_one_local;
  logic word_one_ok;
  logic word_two_ok;
  logic word_three_ok;

  // Reset accounting
  logic [7:0] sections_open;
  logic [7:0] sections_more;
  logic [7:0] sections_fewer;
  logic [7:0] unsent_more;
  logic [7:0] unsent_fewer;
  logic [7:0] local_unsent;
  logic [7:0] drop_pending;
  logic flush_start;
  logic local_sent_event;
  logic bypass_sent_event;

  assign flush = qtr_reset;
  assign flush_start = qtr_reset & ~reset_seen;

  for (genvar p = 0; p < 4; p++) begin : g_phase
    assign phase[p] = qtr_phase == 2'(p);
  end

  // Copy the core reset for clk_qtr logic, held across each clk_qtr edge. In zero-delay
  // simulation a clk_qtr register sees a clk_core register that changes at its own
  // edge with the new value, while the silicon takes the old one. The copy loads the
  // input of the synchronizer's output flop, so it equals core_reset in qtr_phase 3
  // and a reset that rises at the start of that phase still reaches the next clk_qtr edge.
  always_ff @(posedge clk_core) begin
    if (!phase[3]) begin
      core_reset_held <= core_reset_next;
    end
  end

  // Count the beats still to issue before the next pick starts
  always_comb begin
    beats_ahead = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i]) begin
        if (!entry_known[i] || entry_remaining[i] >= 8'd3) begin
          beats_ahead = beats_ahead + 4'd3;
        end else begin
          beats_ahead = beats_ahead + 4'(entry_remaining[i]);
        end
      end
    end
  end

  // Keep a cut-through frame behind an urgent head that waits for command room. head_valid is low
  // while the room is short, but the tree zeroes head_length only when it shows no winner, and every
  // queued section has at least one byte.
  assign head_shown = |head_length;

  // Pick the next frame early enough to hide the reorder buffer latency, once per clk_qtr
  // cycle in qtr phase 2. The take then lands in phase 3, clear of the issue in phase 1, and
  // the next head of a taken queue reaches the tree output exactly at the next pick.
  // Judge urgency from the head's key alone, which saw the same time as its window close, so
  // that a step of the time never shows a head as urgent before the tree has unranked it.
  assign pick_enable = (beats_ahead <= 4'd2) & phase[2] & ~flush & ~draining & ~core_reset;
  assign bypass_ready = bypass_pending != 8'd0;
  assign pick_local = pick_enable & head_valid & (head_urgent | ~bypass_ready);
  assign pick_bypass = pick_enable & bypass_ready & ~(head_shown & head_urgent);

  assign take_end_byte = 14'(head_length) + 14'd21;
  assign take_beats = 8'(take_end_byte >> 6) + 8'd1;

  // Register the pick and the fields of the head shown with it
  always_ff @(posedge clk_core) begin
    if (core_reset || flush) begin
      local_picked <= 1'b0;
      bypass_picked <= 1'b0;
      take_select <= '0;
    end else begin
      local_picked <= pick_local;
      bypass_picked <= pick_bypass;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        take_select[q] <= pick_local && head_queue == QUEUE_BITS'(q);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    picked_queue <= head_queue;
    picked_beats <= take_beats;
    picked_last_byte <= take_end_byte[5:0];
    picked_error <= head_error;
    picked_length <= head_length;
    picked_eaxc <= stream_eaxc[head_queue];
    picked_sequence <= sequence_table[head_queue];
  end

  // Take the picked head whatever the tree shows now. The scheduler drops no head in the
  // pick and take phases and keeps command room for the take. The take needs no reset gate:
  // the clk_qtr reset moves only at the phase-0 edge, so it was low at the pick, and the core
  // reset clears every register that a take writes.
  assign head_take = local_picked;
  assign take_queue = picked_queue;
  assign take_length = picked_length;
  assign take_local = head_take;
  assign take_bypass = bypass_picked;

  // Issue from entry 0 once its row is readable
  assign issue_now = phase[1] & entry_valid[0] & ~issue_valid & ~lead_full & ~flush
                   & (entry_local[0] | (entry_row[0] != bypass_readable_pointer));
  assign issue_last_now = entry_known[0] & (entry_remaining[0] == 8'd1);

  // Complete a bypass entry whose frame end was not yet stored when it was picked.
  // Only the last entry can be open, since it blocks the pick. Fills and takes wait
  // out qtr phase 1, which belongs to the issue.
  always_comb begin
    fill_row = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      fill_open[i] = entry_valid[i] & ~entry_local[i] & ~entry_known[i];
      fill_select[i] = fill_open[i] & record_valid & ~phase[1];
      if (fill_open[i]) begin
        fill_row = entry_row[i];
      end
    end
  end

  assign fill_any = |fill_select;
  assign record_pop = fill_any | (take_bypass & record_valid);

  // Size a bypass frame from its start row and the stored end row. The next frame
  // starts after the end row, in the other half of the row space if the frame wraps.
  assign record_start = (|fill_open) ? fill_row : bypass_next_start;
  assign record_beats = record_end_row - record_start[7:0] + 8'd1;
  assign record_wraps = (record_end_row < record_start[7:0]) | (&record_end_row);
  assign record_next_start = {record_start[8] ^ record_wraps, record_end_row + 8'd1};

  // Find the entry that a take fills
  always_comb begin
    push_index = 2'(ENTRIES - 1);
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        push_index = 2'(i);
      end
    end
  end

  // Update the pick queue, issuing in qtr phase 1 and filling in the other phases
  always_comb begin
    next_valid = entry_valid;
    next_local = entry_local;
    next_known = entry_known;
    next_first = entry_first;
    next_remaining = entry_remaining;
    next_row = entry_row;
    next_last_byte = entry_last_byte;
    next_user = entry_user;
    next_length = entry_length;
    next_eaxc = entry_eaxc;
    next_sequence = entry_sequence;

    if (issue_now && issue_last_now) begin
      for (int i = 0; i < ENTRIES - 1; i++) begin
        next_valid[i] = entry_valid[i+1];
        next_local[i] = entry_local[i+1];
        next_known[i] = entry_known[i+1];
        next_first[i] = entry_first[i+1];
        next_remaining[i] = entry_remaining[i+1];
        next_row[i] = entry_row[i+1];
        next_last_byte[i] = entry_last_byte[i+1];
        next_user[i] = entry_user[i+1];
        next_length[i] = entry_length[i+1];
        next_eaxc[i] = entry_eaxc[i+1];
        next_sequence[i] = entry_sequence[i+1];
      end
      next_valid[ENTRIES-1] = 1'b0;
    end else if (issue_now) begin
      next_remaining[0] = entry_remaining[0] - 8'd1;
      next_row[0] = entry_row[0] + 9'd1;
      next_first[0] = 1'b0;
    end

    for (int i = 0; i < ENTRIES; i++) begin
      if (fill_select[i]) begin
        next_known[i] = 1'b1;
        next_remaining[i] = record_beats;
        next_last_byte[i] = record_last_byte;
        next_user[i] = record_user;
      end
    end

    // Write the free entry after every pick, since only its valid bit waits for the take
    if (local_picked || bypass_picked) begin
      next_local[push_index] = local_picked;
      next_known[push_index] = local_picked | record_valid;
      next_first[push_index] = 1'b1;
      next_remaining[push_index] = local_picked ? picked_beats : record_beats;
      next_row[push_index] = bypass_next_start;
      next_last_byte[push_index] = local_picked ? picked_last_byte : record_last_byte;
      next_user[push_index] = local_picked ? picked_error : record_user;
      next_length[push_index] = picked_length;
      next_eaxc[push_index] = picked_eaxc;
      next_sequence[push_index] = picked_sequence;
    end

    if (take_local || take_bypass) begin
      next_valid[push_index] = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset || flush) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
    entry_local <= next_local;
    entry_known <= next_known;
    entry_first <= next_first;
    entry_remaining <= next_remaining;
    entry_row <= next_row;
    entry_last_byte <= next_last_byte;
    entry_user <= next_user;
    entry_length <= next_length;
    entry_eaxc <= next_eaxc;
    entry_sequence <= next_sequence;
  end

  // Track bypass frames and sequence IDs
  always_ff @(posedge clk_core) begin
    if (core_reset || flush) begin
      bypass_pending <= '0;
      bypass_next_start <= '0;
    end else begin
      bypass_pending <= bypass_pending + 8'(bypass_frame_start) - 8'(take_bypass);
      if (record_pop) begin
        bypass_next_start <= record_next_start;
      end
    end
  end

  // Count the sequence one cycle after the take. The scheduler shows no head of that
  // queue again before the count has moved.
  always_ff @(posedge clk_core) begin
    taken_local <= take_local;
    taken_queue <= picked_queue;
    taken_sequence <= picked_sequence + 8'd1;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      sequence_table <= '0;
    end else if (taken_local) begin
      sequence_table[taken_queue] <= taken_sequence;
    end
  end

  // Hold the issued beat until word zero is loaded
  always_ff @(posedge clk_core) begin
    if (core_reset || flush) begin
      issue_valid <= 1'b0;
    end else if (issue_now) begin
      issue_valid <= 1'b1;
    end else if (lead_load) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue_now) begin
      issue_local <= entry_local[0];
      issue_first <= entry_first[0];
      issue_last <= issue_last_now;
      issue_row <= entry_row[0][7:0];
      issue_last_byte <= entry_last_byte[0];
      issue_user <= entry_user[0];
      issue_length <= entry_length[0];
      issue_eaxc <= entry_eaxc[0];
      issue_sequence <= entry_sequence[0];
    end
  end

  // Request local words in their fixed phases
  assign slots_full = slot_count == 3'd4;
  assign slots_empty = (slot_count == 3'd0) | (slots_full & slots_taken);
  assign slot_start = phase[0] & slots_empty & lead_full & ~flush;
  assign word_one_local = slot_start ? lead_local : slot_local;

  always_comb begin
    word_request = 1'b0;
    frame_begin = 1'b0;
    if (phase[3]) begin
      word_request = issue_valid & issue_local & (slots_empty | slots_full);
      frame_begin = issue_first;
    end else if (phase[0]) begin
      word_request = (slot_start & lead_local) | (slot_count == 3'd1);
    end else if (phase[1]) begin
      word_request = (slot_count == 3'd2) & slot_local;
    end else begin
      word_request = (slot_count == 3'd3) & slot_local;
    end
    word_request = word_request & ~flush;
  end

  assign lead_load = phase[3] & issue_valid & ~flush & (~issue_local | (word_available & (slots_empty | slots_full)));
  assign word_one_ok = ~word_one_local | word_available;
  assign word_two_ok = ~slot_local | word_available;
  assign word_three_ok = ~slot_local | word_available;

  // Load word zero at the clk_qtr edge
  always_ff @(posedge clk_core) begin
    if (lead_load) begin
      lead_word <= issue_local ? word_data : bank_read_data[0];
      lead_local <= issue_local;
      lead_last <= issue_last;
      lead_row <= issue_row;
      lead_last_byte <= issue_last_byte;
      lead_user <= issue_user;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset || flush) begin
      lead_full <= 1'b0;
    end else if (lead_load) begin
      lead_full <= 1'b1;
    end else if (slot_start) begin
      lead_full <= 1'b0;
    end
  end

  // Fill the gearbox slots, words 0 and 1 in phase 0, then 2 and 3
  // Clear the slots off the clk_qtr edge, since north_output_register reads slots_full
  always_ff @(posedge clk_core) begin
    if ((core_reset || flush) && !phase[3]) begin
      slot_count <= '0;
    end else if (phase[0]) begin
      if (slot_start) begin
        slot_count <= word_one_ok ? 3'd2 : 3'd1;
      end else if (slots_full && slots_taken) begin
        slot_count <= 3'd0;
      end else if (slot_count == 3'd1 && word_available) begin
        slot_count <= 3'd2;
      end
    end else if (phase[1]) begin
      if (slot_count == 3'd2 && word_two_ok) begin
        slot_count <= 3'd3;
      end
    end else if (phase[2]) begin
      if (slot_count == 3'd3 && word_three_ok) begin
        slot_count <= 3'd4;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (slot_start) begin
      slot[0] <= lead_word;
      slot_local <= lead_local;
      slot_last <= lead_last;
      slot_row <= lead_row;
      slot_last_byte <= lead_last_byte;
      slot_user <= lead_user;
    end
    if (phase[0] && (slot_start || slot_count == 3'd1)) begin
      slot[1] <= word_one_local ? word_data : bank_read_data[1];
    end
    if (phase[1] && slot_count == 3'd2) begin
      slot[2] <= slot_local ? word_data : bank_read_data[2];
    end
    if (phase[2] && slot_count == 3'd3) begin
      slot[3] <= slot_local ? word_data : bank_read_data[3];
    end
  end

  // Read bank k of a bypass beat in qtr phase k + 2
  always_comb begin
    bank_read_enable[0] = phase[2] & issue_valid & ~issue_local;
    bank_read_row[0] = issue_row;
    bank_read_enable[1] = phase[3] & (slots_empty | slots_full)
                        & (lead_full ? ~lead_local : (issue_valid & ~issue_local));
    bank_read_row[1] = lead_full ? lead_row : issue_row;
    bank_read_enable[2] = slot_start & ~lead_local;
    bank_read_row[2] = lead_row;
    bank_read_enable[3] = phase[1] & (slot_count == 3'd2) & ~slot_local;
    bank_read_row[3] = slot_row;
    bank_read_enable = bank_read_enable & {BYPASS_BANKS{~flush}};
  end

  assign row_release = phase[2] & (slot_count == 3'd3) & ~slot_local & ~flush;

  // Local section words
  section_aligner u_section_aligner (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .flush           (flush),
    .rob_word_valid  (rob_word_valid),
    .rob_word_data   (rob_word_data),
    .rob_word_first  (rob_word_first),
    .rob_word_offset (rob_word_offset),
    .rob_word_last   (rob_word_last),
    .rob_word_ready  (rob_word_ready),
    .dst_mac         (dst_mac),
    .src_mac         (src_mac),
    .word_request    (word_request),
    .frame_begin     (frame_begin),
    .frame_length    (issue_length),
    .frame_eaxc      (issue_eaxc),
    .frame_sequence  (issue_sequence),
    .word_available  (word_available),
    .word_data       (word_data),
    .drain_load      (flush_start),
    .drain_sections  (sections_open),
    .draining        (draining),
    .section_end     (section_end)
  );

  // North output register on clk_qtr
  north_output_register u_north_output_register (
    .clk_qtr          (clk_qtr),
    .core_reset       (core_reset_held),
    .qtr_reset        (qtr_reset),
    .slot_data        (slot),
    .slots_full       (slots_full),
    .slot_last        (slot_last),
    .slot_last_byte   (slot_last_byte),
    .slot_user        (slot_user),
    .slot_local       (slot_local),
    .north_tx_tdata   (north_tx_tdata),
    .north_tx_tkeep   (north_tx_tkeep),
    .north_tx_tlast   (north_tx_tlast),
    .north_tx_tuser   (north_tx_tuser),
    .north_tx_tvalid  (north_tx_tvalid),
    .north_tx_tready  (north_tx_tready),
    .slots_taken      (slots_taken),
    .frame_sent       (frame_sent),
    .frame_sent_local (frame_sent_local)
  );

  // Account for sections lost to a clk_qtr reset
  assign local_sent_event = phase[0] & frame_sent & frame_sent_local;
  assign bypass_sent_event = phase[0] & frame_sent & ~frame_sent_local;

  // Form both neighbours of the open count ahead of the late section end. No section
  // ends while the clk_qtr reset holds the requests, so the drain count is the open count.
  assign sections_more = sections_open + 8'd1;
  assign sections_fewer = sections_open - 8'd1;
  assign unsent_more = local_unsent + 8'd1;
  assign unsent_fewer = local_unsent - 8'd1;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      reset_seen <= 1'b0;
      sections_open <= '0;
      local_unsent <= '0;
      drop_pending <= '0;
    end else begin
      reset_seen <= qtr_reset;
      if (flush_start) begin
        sections_open <= '0;
        local_unsent <= '0;
        drop_pending <= local_unsent - 8'(local_sent_event);
      end else begin
        if (take_local && !section_end) begin
          sections_open <= sections_more;
        end else if (section_end && !take_local) begin
          sections_open <= sections_fewer;
        end
        if (take_local && !local_sent_event) begin
          local_unsent <= unsent_more;
        end else if (local_sent_event && !take_local) begin
          local_unsent <= unsent_fewer;
        end
        if (drop_pending != 8'd0) begin
          drop_pending <= drop_pending - 8'd1;
        end
      end
    end
  end

  // Report events
  always_ff @(posedge clk_core) begin
    event_pulse <= '0;
    if (!core_reset) begin
      event_pulse[COUNT_NORTH_BYPASS_SENT] <= bypass_sent_event;
      event_pulse[COUNT_LOCAL_SENT] <= local_sent_event;
      event_pulse[COUNT_LOCAL_RESET_DROP] <= drop_pending != 8'd0;
    end
  end

endmodule
