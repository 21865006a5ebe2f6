// Local port beat buffer

module local_beat_buffer #(
  parameter int ENTRIES = 5,
  parameter int QUEUES = 8,
  parameter int QUEUE_BITS = $clog2(QUEUES)
) (
  input  logic         clk_half,
  input  logic         clk_core,
  input  logic         half_reset,
  input  logic         core_reset,
  input  logic [1:0]   qtr_phase,
  input  logic         port_open,
  input  logic         port_hold,
  input  logic         header_sure,
  input  logic [QUEUES-1:0]       stream_valid,
  input  logic [QUEUES-1:0][15:0] stream_eaxc,

  // Local port
  input  logic [255:0] local_tdata,
  input  logic [31:0]  local_tkeep,
  input  logic         local_tlast,
  input  logic         local_tuser,
  input  logic         local_tvalid,
  output logic         local_tready,

  // Next header, ahead of its data
  output logic         header_valid,
  output logic [63:0]  header_data,
  output logic         header_hit,
  output logic [QUEUE_BITS-1:0] header_queue,
  input  logic         header_ready,
  output logic         cut_seen,

  // Word stream
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [4:0]   word_bytes,
  output logic         word_first,
  output logic         word_last,
  output logic         word_user,
  output logic         word_cut,
  input  logic         word_ready,

  // Second word of the offered beat
  output logic         pair_valid,
  output logic [127:0] pair_data,
  output logic [5:0]   pair_bytes,
  output logic         pair_last,
  input  logic         pair_ready
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam logic [INDEX_BITS:0] READY_LIMIT = (INDEX_BITS + 1)'(ENTRIES - 2);

  // Step pointers of an index and a lap bit, for any ENTRIES
  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    if (pointer[INDEX_BITS-1:0] == INDEX_BITS'(ENTRIES - 1)) begin
      return {~pointer[INDEX_BITS], {INDEX_BITS{1'b0}}};
    end
    return pointer + 1'b1;
  endfunction

  function automatic logic [INDEX_BITS:0] distance(input logic [POINTER_BITS-1:0] later,
                                                   input logic [POINTER_BITS-1:0] earlier);
    if (later[INDEX_BITS] == earlier[INDEX_BITS]) begin
      return {1'b0, later[INDEX_BITS-1:0]} - {1'b0, earlier[INDEX_BITS-1:0]};
    end
    return {1'b0, later[INDEX_BITS-1:0]} + (INDEX_BITS + 1)'(ENTRIES) - {1'b0, earlier[INDEX_BITS-1:0]};
  endfunction

  // Beat store on clk_half
  logic [255:0]            entry_data [ENTRIES];
  logic [5:0]              entry_count [ENTRIES];
  logic [ENTRIES-1:0]      entry_last;
  logic [ENTRIES-1:0]      entry_user;
  logic [ENTRIES-1:0]      entry_first;
  logic [ENTRIES-1:0]      entry_cut;
  logic [ENTRIES-1:0]      entry_hit;
  logic [QUEUE_BITS-1:0]   entry_queue [ENTRIES];
  logic                    write_hit;
  logic [QUEUE_BITS-1:0]   write_queue;
  logic [POINTER_BITS-1:0] write_pointer;
  logic                    in_frame;
  logic                    ready_register;
  logic                    transfer;
  logic                    half_toggle;
  logic                    half_settled;
  logic [INDEX_BITS:0]     occupancy;
  logic [5:0]              keep_count;

  // Core copies read on clk_half
  logic [POINTER_BITS-1:0] read_pointer_half;
  logic [POINTER_BITS-1:0] used_pointer_half;
  logic                    open_half;
  logic                    hold_half;
  logic                    walk_done;
  logic                    flush_half;
  logic [INDEX_BITS:0]     held_beats;

  // The write pointer starts at zero while both sides are in reset, and the core side follows it
  logic                    pointer_clear;
  logic                    store_reset;

  assign local_tready = ready_register & ~half_reset;
  assign transfer = local_tvalid & local_tready;

  // Count the transfer that the registered ready still allows as taken. Beats use at most
  // ENTRIES - 1 entries, so one entry is always free for a cut marker.
  assign occupancy = distance(write_pointer, read_pointer_half) + (INDEX_BITS + 1)'(ready_register);

  // Hold at most two beats in the store and the slots while the newest section is not sure of its
  // room. A section that waits for room then has at most two beats taken.
  assign held_beats = distance(write_pointer, used_pointer_half) + (INDEX_BITS + 1)'(ready_register);

  // Match each beat's eAxC ID against the stream table as it is stored, and keep the lowest
  // matching stream. A section is accepted and judged for room on the match of its first beat. The
  // table is read from clk_core flops, a synchronous crossing with a whole clk_core cycle.
  always_comb begin
    write_hit = 1'b0;
    write_queue = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (stream_valid[q] && stream_eaxc[q] == {local_tdata[7:0], local_tdata[15:8]}) begin
        write_hit = 1'b1;
        write_queue = QUEUE_BITS'(q);
      end
    end
  end

  // Count the kept bytes
  always_comb begin
    keep_count = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (local_tkeep[i]) begin
        keep_count = 6'(i + 1);
      end
    end
  end

  // Wait a cycle after a half reset, while the core copies are stale. Flag each cycle that follows
  // a pointer clear, in which the core side's pointers still have their old value.
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      half_toggle <= 1'b0;
      half_settled <= 1'b0;
      ready_register <= 1'b0;
      pointer_clear <= !in_frame && flush_half;
    end else begin
      half_toggle <= ~half_toggle;
      half_settled <= 1'b1;
      pointer_clear <= 1'b0;
      ready_register <= open_half && half_settled && (occupancy <= READY_LIMIT) &&
                        !(hold_half && held_beats > (INDEX_BITS + 1)'(1));
    end
  end

  // Store beats and cut markers. With the core also in reset the store is empty, so the pointer
  // restarts at zero; this gives it a defined value from power-up on. The clear comes first, as
  // a plain synchronous reset, so that no gate of the pointer's next state reads its old value
  // while it clears.
  always_ff @(posedge clk_half) begin
    if (half_reset && !in_frame && flush_half) begin
      write_pointer <= '0;
    end else if (half_reset) begin
      if (in_frame) begin
        entry_cut[write_pointer[INDEX_BITS-1:0]] <= 1'b1;
        entry_first[write_pointer[INDEX_BITS-1:0]] <= 1'b0;
        entry_last[write_pointer[INDEX_BITS-1:0]] <= 1'b1;
        write_pointer <= step(write_pointer);
      end
    end else if (transfer) begin
      entry_data[write_pointer[INDEX_BITS-1:0]] <= local_tdata;
      entry_count[write_pointer[INDEX_BITS-1:0]] <= keep_count;
      entry_last[write_pointer[INDEX_BITS-1:0]] <= local_tlast;
      entry_user[write_pointer[INDEX_BITS-1:0]] <= local_tuser;
      entry_first[write_pointer[INDEX_BITS-1:0]] <= ~in_frame;
      entry_cut[write_pointer[INDEX_BITS-1:0]] <= 1'b0;
      entry_hit[write_pointer[INDEX_BITS-1:0]] <= write_hit;
      entry_queue[write_pointer[INDEX_BITS-1:0]] <= write_queue;
      write_pointer <= step(write_pointer);
    end
  end

  // Track the open section
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      in_frame <= 1'b0;
    end else if (transfer) begin
      in_frame <= ~local_tlast;
    end
  end

  // Find the cycles that start at a clk_half edge
  logic toggle_seen;
  logic half_edge_cycle;

  always_ff @(posedge clk_core) begin
    toggle_seen <= half_toggle;
  end

  assign half_edge_cycle = half_toggle ^ toggle_seen;

  // Fill two beat slots on clk_core. A slot fills on its own flag and the word side only moves a
  // pointer, to keep the late take decision off the 260-bit enables.
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] header_pointer;
  logic [INDEX_BITS-1:0]   read_index;
  logic                    entry_ready;
  logic                    fill;
  logic                    fill_slot;
  logic [255:0]            masked_data;
  logic [1:0]              slot_full;
  logic [255:0]            slot_data [2];
  logic [5:0]              slot_count [2];
  logic [1:0]              slot_first;
  logic [1:0]              slot_last;
  logic [1:0]              slot_user;
  logic [1:0]              slot_cut;
  logic [1:0]              slot_single;
  logic [4:0]              slot_low_bytes [2];
  logic [4:0]              slot_high_bytes [2];
  logic [1:0]              slot_low_last;
  logic                    current;
  logic                    beat_high;
  logic                    current_data;
  logic                    high_data;
  logic                    beat_single;
  logic                    beat_done;
  logic [POINTER_BITS-1:0] used_pointer;

  // Let an entry go once the header walk has passed it
  assign read_index = read_pointer[INDEX_BITS-1:0];
  assign entry_ready = write_pointer != read_pointer && header_pointer != read_pointer;
  assign fill = entry_ready && !(slot_full[0] && slot_full[1]);
  assign fill_slot = slot_full[current] ? !current : current;
  assign read_pointer_next = fill ? step(read_pointer) : read_pointer;

  // Zero the bytes outside tkeep
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      masked_data[8*i +: 8] = (6'(i) < entry_count[read_index]) ? entry_data[read_index][8*i +: 8] : 8'h00;
    end
  end

  // Copy the core reset for clk_half at the end of each cycle that begins at a clk_half edge, which
  // has an even qtr_phase also while the half domain is in reset and its toggle stands still
  always_ff @(posedge clk_core) begin
    if (!qtr_phase[0]) begin
      flush_half <= core_reset;
    end
  end

  // Follow the write pointer during a core reset and after a pointer clear
  assign store_reset = core_reset || pointer_clear;

  // Empty the store at a core reset
  always_ff @(posedge clk_core) begin
    if (store_reset) begin
      read_pointer <= write_pointer;
      used_pointer <= write_pointer;
      slot_full <= '0;
      current <= 1'b0;
      beat_high <= 1'b0;
      current_data <= 1'b0;
      high_data <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      if (beat_done) begin
        used_pointer <= step(used_pointer);
      end
      if (beat_done) begin
        slot_full[current] <= 1'b0;
        current <= !current;
        beat_high <= 1'b0;
        current_data <= !current;
        high_data <= 1'b0;
      end else if (word_ready) begin
        beat_high <= 1'b1;
        high_data <= 1'b1;
      end
      if (fill) begin
        slot_full[fill_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (fill) begin
      slot_data[fill_slot] <= masked_data;
      slot_count[fill_slot] <= entry_count[read_index];
      slot_first[fill_slot] <= entry_first[read_index];
      slot_last[fill_slot] <= entry_last[read_index];
      slot_user[fill_slot] <= entry_user[read_index];
      slot_cut[fill_slot] <= entry_cut[read_index];
      slot_single[fill_slot] <= entry_cut[read_index] || entry_count[read_index] <= 6'd16;
      slot_low_last[fill_slot] <= entry_last[read_index] && (entry_cut[read_index] || entry_count[read_index] <= 6'd16);
      slot_low_bytes[fill_slot] <= entry_cut[read_index] ? 5'd0 :
                                   (entry_count[read_index] >= 6'd16) ? 5'd16 : entry_count[read_index][4:0];
      slot_high_bytes[fill_slot] <= 5'(entry_count[read_index] - 6'd16);
    end
  end

  // Offer the older slot. The data selects have their own pointer copies, as each drives some
  // 260 loads.
  assign beat_single = slot_single[current];
  assign beat_done = pair_ready || (word_ready && (beat_high || beat_single));
  assign word_valid = slot_full[current];
  assign word_data = high_data ? slot_data[current_data][255:128] : slot_data[current_data][127:0];
  assign word_first = slot_first[current] && !beat_high;
  assign word_last = beat_high ? slot_last[current] : slot_low_last[current];
  assign word_user = slot_user[current];
  assign word_cut = slot_cut[current];
  assign word_bytes = beat_high ? slot_high_bytes[current] : slot_low_bytes[current];

  assign pair_valid = word_valid && !beat_high && !beat_single;
  assign pair_data = slot_data[current_data][255:128];
  assign pair_bytes = slot_count[current];
  assign pair_last = slot_last[current];

  // Update the clk_half copies only at the end of a cycle that began at a clk_half edge. In zero-delay
  // simulation clk_half rises a delta after clk_core and would see a new value that silicon does not.
  always_ff @(posedge clk_core) begin
    if (half_edge_cycle) begin
      read_pointer_half <= store_reset ? write_pointer : read_pointer_next;
      used_pointer_half <= store_reset ? write_pointer : used_pointer;
      open_half <= port_open && !core_reset;
      hold_half <= port_hold || !walk_done;
    end
  end

  // Walk ahead to the next first beat
  logic [INDEX_BITS-1:0]   header_index;
  logic                    header_present;
  logic                    header_first;
  logic                    header_cut;
  logic                    header_advance;
  logic                    cut_pending;

  assign header_index = header_pointer[INDEX_BITS-1:0];
  assign header_present = header_pointer != write_pointer && !pointer_clear;
  assign header_cut = entry_cut[header_index];
  assign header_first = entry_first[header_index] && !header_cut;
  assign header_data = entry_data[header_index][63:0];
  assign header_hit = entry_hit[header_index];
  assign header_queue = entry_queue[header_index];

  // Hold headers after a cut marker until the data side takes the cut. No section behind a half
  // reset is then admitted while the cut section may still roll its queue back.
  assign header_valid = header_present && header_first && !cut_pending;
  assign header_advance = header_present && (header_first ? header_valid && header_ready : 1'b1);
  assign cut_seen = header_advance && header_cut;

  // The walk is done once it passes the newest entry, and a header only when it is sure of its room
  assign walk_done = !header_present ||
                     (step(header_pointer) == write_pointer && (header_first ? header_advance && header_sure : 1'b1));

  always_ff @(posedge clk_core) begin
    if (store_reset) begin
      header_pointer <= write_pointer;
      cut_pending <= 1'b0;
    end else begin
      if (header_advance) begin
        header_pointer <= step(header_pointer);
      end
      if (header_advance && header_cut) begin
        cut_pending <= 1'b1;
      end else if (word_ready && word_cut) begin
        cut_pending <= 1'b0;
      end
    end
  end

endmodule
