// Queue head and ranking key

module queue_head
  import deodar_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic [TIME_BITS-1:0]           time_now,
  input  logic [TIME_BITS-1:0]           margin,

  // Descriptor prefetched from the store
  input  logic                           fill,
  input  logic [TIME_BITS-1:0]           fill_deadline,
  input  logic [SECTION_LENGTH_BITS-1:0] fill_length,
  input  logic                           fill_bad,
  input  logic [7:0]                     fill_start_block,
  input  logic [7:0]                     fill_start_byte,

  // Head leaving at the next edge, by a take or by a drop
  input  logic                           take,
  input  logic                           drop,

  // Key of the head as seen in the previous cycle
  output logic                           rank_valid,
  output logic                           expired,
  output logic                           not_urgent,
  output logic [TIME_BITS-1:0]           remaining,

  // Current head
  output logic                           present,
  output logic [SECTION_LENGTH_BITS-1:0] length,
  output logic                           error,
  output logic [7:0]                     start_block,
  output logic [7:0]                     start_byte
);

  // Two descriptor slots used as a ring, head_slot points at the head
  logic [1:0]                                slot_valid;
  logic [1:0][TIME_BITS-1:0]                 slot_deadline;
  logic [1:0][SECTION_LENGTH_BITS-1:0]       slot_length;
  logic [1:0]                                slot_bad;
  logic [1:0][7:0]                           slot_start_block;
  logic [1:0][7:0]                           slot_start_byte;
  logic [1:0]                                slot_ready;
  logic                                      head_slot;
  logic                                      deadline_slot;
  logic                                      fill_slot;
  logic                                      pop;
  logic [TIME_BITS-1:0]                      urgency;

  logic                                      head_valid;
  logic [TIME_BITS-1:0]                      head_deadline;
  logic [TIME_BITS-1:0]                      remaining_next;
  logic [TIME_BITS-1:0]                      urgency_slack;
  logic                                      low_equal;
  logic                                      expired_next;

  assign pop = take || drop;
  assign head_valid = slot_valid[head_slot];
  assign head_deadline = slot_deadline[deadline_slot];
  assign present = head_valid;
  assign length = slot_length[head_slot];
  assign error = slot_bad[head_slot];
  assign start_block = slot_start_block[head_slot];
  assign start_byte = slot_start_byte[head_slot];

  // A fill never meets two valid slots, so its slot does not depend on the late pop
  assign fill_slot = head_slot ^ head_valid;

  // Work out the ring for both outcomes of the late pop. The keep attributes stop synthesis
  // from folding the pop into these cones, so that the pop and the late reset meet only the
  // last two gates. The pointer copies split the fanout of the wide slot selects.
  logic [1:0]                                fill_mask;
  (* keep *) logic [1:0]                     valid_if_pop;
  (* keep *) logic [1:0]                     valid_if_stay;
  (* keep *) logic [1:0]                     slots_if_pop;
  logic [1:0]                                slots;

  assign fill_mask = fill ? 2'(1) << fill_slot : 2'b00;
  assign slots = {head_slot, deadline_slot};
  assign slots_if_pop = ~slots;
  assign valid_if_stay = slot_valid | fill_mask;

  always_comb begin
    valid_if_pop = valid_if_stay;
    valid_if_pop[head_slot] = fill_mask[head_slot];
  end

  // Update the ring
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      {head_slot, deadline_slot} <= '0;
    end else begin
      slot_valid <= pop ? valid_if_pop : valid_if_stay;
      {head_slot, deadline_slot} <= pop ? slots_if_pop : slots;
    end
  end

  // Store the prefetched descriptor
  always_ff @(posedge clk) begin
    if (fill) begin
      slot_deadline[fill_slot] <= fill_deadline;
      slot_length[fill_slot] <= fill_length;
      slot_bad[fill_slot] <= fill_bad;
      slot_start_block[fill_slot] <= fill_start_block;
      slot_start_byte[fill_slot] <= fill_start_byte;
    end
  end

  // Follow the margin until the head is ranked, then hold its urgency time. A head works it out in
  // the cycle after its fill, and it is ranked only after that. A pop moves the slot behind to the
  // head with its urgency time from its deadline and the margin as they stand, as the slot behind
  // follows the margin until it becomes the head. Only a ranked head is popped: a take pops the
  // picked head, and a drop one whose key showed it expired, which needs it filled two cycles
  // before. So one difference serves both: that of the slot behind while the head is ranked, and
  // that of the head before. It is formed ahead of the late pop, which selects only at the last gate.
  logic                                      head_ready;
  logic                                      urgency_frozen;
  logic [TIME_BITS-1:0]                      urgency_next;
  (* keep *) logic [TIME_BITS-1:0]           urgency_if_stay;

  assign head_ready = slot_ready[deadline_slot];
  assign urgency_frozen = head_valid && head_ready;
  assign urgency_next = slot_deadline[deadline_slot ^ head_ready] - margin;
  assign urgency_if_stay = urgency_frozen ? urgency : urgency_next;

  always_ff @(posedge clk) begin
    urgency <= pop ? urgency_next : urgency_if_stay;
  end

  for (genvar s = 0; s < 2; s++) begin : g_ready
    always_ff @(posedge clk) begin
      slot_ready[s] <= !fill_mask[s];
    end
  end

  // Select the slot to key. A take keys the slot behind the head by the urgency time that the pop
  // loads, from its deadline and the margin as they stand, since the taken head is ranked. Only the sign of its urgency slack is
  // needed, so it is formed beside the head's and selected after it.
  logic                                      head_ranked;
  logic                                      key_present;
  logic                                      key_ranked;
  logic [TIME_BITS-1:0]                      key_deadline;
  logic [TIME_BITS-1:0]                      behind_slack;
  logic                                      key_not_urgent;

  assign head_ranked = head_valid && slot_ready[head_slot];
  assign key_present = take ? slot_valid[!head_slot] : head_valid;
  assign key_ranked = take ? slot_valid[!head_slot] : head_ranked;
  assign key_deadline = take ? slot_deadline[!deadline_slot] : head_deadline;

  // Compare with the time. time_now - deadline in 1 to 2^23 - 1 is the same as
  // deadline - time_now with its top bit set and the other bits not all zero.
  assign remaining_next = key_deadline - time_now;
  assign low_equal = key_deadline[TIME_BITS-2:0] == time_now[TIME_BITS-2:0];
  assign expired_next = remaining_next[TIME_BITS-1] && !low_equal;
  assign urgency_slack = time_now - urgency;
  assign behind_slack = time_now - urgency_next;
  assign key_not_urgent = take ? behind_slack[TIME_BITS-1] : urgency_slack[TIME_BITS-1];

  // Register the key, so that after a take the next head reaches the tree one cycle later.
  // A drop clears the key for a cycle, and the next head is keyed as the head after that.
  // An unranked head gets a known key.
  always_ff @(posedge clk) begin
    rank_valid <= key_ranked && !expired_next && !drop;
    expired <= key_present && expired_next && !drop;
    not_urgent <= !key_ranked || key_not_urgent;
    remaining <= key_ranked ? remaining_next : '1;
  end

endmodule
