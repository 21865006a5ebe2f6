// Reorder block links and free list

module block_free_list (
  input  logic       clk_core,
  input  logic       core_reset,

  // Allocation
  input  logic       pop,
  output logic [7:0] pop_block,

  // Release of one block or of a linked run of blocks
  input  logic       push_valid,
  input  logic [7:0] push_first,
  input  logic [7:0] push_last,
  input  logic [5:0] push_count,

  // Chain links
  input  logic       link_write_valid,
  input  logic [7:0] link_write_block,
  input  logic [7:0] link_write_next,
  input  logic [7:0] link_read_block,
  output logic [7:0] link_read_next,

  output logic [8:0] free_blocks
);

  localparam int BLOCKS = 256;

  // The table has no reset. Blocks are first handed out in order from a counter,
  // so a link is always written before it is read.
  logic [7:0] link_table [BLOCKS];
  logic [8:0] fresh_next;
  logic [8:0] list_count;
  logic [7:0] list_head;
  logic [7:0] list_tail;
  logic       pop_fresh;
  logic       pop_list;
  logic [8:0] count_after_pop;
  logic       list_link_write;

  assign pop_fresh = !fresh_next[8];
  assign pop_list = pop && !pop_fresh;
  assign pop_block = pop_fresh ? fresh_next[7:0] : list_head;
  assign count_after_pop = list_count - {8'd0, pop_list};
  assign list_link_write = push_valid && (count_after_pop != 9'd0);
  assign link_read_next = link_table[link_read_block];

  // Write chain links and append released blocks
  always_ff @(posedge clk_core) begin
    if (link_write_valid) begin
      link_table[link_write_block] <= link_write_next;
    end
    if (list_link_write) begin
      link_table[list_tail] <= push_first;
    end
  end

  // Keep the list ends and counts
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      fresh_next <= '0;
      list_count <= '0;
      free_blocks <= 9'(BLOCKS);
    end else begin
      if (pop && pop_fresh) begin
        fresh_next <= fresh_next + 9'd1;
      end
      list_count <= count_after_pop + (push_valid ? {3'd0, push_count} : 9'd0);
      free_blocks <= free_blocks - {8'd0, pop} + (push_valid ? {3'd0, push_count} : 9'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (push_valid && count_after_pop == 9'd0) begin
      list_head <= push_first;
    end else if (pop_list) begin
      list_head <= link_table[list_head];
    end
    if (push_valid) begin
      list_tail <= push_last;
    end
  end

endmodule
