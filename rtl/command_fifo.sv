// Section command FIFO

module command_fifo #(
  parameter int QUEUE_BITS = 3,
  parameter int LENGTH_BITS = 13,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   reset,

  // One command a cycle, a take or a discard
  input  logic                   push_valid,
  input  logic [QUEUE_BITS-1:0]  push_queue,
  input  logic [LENGTH_BITS-1:0] push_length,
  input  logic                   push_discard,
  output logic                   take_room,
  output logic                   discard_room,

  output logic                   out_valid,
  output logic [QUEUE_BITS-1:0]  out_queue,
  output logic [LENGTH_BITS-1:0] out_length,
  output logic                   out_discard,
  input  logic                   out_ready
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Entries in age order, entry 0 the oldest
  logic [DEPTH-1:0][QUEUE_BITS-1:0]  entry_queue;
  logic [DEPTH-1:0][LENGTH_BITS-1:0] entry_length;
  logic [DEPTH-1:0]                  entry_discard;
  logic [COUNT_BITS-1:0]             count;

  // Find the oldest take. It leaves ahead of older discards unless one of them is for its own
  // queue, because a discard frees blocks that the read engine walks in queue order.
  logic [DEPTH-1:0]                  is_take;
  logic [DEPTH-1:0]                  take_first;
  logic [DEPTH-1:0]                  take_blocked;
  logic [INDEX_BITS-1:0]             out_index;
  logic                              read;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      is_take[i] = COUNT_BITS'(i) < count && !entry_discard[i];
    end
    take_first = '0;
    take_blocked = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (is_take[i]) begin
        take_first = '0;
        take_first[i] = 1'b1;
      end
    end
    for (int i = 1; i < DEPTH; i++) begin
      for (int j = 0; j < i; j++) begin
        if (entry_discard[j] && entry_queue[j] == entry_queue[i]) begin
          take_blocked[i] = 1'b1;
        end
      end
    end
    out_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (take_first[i] && !take_blocked[i]) begin
        out_index = INDEX_BITS'(i);
      end
    end
  end

  assign out_valid = count != '0;
  assign out_queue = entry_queue[out_index];
  assign out_length = entry_length[out_index];
  assign out_discard = entry_discard[out_index];
  assign read = out_valid && out_ready;

  // Close the gap of the entry read, then write behind the rest
  logic [COUNT_BITS-1:0] count_kept;
  logic [COUNT_BITS-1:0] count_next;

  assign count_kept = count - COUNT_BITS'(read);
  assign count_next = count_kept + COUNT_BITS'(push_valid);

  // Clear the entries in reset, because the read select looks at every entry, valid or not
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reset) begin
        entry_queue[i] <= '0;
        entry_length[i] <= '0;
        entry_discard[i] <= 1'b0;
      end else if (push_valid && COUNT_BITS'(i) == count_kept) begin
        entry_queue[i] <= push_queue;
        entry_length[i] <= push_length;
        entry_discard[i] <= push_discard;
      end else if (read && i >= int'(out_index) && i < DEPTH - 1) begin
        entry_queue[i] <= entry_queue[i+1];
        entry_length[i] <= entry_length[i+1];
        entry_discard[i] <= entry_discard[i+1];
      end
    end
  end

  // Keep the last place for a take, so that discards never hold one up
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      take_room <= 1'b1;
      discard_room <= 1'b1;
    end else begin
      count <= count_next;
      take_room <= count_next <= COUNT_BITS'(DEPTH - 1);
      discard_room <= count_next <= COUNT_BITS'(DEPTH - 2);
    end
  end

endmodule
