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

  // Section write
  input  logic                           write_valid,
  input  logic [WORD_BITS-1:0]           write_data,
  input  logic [4:0]                     write_bytes,
  input  logic                           write_end,
  input  logic                           write_drop,
  output logic                           write_ready,
  output logic                           section_done,

  // Commands
  input  logic                           cmd_valid,
  input  logic [QUEUE_BITS-1:0]          cmd_queue,
  input  logic [SECTION_LENGTH_BITS-1:0] cmd_length,
  input  logic                           cmd_discard,
  output logic                           cmd_ready,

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

  // Per-queue chain state
  logic [NUM_QUEUES-1:0]   chain_valid;
  logic [7:0]              tail_block [NUM_QUEUES];
  logic [7:0]              write_position [NUM_QUEUES];
  logic [7:0]              head_block [NUM_QUEUES];
  logic [7:0]              read_position [NUM_QUEUES];
  logic [PARTIAL_BITS-1:0] partial_word [NUM_QUEUES];

  // Free list ports
  logic       pop;
  logic [7:0] pop_block;
  logic       push_valid;
  logic [7:0] push_first;
  logic [7:0] push_last;
  logic [5:0] push_count;
  logic       link_write_valid;
  logic [7:0] link_write_block;
  logic [7:0] link_write_next;
  logic [7:0] link_read_next;
  logic [8:0] free_blocks;

  // Bank ports
  logic [REORDER_BANKS-1:0] bank_enable;
  logic [REORDER_BANKS-1:0] bank_write;
  logic [7:0]               bank_address [REORDER_BANKS];
  logic [WORD_BITS-1:0]     bank_write_data;
  logic [WORD_BITS-1:0]     bank_read_data [REORDER_BANKS];

  // Read issue, shared with the write side for bank conflicts
  logic       read_issue;
  logic [3:0] read_bank;
  logic [7:0] read_row;
  logic       read_release;
  logic [7:0] read_release_block;

  // Admission

  typedef enum logic [2:0] {
    ADMIT_IDLE,
    ADMIT_FETCH,
    ADMIT_SIZE,
    ADMIT_DIVIDE,
    ADMIT_SUM,
    ADMIT_CHECK
  } admit_state_t;

  admit_state_t admit_state;

  logic [QUEUE_BITS-1:0]          request_queue;
  logic [SECTION_LENGTH_BITS-1:0] request_length;
  logic                           section_open;
  logic [QUEUE_BITS-1:0]          open_queue;
  logic                           fetch_chain;
  logic [7:0]                     fetch_position;
  logic [7:0]                     fetch_tail;
  logic [PARTIAL_BITS-1:0]        fetch_partial;
  logic                           size_fresh;
  logic [3:0]                     size_offset;
  logic [5:0]                     blocks_needed;
  logic [7:0]                     size_sixty_fourths;
  logic [13:0]                    size_sum;
  logic [15:0]                    third_high;
  logic [15:0]                    third_low;
  logic [15:0]                    third_sum;
  logic [5:0]                     third_quotient;
  logic                           fetch_in_tail;
  logic                           commit;
  logic                           abort_finish;

  assign fetch_in_tail = fetch_chain && (fetch_position != BLOCK_END);

  // Divide the last byte's offset by 192 as (offset / 64) * 171 / 512, which is exact below 384.
  // The product is split over two cycles, and a fresh first block is added in as 512.
  assign size_sum = (fetch_in_tail ? {6'd0, fetch_position} : 14'd0) + {1'b0, request_length} - 14'd1;
  assign third_sum = third_high + third_low;
  assign third_quotient = third_sum[14:9];

  // Size a request while the previous section is still written, unless both use one queue.
  // The grant waits for that section to close, so the free count holds no reservation.
  assign admit_grant = admit_state == ADMIT_CHECK && admit_valid && !section_open &&
                       ({3'd0, blocks_needed} <= free_blocks);
  assign admit_offset = size_offset;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      section_open <= 1'b0;
    end else if (admit_grant) begin
      section_open <= 1'b1;
      open_queue <= request_queue;
    end else if (commit || abort_finish) begin
      section_open <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      admit_state <= ADMIT_IDLE;
    end else begin
      case (admit_state)
        ADMIT_IDLE: begin
          if (admit_valid && !(section_open && admit_queue == open_queue)) begin
            request_queue <= admit_queue;
            request_length <= admit_length;
            admit_state <= ADMIT_FETCH;
          end
        end

        ADMIT_FETCH: begin
          fetch_chain <= chain_valid[request_queue];
          fetch_position <= write_position[request_queue];
          fetch_tail <= tail_block[request_queue];
          fetch_partial <= partial_word[request_queue];
          admit_state <= admit_valid ? ADMIT_SIZE : ADMIT_IDLE;
        end

        ADMIT_SIZE: begin
          size_fresh <= !fetch_in_tail;
          size_offset <= fetch_in_tail ? fetch_position[3:0] : 4'd0;
          size_sixty_fourths <= size_sum[13:6];
          admit_state <= admit_valid ? ADMIT_DIVIDE : ADMIT_IDLE;
        end

        ADMIT_DIVIDE: begin
          third_high <= {1'b0, size_sixty_fourths, 7'd0} + {3'd0, size_sixty_fourths, 5'd0};
          third_low <= {5'd0, size_sixty_fourths, 3'd0} + {7'd0, size_sixty_fourths, 1'b0} +
                       {8'd0, size_sixty_fourths} + {6'd0, size_fresh, 9'd0};
          admit_state <= admit_valid ? ADMIT_SUM : ADMIT_IDLE;
        end

        ADMIT_SUM: begin
          blocks_needed <= third_quotient;
          admit_state <= admit_valid ? ADMIT_CHECK : ADMIT_IDLE;
        end

        ADMIT_CHECK: begin
          if (!admit_valid) begin
            admit_state <= ADMIT_IDLE;
          end else if (admit_grant) begin
            admit_state <= ADMIT_IDLE;
          end
        end

        default: begin
          admit_state <= ADMIT_IDLE;
        end
      endcase
    end
  end

  // Write engine

  logic [7:0]              write_block;
  logic [7:0]              write_at;
  logic                    write_chain;
  logic                    write_fresh;
  logic [15:0]             merge_mask;
  logic [PARTIAL_BITS-1:0] merge_word;
  logic [5:0]              alloc_remaining;
  logic [5:0]              alloc_count;
  logic [7:0]              alloc_first;
  logic [7:0]              spare_block;
  logic                    spare_valid;
  logic [PARTIAL_BITS-1:0] last_word;
  logic                    aborting;

  logic                    skid_valid;
  logic [WORD_BITS-1:0]    skid_data;
  logic [3:0]              skid_bank;
  logic [7:0]              skid_row;

  logic                    need_block;
  logic                    accept_word;
  logic                    accept_end;
  logic [7:0]              target_block;
  logic [3:0]              target_bank;
  logic [7:0]              target_start;
  logic [WORD_BITS-1:0]    merged_word;
  logic                    direct_conflict;
  logic                    skid_conflict;
  logic                    direct_write;
  logic                    skid_write;
  logic                    abort_push;

  assign need_block = !write_chain || (write_at == BLOCK_END);
  assign write_ready = section_open && !aborting && !skid_valid && (write_end || !need_block || spare_valid);
  assign accept_word = write_valid && write_ready && !write_end;
  assign accept_end = write_valid && write_ready && write_end;

  assign target_block = need_block ? spare_block : write_block;
  assign target_start = need_block ? 8'd0 : write_at;
  assign target_bank = target_start[7:4];

  // Merge the bytes already in the queue's part-filled word
  always_comb begin
    for (int i = 0; i < WORD_BYTES; i++) begin
      if (i < WORD_BYTES - 1 && merge_mask[i]) begin
        merged_word[8*i +: 8] = merge_word[8*i +: 8];
      end else begin
        merged_word[8*i +: 8] = write_data[8*i +: 8];
      end
    end
  end

  // Reads win a bank, so a write that meets one waits in the skid register
  assign direct_conflict = read_issue && (read_bank == target_bank);
  assign skid_conflict = read_issue && (read_bank == skid_bank);
  assign direct_write = accept_word && !direct_conflict;
  assign skid_write = skid_valid && !skid_conflict;

  assign pop = section_open && !aborting && !spare_valid && (alloc_remaining != 6'd0);
  assign link_write_valid = accept_word && need_block && write_chain;
  assign link_write_block = write_block;
  assign link_write_next = spare_block;

  assign commit = accept_end && !write_drop;
  assign abort_finish = aborting && (alloc_count == 6'd0) && !spare_valid;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      skid_valid <= 1'b0;
      spare_valid <= 1'b0;
      aborting <= 1'b0;
      section_done <= 1'b0;
      reorder_wait_event <= 1'b0;
    end else begin
      section_done <= commit || abort_finish;
      reorder_wait_event <= (accept_word && direct_conflict) || (skid_valid && skid_conflict);

      // Load the section start at the grant
      if (admit_grant) begin
        write_block <= fetch_tail;
        write_at <= fetch_position;
        write_chain <= fetch_chain;
        write_fresh <= !fetch_chain;
        merge_word <= fetch_partial;
        for (int i = 0; i < WORD_BYTES; i++) begin
          merge_mask[i] <= 4'(i) < size_offset;
        end
        alloc_remaining <= blocks_needed;
        alloc_count <= 6'd0;
      end

      // Take the next reserved block from the free list
      if (pop) begin
        spare_block <= pop_block;
        spare_valid <= 1'b1;
        alloc_remaining <= alloc_remaining - 6'd1;
      end

      // Advance the write position
      if (accept_word) begin
        if (need_block) begin
          write_block <= spare_block;
          write_chain <= 1'b1;
          spare_valid <= 1'b0;
          alloc_count <= alloc_count + 6'd1;
          if (alloc_count == 6'd0) begin
            alloc_first <= spare_block;
          end
        end
        write_at <= target_start + {3'd0, write_bytes};
        last_word <= merged_word[PARTIAL_BITS-1:0];
        merge_mask <= '0;
      end

      // Hold a word that lost its bank to a read
      if (accept_word && direct_conflict) begin
        skid_valid <= 1'b1;
        skid_data <= merged_word;
        skid_bank <= target_bank;
        skid_row <= target_block;
      end else if (skid_write) begin
        skid_valid <= 1'b0;
      end

      // Return the blocks of a dropped section
      if (accept_end && write_drop) begin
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
      end
    end
  end

  // Commit the section to its queue
  always_ff @(posedge clk_core) begin
    if (commit) begin
      tail_block[open_queue] <= write_block;
      write_position[open_queue] <= write_at;
      partial_word[open_queue] <= last_word;
    end
  end

  // Read engine

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_FETCH,
    READ_RUN,
    READ_END
  } read_state_t;

  read_state_t read_state;

  logic [QUEUE_BITS-1:0]          read_queue;
  logic [SECTION_LENGTH_BITS-1:0] read_remaining;
  logic                           read_discard;
  logic [7:0]                     read_block;
  logic [7:0]                     read_at;
  logic                           read_first;
  logic [7:0]                     link_next;
  logic                           link_valid;
  logic [7:0]                     end_position;
  logic                           read_end;
  logic [2:0]                     outstanding;
  logic                           output_pop;

  logic                           at_block_end;
  logic                           credit_next;
  logic [2:0]                     outstanding_next;
  logic [4:0]                     word_left;
  logic [7:0]                     block_left;
  logic                           word_final;
  logic [SECTION_LENGTH_BITS-1:0] fetch_remaining_limit;
  logic                           block_final;
  logic                           word_crossing;
  logic                           credit;
  logic                           step_cross;

  assign cmd_ready = read_state == READ_IDLE;
  assign read_end = read_state == READ_END;
  assign outstanding_next = outstanding + {2'd0, read_issue} - {2'd0, output_pop};
  assign credit_next = outstanding_next < 3'(OUTPUT_DEPTH);

  assign word_left = 5'd16 - {1'b0, read_at[3:0]};
  assign fetch_remaining_limit = SECTION_LENGTH_BITS'(5'd16 - {1'b0, read_position[read_queue][3:0]});
  assign block_left = BLOCK_END - read_at;
  assign word_crossing = !word_final && (read_at[7:4] == 4'(REORDER_BANKS - 1));

  assign read_issue = read_state == READ_RUN && !read_discard && !at_block_end && credit && (!word_crossing || link_valid);
  assign read_bank = read_at[7:4];
  assign read_row = read_block;

  // Leave a block once the read has passed its last byte and the chain continues
  assign step_cross = read_state == READ_RUN && link_valid &&
                      (at_block_end || (read_discard && !block_final) || (read_issue && word_crossing));
  assign read_release = step_cross;
  assign read_release_block = read_block;

  always_ff @(posedge clk_core) begin
    link_next <= link_read_next;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_state <= READ_IDLE;
      link_valid <= 1'b0;
    end else begin
      link_valid <= read_state == READ_RUN && !step_cross;
      case (read_state)
        READ_IDLE: begin
          if (cmd_valid) begin
            read_queue <= cmd_queue;
            read_remaining <= cmd_length;
            read_discard <= cmd_discard;
            read_state <= READ_FETCH;
          end
        end

        READ_FETCH: begin
          read_block <= head_block[read_queue];
          read_at <= read_position[read_queue];
          at_block_end <= read_position[read_queue] == BLOCK_END;
          word_final <= read_remaining <= fetch_remaining_limit;
          block_final <= read_remaining <= SECTION_LENGTH_BITS'(BLOCK_END - read_position[read_queue]);
          read_first <= 1'b1;
          read_state <= READ_RUN;
        end

        READ_RUN: begin
          if (step_cross) begin
            read_block <= link_next;
          end
          if (at_block_end) begin
            if (link_valid) begin
              read_at <= 8'd0;
              at_block_end <= 1'b0;
              word_final <= read_remaining <= SECTION_LENGTH_BITS'(WORD_BYTES);
              block_final <= read_remaining <= SECTION_LENGTH_BITS'(BLOCK_BYTES);
            end
          end else if (read_discard) begin
            if (block_final) begin
              end_position <= read_at + read_remaining[7:0];
              read_state <= READ_END;
            end else if (link_valid) begin
              read_remaining <= read_remaining - SECTION_LENGTH_BITS'(block_left);
              block_final <= read_remaining <= SECTION_LENGTH_BITS'(block_left) + SECTION_LENGTH_BITS'(BLOCK_BYTES);
              read_at <= 8'd0;
            end
          end else if (read_issue) begin
            read_first <= 1'b0;
            if (word_final) begin
              end_position <= read_at + read_remaining[7:0];
              read_state <= READ_END;
            end else begin
              read_remaining <= read_remaining - SECTION_LENGTH_BITS'(word_left);
              word_final <= read_remaining <= SECTION_LENGTH_BITS'(word_left) + SECTION_LENGTH_BITS'(WORD_BYTES);
              read_at <= word_crossing ? 8'd0 : {read_at[7:4] + 4'd1, 4'd0};
            end
          end
        end

        READ_END: begin
          read_state <= READ_IDLE;
        end

        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // Set the read start of a new chain, or store where the last command stopped
  always_ff @(posedge clk_core) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (commit && write_fresh && open_queue == QUEUE_BITS'(q)) begin
        head_block[q] <= alloc_first;
        read_position[q] <= 8'd0;
      end else if (read_end && read_queue == QUEUE_BITS'(q)) begin
        head_block[q] <= read_block;
        read_position[q] <= end_position;
      end
    end
  end

  // Read pipeline: bank access, pair register, output queue
  logic       issue_valid;
  logic [3:0] issue_bank;
  logic       issue_first;
  logic       issue_last;
  logic [3:0] issue_offset;
  logic       pair_valid;
  logic [2:0] pair_select;
  logic       pair_first;
  logic       pair_last;
  logic [3:0] pair_offset;
  logic [WORD_BITS-1:0] pair_data [REORDER_BANKS / 2];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      issue_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      issue_valid <= read_issue;
      pair_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    issue_bank <= read_bank;
    issue_first <= read_first;
    issue_last <= word_final;
    issue_offset <= read_at[3:0];
    pair_select <= issue_bank[3:1];
    pair_first <= issue_first;
    pair_last <= issue_last;
    pair_offset <= issue_offset;
  end

  // Register each bank pair beside its macros
  for (genvar pair = 0; pair < REORDER_BANKS / 2; pair++) begin : g_pair
    always_ff @(posedge clk_core) begin
      if (issue_valid && issue_bank[3:1] == 3'(pair)) begin
        pair_data[pair] <= issue_bank[0] ? bank_read_data[2*pair+1] : bank_read_data[2*pair];
      end
    end
  end

  // Queue words for the egress, whose ready may fall at any time
  logic [WORD_BITS+5:0] output_slot [OUTPUT_DEPTH];
  logic [2:0]           output_count;
  logic [WORD_BITS+5:0] output_in;

  assign output_in = {pair_first, pair_last, pair_offset, pair_data[pair_select]};
  assign output_pop = rob_word_valid && rob_word_ready;
  assign rob_word_valid = output_count != 3'd0;
  assign {rob_word_first, rob_word_last, rob_word_offset, rob_word_data} = output_slot[0];

  logic [WORD_BITS+5:0] output_above [OUTPUT_DEPTH];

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
        end else if (pair_valid && 3'(i + 1) == output_count) begin
          output_slot[i] <= output_in;
        end
      end else if (pair_valid && 3'(i) == output_count) begin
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
      output_count <= output_count + {2'd0, pair_valid} - {2'd0, output_pop};
      outstanding <= outstanding_next;
      credit <= credit_next;
    end
  end

  // Idle chain release

  // A queue whose read has caught up with its write, and that neither engine is using,
  // gives back its last block so that an idle buffer holds no blocks.
  logic [QUEUE_BITS-1:0] scan_queue;
  logic [QUEUE_BITS-1:0] scan_held_queue;
  logic                  scan_candidate;
  logic [7:0]            scan_block;
  logic                  scan_release;
  logic                  scan_busy_now;
  logic                  scan_busy_held;

  assign scan_busy_now = (admit_state != ADMIT_IDLE && request_queue == scan_queue) ||
                         (section_open && open_queue == scan_queue) ||
                         (read_state != READ_IDLE && read_queue == scan_queue);
  assign scan_busy_held = (admit_state != ADMIT_IDLE && request_queue == scan_held_queue) ||
                          (section_open && open_queue == scan_held_queue) ||
                          (read_state != READ_IDLE && read_queue == scan_held_queue);
  assign scan_release = scan_candidate && !scan_busy_held && !read_release;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      scan_queue <= '0;
      scan_candidate <= 1'b0;
    end else begin
      scan_queue <= (scan_queue == QUEUE_BITS'(NUM_QUEUES - 1)) ? '0 : scan_queue + 1'b1;
      scan_held_queue <= scan_queue;
      scan_block <= head_block[scan_queue];
      scan_candidate <= chain_valid[scan_queue] && !scan_busy_now &&
                        (tail_block[scan_queue] == head_block[scan_queue]) &&
                        (write_position[scan_queue] == read_position[scan_queue]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      chain_valid <= '0;
    end else begin
      if (scan_release) begin
        chain_valid[scan_held_queue] <= 1'b0;
      end
      if (commit) begin
        chain_valid[open_queue] <= 1'b1;
      end
    end
  end

  // Free list

  // Releases from the read side come first, then idle chains, then dropped sections
  assign abort_push = aborting && !read_release && !scan_release && (alloc_count != 6'd0 || spare_valid);

  // Hold each release for a cycle to keep the read step off the free-list counters.
  // The free count then lags by a cycle, which only delays an admission.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= read_release || scan_release || abort_push;
    end
  end

  always_ff @(posedge clk_core) begin
    push_first <= read_release_block;
    push_last <= read_release_block;
    push_count <= 6'd1;
    if (!read_release && scan_release) begin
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
    .pop_block        (pop_block),
    .push_valid       (push_valid),
    .push_first       (push_first),
    .push_last        (push_last),
    .push_count       (push_count),
    .link_write_valid (link_write_valid),
    .link_write_block (link_write_block),
    .link_write_next  (link_write_next),
    .link_read_block  (read_block),
    .link_read_next   (link_read_next),
    .free_blocks      (free_blocks)
  );

  // Banks

  logic [3:0] bank_write_select;
  logic [7:0] bank_write_row;
  logic       bank_write_active;

  assign bank_write_active = direct_write || skid_write;
  assign bank_write_select = skid_valid ? skid_bank : target_bank;
  assign bank_write_row = skid_valid ? skid_row : target_block;
  assign bank_write_data = skid_valid ? skid_data : merged_word;

  for (genvar bank = 0; bank < REORDER_BANKS; bank++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = bank_write_active && (bank_write_select == 4'(bank));
    assign read_here = read_issue && (read_bank == 4'(bank));
    assign bank_enable[bank] = write_here || read_here;
    assign bank_write[bank] = write_here;
    assign bank_address[bank] = write_here ? bank_write_row : read_row;

    sram_256x128 u_bank (
      .clk          (clk_core),
      .chip_enable  (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   (bank_write_data),
      .read_data    (bank_read_data[bank])
    );
  end

endmodule
