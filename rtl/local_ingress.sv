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
  input  logic [1:0]                           qtr_phase,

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
  output logic [7:0]                           desc_push_start_block,
  output logic [7:0]                           desc_push_start_byte,

  // Reorder buffer admission
  output logic                                 admit_valid,
  output logic [QUEUE_BITS-1:0]                admit_queue,
  output logic [SECTION_LENGTH_BITS-1:0]       admit_length,
  input  logic                                 admit_grant,
  input  logic [3:0]                           admit_offset,
  input  logic [NUM_QUEUES-1:0]                queue_crowded,
  input  logic [9:0]                           room_units,

  // Reorder buffer write
  output logic                                 write_valid,
  output logic [WORD_BITS-1:0]                 write_data,
  output logic [4:0]                           write_bytes,
  output logic                                 write_end,
  output logic                                 write_drop,
  input  logic                                 write_ready,
  input  logic                                 section_done,
  input  logic [7:0]                           section_start_block,
  input  logic [7:0]                           section_start_byte,

  // Events
  output logic                                 accepted_event,
  output logic                                 rejected_event,
  output logic                                 reset_drop_event,
  output logic                                 error_event
);

  localparam int WORD_COUNT_BITS = 10;
  localparam int TICKETS = 4;
  localparam int TICKET_BITS = $clog2(TICKETS);
  localparam int PUSHES = 4;
  localparam int BEAT_ENTRIES = 5;
  localparam int PUSH_BITS = $clog2(PUSHES);

  // Beat buffer and gear-down
  logic                 header_valid;
  logic [63:0]          header_data;
  logic                 header_ready;
  logic                 word_valid;
  logic [WORD_BITS-1:0] word_data;
  logic [4:0]           word_bytes;
  logic                 word_first;
  logic                 word_last;
  logic                 word_user;
  logic                 word_cut;
  logic                 word_ready;
  logic                 pair_valid;
  logic [WORD_BITS-1:0] pair_data;
  logic [5:0]           pair_bytes;
  logic                 pair_last;
  logic                 pair_ready;
  logic                 room_hold;
  logic                 header_sure;
  logic                 cut_seen;
  logic                  header_hit;
  logic [QUEUE_BITS-1:0] header_queue;

  local_beat_buffer #(
    .ENTRIES (BEAT_ENTRIES),
    .QUEUES  (NUM_QUEUES)
  ) u_beat_buffer (
    .clk_half     (clk_half),
    .clk_core     (clk_core),
    .half_reset   (half_reset),
    .core_reset   (core_reset),
    .qtr_phase    (qtr_phase),
    .port_open    (local_enable),
    .port_hold    (room_hold),
    .header_sure  (header_sure),
    .stream_valid (stream_valid),
    .stream_eaxc  (stream_eaxc),
    .local_tdata  (local_tdata),
    .local_tkeep  (local_tkeep),
    .local_tlast  (local_tlast),
    .local_tuser  (local_tuser),
    .local_tvalid (local_tvalid),
    .local_tready (local_tready),
    .header_valid (header_valid),
    .header_data  (header_data),
    .header_hit   (header_hit),
    .header_queue (header_queue),
    .header_ready (header_ready),
    .cut_seen     (cut_seen),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_bytes   (word_bytes),
    .word_first   (word_first),
    .word_last    (word_last),
    .word_user    (word_user),
    .word_cut     (word_cut),
    .word_ready   (word_ready),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data),
    .pair_bytes   (pair_bytes),
    .pair_last    (pair_last),
    .pair_ready   (pair_ready)
  );

  // Section tickets
  logic [TICKETS-1:0]                                 ticket_accept;
  logic [TICKETS-1:0][QUEUE_BITS-1:0]                 ticket_queue;
  logic [TICKETS-1:0][SECTION_LENGTH_BITS-1:0]        ticket_length;
  logic [TICKETS-1:0][TIME_BITS-1:0]                  ticket_deadline;
  logic [TICKETS-1:0][WORD_COUNT_BITS-1:0]            ticket_words;
  logic [TICKETS-1:0][4:0]                            ticket_last_bytes;
  logic [TICKETS-1:0]                                 ticket_small;
  logic [TICKETS-1:0][5:0]                            ticket_total;
  logic [TICKET_BITS:0]                               ticket_write;
  logic [TICKET_BITS:0]                               ticket_request;
  logic [TICKET_BITS:0]                               ticket_read;
  logic [TICKET_BITS:0]                               ticket_used;

  // Section cut by a half reset while it waits for admission
  logic                           cut_armed;
  logic [TICKET_BITS:0]           cut_ticket;
  logic [TICKET_BITS-1:0]         cut_index;
  logic                           cut_waits;
  logic                           cut_cancel;

  // Parse the header in the beat buffer
  logic                           parse_valid;
  logic                           parse_hit;
  logic [QUEUE_BITS-1:0]          parse_queue;
  logic [TIME_BITS-1:0]           parse_time;
  logic [SECTION_LENGTH_BITS-1:0] parse_length;
  logic                           parse_length_ok;
  logic                           parse_open;
  logic [15:0]                    header_length;
  logic [SECTION_LENGTH_BITS:0]   parse_end;
  logic                           parse_sure;

  // Reserve a ticket for the parse stage
  assign ticket_used = ticket_write - ticket_read;
  assign header_ready = ticket_used + (TICKET_BITS + 1)'(parse_valid) < (TICKET_BITS + 1)'(TICKETS);

  assign header_length = {header_data[47:40], header_data[55:48]};

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      parse_valid <= 1'b0;
    end else begin
      parse_valid <= header_valid && header_ready;
    end
  end

  // Judge the offered header sure of its room when its queue is not crowded and its claim fits in
  // the room left by the sections ahead. A rejected section needs no room. Right behind another
  // parse the claims ahead are a cycle old, so the header is not judged sure.
  //
  // Claims and room count units of 64 bytes. A section of L bytes claims ceil((L + 191) / 64) units,
  // which covers the 192-byte blocks of any start byte, and a free block is three units. The claim
  // of L fits in a budget of b units when L <= 64 b - 191, that is L <= 64 (b - 3) + 1, so the
  // budget register holds b - 3 and the header compares its L with {b - 3, 6'd1}.
  logic        [9:0]  pending_claim;
  logic signed [10:0] room_budget;
  logic               claim_fits;

  assign claim_fits = !room_budget[10] &&
                      (room_budget[9:7] != 3'd0 || header_length[SECTION_LENGTH_BITS-1:0] <= {room_budget[6:0], 6'd1});
  assign header_sure = !header_hit || header_length[15:SECTION_LENGTH_BITS] != '0 || header_length == 16'd0 ||
                       (!parse_valid && !queue_crowded[header_queue] && claim_fits);

  always_ff @(posedge clk_core) begin
    parse_hit <= header_hit;
    parse_queue <= header_queue;
    parse_sure <= header_sure;
    parse_time <= {header_data[23:16], header_data[31:24], header_data[39:32]};
    parse_length <= header_length[SECTION_LENGTH_BITS-1:0];
    parse_length_ok <= (header_length[15:SECTION_LENGTH_BITS] == '0) && (header_length != 16'd0);
    parse_open <= local_enable;
  end

  // Pick the lowest matching queue and write the ticket
  logic [QUEUE_BITS-1:0] lowest_queue;
  logic                  parse_accept;

  assign lowest_queue = parse_queue;

  assign parse_accept = parse_hit && parse_open && parse_length_ok;

  // Locate the end of the L + 8 input bytes
  assign parse_end = {1'b0, parse_length} + (SECTION_LENGTH_BITS + 1)'(LOCAL_HEADER_BYTES - 1);

  // Add the window offset two cycles after the ticket. That is still before the earliest end of a
  // section that is granted at once, which reads the deadline.
  logic                   lookup_valid;
  logic [QUEUE_BITS-1:0]  lookup_queue;
  logic [TIME_BITS-1:0]   lookup_time;
  logic [TICKET_BITS-1:0] lookup_index;
  logic                   window_valid;
  logic [TIME_BITS-1:0]   window_time;
  logic [TIME_BITS-1:0]   window_offset;
  logic [TICKET_BITS-1:0] window_index;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
      window_valid <= 1'b0;
      ticket_write <= '0;
      rejected_event <= 1'b0;
    end else begin
      lookup_valid <= parse_valid;
      window_valid <= lookup_valid;
      rejected_event <= parse_valid && !parse_accept;
      if (parse_valid) begin
        ticket_write <= ticket_write + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    lookup_queue <= lowest_queue;
    lookup_time <= parse_time;
    lookup_index <= ticket_write[TICKET_BITS-1:0];
    if (cut_cancel) begin
      ticket_accept[cut_index] <= 1'b0;
    end
    if (parse_valid) begin
      ticket_accept[ticket_write[TICKET_BITS-1:0]] <= parse_accept;
      ticket_queue[ticket_write[TICKET_BITS-1:0]] <= lowest_queue;
      ticket_length[ticket_write[TICKET_BITS-1:0]] <= parse_length;
      ticket_words[ticket_write[TICKET_BITS-1:0]] <= parse_end[SECTION_LENGTH_BITS:4];
      ticket_last_bytes[ticket_write[TICKET_BITS-1:0]] <= parse_end[3:0] + 5'd1;
      ticket_small[ticket_write[TICKET_BITS-1:0]] <= parse_end[SECTION_LENGTH_BITS:5] == '0;
      ticket_total[ticket_write[TICKET_BITS-1:0]] <= parse_end[5:0] + 6'd1;
    end
    window_time <= lookup_time;
    window_offset <= stream_window_offset[lookup_queue];
    window_index <= lookup_index;
    if (window_valid) begin
      ticket_deadline[window_index] <= window_time + window_offset;
    end
  end

  // Request admission in ticket order, past rejected tickets. The next request is prepared both for a
  // grant and for none, so that the late grant only picks; a ticket written now comes from the lookup.
  logic                           request_valid;
  logic [TICKET_BITS-1:0]         request_index;
  logic [NUM_QUEUES-1:0]          space_sample;
  logic [1:0][TICKET_BITS:0]      candidate;
  logic [1:0]                     candidate_stored;
  logic [1:0]                     candidate_accept;
  logic [1:0][QUEUE_BITS-1:0]     candidate_queue;
  logic [1:0][SECTION_LENGTH_BITS-1:0] candidate_length;
  logic [1:0][TICKET_BITS:0]      candidate_request;
  logic [1:0]                     candidate_valid;

  assign request_index = ticket_request[TICKET_BITS-1:0];
  assign candidate[0] = ticket_request;
  assign candidate[1] = ticket_request + 1'b1;

  for (genvar choice = 0; choice < 2; choice++) begin : g_candidate
    logic [TICKET_BITS-1:0] index;

    assign index = candidate[choice][TICKET_BITS-1:0];
    assign candidate_stored[choice] = candidate[choice] != ticket_write;
    assign candidate_accept[choice] = candidate_stored[choice] ? ticket_accept[index] && !(cut_cancel && candidate[choice] == cut_ticket)
                                                               : parse_accept;
    assign candidate_queue[choice] = candidate_stored[choice] ? ticket_queue[index] : lowest_queue;
    assign candidate_length[choice] = candidate_stored[choice] ? ticket_length[index] : parse_length;
    assign candidate_request[choice] = (candidate_stored[choice] && !candidate_accept[choice]) ? candidate[choice] + 1'b1
                                                                                             : candidate[choice];
    assign candidate_valid[choice] = (candidate_stored[choice] || parse_valid) && candidate_accept[choice];
  end

  // Check the store's flag; the reorder buffer also counts every admitted section
  assign admit_valid = request_valid && space_sample[admit_queue];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ticket_request <= '0;
      request_valid <= 1'b0;
      accepted_event <= 1'b0;
    end else begin
      accepted_event <= admit_grant;
      if (admit_grant || !request_valid || (cut_cancel && ticket_request == cut_ticket)) begin
        ticket_request <= candidate_request[admit_grant];
        request_valid <= candidate_valid[admit_grant];
        admit_queue <= candidate_queue[admit_grant];
        admit_length <= candidate_length[admit_grant];
      end
    end
  end

  // Size the first output word
  logic [4:0] grant_room;
  logic       grant_first_last;
  logic [4:0] grant_first_bytes;

  assign grant_room = 5'd16 - {1'b0, admit_offset};
  assign grant_first_last = admit_length <= SECTION_LENGTH_BITS'(grant_room);
  assign grant_first_bytes = grant_first_last ? admit_length[4:0] : grant_room;

  always_ff @(posedge clk_core) begin
    space_sample <= queue_space;
  end

  // Take the cut on the newest ticket, which the walk parsed just ahead of the cut marker. Withdraw
  // it while it still waits for admission, and let the data side discard its beats up to the cut.
  // A grant in the same cycle wins, and the cut then drops the section as it is written.
  assign cut_index = cut_ticket[TICKET_BITS-1:0];
  assign cut_waits = cut_armed && ticket_accept[cut_index] &&
                     (cut_ticket - ticket_request) < (ticket_write - ticket_request);
  assign cut_cancel = cut_waits && !(admit_grant && ticket_request == cut_ticket);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cut_armed <= 1'b0;
    end else begin
      cut_armed <= cut_seen;
    end
    cut_ticket <= parse_valid ? ticket_write : ticket_write - 1'b1;
  end

  // Keep the claims of accepted tickets not yet granted. A grant leaves the claims only once
  // room_units has counted its blocks, two cycles after the grant, and a withdrawn ticket's claim a
  // cycle after the withdrawal, which only delays a sure verdict. Both come back in one register.
  logic [7:0] claim_add;
  logic [8:0] claim_return;
  logic       grant_release;
  logic [7:0] grant_claim;

  function automatic logic [7:0] claim_units(input logic [SECTION_LENGTH_BITS-1:0] length);
    logic [SECTION_LENGTH_BITS:0] end_byte;
    end_byte = {1'b0, length} + (SECTION_LENGTH_BITS + 1)'(254);
    return 8'(end_byte >> 6);
  endfunction

  assign claim_add = (parse_valid && parse_accept) ? claim_units(parse_length) : 8'd0;

  // Form the budget from the same terms as the claims, not from their sum, to keep one adder tree
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      grant_release <= 1'b0;
      claim_return <= '0;
      pending_claim <= '0;
      room_budget <= -11'sd3;
    end else begin
      grant_release <= admit_grant;
      claim_return <= 9'(grant_release ? grant_claim : 8'd0) +
                      9'(cut_cancel ? claim_units(ticket_length[cut_index]) : 8'd0);
      pending_claim <= pending_claim + 10'(claim_add) - 10'(claim_return);
      room_budget <= 11'(room_units) - 11'(pending_claim) - 11'(claim_add) + 11'(claim_return) - 11'd3;
    end
    grant_claim <= claim_units(admit_length);
  end

  // Hold the port while a parsed section that is not sure of its room waits for its grant
  logic                 holding;
  logic [TICKET_BITS:0] hold_ticket;
  logic                 hold_waits;

  assign hold_waits = holding && (hold_ticket - ticket_request) < (ticket_write - ticket_request);
  assign room_hold = hold_waits || (parse_valid && parse_accept && !parse_sure);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      holding <= 1'b0;
    end else if (parse_valid && parse_accept && !parse_sure) begin
      holding <= 1'b1;
      hold_ticket <= ticket_write;
    end else begin
      holding <= hold_waits;
    end
  end

  // Keep the first-word fields of the next section in flops, as they steer the wide start shift.
  // A ticket granted while an earlier one waits keeps them in its slot.
  logic [TICKETS-1:0]                          granted_wide;
  logic [TICKETS-1:0][3:0]                     granted_rotate;
  logic [TICKETS-1:0][4:0]                     granted_first_bytes;
  logic [TICKETS-1:0]                          granted_first_last;
  logic [TICKETS-1:0][SECTION_LENGTH_BITS-1:0] granted_rest;
  logic                                        head_wide;
  logic [3:0]                                  head_rotate;
  logic [4:0]                                  head_first_bytes;
  logic                                        head_first_last;
  logic [SECTION_LENGTH_BITS-1:0]              head_rest;
  logic [TICKET_BITS-1:0]                      head_following;
  logic                                        grant_to_head;
  logic                                        grant_to_following;
  logic                                        head_rest_zero;
  logic                                        head_rest_last;
  logic                                        grant_wide;
  logic [3:0]                                  grant_rotate;
  logic                                        grant_second_last;
  logic [TICKETS-1:0]                          granted_second_last;
  logic [SECTION_LENGTH_BITS-1:0]              grant_rest;

  // Next ticket to start
  logic                           next_present;
  logic [TICKET_BITS-1:0]         read_index;
  logic                           next_accept;
  logic                           next_wide;

  assign read_index = ticket_read[TICKET_BITS-1:0];
  assign next_present = ticket_read != ticket_request;
  assign next_accept = ticket_accept[read_index];
  assign next_wide = head_wide;

  // Section in progress
  logic                           active;
  logic                           discarding;
  logic [QUEUE_BITS-1:0]          section_queue;
  logic [SECTION_LENGTH_BITS-1:0] section_length;
  logic [TIME_BITS-1:0]           section_deadline;
  logic [WORD_COUNT_BITS-1:0]     words_left;
  logic [4:0]                     last_bytes;
  logic                           too_long;
  logic                           length_bad;
  logic                           input_ended;
  logic                           input_user;
  logic [3:0]                     rotate;
  logic [SECTION_LENGTH_BITS-1:0] remaining;
  logic                           remaining_zero;
  logic                           remaining_last;
  logic [WORD_BITS-1:0]           held_word;

  // Output and skid words
  logic                           out_valid;
  logic [WORD_BITS+6:0]           out_register;
  logic                           skid_valid;
  logic [WORD_BITS+6:0]           skid_register;
  logic                           out_room;
  logic                           out_push;
  logic [WORD_BITS+6:0]           out_word;
  logic                           out_pop;

  // Steps of the current section
  logic                           streaming;
  logic                           word_here;
  logic                           cut_here;
  logic                           stream_take;
  logic                           stream_emit;
  logic                           stream_free;
  logic                           tail_emit;
  logic                           drain_take;
  logic                           drain_end;
  logic                           discard_take;
  logic                           input_ends_now;
  logic                           word_taken;
  logic                           last_word_bad;
  logic                           user_now;
  logic                           section_bad;
  logic                           output_last;
  logic [4:0]                     output_bytes;
  logic                           section_finish;
  logic                           cut_drop;
  logic [WORD_BITS-1:0]           window_high;
  logic [WORD_BITS-1:0]           shift_high;
  logic [WORD_BITS-1:0]           shift_low;
  logic [3:0]                     shift_rotate;
  logic [2*WORD_BITS-1:0]         window_shifted;
  logic [WORD_BITS-1:0]           rotated_word;

  // Start of the next section
  logic                           input_free;
  logic                           output_free;
  logic                           start_here;
  logic                           start_reject;
  logic                           start_accept;
  logic                           start_pair;
  logic                           start_take;
  logic                           start_ends;
  logic                           orphan_take;
  logic [3:0]                     start_rotate;
  logic                           start_last;
  logic [4:0]                     start_bytes;
  logic                           start_input_last;
  logic [WORD_BITS-1:0]           start_high;
  logic [WORD_COUNT_BITS-1:0]     input_words;

  assign out_room = !skid_valid;
  assign word_here = word_valid && !word_cut;
  assign cut_here = word_valid && word_cut;

  // Stream a section
  assign streaming = active && !discarding && !remaining_zero;
  assign output_last = remaining_last;
  assign output_bytes = output_last ? remaining[4:0] : 5'd16;
  assign stream_take = streaming && !input_ended && word_here && out_room;
  assign tail_emit = streaming && input_ended && out_room;
  assign stream_emit = stream_take || tail_emit;
  assign input_ends_now = input_ended || ((stream_take || drain_take) && word_last);
  // Check the length by words
  assign word_taken = stream_take || drain_take;
  assign last_word_bad = too_long || words_left != '0 || word_bytes != last_bytes;
  assign user_now = word_taken ? word_user : input_user;
  assign section_bad = user_now || (word_taken ? last_word_bad : length_bad);

  // Drain the bytes past L
  assign drain_take = active && !discarding && remaining_zero && !input_ended && word_here && (!word_last || out_room);
  assign drain_end = drain_take && word_last;

  // Drop a section at a cut marker
  assign cut_drop = active && !discarding && !input_ended && cut_here && out_room;

  assign discard_take = active && discarding && word_valid;

  assign window_high = input_ended ? '0 : word_data;

  // Finish the section
  assign stream_free = stream_emit && output_last && input_ends_now;
  assign section_finish = stream_free || drain_end || cut_drop || (discard_take && (word_last || word_cut));

  // Start the next section after the current one's last output word. Its first output word goes
  // out at once, from the first input word at an offset above 8, else from both words of the first
  // beat, or from the first word when the section ends there.
  assign input_free = !active || (tail_emit && output_last);
  assign output_free = !stream_emit && !drain_end && !cut_drop;
  assign start_here = input_free && word_valid && word_first && next_present;
  assign start_reject = start_here && !next_accept;
  assign start_accept = start_here && next_accept && output_free && out_room;
  assign start_pair = start_accept && !next_wide && pair_valid;
  assign start_take = start_reject || start_accept;
  assign orphan_take = input_free && word_valid && !word_first;

  // Build the first output word
  logic [SECTION_LENGTH_BITS-1:0] next_length;
  logic                           start_bad;

  assign next_length = ticket_length[read_index];
  assign start_rotate = head_rotate;
  assign start_last = head_first_last;
  assign start_bytes = head_first_bytes;
  assign start_high = next_wide ? word_data : (pair_valid ? pair_data : '0);

  // Share one rotator between a start and the active section
  assign shift_high = active ? window_high : start_high;
  assign shift_low = active ? held_word : word_data;
  assign shift_rotate = active ? rotate : start_rotate;
  assign window_shifted = {shift_high, shift_low} >> {shift_rotate, 3'b000};
  assign rotated_word = window_shifted[WORD_BITS-1:0];
  assign start_input_last = start_pair ? pair_last : word_last;
  assign start_ends = start_accept && start_last && start_input_last;

  // Check a one-beat section, whose L + 8 fits six bits
  assign input_words = ticket_words[read_index];
  assign start_bad = word_user || !ticket_small[read_index] ||
                     (start_pair ? pair_bytes : {1'b0, word_bytes}) != ticket_total[read_index];

  assign word_ready = stream_take || drain_take || cut_drop || discard_take || (start_take && !start_pair) || orphan_take;
  assign pair_ready = start_pair;

  assign grant_wide = admit_offset > 4'd8;
  assign grant_rotate = 4'd8 - admit_offset;
  assign grant_rest = admit_length - SECTION_LENGTH_BITS'(grant_first_bytes);
  assign grant_second_last = admit_length <= SECTION_LENGTH_BITS'(6'd32 - {2'd0, admit_offset});
  assign head_following = read_index + 1'b1;
  assign grant_to_head = admit_grant && request_index == read_index;
  assign grant_to_following = admit_grant && request_index == head_following;

  always_ff @(posedge clk_core) begin
    if (admit_grant) begin
      granted_wide[request_index] <= grant_wide;
      granted_rotate[request_index] <= grant_rotate;
      granted_first_bytes[request_index] <= grant_first_bytes;
      granted_first_last[request_index] <= grant_first_last;
      granted_rest[request_index] <= grant_rest;
      granted_second_last[request_index] <= grant_second_last;
    end
    if (start_take ? grant_to_following : grant_to_head) begin
      head_wide <= grant_wide;
      head_rotate <= grant_rotate;
      head_first_bytes <= grant_first_bytes;
      head_first_last <= grant_first_last;
      head_rest <= grant_rest;
      head_rest_zero <= grant_first_last;
      head_rest_last <= grant_second_last;
    end else if (start_take) begin
      head_wide <= granted_wide[head_following];
      head_rotate <= granted_rotate[head_following];
      head_first_bytes <= granted_first_bytes[head_following];
      head_first_last <= granted_first_last[head_following];
      head_rest <= granted_rest[head_following];
      head_rest_zero <= granted_first_last[head_following];
      head_rest_last <= granted_second_last[head_following];
    end
  end

  // Select the output word from the section state alone, so that the late decisions only push it.
  // A start emits only with no section active, and a cut or drain end only with one.
  assign out_push = stream_emit || drain_end || cut_drop || start_accept;

  always_comb begin
    if (!active) begin
      out_word = {1'b0, start_ends, start_bytes, rotated_word};
    end else if (!remaining_zero && !cut_here) begin
      out_word = {1'b0, output_last && input_ends_now, output_bytes, rotated_word};
    end else begin
      out_word = {cut_here, 1'b1, 5'd0, rotated_word};
    end
  end

  // Update the section state
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      active <= 1'b0;
      ticket_read <= '0;
    end else begin
      if (start_take) begin
        ticket_read <= ticket_read + 1'b1;
      end
      if (start_reject) begin
        active <= !word_last;
      end else if (start_accept) begin
        active <= !start_ends;
      end else if (section_finish) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (start_take) begin
      discarding <= !next_accept;
      section_queue <= ticket_queue[read_index];
      section_length <= next_length;
      section_deadline <= ticket_deadline[read_index];
      last_bytes <= ticket_last_bytes[read_index];
      length_bad <= start_bad;
      if (start_pair) begin
        words_left <= input_words - WORD_COUNT_BITS'(2);
        too_long <= input_words < WORD_COUNT_BITS'(2) && !pair_last;
      end else begin
        words_left <= input_words - WORD_COUNT_BITS'(1);
        too_long <= input_words == '0 && !word_last;
      end
      input_ended <= start_input_last;
      input_user <= word_user;
      rotate <= start_rotate;
      held_word <= start_high;
      remaining <= head_rest;
      remaining_zero <= head_rest_zero;
      remaining_last <= head_rest_last;
    end else begin
      if (stream_emit) begin
        remaining <= remaining - SECTION_LENGTH_BITS'(output_bytes);
        remaining_zero <= output_last;
        remaining_last <= output_last || remaining <= SECTION_LENGTH_BITS'(32);
      end
      if (word_taken) begin
        input_ended <= word_last;
        input_user <= word_user;
        if (word_last) begin
          length_bad <= last_word_bad;
        end else if (words_left == '0) begin
          too_long <= 1'b1;
        end else begin
          words_left <= words_left - 1'b1;
        end
      end
      if (stream_emit) begin
        held_word <= window_high;
      end
    end
  end

  // Drive the write port from a flop. The skid word takes a word while the output one waits, and the
  // word path reads only the skid flag, which keeps write_ready off the wide enables.
  assign write_valid = out_valid;
  assign {write_drop, write_end, write_bytes, write_data} = out_register;
  assign out_pop = out_valid && write_ready;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || out_pop) begin
      out_valid <= skid_valid || out_push;
      skid_valid <= skid_valid && out_push;
    end else if (out_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!out_valid || out_pop) begin
      out_register <= skid_valid ? skid_register : out_word;
    end
    if (out_push && (skid_valid || (out_valid && !out_pop))) begin
      skid_register <= out_word;
    end
  end

  // Queue descriptors until their sections are held
  logic [PUSHES-1:0]                          push_commit;
  logic [PUSHES-1:0][QUEUE_BITS-1:0]          push_queue;
  logic [PUSHES-1:0][TIME_BITS-1:0]           push_deadline;
  logic [PUSHES-1:0][SECTION_LENGTH_BITS-1:0] push_length;
  logic [PUSHES-1:0]                          push_bad;
  logic [PUSH_BITS-1:0]                       push_write;
  logic [PUSH_BITS-1:0]                       push_read;
  logic                                       end_sent;
  logic                                       end_commit;
  logic                                       end_bad;

  assign end_sent = stream_free || drain_end || cut_drop || start_ends;
  assign end_commit = !(active && cut_here);
  assign end_bad = active ? section_bad : start_bad;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      push_write <= '0;
      push_read <= '0;
      desc_push_valid <= 1'b0;
      error_event <= 1'b0;
      reset_drop_event <= 1'b0;
    end else begin
      desc_push_valid <= section_done && push_commit[push_read];
      error_event <= section_done && push_commit[push_read] && push_bad[push_read];
      reset_drop_event <= cut_drop || cut_cancel;
      if (end_sent) begin
        push_write <= push_write + 1'b1;
      end
      if (section_done) begin
        push_read <= push_read + 1'b1;
      end
    end
  end

  // Write the free entry every cycle, so that end_sent only moves the pointer past it
  always_ff @(posedge clk_core) begin
    push_commit[push_write] <= end_commit;
    push_bad[push_write] <= end_bad;
    if (active) begin
      push_queue[push_write] <= section_queue;
      push_deadline[push_write] <= section_deadline;
      push_length[push_write] <= section_length;
    end else begin
      push_queue[push_write] <= ticket_queue[read_index];
      push_deadline[push_write] <= ticket_deadline[read_index];
      push_length[push_write] <= next_length;
    end
    desc_push_queue <= push_queue[push_read];
    desc_push_deadline <= push_deadline[push_read];
    desc_push_length <= push_length[push_read];
    desc_push_bad <= push_bad[push_read];
    desc_push_start_block <= section_start_block;
    desc_push_start_byte <= section_start_byte;
  end

endmodule
