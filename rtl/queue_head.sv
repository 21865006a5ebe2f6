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

  // Head leaves the queue at the next edge: on the late take if this queue is
  // shown, or on the early drop
  input  logic                           take,
  input  logic                           shown,
  input  logic                           drop,

  // Key of the head as seen in the previous cycle
  output logic                           rank_valid,
  output logic                           expired,
  output logic                           not_urgent,
  output logic [TIME_BITS-1:0]           remaining,

  // Current head
  output logic [TIME_BITS-1:0]           urgency,
  output logic [SECTION_LENGTH_BITS-1:0] length,
  output logic                           error
);

  // Two descriptor slots used as a ring, head_slot points at the head
  logic [1:0]                                slot_valid;
  logic [1:0][TIME_BITS-1:0]                 slot_deadline;
  logic [1:0][TIME_BITS-1:0]                 slot_urgency;
  logic [1:0][SECTION_LENGTH_BITS-1:0]       slot_length;
  logic [1:0]                                slot_bad;
  logic                                      head_slot;
  logic                                      deadline_slot;
  logic                                      urgency_slot;
  logic                                      behind_slot;
  logic                                      fill_slot;

  logic                                      head_valid;
  logic [TIME_BITS-1:0]                      head_deadline;
  logic [TIME_BITS-1:0]                      lateness;
  logic [TIME_BITS-1:0]                      urgency_slack;
  logic                                      expired_next;

  assign head_valid = slot_valid[head_slot];
  assign head_deadline = slot_deadline[deadline_slot];
  assign urgency = slot_urgency[urgency_slot];
  assign length = slot_length[head_slot];
  assign error = slot_bad[head_slot];

  // A fill never meets two valid slots, so its slot does not depend on the late take
  assign fill_slot = head_slot ^ head_valid;

  // Work out the ring for both outcomes of the late take, the reset included. The keep
  // attributes stop synthesis from folding the take into these cones, so that it meets
  // only a 2:1 select in front of each flop. The pointer copies split the fanout of the
  // slot selects, behind_slot is the inverse of head_slot.
  logic                                      pop_if_take;
  logic [1:0]                                fill_mask;
  (* keep *) logic [1:0]                     valid_if_take;
  (* keep *) logic [1:0]                     valid_if_stay;
  (* keep *) logic [3:0]                     slots_if_take;
  (* keep *) logic [3:0]                     slots_if_stay;

  assign pop_if_take = shown || drop;
  assign fill_mask = fill ? 2'(1) << fill_slot : 2'b00;

  always_comb begin
    valid_if_take = slot_valid | fill_mask;
    valid_if_stay = slot_valid | fill_mask;
    if (pop_if_take) begin
      valid_if_take[head_slot] = fill_mask[head_slot];
    end
    if (drop) begin
      valid_if_stay[head_slot] = fill_mask[head_slot];
    end
    slots_if_take = {head_slot, deadline_slot, urgency_slot, behind_slot} ^ {4{pop_if_take}};
    slots_if_stay = {head_slot, deadline_slot, urgency_slot, behind_slot} ^ {4{drop}};
    if (reset) begin
      valid_if_take = '0;
      valid_if_stay = '0;
      slots_if_take = 4'b0001;
      slots_if_stay = 4'b0001;
    end
  end

  // Update the ring
  always_ff @(posedge clk) begin
    slot_valid <= take ? valid_if_take : valid_if_stay;
    {head_slot, deadline_slot, urgency_slot, behind_slot} <= take ? slots_if_take : slots_if_stay;
  end

  // Store the prefetched descriptor
  always_ff @(posedge clk) begin
    if (fill) begin
      slot_deadline[fill_slot] <= fill_deadline;
      slot_length[fill_slot] <= fill_length;
      slot_bad[fill_slot] <= fill_bad;
    end
  end

  // Follow the margin until the slot is the head, then hold the urgency time.
  // Both subtractions start from registers and only a 2:1 select follows them,
  // and the enable comes from registered state, so the late take does not reach these flops.
  logic [TIME_BITS-1:0]                      fill_urgency;
  logic [TIME_BITS-1:0]                      next_urgency;

  assign fill_urgency = fill_deadline - margin;
  assign next_urgency = slot_deadline[behind_slot] - margin;

  for (genvar s = 0; s < 2; s++) begin : g_urgency
    always_ff @(posedge clk) begin
      if (fill && fill_slot == s) begin
        slot_urgency[s] <= fill_urgency;
      end else if (behind_slot == s) begin
        slot_urgency[s] <= next_urgency;
      end
    end
  end

  // Compare the head with the time
  assign lateness = time_now - head_deadline;
  assign urgency_slack = time_now - urgency;
  assign expired_next = !lateness[TIME_BITS-1] && (time_now != head_deadline);

  // Register the key. A take is masked in the tree a cycle later, so only the early drop clears it here.
  // The key needs no reset, because the reset empties the slots and the key follows a cycle later.
  // An empty queue gets a known key, the slots hold no reset value.
  always_ff @(posedge clk) begin
    rank_valid <= head_valid && !drop && !expired_next;
    expired <= head_valid && !drop && expired_next;
    not_urgent <= !head_valid || urgency_slack[TIME_BITS-1];
    remaining <= head_valid ? head_deadline - time_now : '1;
  end

endmodule
