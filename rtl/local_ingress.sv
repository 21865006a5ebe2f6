// Local section ingress

module local_ingress
  import deodar_pkg::*;
#(
  parameter int NUM_QUEUES = 16,
  parameter int QUEUE_BITS = $clog2(NUM_QUEUES)
) (
  input  logic                                 clk_core,
  input  logic                                 clk_half,
  input  logic                                 core_reset,
  input  logic                                 half_reset,

  // Local port
  input  logic [LOCAL_BEAT_BITS-1:0]           local_tdata,
  input  logic [LOCAL_BEAT_BYTES-1:0]          local_tkeep,
  input  logic                                 local_tlast,
  input  logic                                 local_tuser,
  input  logic                                 local_tvalid,
  output logic                                 local_tready,

  // Configuration
  input  logic                                 local_enable,
  input  logic [NUM_QUEUES-1:0]                stream_valid,
  input  logic [NUM_QUEUES-1:0][15:0]          stream_eaxc,
  input  logic [NUM_QUEUES-1:0][TIME_BITS-1:0] stream_window_offset,

  // Descriptor push
  input  logic [NUM_QUEUES-1:0]                queue_space,
  output logic                                 desc_push_valid,
  output logic [QUEUE_BITS-1:0]                desc_push_queue,
  output logic [TIME_BITS-1:0]                 desc_push_deadline,
  output logic [SECTION_LENGTH_BITS-1:0]       desc_push_length,
  output logic                                 desc_push_bad,

  // Reorder buffer admission
  output logic                                 admit_valid,
  output logic [QUEUE_BITS-1:0]                admit_queue,
  output logic [SECTION_LENGTH_BITS-1:0]       admit_length,
  input  logic                                 admit_grant,
  input  logic [3:0]                           admit_offset,

  // Reorder buffer write
  output logic                                 write_valid,
  output logic [WORD_BITS-1:0]                 write_data,
  output logic [4:0]                           write_bytes,
  output logic                                 write_end,
  output logic                                 write_drop,
  input  logic                                 write_ready,
  input  logic                                 section_done,

  // Events
  output logic                                 accepted_event,
  output logic                                 rejected_event,
  output logic                                 reset_drop_event,
  output logic                                 error_event
);

  localparam int COUNT_BITS = 14;
  localparam logic [COUNT_BITS-1:0] COUNT_LIMIT = COUNT_BITS'(16383 - 16);
  localparam logic [2:0] SETTLE_CYCLES = 3'd3;

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_LOOKUP,
    STATE_WAIT,
    STATE_STREAM,
    STATE_DRAIN,
    STATE_DISCARD,
    STATE_END
  } ingress_state_t;

  ingress_state_t state;

  // Beat buffer and gear-down
  logic                 word_valid;
  logic [WORD_BITS-1:0] word_data;
  logic [4:0]           word_bytes;
  logic                 word_first;
  logic                 word_last;
  logic                 word_user;
  logic                 word_cut;
  logic                 word_ready;

  local_beat_buffer u_beat_buffer (
    .clk_half     (clk_half),
    .clk_core     (clk_core),
    .half_reset   (half_reset),
    .core_reset   (core_reset),
    .port_open    (local_enable),
    .local_tdata  (local_tdata),
    .local_tkeep  (local_tkeep),
    .local_tlast  (local_tlast),
    .local_tuser  (local_tuser),
    .local_tvalid (local_tvalid),
    .local_tready (local_tready),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_bytes   (word_bytes),
    .word_first   (word_first),
    .word_last    (word_last),
    .word_user    (word_user),
    .word_cut     (word_cut),
    .word_ready   (word_ready)
  );

  // Header fields, big endian
  logic [15:0]            header_eaxc;
  logic [TIME_BITS-1:0]   header_time;
  logic [SECTION_LENGTH_BITS-1:0] header_length;
  logic                   header_length_ok;
  logic [COUNT_BITS-1:0]  expected_bytes;

  always_ff @(posedge clk_core) begin
    if (state == STATE_HEADER && word_valid && word_first) begin
      header_eaxc <= {word_data[7:0], word_data[15:8]};
      header_time <= {word_data[23:16], word_data[31:24], word_data[39:32]};
      header_length <= {word_data[44:40], word_data[55:48]};
      header_length_ok <= (word_data[47:45] == 3'b000) && ({word_data[44:40], word_data[55:48]} != 13'd0);
      expected_bytes <= COUNT_BITS'({word_data[44:40], word_data[55:48]}) + COUNT_BITS'(LOCAL_HEADER_BYTES);
    end
  end

  // Match the stream table
  logic [NUM_QUEUES-1:0] stream_match;

  always_ff @(posedge clk_core) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      stream_match[q] <= stream_valid[q] && (stream_eaxc[q] == header_eaxc);
    end
  end

  // Pick the lowest matching queue
  logic [QUEUE_BITS-1:0] lowest_queue;
  logic [QUEUE_BITS-1:0] lookup_queue;
  logic                  lookup_found;

  always_comb begin
    lowest_queue = '0;
    for (int q = NUM_QUEUES - 1; q >= 0; q--) begin
      if (stream_match[q]) begin
        lowest_queue = QUEUE_BITS'(q);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    lookup_queue <= lowest_queue;
    lookup_found <= |stream_match;
  end

  // Read the window offset
  logic [TIME_BITS-1:0] lookup_window;

  always_ff @(posedge clk_core) begin
    lookup_window <= stream_window_offset[lookup_queue];
  end

  // Sample queue space
  logic [NUM_QUEUES-1:0] space_sample;

  always_ff @(posedge clk_core) begin
    space_sample <= queue_space;
  end

  // Section registers
  logic [1:0]                     lookup_step;
  logic [QUEUE_BITS-1:0]          section_queue;
  logic [TIME_BITS-1:0]           section_deadline;
  logic                           deadline_ready;
  logic [COUNT_BITS-1:0]          input_bytes;
  logic                           input_ended;
  logic                           input_user;
  logic                           drop_section;

  // Rotation and length
  logic [3:0]                     start_offset;
  logic [3:0]                     rotate;
  logic                           output_first;
  logic [SECTION_LENGTH_BITS-1:0] remaining;
  logic [WORD_BITS-1:0]           held_word;

  // Descriptor waiting for its section to be written
  logic                           section_busy;
  logic                           section_commit;
  logic [QUEUE_BITS-1:0]          pending_queue;
  logic [TIME_BITS-1:0]           pending_deadline;
  logic [SECTION_LENGTH_BITS-1:0] pending_length;
  logic                           pending_bad;
  logic [2:0]                     settle_count;
  logic                           push_in_flight;
  logic                           lookup_push_in_flight;

  // Output word toward the reorder buffer
  logic                           output_load;
  logic                           need_input;
  logic                           emit;
  logic                           take_word;
  logic [WORD_BITS-1:0]           window_high;
  logic [WORD_BITS-1:0]           window_low;
  logic [2*WORD_BITS-1:0]         window_shifted;
  logic [WORD_BITS-1:0]           rotated_word;
  logic [4:0]                     word_room;
  logic                           output_last;
  logic [4:0]                     output_bytes;
  logic                           input_ends_now;
  logic                           section_bad;

  // Queue space of the queue that was pushed last is trusted only once the push has reached it
  assign push_in_flight = (section_busy || section_done || settle_count != 3'd0) && (section_queue == pending_queue);
  assign lookup_push_in_flight = (section_busy || section_done || settle_count != 3'd0) && (lookup_queue == pending_queue);

  assign output_load = !write_valid || write_ready;
  assign need_input = !(output_first && start_offset > 4'd8);
  assign emit = state == STATE_STREAM && output_load && (!need_input || input_ended || (word_valid && !word_cut));
  assign take_word = emit && need_input && !input_ended;
  assign input_ends_now = input_ended || (take_word && word_last);

  assign window_high = !need_input ? held_word : (input_ended ? '0 : word_data);
  assign window_low = held_word;
  assign window_shifted = {window_high, window_low} >> {rotate, 3'b000};
  assign rotated_word = window_shifted[WORD_BITS-1:0];

  assign word_room = output_first ? 5'd16 - {1'b0, start_offset} : 5'd16;
  assign output_last = remaining <= SECTION_LENGTH_BITS'(word_room);
  assign output_bytes = output_last ? remaining[4:0] : word_room;
  assign section_bad = input_user || (input_bytes != expected_bytes);

  // Consume words from the beat buffer
  always_comb begin
    word_ready = 1'b0;
    case (state)
      STATE_HEADER:  word_ready = 1'b1;
      STATE_LOOKUP:  word_ready = word_valid && word_cut && !input_ended;
      STATE_WAIT:    word_ready = word_valid && word_cut && !input_ended && !admit_grant;
      STATE_STREAM:  word_ready = take_word || (output_load && need_input && !input_ended && word_cut);
      STATE_DRAIN:   word_ready = 1'b1;
      STATE_DISCARD: word_ready = 1'b1;
      default:       word_ready = 1'b0;
    endcase
  end

  // Section state machine
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      state <= STATE_HEADER;
      admit_valid <= 1'b0;
      write_valid <= 1'b0;
      section_busy <= 1'b0;
      desc_push_valid <= 1'b0;
      settle_count <= '0;
      accepted_event <= 1'b0;
      rejected_event <= 1'b0;
      reset_drop_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      accepted_event <= 1'b0;
      rejected_event <= 1'b0;
      reset_drop_event <= 1'b0;
      error_event <= 1'b0;
      desc_push_valid <= 1'b0;

      if (write_valid && write_ready) begin
        write_valid <= 1'b0;
      end

      // Push the descriptor once the reorder buffer holds the section
      if (section_done) begin
        section_busy <= 1'b0;
        desc_push_valid <= section_commit;
        settle_count <= SETTLE_CYCLES;
      end else if (settle_count != 3'd0) begin
        settle_count <= settle_count - 3'd1;
      end

      case (state)
        STATE_HEADER: begin
          if (word_valid && word_first) begin
            held_word <= word_data;
            input_bytes <= COUNT_BITS'(word_bytes);
            input_ended <= word_last;
            input_user <= word_user;
            lookup_step <= 2'd0;
            deadline_ready <= 1'b0;
            state <= STATE_LOOKUP;
          end
        end

        STATE_LOOKUP: begin
          lookup_step <= lookup_step + 2'd1;
          if (word_valid && word_cut && !input_ended) begin
            reset_drop_event <= 1'b1;
            state <= STATE_HEADER;
          end else if (lookup_step == 2'd2) begin
            section_queue <= lookup_queue;
            if (lookup_found && local_enable && header_length_ok) begin
              admit_valid <= !lookup_push_in_flight && space_sample[lookup_queue];
              state <= STATE_WAIT;
            end else begin
              rejected_event <= 1'b1;
              state <= input_ended ? STATE_HEADER : STATE_DISCARD;
            end
          end
        end

        STATE_WAIT: begin
          if (!deadline_ready) begin
            section_deadline <= header_time + lookup_window;
            deadline_ready <= 1'b1;
          end
          if (admit_grant) begin
            admit_valid <= 1'b0;
            accepted_event <= 1'b1;
            start_offset <= admit_offset;
            rotate <= 4'd8 - admit_offset;
            output_first <= 1'b1;
            remaining <= header_length;
            state <= STATE_STREAM;
          end else if (word_valid && word_cut && !input_ended) begin
            admit_valid <= 1'b0;
            reset_drop_event <= 1'b1;
            state <= STATE_HEADER;
          end else if (!push_in_flight && space_sample[section_queue]) begin
            admit_valid <= 1'b1;
          end
        end

        STATE_STREAM: begin
          if (output_load && need_input && !input_ended && word_valid && word_cut) begin
            drop_section <= 1'b1;
            reset_drop_event <= 1'b1;
            state <= STATE_END;
          end else if (emit) begin
            write_valid <= 1'b1;
            write_data <= rotated_word;
            write_bytes <= output_bytes;
            write_end <= 1'b0;
            write_drop <= 1'b0;
            output_first <= 1'b0;
            remaining <= remaining - SECTION_LENGTH_BITS'(output_bytes);
            if (need_input) begin
              held_word <= window_high;
            end
            if (take_word) begin
              input_ended <= word_last;
              input_user <= word_user;
              if (input_bytes < COUNT_LIMIT) begin
                input_bytes <= input_bytes + COUNT_BITS'(word_bytes);
              end
            end
            if (output_last) begin
              drop_section <= 1'b0;
              state <= input_ends_now ? STATE_END : STATE_DRAIN;
            end
          end
        end

        STATE_DRAIN: begin
          if (word_valid) begin
            if (word_cut) begin
              drop_section <= 1'b1;
              reset_drop_event <= 1'b1;
              state <= STATE_END;
            end else begin
              input_user <= word_user;
              if (input_bytes < COUNT_LIMIT) begin
                input_bytes <= input_bytes + COUNT_BITS'(word_bytes);
              end
              if (word_last) begin
                state <= STATE_END;
              end
            end
          end
        end

        STATE_DISCARD: begin
          if (word_valid && (word_last || word_cut)) begin
            state <= STATE_HEADER;
          end
        end

        STATE_END: begin
          if (output_load) begin
            write_valid <= 1'b1;
            write_bytes <= 5'd0;
            write_end <= 1'b1;
            write_drop <= drop_section;
            section_busy <= 1'b1;
            section_commit <= !drop_section;
            pending_queue <= section_queue;
            pending_deadline <= section_deadline;
            pending_length <= header_length;
            pending_bad <= section_bad;
            error_event <= !drop_section && section_bad;
            state <= STATE_HEADER;
          end
        end

        default: begin
          state <= STATE_HEADER;
        end
      endcase
    end
  end

  assign admit_queue = section_queue;
  assign admit_length = header_length;
  assign desc_push_queue = pending_queue;
  assign desc_push_deadline = pending_deadline;
  assign desc_push_length = pending_length;
  assign desc_push_bad = pending_bad;

endmodule
