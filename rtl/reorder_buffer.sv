// Reorder buffer

module reorder_buffer
  import deodar_pkg::*;
#(
  parameter int NUM_QUEUES = 16,
  parameter int QUEUE_BITS = $clog2(NUM_QUEUES)
) (
  input  logic                           clk_core,
  input  logic                           core_reset,

  // Admission
  input  logic                           admit_valid,
  input  logic [QUEUE_BITS-1:0]          admit_queue,
  input  logic [SECTION_LENGTH_BITS-1:0] admit_length,
  output logic                           admit_grant,
  output logic [3:0]                     admit_offset,

  // Room for sections not yet granted
  output logic [NUM_QUEUES-1:0]          queue_crowded,
  output logic [9:0]                     room_units,

  // Section write
  input  logic                           write_valid,
  input  logic [WORD_BITS-1:0]           write_data,
  input  logic [4:0]                     write_bytes,
  input  logic                           write_end,
  input  logic                           write_drop,
  output logic                           write_ready,
  output logic                           section_done,
  output logic [7:0]                     section_start_block,
  output logic [7:0]                     section_start_byte,

  // Take commands and drops
  input  logic                           cmd_valid,
  input  logic [QUEUE_BITS-1:0]          cmd_queue,
  input  logic [SECTION_LENGTH_BITS-1:0] cmd_length,
  input  logic [7:0]                     cmd_start_block,
  input  logic [7:0]                     cmd_start_byte,
  input  logic                           cmd_skip,
  output logic                           cmd_ready,
  input  logic [NUM_QUEUES-1:0]          dropped,

  // Queue heads for the idle scan
  input  logic [NUM_QUEUES-1:0]          head_present,
  input  logic [NUM_QUEUES-1:0]          head_skipped,
  input  logic [NUM_QUEUES-1:0][7:0]     head_start_block,
  input  logic [NUM_QUEUES-1:0][7:0]     head_start_byte,
  output logic [QUEUE_BITS-1:0]          scan_held_queue,
  input  logic                           scan_taking,

  // Read stream
  output logic                           rob_word_valid,
  output logic [WORD_BITS-1:0]           rob_word_data,
  output logic                           rob_word_first,
  output logic [3:0]                     rob_word_offset,
  output logic                           rob_word_last,
  input  logic                           rob_word_ready,

  output logic                           reorder_wait_event
);

  localparam int PARTIAL_BITS = WORD_BITS - 8;
  localparam logic [7:0] BLOCK_END = 8'(BLOCK_BYTES);
  localparam int OUTPUT_DEPTH = 4;
  localparam int ENTRIES_PER_QUEUE = DESCRIPTORS / NUM_QUEUES;
  localparam int HELD_BITS = $clog2(ENTRIES_PER_QUEUE + 1);

  // A queue is crowded when it cannot take one more section behind the three tickets that the local
  // ingress may hold ahead of it. The count is a cycle old, which those tickets cover.
  localparam int ROOM_SECTIONS = 4;

  // Per-queue chain state. write_position and chain_valid already include every granted section.
  logic [NUM_QUEUES-1:0]   chain_valid;
  logic [7:0]              write_position [NUM_QUEUES];
  logic [7:0]              tail_block [NUM_QUEUES];
  logic [PARTIAL_BITS-1:0] partial_word [NUM_QUEUES];
  logic [7:0]              head_block [NUM_QUEUES];
  logic [7:0]              read_position [NUM_QUEUES];
  logic [HELD_BITS-1:0]    held_count [NUM_QUEUES];

  // Free list ports
  logic       pop;
  logic       pop_ready;
  logic [7:0] pop_block;
  logic       push_valid;
  logic [7:0] push_first;
  logic [7:0] push_last;
  logic [5:0] push_count;
  logic       link_write_valid;
  logic [7:0] link_write_block;
  logic [7:0] link_write_next;
  logic [7:0] link_read_next;
  logic       link_read_granted;
  logic       link_read_request;
  logic       link_walk_granted;

  // Bank access registers
  logic                     access_valid;
  logic [3:0]               access_bank;
  logic [7:0]               access_row;
  logic                     store_valid;
  logic [3:0]               store_bank;
  logic [7:0]               store_row;
  logic [WORD_BITS-1:0]     store_data;
  logic                     store_blocked;
  logic [WORD_BITS-1:0]     bank_read_data [REORDER_BANKS];

  // Read engine release
  logic       read_release;
  logic [7:0] read_release_block;

  // Release of dropped blocks
  logic                  walk_valid;
  logic                  walk_at_stop;
  logic                  walk_active;
  logic [QUEUE_BITS-1:0] walk_queue;
  logic [7:0]            walk_block;
  logic [7:0]            walk_stop;
  logic                  walk_release;
  logic                  waiting_valid;
  logic [QUEUE_BITS-1:0] waiting_queue;
  logic [7:0]            waiting_block;
  logic [7:0]            waiting_stop;
  logic                  walk_full;
  logic                  walk_needed;
  logic                  start_keep;
  logic [NUM_QUEUES-1:0] owing;

  // Idle chain release and drain
  logic [QUEUE_BITS-1:0] scan_queue;
  logic                  scan_candidate;
  logic [7:0]            scan_block;
  logic                  scan_release;
  logic                  drain_candidate;
  logic                  head_candidate;
  logic [7:0]            scan_tail;
  logic [7:0]            scan_write;
  logic                  drain_start;
  logic                  scan_busy_now;
  logic                  scan_busy_held;
  logic                  scan_read_busy_now;
  logic                  scan_read_busy_held;

  // Admission

  // Size a request from the projected end of its queue, s = start + L, with start = 192 for a queue
  // without a part-filled block. It needs (s - 1) / 192 new blocks and ends at s - 192 * blocks.
  // Up to s = 576 two compares do; longer sections divide as ((s - 1) / 64) * 171 / 512, which is
  // exact below 384, in three more cycles.
  logic                           size_valid;
  logic                           size_ready;
  logic [QUEUE_BITS-1:0]          size_queue;
  logic [7:0]                     size_start;
  logic                           size_chain;
  logic [13:0]                    size_sum;
  logic                           size_room;
  logic [1:0]                     divide_step;
  logic [15:0]                    third_high;
  logic [15:0]                    third_low;
  logic [5:0]                     size_blocks;
  logic [7:0]                     size_end;
  logic [8:0]                     available;
  logic [7:0]                     request_start;
  logic [13:0]                    sum_less_one;
  logic [7:0]                     sixty_fourths;
  logic [15:0]                    third_sum;

  logic                           size_short;
  logic [1:0]                     short_blocks;
  logic [7:0]                     short_end;
  logic [5:0]                     grant_blocks;
  logic [7:0]                     grant_end;
  logic                           block_fit;
  logic                           aborting;
  logic                           next_valid;
  logic [5:0]                     granted_blocks;
  logic [8:0]                     room_blocks;

  assign request_start = chain_valid[admit_queue] ? write_position[admit_queue] : BLOCK_END;
  assign sum_less_one = size_sum - 14'd1;
  assign sixty_fourths = sum_less_one[13:6];
  assign third_sum = third_high + third_low;

  assign size_short = size_sum <= 14'd576;

  always_comb begin
    if (size_sum <= 14'd192) begin
      short_blocks = 2'd0;
      short_end = size_sum[7:0];
    end else if (size_sum <= 14'd384) begin
      short_blocks = 2'd1;
      short_end = 8'(size_sum - 14'd192);
    end else begin
      short_blocks = 2'd2;
      short_end = 8'(size_sum - 14'd384);
    end
  end

  assign grant_blocks = size_short ? {4'd0, short_blocks} : size_blocks;
  assign grant_end = size_short ? short_end : size_end;
  assign block_fit = size_short ? (size_sum <= 14'd192 || available[8:1] != '0 || (available[0] && size_sum <= 14'd384))
                                : ({3'd0, size_blocks} <= available);

  // Grant into a free waiting slot
  assign admit_grant = size_valid && (size_short || size_ready) && block_fit && size_room && admit_valid &&
                       !next_valid && !aborting;
  assign admit_offset = size_start[3:0];

  // Size again after a withdrawn request
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      size_valid <= 1'b0;
    end else begin
      size_valid <= admit_valid && !admit_grant;
    end
  end

  always_ff @(posedge clk_core) begin
    size_room <= held_count[size_valid ? size_queue : admit_queue] != HELD_BITS'(ENTRIES_PER_QUEUE);
    if (!size_valid) begin
      size_queue <= admit_queue;
      size_start <= request_start;
      size_chain <= chain_valid[admit_queue];
      size_sum <= {6'd0, request_start} + {1'b0, admit_length};
      divide_step <= 2'd0;
      size_ready <= 1'b0;
    end else if (!size_short && !size_ready) begin
      divide_step <= divide_step + 2'd1;
      case (divide_step)
        2'd0: begin
          third_high <= {1'b0, sixty_fourths, 7'd0} + {3'd0, sixty_fourths, 5'd0};
          third_low <= {5'd0, sixty_fourths, 3'd0} + {7'd0, sixty_fourths, 1'b0} + {8'd0, sixty_fourths};
        end
        2'd1: begin
          size_blocks <= third_sum[14:9];
        end
        default: begin
          size_end <= 8'(size_sum - ({2'd0, size_blocks, 6'd0} + {1'b0, size_blocks, 7'd0}));
          size_ready <= 1'b1;
        end
      endcase
    end
  end

  // Count descriptor entries from the grant until the take command or the drop. This runs ahead of
  // queue_space, which sees a push only after the section's end.
  logic                  cmd_take;
  logic                  abort_start;
  logic [QUEUE_BITS-1:0] open_queue;

  assign cmd_take = cmd_valid && cmd_ready;

  // Report the room left to the local ingress, free blocks less those granted, in units of 64 bytes
  assign room_blocks = available - {3'd0, granted_blocks};

  always_ff @(posedge clk_core) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      queue_crowded[q] <= core_reset || held_count[q] > HELD_BITS'(ENTRIES_PER_QUEUE - ROOM_SECTIONS);
    end
    room_units <= core_reset ? 10'd0 : 10'({room_blocks, 1'b0}) + 10'(room_blocks);
  end

  // Give a dropped section's entry and untaken blocks back a cycle late, which can only delay a grant
  logic       abort_started;
  logic [5:0] abort_return;

  always_ff @(posedge clk_core) begin
    abort_started <= !core_reset && abort_start;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (core_reset) begin
        held_count[q] <= '0;
      end else begin
        held_count[q] <= held_count[q] + HELD_BITS'(admit_grant && size_queue == QUEUE_BITS'(q))
                                       - HELD_BITS'(cmd_take && cmd_queue == QUEUE_BITS'(q))
                                       - HELD_BITS'(dropped[q])
                                       - HELD_BITS'(abort_started && open_queue == QUEUE_BITS'(q));
      end
    end
  end

  // Write engine

  logic                    open_valid;
  logic [7:0]              open_start;
  logic                    open_start_chain;
  logic                    open_first;
  logic [7:0]              first_block;
  logic                    write_fresh;
  logic [7:0]              write_block;
  logic [7:0]              write_at;
  logic                    write_chain;
  logic [15:0]             merge_mask;
  logic [PARTIAL_BITS-1:0] last_word;
  logic [5:0]              alloc_remaining;
  logic [5:0]              alloc_count;
  logic [7:0]              alloc_first;
  logic [7:0]              spare_block;
  logic                    spare_valid;

  logic [QUEUE_BITS-1:0]   next_queue;
  logic [7:0]              next_start;
  logic                    next_chain;
  logic [5:0]              next_blocks;

  logic                    need_block;
  logic                    write_chain_next;
  logic [7:0]              write_at_next;
  logic                    need_block_next;
  logic                    end_only;
  logic                    store_free;
  logic                    accept;
  logic                    accept_data;
  logic                    accept_end;
  logic                    commit;
  logic                    abort_finish;
  logic                    abort_push;
  logic [7:0]              target_block;
  logic [7:0]              target_start;
  logic [3:0]              target_bank;
  logic [WORD_BITS-1:0]    merged_word;
  logic [7:0]              final_block;
  logic [7:0]              advanced_at;
  logic                    same_as_open;
  logic                    same_as_last;
  logic                    merge_last;
  logic [7:0]              fresh_head;

  logic                    open_from_next;
  logic                    open_from_grant;
  logic                    opening;
  logic                    follow;
  logic [QUEUE_BITS-1:0]   opening_queue;
  logic [7:0]              opening_start;
  logic                    opening_chain;
  logic [5:0]              opening_blocks;
  logic                    pop_for_next;
  logic                    last_valid;
  logic [QUEUE_BITS-1:0]   last_queue;

  // Pending commit, read by an opening section
  logic                    commit_pending;
  logic [QUEUE_BITS-1:0]   commit_queue;
  logic [7:0]              commit_block;
  logic                    commit_fresh;
  logic [7:0]              commit_head;
  logic                    opening_pending;
  logic [7:0]              opening_tail;

  assign end_only = write_end && (write_bytes == 5'd0);
  assign store_free = !store_valid || !store_blocked;
  assign write_ready = open_valid && !aborting && store_free && (!need_block || spare_valid || end_only);
  assign accept = write_valid && write_ready;
  assign accept_data = accept && !end_only;
  assign accept_end = accept && write_end;
  assign commit = accept_end && !write_drop;
  assign abort_start = accept_end && write_drop;

  assign target_block = need_block ? spare_block : write_block;
  assign target_start = need_block ? 8'd0 : write_at;
  assign target_bank = target_start[7:4];

  // Merge the bytes already in the part-filled word, from the last word written when the section
  // continues the writer's queue, else from the queue's table. The table holds any earlier commit
  // of that queue by the first word, which comes a cycle after the section opens.
  always_comb begin
    for (int i = 0; i < WORD_BYTES; i++) begin
      if (i < WORD_BYTES - 1 && merge_mask[i]) begin
        merged_word[8*i +: 8] = merge_last ? last_word[8*i +: 8] : partial_word[open_queue][8*i +: 8];
      end else begin
        merged_word[8*i +: 8] = write_data[8*i +: 8];
      end
    end
  end

  // Work out the state after this word
  assign final_block = accept_data ? target_block : write_block;
  assign advanced_at = target_start + {3'd0, write_bytes};
  assign fresh_head = (alloc_count == 6'd0) ? spare_block : alloc_first;

  // Open the waiting section or a new grant when the writer is free or commits now. The source and
  // its queue compares come from flops, so that the late commit only picks.
  assign open_from_next = next_valid && (!open_valid || commit);
  assign open_from_grant = admit_grant && (!open_valid || commit);
  assign opening = open_from_next || open_from_grant;
  assign opening_queue = next_valid ? next_queue : size_queue;
  assign opening_start = next_valid ? next_start : size_start;
  assign opening_chain = next_valid ? next_chain : size_chain;
  assign opening_blocks = next_valid ? next_blocks - 6'(pop_for_next) : grant_blocks;

  // The writer keeps the committed end of last_queue until it opens another section or the idle
  // release takes that queue's last block.
  assign same_as_open = opening_queue == open_queue;
  assign same_as_last = last_valid && opening_queue == last_queue && opening_chain;
  assign follow = commit ? same_as_open : same_as_last;

  // Keep one reserved block ready, for the waiting section once the open one has its own
  assign pop = pop_ready && !spare_valid && !aborting &&
               ((open_valid && alloc_remaining != 6'd0) || (next_valid && next_blocks != 6'd0));
  assign pop_for_next = pop && !(open_valid && alloc_remaining != 6'd0);

  assign abort_finish = aborting && (alloc_count == 6'd0) && !spare_valid;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      open_valid <= 1'b0;
      next_valid <= 1'b0;
      last_valid <= 1'b0;
      spare_valid <= 1'b0;
      aborting <= 1'b0;
      section_done <= 1'b0;
      store_valid <= 1'b0;
      link_write_valid <= 1'b0;
      reorder_wait_event <= 1'b0;
    end else begin
      section_done <= commit || abort_finish;
      reorder_wait_event <= store_valid && store_blocked;
      link_write_valid <= accept_data && need_block && write_chain;

      // Take a reserved block from the free list
      if (pop) begin
        spare_block <= pop_block;
        spare_valid <= 1'b1;
        if (pop_for_next) begin
          next_blocks <= next_blocks - 6'd1;
        end else begin
          alloc_remaining <= alloc_remaining - 6'd1;
        end
      end

      // Write one word, held while a read has its bank
      need_block <= need_block_next;
      write_at <= write_at_next;
      write_chain <= write_chain_next;
      if (accept_data) begin
        store_valid <= 1'b1;
        store_bank <= target_bank;
        store_row <= target_block;
        write_block <= target_block;
        last_word <= merged_word[PARTIAL_BITS-1:0];
        if (open_first) begin
          first_block <= target_block;
        end
        merge_mask <= '0;
        if (need_block) begin
          spare_valid <= 1'b0;
          alloc_count <= alloc_count + 6'd1;
          if (alloc_count == 6'd0) begin
            alloc_first <= spare_block;
          end
        end
      end else if (store_valid && !store_blocked) begin
        store_valid <= 1'b0;
      end

      // Queue a grant behind the open section
      if (admit_grant && !opening) begin
        next_valid <= 1'b1;
        next_queue <= size_queue;
        next_start <= size_start;
        next_chain <= size_chain;
        next_blocks <= grant_blocks;
      end else if (open_from_next) begin
        next_valid <= 1'b0;
      end

      // Start a section
      if (opening) begin
        open_valid <= 1'b1;
        open_queue <= opening_queue;
        open_start <= opening_start;
        open_start_chain <= opening_chain;
        open_first <= 1'b1;
        write_fresh <= !opening_chain;
        alloc_remaining <= opening_blocks;
        alloc_count <= 6'd0;
        for (int i = 0; i < WORD_BYTES; i++) begin
          merge_mask[i] <= 4'(i) < opening_start[3:0];
        end
        merge_last <= follow;
        if (!follow) begin
          write_block <= opening_tail;
        end
      end else if (commit) begin
        open_valid <= 1'b0;
      end
      if (!opening && accept_data) begin
        open_first <= 1'b0;
      end
      if (opening || abort_start || (scan_release && scan_held_queue == last_queue)) begin
        last_valid <= 1'b0;
      end else if (commit) begin
        last_valid <= 1'b1;
        last_queue <= open_queue;
      end

      // Return a dropped section's run, then the spare
      if (abort_start) begin
        aborting <= 1'b1;
      end
      if (abort_push) begin
        if (alloc_count != 6'd0) begin
          alloc_count <= 6'd0;
        end else begin
          spare_valid <= 1'b0;
        end
      end
      if (abort_finish) begin
        aborting <= 1'b0;
        open_valid <= 1'b0;
      end
    end
  end

  // Work out the next position and need_block for each candidate before the pick
  always_comb begin
    write_at_next = accept_data ? advanced_at : write_at;
    write_chain_next = write_chain || accept_data;
    need_block_next = accept_data ? (advanced_at == BLOCK_END) : need_block;
    if (opening && !follow) begin
      write_at_next = opening_start;
      write_chain_next = opening_chain;
      need_block_next = !opening_chain || (opening_start == BLOCK_END);
    end
  end

  // Reload the store data unless a read holds it, so that only the flag waits for the accept
  always_ff @(posedge clk_core) begin
    if (!(store_valid && store_blocked)) begin
      store_data <= merged_word;
    end
  end

  // Chain the spare a cycle later, as no read needs that link sooner
  always_ff @(posedge clk_core) begin
    link_write_block <= write_block;
    link_write_next <= spare_block;
  end

  // Commit the section to its queue a cycle later, to keep the wide table enables off the accept.
  // last_word still holds the section's last word then, as a later word lands only at that cycle's end.
  // The section's start goes out with section_done for its descriptor. Its first byte is in the block
  // of its first data word.
  assign opening_pending = commit_pending && commit_queue == opening_queue;
  assign opening_tail = opening_pending ? commit_block : tail_block[opening_queue];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= commit;
    end
    commit_queue <= open_queue;
    commit_block <= final_block;
    commit_fresh <= write_fresh;
    commit_head <= fresh_head;
    section_start_block <= open_first ? target_block : first_block;
    section_start_byte <= (open_start_chain && open_start != BLOCK_END) ? open_start : 8'd0;
  end

  always_ff @(posedge clk_core) begin
    if (commit_pending) begin
      tail_block[commit_queue] <= commit_block;
      partial_word[commit_queue] <= last_word;
    end
  end

  // Count free blocks less those granted and not yet taken. A grant is subtracted a cycle late, which
  // is safe as no grant follows one in the next cycle. A drop returns what it has not taken, and a
  // block taken in the drop's own cycle comes back later as the spare.
  always_ff @(posedge clk_core) begin
    abort_return <= alloc_remaining - 6'(pop && !pop_for_next);
    if (core_reset) begin
      available <= 9'(REORDER_BLOCKS);
      granted_blocks <= '0;
    end else begin
      granted_blocks <= admit_grant ? grant_blocks : 6'd0;
      available <= available - {3'd0, granted_blocks}
                             + (push_valid ? {3'd0, push_count} : 9'd0)
                             + (abort_started ? {3'd0, abort_return} : 9'd0);
    end
  end

  // Read engine

  // Running take
  logic                           run_valid;
  logic                           run_keep;
  logic [QUEUE_BITS-1:0]          run_queue;
  logic [7:0]                     run_block;
  logic                           run_at_end;
  logic [3:0]                     run_bank;
  logic [3:0]                     run_offset;
  logic                           run_first;
  logic [13:0]                    run_rest;
  logic                           run_final;
  logic [7:0]                     run_final_end;
  logic [7:0]                     link_next;
  logic                           link_valid;

  logic [2:0]                     outstanding;
  logic [2:0]                     outstanding_next;
  logic                           credit;
  logic                           output_pop;

  logic                           send_issue;
  logic [7:0]                     issue_row;
  logic [3:0]                     issue_bank;
  logic                           run_ending;
  logic [7:0]                     end_block;
  logic [7:0]                     end_position;
  logic                           forward;
  logic                           walk_take;
  logic                           take_owing;
  logic                           take_skip;
  logic                           passed_valid;
  logic [7:0]                     passed_block;

  logic [7:0]                     from_block;
  logic [3:0]                     start_bank;
  logic [13:0]                    start_rest;
  logic                           start_final;
  logic [7:0]                     start_final_end;

  // Take the next command once the running take issues its last word, in the take's own cycle when the
  // engine is idle
  assign cmd_ready = !run_valid || run_ending;

  // Issue a word while the output queue has credit. At a block end the word comes from the linked
  // block, and the read leaves the old one.
  assign issue_row = run_at_end ? link_next : run_block;
  assign issue_bank = run_at_end ? 4'd0 : run_bank;
  assign send_issue = run_valid && credit && (!run_at_end || link_valid);

  assign run_ending = send_issue && run_final;
  assign end_block = issue_row;
  assign end_position = run_final_end;

  // Release the block that a run leaves, or the one that the last take of a queue ended on at its
  // last byte. The second is known only when the next take starts in the following block, and it
  // goes a cycle later, when the new run cannot be at a block end. A run that keeps its blocks
  // gives none back.
  assign read_release = (send_issue && run_at_end && !run_keep) || passed_valid;
  assign read_release_block = passed_valid ? passed_block : run_block;

  // Start every take at the section start of its command, which never lies at a block end. The queue's
  // read position is fetched beside it for the walker, from the running take when it is of the same queue
  // and gives its blocks back. A take that keeps its blocks leaves the stored position in place.
  assign forward = run_valid && run_queue == cmd_queue && !run_keep;
  assign from_block = forward ? end_block : head_block[cmd_queue];
  assign start_bank = cmd_start_byte[7:4];
  assign start_rest = {10'd0, cmd_start_byte[3:0]} + {1'b0, cmd_length};
  assign start_final = cmd_length <= SECTION_LENGTH_BITS'(5'd16 - {1'b0, cmd_start_byte[3:0]});
  assign start_final_end = {start_bank, 4'd0} + start_rest[7:0];

  // Hand the blocks from the read position up to the start of a take behind dropped sections to the
  // walker. A take whose walk finds the walker and its waiting register both busy keeps its blocks
  // instead, starts at once and leaves the queue's read position where it was, and the queue owes
  // a walk. A later take of an owing queue hands the walk from that position up to its own start,
  // which covers the kept blocks, as soon as it finds the walker or the waiting register free, and
  // keeps its blocks in turn only while both are busy.
  assign take_owing = owing[cmd_queue];
  assign take_skip = cmd_skip || take_owing;
  assign walk_full = walk_active && waiting_valid;
  assign walk_needed = from_block != cmd_start_block;
  assign start_keep = take_skip && walk_needed && walk_full;
  assign walk_take = cmd_take && take_skip && walk_needed && !start_keep;

  // Ask for the link of the running block until it is read, ahead of the free list's fetch
  assign link_read_request = run_valid && !link_valid;

  // Hold the link while the free list or the walker has the port, as it stays good while the block stays
  always_ff @(posedge clk_core) begin
    if (link_read_granted) begin
      link_next <= link_read_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      passed_valid <= 1'b0;
    end else begin
      passed_valid <= cmd_take && !take_skip && from_block != cmd_start_block;
    end
    passed_block <= from_block;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      run_valid <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      link_valid <= link_valid || link_read_granted;

      // Step the running take, and keep its link when the next take starts in the same block
      if (cmd_take) begin
        run_valid <= 1'b1;
        run_keep <= start_keep;
        run_queue <= cmd_queue;
        run_first <= 1'b1;
        run_block <= cmd_start_block;
        run_at_end <= 1'b0;
        run_bank <= start_bank;
        run_offset <= cmd_start_byte[3:0];
        run_rest <= start_rest;
        run_final <= start_final;
        run_final_end <= start_final_end;
        link_valid <= run_valid && cmd_start_block == run_block && (link_valid || link_read_granted);
      end else if (run_ending) begin
        run_valid <= 1'b0;
      end else if (send_issue) begin
        run_block <= issue_row;
        run_first <= 1'b0;
        run_at_end <= issue_bank == 4'(REORDER_BANKS - 1);
        run_bank <= issue_bank + 4'd1;
        run_rest <= run_rest - 14'd16;
        run_final <= run_rest <= 14'd32;
        run_final_end <= (issue_bank == 4'(REORDER_BANKS - 1)) ? 8'(run_rest - 14'd16)
                                                                : {issue_bank, 4'd0} + run_rest[7:0];
        if (run_at_end) begin
          link_valid <= 1'b0;
        end
      end
    end
  end

  // Store where the take stopped, or the write end of a drained queue
  always_ff @(posedge clk_core) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (commit_pending && commit_fresh && commit_queue == QUEUE_BITS'(q)) begin
        head_block[q] <= commit_head;
        read_position[q] <= 8'd0;
      end else if (run_ending && !run_keep && run_queue == QUEUE_BITS'(q)) begin
        head_block[q] <= end_block;
        read_position[q] <= end_position;
      end else if (drain_start && scan_held_queue == QUEUE_BITS'(q)) begin
        head_block[q] <= scan_tail;
        read_position[q] <= scan_write;
      end
    end
  end

  // Walker of dropped blocks

  // Give back the blocks that dropped sections leave behind, one a cycle beside the send, from the
  // queue's read position up to the block where the next take or the present head starts, or up to
  // the write end's block of a drained queue. The read has passed every byte of those blocks, and the write has left them.
  // The walker reads each link on the port left free by the send and the free list's fetch, and it
  // gives its block back in a cycle without a read release. A take's walk that meets a busy walker
  // waits in a register of its own.
  //
  // The link that is read is not compared with the stop in its own cycle, because it comes last
  // out of the link table. The walker loads it and finds the stop in the next cycle from its own
  // registers. In that cycle it still asks for the port, which it then gives back unused, and it
  // is free for the next walk.
  assign walk_at_stop = walk_block == walk_stop;
  assign walk_active = walk_valid && !walk_at_stop;
  assign walk_release = link_walk_granted && !read_release && !walk_at_stop;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      waiting_valid <= 1'b0;
    end else if (walk_take && walk_active) begin
      waiting_valid <= from_block != cmd_start_block;
      waiting_queue <= cmd_queue;
      waiting_block <= from_block;
      waiting_stop <= cmd_start_block;
    end else if (!walk_active && !walk_take) begin
      waiting_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      walk_valid <= 1'b0;
    end else if (walk_take && !walk_active) begin
      walk_valid <= from_block != cmd_start_block;
      walk_queue <= cmd_queue;
      walk_block <= from_block;
      walk_stop <= cmd_start_block;
    end else if (!walk_active && waiting_valid) begin
      walk_valid <= 1'b1;
      walk_queue <= waiting_queue;
      walk_block <= waiting_block;
      walk_stop <= waiting_stop;
    end else if (drain_start) begin
      walk_valid <= scan_block != scan_tail;
      walk_queue <= scan_held_queue;
      walk_block <= scan_block;
      walk_stop <= scan_tail;
    end else if (walk_valid && walk_at_stop) begin
      walk_valid <= 1'b0;
    end else if (walk_release) begin
      walk_block <= link_read_next;
    end
  end

  // Mark a queue whose take kept its blocks until a later take hands its walk or the scan walks it
  always_ff @(posedge clk_core) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (core_reset) begin
        owing[q] <= 1'b0;
      end else if (cmd_take && cmd_queue == QUEUE_BITS'(q)) begin
        owing[q] <= start_keep;
      end else if (drain_start && scan_held_queue == QUEUE_BITS'(q)) begin
        owing[q] <= 1'b0;
      end
    end
  end

  // Read pipeline
  logic                    access_first;
  logic                    access_last;
  logic [3:0]              access_offset;
  logic                    data_valid;
  logic [REORDER_BANKS-1:0] data_select;
  logic                    data_first;
  logic                    data_last;
  logic [3:0]              data_offset;
  logic [WORD_BITS-1:0]    data_word;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      access_valid <= send_issue;
      data_valid <= access_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    access_bank <= issue_bank;
    access_row <= issue_row;
    access_first <= run_first;
    access_last <= run_final;
    access_offset <= run_first ? run_offset : 4'd0;
    for (int bank = 0; bank < REORDER_BANKS; bank++) begin
      data_select[bank] <= access_bank == 4'(bank);
    end
    data_first <= access_first;
    data_last <= access_last;
    data_offset <= access_offset;
  end

  always_comb begin
    data_word = '0;
    for (int bank = 0; bank < REORDER_BANKS; bank++) begin
      data_word = data_word | ({WORD_BITS{data_select[bank]}} & bank_read_data[bank]);
    end
  end

  // Queue words for the egress, whose ready may fall at any time. A word read into an empty queue
  // is offered in its read cycle, and it stays in slot 0 if the egress does not take it.
  logic [WORD_BITS+5:0] output_slot [OUTPUT_DEPTH];
  logic [2:0]           output_count;
  logic                 output_empty;
  logic [WORD_BITS+5:0] output_in;
  logic [WORD_BITS+5:0] output_above [OUTPUT_DEPTH];

  assign output_in = {data_first, data_last, data_offset, data_word};
  assign output_empty = output_count == 3'd0;
  assign output_pop = rob_word_valid && rob_word_ready;
  assign rob_word_valid = !output_empty || data_valid;
  assign {rob_word_first, rob_word_last, rob_word_offset, rob_word_data} = output_empty ? output_in : output_slot[0];
  assign outstanding_next = outstanding + {2'd0, send_issue} - {2'd0, output_pop};

  always_comb begin
    for (int i = 0; i < OUTPUT_DEPTH - 1; i++) begin
      output_above[i] = output_slot[i+1];
    end
    output_above[OUTPUT_DEPTH-1] = output_in;
  end

  // Shift toward slot 0 on a pop, and fill the first free slot
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      if (output_pop) begin
        if (3'(i + 1) < output_count) begin
          output_slot[i] <= output_above[i];
        end else if (data_valid && 3'(i + 1) == output_count) begin
          output_slot[i] <= output_in;
        end
      end else if (data_valid && 3'(i) == output_count) begin
        output_slot[i] <= output_in;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      output_count <= '0;
      outstanding <= '0;
      credit <= 1'b1;
    end else begin
      output_count <= output_count + {2'd0, data_valid} - {2'd0, output_pop};
      outstanding <= outstanding_next;
      credit <= outstanding_next < 3'(OUTPUT_DEPTH);
    end
  end

  // Idle chain release

  // Give back the last block of a queue that is drained and unused, so that an idle buffer
  // holds no blocks.

  function automatic logic queue_busy(input logic [QUEUE_BITS-1:0] queue);
    return (admit_valid && admit_queue == queue) || (size_valid && size_queue == queue) ||
           (open_valid && open_queue == queue) || (next_valid && next_queue == queue) ||
           (run_valid && run_queue == queue) ||
           (commit_pending && commit_queue == queue) || (walk_active && walk_queue == queue) ||
           (waiting_valid && waiting_queue == queue);
  endfunction

  function automatic logic read_busy(input logic [QUEUE_BITS-1:0] queue);
    return (run_valid && run_queue == queue) ||
           (commit_pending && commit_queue == queue);
  endfunction

  assign scan_busy_now = queue_busy(scan_queue);
  assign scan_busy_held = queue_busy(scan_held_queue);
  assign scan_read_busy_now = read_busy(scan_queue);
  assign scan_read_busy_held = read_busy(scan_held_queue) || scan_taking;
  assign scan_release = scan_candidate && !scan_busy_held && !read_release && !walk_release;

  // Walk a queue with dropped or kept blocks ahead of its present head up to the head's start, so
  // that they come back without waiting for its take. A queue that holds no section but whose read
  // stops short of its write, which happens only when its last sections were dropped or kept, is
  // drained instead: its read moves to the write end, and the walker gives back the blocks before
  // the last one. Neither moves the read of a queue with a take not yet finished, counting the
  // takes in the command FIFO. A write of the queue touches only the last block and those after it,
  // so neither waits for the write.
  assign drain_start = (drain_candidate || head_candidate) && !scan_read_busy_held && !walk_active &&
                       !waiting_valid && !walk_take;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      scan_queue <= '0;
      scan_candidate <= 1'b0;
      drain_candidate <= 1'b0;
      head_candidate <= 1'b0;
    end else begin
      scan_queue <= (scan_queue == QUEUE_BITS'(NUM_QUEUES - 1)) ? '0 : scan_queue + 1'b1;
      scan_held_queue <= scan_queue;
      scan_block <= head_block[scan_queue];
      scan_tail <= head_present[scan_queue] ? head_start_block[scan_queue] : tail_block[scan_queue];
      scan_write <= head_present[scan_queue] ? head_start_byte[scan_queue] : write_position[scan_queue];
      scan_candidate <= chain_valid[scan_queue] && !scan_busy_now &&
                        (tail_block[scan_queue] == head_block[scan_queue]) &&
                        (write_position[scan_queue] == read_position[scan_queue]);
      drain_candidate <= chain_valid[scan_queue] && !scan_read_busy_now && held_count[scan_queue] == '0 &&
                         !((tail_block[scan_queue] == head_block[scan_queue]) &&
                           (write_position[scan_queue] == read_position[scan_queue]));
      head_candidate <= chain_valid[scan_queue] && !scan_read_busy_now && head_present[scan_queue] &&
                        (owing[scan_queue] ||
                         (head_skipped[scan_queue] && head_block[scan_queue] != head_start_block[scan_queue]));
    end
  end

  // Update the projected write state
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      chain_valid <= '0;
    end else begin
      if (scan_release) begin
        chain_valid[scan_held_queue] <= 1'b0;
      end
      if (admit_grant) begin
        chain_valid[size_queue] <= 1'b1;
      end
      if (abort_start) begin
        chain_valid[open_queue] <= open_start_chain;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (admit_grant) begin
      write_position[size_queue] <= grant_end;
    end
    if (abort_start) begin
      write_position[open_queue] <= open_start;
    end
  end

  // Free list

  // Release read blocks first, then dropped blocks, then idle chains, then aborted sections
  assign abort_push = aborting && !read_release && !walk_release && !scan_release &&
                      (alloc_count != 6'd0 || spare_valid);

  // Hold each release for a cycle to keep the read step off the free-list counters. The free count
  // then lags by a cycle, which only delays an admission.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= read_release || walk_release || scan_release || abort_push;
    end
  end

  always_ff @(posedge clk_core) begin
    push_first <= read_release_block;
    push_last <= read_release_block;
    push_count <= 6'd1;
    if (!read_release && walk_release) begin
      push_first <= walk_block;
      push_last <= walk_block;
    end else if (!read_release && scan_release) begin
      push_first <= scan_block;
      push_last <= scan_block;
    end else if (!read_release && alloc_count != 6'd0) begin
      push_first <= alloc_first;
      push_last <= write_block;
      push_count <= alloc_count;
    end else if (!read_release) begin
      push_first <= spare_block;
      push_last <= spare_block;
    end
  end

  block_free_list u_free_list (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .pop              (pop),
    .pop_ready        (pop_ready),
    .pop_block        (pop_block),
    .push_valid       (push_valid),
    .push_first       (push_first),
    .push_last        (push_last),
    .push_count       (push_count),
    .link_write_valid (link_write_valid),
    .link_write_block (link_write_block),
    .link_write_next  (link_write_next),
    .link_read_block  (run_block),
    .link_read_request (link_read_request),
    .link_read_next   (link_read_next),
    .link_read_granted (link_read_granted),
    .link_walk_block  (walk_block),
    .link_walk_request (walk_valid),
    .link_walk_granted (link_walk_granted)
  );

  // Banks

  // Find a read on the store register's bank a cycle ahead, so that write_ready starts at a flop
  logic       store_valid_next;
  logic [3:0] store_bank_next;

  assign store_valid_next = accept_data || (store_valid && store_blocked);
  assign store_bank_next = accept_data ? target_bank : store_bank;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      store_blocked <= 1'b0;
    end else begin
      store_blocked <= send_issue && store_valid_next && (issue_bank == store_bank_next);
    end
  end

  for (genvar bank = 0; bank < REORDER_BANKS; bank++) begin : g_bank
    logic read_here;
    logic write_here;
    logic chip_enable;
    logic [7:0] address;

    assign read_here = access_valid && (access_bank == 4'(bank));
    assign write_here = store_valid && (store_bank == 4'(bank)) && !read_here;
    assign chip_enable = read_here || write_here;
    assign address = read_here ? access_row : store_row;

    sram_256x128 u_bank (
      .clk          (clk_core),
      .chip_enable  (chip_enable),
      .write_enable (write_here),
      .address      (address),
      .write_data   (store_data),
      .read_data    (bank_read_data[bank])
    );
  end

endmodule
