// Take command FIFO

module command_fifo #(
  parameter int QUEUE_BITS = 3,
  parameter int LENGTH_BITS = 13,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   reset,

  // One take a cycle
  input  logic                   push_valid,
  input  logic [QUEUE_BITS-1:0]  push_queue,
  input  logic [LENGTH_BITS-1:0] push_length,
  input  logic [7:0]             push_start_block,
  input  logic [7:0]             push_start_byte,
  input  logic                   push_skip,
  output logic                   take_room,

  output logic                   out_valid,
  output logic [QUEUE_BITS-1:0]  out_queue,
  output logic [LENGTH_BITS-1:0] out_length,
  output logic [7:0]             out_start_block,
  output logic [7:0]             out_start_byte,
  output logic                   out_skip,
  input  logic                   out_ready,

  // Queues of the held takes, oldest first
  output logic [DEPTH-1:0][QUEUE_BITS-1:0] held_queue,
  output logic [DEPTH-1:0]       held_valid
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = QUEUE_BITS + LENGTH_BITS + 17;

  // Entries in age order, entry 0 the oldest
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [COUNT_BITS-1:0]            count;
  logic                             read;

  logic                             empty;
  logic [ENTRY_BITS-1:0]            push_entry;

  // Offer a take in its own cycle while the FIFO is empty
  assign empty = count == '0;
  assign push_entry = {push_queue, push_length, push_start_block, push_start_byte, push_skip};
  assign out_valid = !empty || push_valid;
  assign {out_queue, out_length, out_start_block, out_start_byte, out_skip} = empty ? push_entry : entry[0];
  assign read = out_valid && out_ready;

  for (genvar i = 0; i < DEPTH; i++) begin : g_held
    assign held_queue[i] = entry[i][ENTRY_BITS-1 -: QUEUE_BITS];
    assign held_valid[i] = count > COUNT_BITS'(i);
  end

  // Shift out the oldest, then write behind the rest. A take read in its own cycle wraps
  // count_kept below zero, which matches no entry and brings the count back to zero.
  logic [COUNT_BITS-1:0] count_kept;
  logic [COUNT_BITS-1:0] count_next;

  assign count_kept = count - COUNT_BITS'(read);
  assign count_next = count_kept + COUNT_BITS'(push_valid);

  // The entries need no reset: only entry 0 is read, and only while the count shows it written
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_valid && COUNT_BITS'(i) == count_kept) begin
        entry[i] <= push_entry;
      end else if (read && i < DEPTH - 1) begin
        entry[i] <= entry[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      take_room <= 1'b1;
    end else begin
      count <= count_next;
      take_room <= count_next <= COUNT_BITS'(DEPTH - 1);
    end
  end

endmodule
