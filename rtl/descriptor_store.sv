// Descriptor store and prefetch

module descriptor_store
  import deodar_pkg::*;
#(
  parameter  int NUM_QUEUES = 16,
  localparam int QUEUE_BITS = $clog2(NUM_QUEUES)
) (
  input  logic                           clk,
  input  logic                           reset,

  // Push from local ingress
  input  logic                           push_valid,
  input  logic [QUEUE_BITS-1:0]          push_queue,
  input  logic [TIME_BITS-1:0]           push_deadline,
  input  logic [SECTION_LENGTH_BITS-1:0] push_length,
  input  logic                           push_bad,
  input  logic [7:0]                     push_start_block,
  input  logic [7:0]                     push_start_byte,
  output logic [NUM_QUEUES-1:0]          queue_space,

  // Heads leaving their queues at the next edge, and those that left at the last one
  input  logic [NUM_QUEUES-1:0]          pop,
  input  logic [NUM_QUEUES-1:0]          take,
  input  logic [NUM_QUEUES-1:0]          popped,

  // Prefetched descriptor for the queue heads
  output logic [NUM_QUEUES-1:0]          fill,
  output logic [TIME_BITS-1:0]           fill_deadline,
  output logic [SECTION_LENGTH_BITS-1:0] fill_length,
  output logic                           fill_bad,
  output logic [7:0]                     fill_start_block,
  output logic [7:0]                     fill_start_byte
);

  localparam int ENTRIES_PER_QUEUE = DESCRIPTORS / NUM_QUEUES;
  localparam int COUNT_BITS = $clog2(ENTRIES_PER_QUEUE + 1);
  localparam int ENTRY_BITS = $clog2(DESCRIPTORS);
  localparam int OFFSET_BITS = $clog2(ENTRIES_PER_QUEUE);
  localparam int DESCRIPTOR_BITS = 64;

  // Per-queue pointers and counts
  logic [NUM_QUEUES-1:0][OFFSET_BITS-1:0] write_offset;
  logic [NUM_QUEUES-1:0][OFFSET_BITS-1:0] read_offset;
  logic [NUM_QUEUES-1:0][ENTRY_BITS-1:0]  write_entry;
  logic [NUM_QUEUES-1:0][ENTRY_BITS-1:0]  read_entry;
  logic [NUM_QUEUES-1:0][COUNT_BITS-1:0]  stored_count;
  logic [NUM_QUEUES-1:0][COUNT_BITS-1:0]  owned_count;
  logic [NUM_QUEUES-1:0][1:0]             held_count;

  // Registered push, written in the next cycle
  logic                                  push_pending;
  logic [QUEUE_BITS-1:0]                 push_pending_queue;
  logic [ENTRY_BITS-1:0]                 push_entry;
  logic [DESCRIPTOR_BITS-1:0]            push_word;

  // Granted read
  logic                                  read_pending;
  logic [NUM_QUEUES-1:0]                 read_select;
  logic                                  read_stall;
  logic                                  read_performed;
  logic                                  read_done_macro;
  logic [NUM_QUEUES-1:0]                 read_done_select;

  // Refill of the taken queue
  logic                                  refill_pending;
  logic [NUM_QUEUES-1:0]                 refill_select;
  logic [NUM_QUEUES-1:0]                 refill_grant;
  logic [NUM_QUEUES-1:0]                 refill_queue;
  logic                                  refill_valid;

  // The read of this cycle, the refill's if there is one
  logic [NUM_QUEUES-1:0]                 access_select;
  logic [ENTRY_BITS-1:0]                 access_address;
  logic                                  refill_performed;

  // Arbitration
  logic [NUM_QUEUES-1:0]                 request;
  logic [NUM_QUEUES-1:0]                 grant;
  logic                                  grant_enable;

  // Macro ports
  logic [1:0]                            macro_enable;
  logic [1:0]                            macro_write;
  logic [1:0][7:0]                       macro_address;
  logic [1:0][DESCRIPTOR_BITS-1:0]       macro_read_data;

  // Count pointers within the queue's own range
  function automatic logic [OFFSET_BITS-1:0] next_offset(logic [OFFSET_BITS-1:0] offset);
    return (offset == OFFSET_BITS'(ENTRIES_PER_QUEUE - 1)) ? '0 : offset + 1'b1;
  endfunction

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_entry
    assign write_entry[q] = ENTRY_BITS'(q * ENTRIES_PER_QUEUE) + ENTRY_BITS'(write_offset[q]);
    assign read_entry[q] = ENTRY_BITS'(q * ENTRIES_PER_QUEUE) + ENTRY_BITS'(read_offset[q]);
  end

  // Capture the push with its entry
  always_ff @(posedge clk) begin
    if (reset) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      push_pending_queue <= push_queue;
      push_entry <= write_entry[push_queue];
      push_word <= {{(DESCRIPTOR_BITS - TIME_BITS - SECTION_LENGTH_BITS - 17){1'b0}}, push_start_byte, push_start_block,
                    push_bad, push_length, push_deadline};
    end
  end

  // Request a read for every queue with a stored entry and a free head slot. A pop frees its
  // slot in its own cycle, so that the refill is granted with the pop.
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_request
    assign request[q] = (stored_count[q] != '0) && !(held_count[q] == 2'd2 && !pop[q]);
  end

  // Grant the refill of a taken queue on its own, in the take cycle. The next take of the queue
  // can come four cycles later, and the shared read can be held by pushes and by lower queues for
  // longer. A take pops its queue, so the taken queue requests whenever it has a stored entry.
  assign refill_grant = refill_pending ? '0 : request & take;

  // Grant the lowest other requesting queue
  always_comb begin
    grant = '0;
    for (int q = NUM_QUEUES - 1; q >= 0; q--) begin
      if (request[q] && !refill_grant[q]) begin
        grant = '0;
        grant[q] = grant_enable;
      end
    end
  end

  // Select the entry to read. The refill is tried in its grant cycle and waits in refill_select,
  // and the shared read waits for it.
  assign refill_queue = refill_pending ? refill_select : refill_grant;
  assign refill_valid = refill_pending || (|refill_grant);
  assign access_select = refill_valid ? refill_queue : read_select;

  always_comb begin
    access_address = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      access_address = access_address | ({ENTRY_BITS{access_select[q]}} & read_entry[q]);
    end
  end

  // Order the macro accesses: the push, the refill, then the shared read. A refill waits while
  // pushes write its macro. A section needs a local beat of its own, so pushes come at most two
  // cycles in a row, and a refill is made at the latest two cycles after its take. Its macro output
  // then fills the slot three cycles after the take, by the next take of the queue at t + 4. Only
  // one read is made per cycle, because the heads take one fill, so the shared read waits for the
  // refill. Note that a queue's entries alternate between the macros except at the wrap of an
  // odd-sized range, which the order above does not rely on.
  assign refill_performed = refill_valid && !(push_pending && push_entry[0] == access_address[0]);
  assign read_stall = refill_valid || (push_pending && push_entry[0] == access_address[0]);
  assign read_performed = read_pending && !read_stall;
  assign grant_enable = !read_pending || !read_stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      refill_pending <= 1'b0;
    end else begin
      if (grant_enable) begin
        read_pending <= |grant;
      end
      refill_pending <= refill_valid && !refill_performed;
    end
  end

  // Track the granted reads. The selects need no reset, the pending flags clear them.
  always_ff @(posedge clk) begin
    if (grant_enable) begin
      read_select <= grant;
    end
    refill_select <= refill_queue;
    if (refill_performed) begin
      read_done_select <= refill_queue;
    end else begin
      read_done_select <= read_performed ? read_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    read_done_macro <= access_address[0];
  end

  // Drive the two macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic write_here;
    logic read_here;

    assign write_here = push_pending && (push_entry[0] == m);
    assign read_here = (refill_performed || read_performed) && (access_address[0] == m);
    assign macro_enable[m] = write_here || read_here;
    assign macro_write[m] = write_here;
    assign macro_address[m] = write_here ? push_entry[ENTRY_BITS-1:1] : access_address[ENTRY_BITS-1:1];

    sram_256x64 u_descriptor_macro (
      .clk          (clk),
      .chip_enable  (macro_enable[m]),
      .write_enable (macro_write[m]),
      .address      (macro_address[m]),
      .write_data   (push_word),
      .read_data    (macro_read_data[m])
    );
  end

  // Hand the macro output to the queue heads in its one valid cycle. It is not registered, so
  // that a slot refilled behind a head taken every four cycles has its urgency time when it is needed.
  logic [DESCRIPTOR_BITS-1:0] read_word;

  assign read_word = read_done_macro ? macro_read_data[1] : macro_read_data[0];
  assign fill = read_done_select;
  assign fill_deadline = read_word[TIME_BITS-1:0];
  assign fill_length = read_word[TIME_BITS +: SECTION_LENGTH_BITS];
  assign fill_bad = read_word[TIME_BITS + SECTION_LENGTH_BITS];
  assign fill_start_block = read_word[TIME_BITS + SECTION_LENGTH_BITS + 1 +: 8];
  assign fill_start_byte = read_word[TIME_BITS + SECTION_LENGTH_BITS + 9 +: 8];

  // Update the per-queue state. The keep attributes hold each next value as its own net,
  // so that the late core reset meets only the last gate.
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    logic                                push_here;
    logic                                write_here;
    logic                                read_here;
    (* keep *) logic [OFFSET_BITS-1:0]   write_next;
    (* keep *) logic [OFFSET_BITS-1:0]   read_next;
    (* keep *) logic [COUNT_BITS-1:0]    stored_next;
    (* keep *) logic [1:0]               held_next;
    (* keep *) logic [COUNT_BITS-1:0]    owned_next;
    (* keep *) logic                     space_next;

    assign push_here = push_valid && (push_queue == QUEUE_BITS'(q));
    assign write_here = push_pending && (push_pending_queue == QUEUE_BITS'(q));
    assign read_here = (read_performed && read_select[q]) || (refill_performed && refill_queue[q]);
    assign write_next = push_here ? next_offset(write_offset[q]) : write_offset[q];
    assign read_next = read_here ? next_offset(read_offset[q]) : read_offset[q];
    assign stored_next = stored_count[q] + COUNT_BITS'(write_here) - COUNT_BITS'(grant[q] || refill_grant[q]);
    assign held_next = held_count[q] + 2'(grant[q] || refill_grant[q]) - 2'(pop[q]);
    assign owned_next = owned_count[q] + COUNT_BITS'(push_here) - COUNT_BITS'(popped[q]);
    assign space_next = owned_next != COUNT_BITS'(ENTRIES_PER_QUEUE);

    always_ff @(posedge clk) begin
      if (reset) begin
        write_offset[q] <= '0;
        read_offset[q] <= '0;
        stored_count[q] <= '0;
        owned_count[q] <= '0;
        held_count[q] <= '0;
        queue_space[q] <= 1'b1;
      end else begin
        write_offset[q] <= write_next;
        read_offset[q] <= read_next;
        stored_count[q] <= stored_next;
        held_count[q] <= held_next;
        owned_count[q] <= owned_next;
        queue_space[q] <= space_next;
      end
    end
  end

endmodule
