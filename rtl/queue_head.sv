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

  // Head leaves the queue at the next edge
  input  logic                           pop,

  // Key of the head as seen in the previous cycle
  output logic                           rank_valid,
  output logic                           expired,
  output logic                           not_urgent,
  output logic [TIME_BITS-1:0]           remaining,
  output logic [TIME_BITS-1:0]           urgency,

  // Current head
  output logic [SECTION_LENGTH_BITS-1:0] length,
  output logic                           error
);

  // Two descriptor slots used as a ring, head_slot points at the head
  logic [1:0]                                slot_valid;
  logic [1:0][TIME_BITS-1:0]                 slot_deadline;
  logic [1:0][SECTION_LENGTH_BITS-1:0]       slot_length;
  logic [1:0]                                slot_bad;
  logic [1:0][TIME_BITS-1:0]                 slot_margin;
  logic                                      head_slot;
  logic                                      fill_slot;

  logic                                      head_valid;
  logic [TIME_BITS-1:0]                      head_deadline;
  logic [TIME_BITS-1:0]                      head_margin;
  logic                                      keep;
  logic [TIME_BITS-1:0]                      remaining_next;
  logic [TIME_BITS-1:0]                      lateness;
  logic [TIME_BITS-1:0]                      urgency_next;
  logic [TIME_BITS-1:0]                      urgency_slack;
  logic                                      expired_next;

  assign head_valid = slot_valid[head_slot];
  assign head_deadline = slot_deadline[head_slot];
  assign head_margin = slot_margin[head_slot];
  assign length = slot_length[head_slot];
  assign error = slot_bad[head_slot];

  // A fill never meets two valid slots, so its slot does not depend on the late pop
  assign fill_slot = head_slot ^ head_valid;

  // Update the ring
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      head_slot <= 1'b0;
    end else begin
      if (pop) begin
        slot_valid[head_slot] <= 1'b0;
        head_slot <= !head_slot;
      end
      if (fill) begin
        slot_valid[fill_slot] <= 1'b1;
      end
    end
  end

  // Store the prefetched descriptor
  always_ff @(posedge clk) begin
    if (fill) begin
      slot_deadline[fill_slot] <= fill_deadline;
      slot_length[fill_slot] <= fill_length;
      slot_bad[fill_slot] <= fill_bad;
    end
  end

  // Track the margin until the slot becomes the head, then hold it.
  // The enable comes from registered state only, so the late pop does not reach these flops.
  for (genvar s = 0; s < 2; s++) begin : g_margin
    always_ff @(posedge clk) begin
      if (!(slot_valid[s] && head_slot == s)) begin
        slot_margin[s] <= margin;
      end
    end
  end

  // Compare the head with the time
  assign keep = head_valid && !pop;
  assign remaining_next = head_deadline - time_now;
  assign lateness = time_now - head_deadline;
  assign urgency_next = head_deadline - head_margin;
  assign urgency_slack = time_now - head_deadline + head_margin;
  assign expired_next = !lateness[TIME_BITS-1] && (time_now != head_deadline);

  // Register the key
  always_ff @(posedge clk) begin
    if (reset) begin
      rank_valid <= 1'b0;
      expired <= 1'b0;
    end else begin
      rank_valid <= keep && !expired_next;
      expired <= keep && expired_next;
    end
  end

  always_ff @(posedge clk) begin
    not_urgent <= !head_valid || urgency_slack[TIME_BITS-1];
    remaining <= head_valid ? remaining_next : '1;
    urgency <= urgency_next;
  end

endmodule
