// Section command FIFO

module command_fifo #(
  parameter int WIDTH = 19,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,

  // Up to two commands a cycle, first_data ahead of second_data.
  // first_valid may arrive late in the cycle, second_valid may not.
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

  // Write every free slot of the two, so that only a data select waits for first_valid. A take
  // is written without room, because its pick reserved a place for it and one drop.
  (* keep *) logic [WIDTH-1:0] head_data;

  assign head_data = first_valid ? first_data : second_data;

  always_ff @(posedge clk) begin
    if (count != COUNT_BITS'(DEPTH)) begin
      entry[write_index] <= head_data;
    end
    if (count < COUNT_BITS'(DEPTH - 1)) begin
      entry[write_index + 1'b1] <= second_data;
    end
  end

  // Work out both outcomes of first_valid. The keep attributes hold it out of these cones,
  // so that it and the late reset meet only the last two gates.
  (* keep *) logic [INDEX_BITS-1:0] write_base;
  (* keep *) logic [INDEX_BITS-1:0] write_first;
  (* keep *) logic [COUNT_BITS-1:0] count_base;
  (* keep *) logic [COUNT_BITS-1:0] count_first;
  (* keep *) logic                  room_base;
  (* keep *) logic                  room_first;

  assign write_base = write_index + INDEX_BITS'(second_valid);
  assign write_first = write_base + 1'b1;
  assign count_base = count + COUNT_BITS'(second_valid) - COUNT_BITS'(read);
  assign count_first = count_base + 1'b1;
  assign room_base = count_base <= COUNT_BITS'(DEPTH - 2);
  assign room_first = count_first <= COUNT_BITS'(DEPTH - 2);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      room <= 1'b1;
    end else begin
      write_index <= first_valid ? write_first : write_base;
      read_index <= read_index + INDEX_BITS'(read);
      count <= first_valid ? count_first : count_base;
      room <= first_valid ? room_first : room_base;
    end
  end

endmodule
