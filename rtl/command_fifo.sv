// Section command FIFO

module command_fifo #(
  parameter int WIDTH = 19,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,

  // Up to two commands a cycle, first_data ahead of second_data.
  // first_valid may arrive late in the cycle, second_valid must not.
  input  logic             first_valid,
  input  logic [WIDTH-1:0] first_data,
  input  logic             second_valid,
  input  logic [WIDTH-1:0] second_data,
  output logic             room,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [INDEX_BITS-1:0]       write_index;
  logic [INDEX_BITS-1:0]       read_index;
  logic [COUNT_BITS-1:0]       count;
  logic                        read;

  assign out_valid = count != '0;
  assign out_data = entry[read_index];
  assign read = out_valid && out_ready;

  // Write both free slots whenever two are free, so that only the data select waits for the late first_valid
  (* keep *) logic [WIDTH-1:0] head_data;

  assign head_data = first_valid ? first_data : second_data;

  always_ff @(posedge clk) begin
    if (room) begin
      entry[write_index] <= head_data;
      entry[write_index + 1'b1] <= second_data;
    end
  end

  // Work out both outcomes of first_valid early, the reset included. The keep attributes
  // hold the late first_valid out of these cones, so it only picks one of them at the end.
  (* keep *) logic [INDEX_BITS-1:0] write_base;
  (* keep *) logic [INDEX_BITS-1:0] write_first;
  (* keep *) logic [COUNT_BITS-1:0] count_base;
  (* keep *) logic [COUNT_BITS-1:0] count_first;
  (* keep *) logic                  room_base;
  (* keep *) logic                  room_first;
  logic [COUNT_BITS-1:0]            count_after;

  assign count_after = count + COUNT_BITS'(second_valid) - COUNT_BITS'(read);
  assign write_base = reset ? '0 : write_index + INDEX_BITS'(second_valid);
  assign write_first = reset ? '0 : write_index + INDEX_BITS'(second_valid) + 1'b1;
  assign count_base = reset ? '0 : count_after;
  assign count_first = reset ? '0 : count_after + 1'b1;
  assign room_base = reset || count_after <= COUNT_BITS'(DEPTH - 2);
  assign room_first = reset || count_after + 1'b1 <= COUNT_BITS'(DEPTH - 2);

  always_ff @(posedge clk) begin
    write_index <= first_valid ? write_first : write_base;
    count <= first_valid ? count_first : count_base;
    room <= first_valid ? room_first : room_base;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
    end else begin
      read_index <= read_index + INDEX_BITS'(read);
    end
  end

endmodule
