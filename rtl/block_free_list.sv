// Reorder block links and free list

module block_free_list (
  input  logic       clk_core,
  input  logic       core_reset,

  // Allocation
  input  logic       pop,
  output logic       pop_ready,
  output logic [7:0] pop_block,

  // Release of a block or a linked run
  input  logic       push_valid,
  input  logic [7:0] push_first,
  input  logic [7:0] push_last,
  input  logic [5:0] push_count,

  // Chain links, read when link_read_granted
  input  logic       link_write_valid,
  input  logic [7:0] link_write_block,
  input  logic [7:0] link_write_next,
  input  logic [7:0] link_read_block,
  input  logic       link_read_request,
  output logic [7:0] link_read_next,
  output logic       link_read_granted,

  // Link reads of the walker of dropped blocks, after the read engine and the fetch
  input  logic [7:0] link_walk_block,
  input  logic       link_walk_request,
  output logic       link_walk_granted
);

  localparam int BLOCKS = 256;

  // The table has no reset. Blocks are first handed out in order from a counter, so a link is
  // always written before it is read.
  logic [7:0] link_table [BLOCKS];
  logic [8:0] fresh_next;
  logic [8:0] list_count;
  logic [7:0] list_head;
  logic [7:0] list_tail;
  logic [7:0] list_next;
  logic       list_next_valid;
  logic       list_one;
  logic       list_two;
  logic       list_many;
  logic       pop_fresh;
  logic       pop_list;
  logic [8:0] count_after_pop;
  logic [8:0] count_next;
  logic       after_pop_empty;
  logic       after_pop_one;
  logic       list_link_write;
  logic       list_next_valid_next;
  logic       fetch_next;
  logic       fetch_grant;
  logic [7:0] read_block;
  logic [7:0] read_next;
  logic       append_valid;
  logic [7:0] append_block;
  logic [7:0] append_next;

  // Fetch the head's successor after each pop, unless the read engine asks for the link of the
  // block that it has just entered. The fetch then waits a cycle, so that the read never stalls at
  // the block end. The walker takes the port only when neither asks. Every term of the port select
  // is a flop or a gate of flops, as each address bit fans out to the whole table.
  assign fetch_grant = fetch_next && !link_read_request;
  assign link_walk_granted = link_walk_request && !link_read_request && !fetch_next;
  assign read_block = fetch_grant ? list_head : link_walk_granted ? link_walk_block : link_read_block;
  assign read_next = link_table[read_block];
  assign link_read_next = read_next;
  assign link_read_granted = !fetch_grant && !link_walk_granted;

  // Decode the list count
  assign pop_fresh = !fresh_next[8];
  assign pop_list = pop && !pop_fresh;
  assign pop_ready = pop_fresh || list_one || (list_many && list_next_valid);
  assign pop_block = pop_fresh ? fresh_next[7:0] : list_head;
  assign count_after_pop = list_count - {8'd0, pop_list};
  assign count_next = count_after_pop + (push_valid ? {3'd0, push_count} : 9'd0);
  assign after_pop_empty = !list_many && !(list_one && !pop_list);
  assign after_pop_one = (list_one && !pop_list) || (list_two && pop_list);
  assign list_link_write = push_valid && !after_pop_empty;

  // Write chain links, and append released blocks a cycle later. No read needs the appended link
  // sooner, as a one-block list takes its successor from push_first.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= list_link_write;
    end
    append_block <= list_tail;
    append_next <= push_first;
  end

  always_ff @(posedge clk_core) begin
    if (link_write_valid) begin
      link_table[link_write_block] <= link_write_next;
    end
    if (append_valid) begin
      link_table[append_block] <= append_next;
    end
  end

  // Keep the list ends and counts
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      fresh_next <= '0;
      list_count <= '0;
      fetch_next <= 1'b0;
      list_one <= 1'b0;
      list_two <= 1'b0;
      list_many <= 1'b0;
      list_next_valid <= 1'b0;
    end else begin
      if (pop && pop_fresh) begin
        fresh_next <= fresh_next + 9'd1;
      end
      list_count <= count_next;
      list_one <= count_next == 9'd1;
      list_two <= count_next == 9'd2;
      list_many <= count_next >= 9'd2;
      list_next_valid <= list_next_valid_next;
      fetch_next <= count_next >= 9'd2 && !list_next_valid_next;
    end
  end

  // Track the head's successor
  always_comb begin
    if (list_link_write && after_pop_one) begin
      list_next_valid_next = 1'b1;
    end else if (pop_list || (push_valid && after_pop_empty)) begin
      list_next_valid_next = 1'b0;
    end else begin
      list_next_valid_next = list_next_valid || fetch_grant;
    end
  end

  always_ff @(posedge clk_core) begin
    if (push_valid && after_pop_empty) begin
      list_head <= push_first;
    end else if (pop_list) begin
      list_head <= list_next;
    end
    if (push_valid) begin
      list_tail <= push_last;
    end
    if (list_link_write && after_pop_one) begin
      list_next <= push_first;
    end else if (fetch_grant) begin
      list_next <= read_next;
    end
  end

endmodule
