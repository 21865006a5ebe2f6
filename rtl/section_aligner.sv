// North frame builder for local sections

module section_aligner
  import deodar_pkg::*;
#(
  parameter int WORD_ENTRIES = 6
) (
  input  logic                           clk_core,
  input  logic                           core_reset,
  input  logic                           flush,

  input  logic                           rob_word_valid,
  input  logic [WORD_BITS-1:0]           rob_word_data,
  input  logic                           rob_word_first,
  input  logic [3:0]                     rob_word_offset,
  input  logic                           rob_word_last,
  output logic                           rob_word_ready,

  input  logic [47:0]                    dst_mac,
  input  logic [47:0]                    src_mac,

  input  logic                           word_request,
  input  logic                           frame_begin,
  input  logic [SECTION_LENGTH_BITS-1:0] frame_length,
  input  logic [15:0]                    frame_eaxc,
  input  logic [7:0]                     frame_sequence,
  output logic                           word_available,
  output logic [WORD_BITS-1:0]           word_data,

  input  logic                           drain_load,
  input  logic [7:0]                     drain_sections,
  output logic                           draining,
  output logic                           section_end
);

  localparam int ENTRY_BITS = WORD_BITS + 11;

  // Word queue with a registered rob_word_ready. It is deeper than a skid so that the
  // read engine can finish a section early and hide its idle cycles before the next one.
  // Entry i holds a word while filled[i] is set, and the set bits are always at the bottom.
  logic [ENTRY_BITS-1:0] entry [WORD_ENTRIES];
  logic [WORD_ENTRIES-1:0] filled;
  logic [WORD_ENTRIES-1:0] filled_kept;
  logic [WORD_ENTRIES-1:0] filled_popped;
  logic push;
  logic pop;
  logic head_valid;
  logic [WORD_BITS-1:0] head_data;
  logic head_first;
  logic [3:0] head_offset;
  logic head_last;
  logic [4:0] head_shift;
  logic [4:0] input_shift;
  logic [ENTRY_BITS-1:0] input_entry;

  // Frame in production
  logic active;
  logic [9:0] word_index;
  logic [9:0] last_word;
  logic [9:0] final_word;
  logic [15:0] payload_size;
  logic [15:0] eaxc;
  logic [7:0] sequence_id;
  logic none_popped;
  logic previous_last;
  logic [WORD_BITS-1:0] previous;
  logic [4:0] shift;
  logic [7:0] drain_count;

  logic accept;
  logic prime;
  logic word_pop;
  logic beyond;
  logic need_head;
  logic first_payload;
  logic at_last;
  logic at_final;
  logic [4:0] shift_now;
  logic [9:0] begin_last_word;
  logic [2*WORD_BITS-1:0] window;
  logic [WORD_BITS-1:0] aligned;
  logic [WORD_BITS-1:0] header_word;
  logic [47:0] header_tail;

  assign head_valid = filled[0];
  assign {head_shift, head_last, head_offset, head_first, head_data} = entry[0];

  // Map the first byte offset to the window shift (1 to 16 bytes) before the word is stored
  assign input_shift = (rob_word_offset <= 4'd6) ? 5'(rob_word_offset) + 5'd10 : 5'(rob_word_offset) - 5'd6;
  assign input_entry = {input_shift, rob_word_last, rob_word_offset, rob_word_first, rob_word_data};

  // Select the words of a request
  assign need_head = ~beyond & ~previous_last;
  assign at_last = word_index == last_word;
  assign at_final = word_index == final_word;

  always_comb begin
    word_available = 1'b0;
    if (draining) begin
      word_available = 1'b0;
    end else if (frame_begin) begin
      word_available = ~active;
    end else if (active) begin
      if (first_payload && none_popped) begin
        word_available = head_valid & (head_offset <= 4'd6);
      end else begin
        word_available = ~need_head | head_valid;
      end
    end
  end

  assign accept = word_request & word_available;
  assign begin_last_word = 10'((14'(frame_length) + 14'd21) >> 4);

  // Take the first word of an offset 7..15 section into the window before the first payload word
  assign prime = ~draining & ~flush & head_valid & head_first & (head_offset > 4'd6)
               & ((accept & frame_begin) | (active & first_payload & none_popped & ~frame_begin));
  assign word_pop = accept & ~frame_begin & need_head;
  assign pop = draining ? head_valid : (prime | word_pop);
  assign section_end = ~draining & pop & head_last;

  // Build the payload word from the last two section words
  assign shift_now = none_popped ? head_shift : shift;
  assign window = {head_data, previous};
  assign aligned = WORD_BITS'(window >> {shift_now, 3'b000});

  for (genvar i = 0; i < 6; i++) begin : g_header
    assign header_word[8*i +: 8] = dst_mac[47-8*i -: 8];
    assign header_word[8*(i+6) +: 8] = src_mac[47-8*i -: 8];
  end

  assign header_word[8*12 +: 8] = ETHERTYPE_ECPRI[15:8];
  assign header_word[8*13 +: 8] = ETHERTYPE_ECPRI[7:0];
  assign header_word[8*14 +: 8] = 8'h10;
  assign header_word[8*15 +: 8] = 8'h00;
  assign header_tail = {8'h80, sequence_id, eaxc[7:0], eaxc[15:8], payload_size[7:0], payload_size[15:8]};

  always_comb begin
    if (frame_begin) begin
      word_data = header_word;
    end else if (first_payload) begin
      word_data = {aligned[WORD_BITS-1:48], header_tail};
    end else begin
      word_data = aligned;
    end
  end

  // Run the word queue. Both fills are formed ahead of the late pop.
  assign push = rob_word_valid & rob_word_ready;
  assign filled_kept = push ? {filled[WORD_ENTRIES-2:0], 1'b1} : filled;
  assign filled_popped = filled_kept >> 1;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      filled <= '0;
      rob_word_ready <= 1'b0;
    end else if (pop) begin
      filled <= filled_popped;
      rob_word_ready <= ~filled_popped[WORD_ENTRIES-1];
    end else begin
      filled <= filled_kept;
      rob_word_ready <= ~filled_kept[WORD_ENTRIES-1];
    end
  end

  // Shift toward entry 0 on a pop, and offer the incoming word to every free entry.
  // Only the lowest free one is then marked filled.
  for (genvar i = 0; i < WORD_ENTRIES - 1; i++) begin : g_entry
    always_ff @(posedge clk_core) begin
      if (pop && filled[i+1]) begin
        entry[i] <= entry[i+1];
      end else if (pop || !filled[i]) begin
        entry[i] <= input_entry;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop || !filled[WORD_ENTRIES-1]) begin
      entry[WORD_ENTRIES-1] <= input_entry;
    end
  end

  // Step through the frame
  always_ff @(posedge clk_core) begin
    if (core_reset || flush) begin
      active <= 1'b0;
      word_index <= '0;
      first_payload <= 1'b0;
      beyond <= 1'b0;
      none_popped <= 1'b1;
      previous_last <= 1'b0;
    end else begin
      if (accept && frame_begin) begin
        active <= 1'b1;
        word_index <= 10'd1;
        first_payload <= 1'b1;
        beyond <= 1'b0;
        last_word <= begin_last_word;
        final_word <= begin_last_word | 10'd3;
        payload_size <= 16'(frame_length) + 16'd4;
        eaxc <= frame_eaxc;
        sequence_id <= frame_sequence;
        none_popped <= ~prime;
        previous_last <= prime & head_last;
      end else if (accept) begin
        word_index <= word_index + 10'd1;
        first_payload <= 1'b0;
        beyond <= beyond | at_last;
        if (at_final) begin
          active <= 1'b0;
        end
        if (word_pop) begin
          none_popped <= 1'b0;
          previous_last <= head_last;
        end
      end else if (prime) begin
        none_popped <= 1'b0;
        previous_last <= head_last;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (~draining && (prime || word_pop)) begin
      previous <= head_data;
      if (frame_begin || none_popped) begin
        shift <= head_shift;
      end
    end
  end

  // Discard the words of sections dropped by a clk_qtr reset. No section is taken while
  // words are discarded, so a second reset in that time leaves the count as it is.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      drain_count <= '0;
      draining <= 1'b0;
    end else if (drain_load && !draining) begin
      drain_count <= drain_sections;
      draining <= drain_sections != 8'd0;
    end else if (draining && head_valid && head_last) begin
      drain_count <= drain_count - 8'd1;
      draining <= drain_count != 8'd1;
    end
  end

endmodule
