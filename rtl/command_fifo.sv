// Section command FIFO

module command_fifo #(
  parameter int WIDTH = 19,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,

  // Up to two commands a cycle, first_data ahead of second_data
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
  logic [COUNT_BITS-1:0]       count_next;
  logic [INDEX_BITS-1:0]       written;
  logic                        read;

  assign out_valid = count != '0;
  assign out_data = entry[read_index];
  assign read = out_valid && out_ready;
  assign written = INDEX_BITS'(first_valid) + INDEX_BITS'(second_valid);
  assign count_next = count + COUNT_BITS'(written) - COUNT_BITS'(read);

  // Write both free slots whenever two are free, so that only the data select waits for the late first_valid
  always_ff @(posedge clk) begin
    if (reset) begin
      entry <= '0;
    end else if (room) begin
      entry[write_index] <= first_data;
      entry[write_index + 1'b1] <= second_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      room <= 1'b1;
    end else begin
      write_index <= write_index + written;
      read_index <= read_index + INDEX_BITS'(read);
      count <= count_next;
      room <= count_next <= COUNT_BITS'(DEPTH - 2);
    end
  end

endmodule
