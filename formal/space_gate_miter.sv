// Space gate miter

`include "mutant.vh"

module space_gate_miter #(
  parameter RESET_CYCLES = 4
) (
  input wire [63:0]  next_header,
  input wire [5:0]   next_tkeep_count,
  input wire         next_tlast,
  input wire         next_tuser,
  input wire         next_tvalid,
  input wire [7:0]   next_queue_space,
  input wire [7:0]   next_held_full,
  input wire         next_grant_ready,
  input wire [7:0]   next_queue_crowded,
  input wire [9:0]   next_room_units,
  input wire [3:0]   next_start_offset,
  input wire         next_write_ready,
  input wire         next_section_done
);

  // Configuration, fixed from the start
  (* anyconst *) reg         local_enable;
  (* anyconst *) reg [7:0]   stream_valid;
  (* anyconst *) reg [127:0] stream_eaxc;
  (* anyconst *) reg [191:0] stream_window_offset;

  // Clocks and phase. clk_half passes the clk_core edges after which qtr_phase is 0 or 2.
  reg       clk_core = 1'b0;
  reg       clk_half = 1'b0;
  reg [1:0] qtr_phase = 2'd0;
  reg       half_enable = 1'b1;

  always @($global_clock) begin
    clk_core <= !clk_core;
    clk_half <= !clk_core && half_enable;
  end

  always @(posedge clk_core) begin
    qtr_phase <= qtr_phase + 2'd1;
    half_enable <= ~qtr_phase[0];
  end

  // Release both resets together at a clk_half edge
  reg [3:0] reset_count = 4'd0;
  reg       core_reset = 1'b1;
  reg       half_reset = 1'b1;

  always @(posedge clk_core) begin
    if (reset_count != RESET_CYCLES) begin
      reset_count <= reset_count + 4'd1;
    end
  end

  always @(posedge clk_half) begin
    core_reset <= reset_count != RESET_CYCLES;
    half_reset <= reset_count != RESET_CYCLES;
  end

  // Drive the local port, holding a beat until it is taken. The payload bytes are zero, which
  // leaves the search to the headers and the handshakes.
  reg  [255:0] local_tdata = 256'd0;
  reg  [31:0]  local_tkeep = 32'd0;
  reg          local_tlast = 1'b0;
  reg          local_tuser = 1'b0;
  reg          local_tvalid = 1'b0;
  wire         local_tready;

  always @(posedge clk_half) begin
    if (!local_tvalid || local_tready) begin
      local_tdata <= {192'd0, next_header};
      local_tkeep <= next_tlast ? (33'd1 << next_tkeep_count) - 33'd1 : 32'hffffffff;
      local_tlast <= next_tlast;
      local_tuser <= next_tuser;
      local_tvalid <= next_tvalid && !half_reset;
    end
  end

  // Neighbours' state, registered at clk_core edges
  reg [7:0] queue_space = 8'hff;
  reg [7:0] held_full = 8'h00;
  reg       grant_ready = 1'b0;
  reg [7:0] queue_crowded = 8'hff;
  reg [9:0] room_units = 10'd0;
  reg [3:0] start_offset = 4'd0;
  reg       write_ready = 1'b0;
  reg       section_done = 1'b0;

  always @(posedge clk_core) begin
    queue_space <= core_reset ? 8'hff : next_queue_space;
    held_full <= core_reset ? 8'h00 : next_held_full;
    grant_ready <= next_grant_ready;
    queue_crowded <= core_reset ? 8'hff : next_queue_crowded;
    room_units <= core_reset ? 10'd0 : next_room_units;
    start_offset <= next_start_offset;
    write_ready <= next_write_ready;
    section_done <= !core_reset && next_section_done;
  end

  // Local ingress with its own signals of the gate brought out
  wire         admit_valid;
  wire [2:0]   admit_queue;
  wire [12:0]  admit_length;
  wire         admit_grant;
  wire [3:0]   admit_offset;
  wire         desc_push_valid;
  wire [2:0]   desc_push_queue;
  wire         request_valid;
  wire [7:0]   space_sample;
  wire         write_valid;
  wire         write_end;

  local_ingress u_ingress (
    .clk_core (clk_core), .clk_half (clk_half), .core_reset (core_reset), .half_reset (half_reset),
    .qtr_phase (qtr_phase), .local_tdata (local_tdata), .local_tkeep (local_tkeep), .local_tlast (local_tlast),
    .local_tuser (local_tuser), .local_tvalid (local_tvalid), .local_tready (local_tready),
    .local_enable (local_enable), .stream_valid (stream_valid), .stream_eaxc (stream_eaxc),
    .stream_window_offset (stream_window_offset), .queue_space (queue_space),
    .desc_push_valid (desc_push_valid), .desc_push_queue (desc_push_queue), .desc_push_deadline (),
    .desc_push_length (), .desc_push_bad (), .admit_valid (admit_valid), .admit_queue (admit_queue),
    .admit_length (admit_length), .admit_grant (admit_grant), .admit_offset (admit_offset),
    .queue_crowded (queue_crowded), .room_units (room_units),
    .write_valid (write_valid), .write_data (), .write_bytes (), .write_end (write_end), .write_drop (),
    .write_ready (write_ready), .section_done (section_done), .accepted_event (), .rejected_event (),
    .reset_drop_event (), .error_event (),
    .request_valid (request_valid), .space_sample (space_sample)
  );

  // Admission of the reorder buffer, as it forms the grant and the offset. A withdrawn request is
  // sized again.
  reg       size_valid = 1'b0;
  reg       size_room = 1'b0;
  reg [2:0] size_queue = 3'd0;
  reg [3:0] size_start = 4'd0;

  assign admit_grant = size_valid && grant_ready && size_room && admit_valid;
  assign admit_offset = size_start;

  always @(posedge clk_core) begin
    size_valid <= !core_reset && admit_valid && !admit_grant;
    size_room <= !held_full[size_valid ? size_queue : admit_queue];
    if (!size_valid) begin
      size_queue <= admit_queue;
      size_start <= start_offset;
    end
  end

  // Shadow the mutant. Its gate feeds only admit_valid, which reaches the rest of its state only
  // through the grant, so the two designs agree until the grants part.
  wire       mutant_admit_valid = `MUTANT_ADMIT_VALID;
  wire       mutant_grant;
  reg        mutant_size_valid = 1'b0;
  reg        mutant_size_room = 1'b0;
  reg  [2:0] mutant_size_queue = 3'd0;
  reg  [3:0] mutant_size_start = 4'd0;

  assign mutant_grant = mutant_size_valid && grant_ready && mutant_size_room && mutant_admit_valid;

  always @(posedge clk_core) begin
    mutant_size_valid <= !core_reset && mutant_admit_valid && !mutant_grant;
    mutant_size_room <= !held_full[mutant_size_valid ? mutant_size_queue : admit_queue];
    if (!mutant_size_valid) begin
      mutant_size_queue <= admit_queue;
      mutant_size_start <= start_offset;
    end
  end

  // Follow the store's flag and the reorder buffer's full count. A flag falls only at the edge
  // after a push to its queue and a count fills only at the edge after a grant, and the count
  // stays full while the flag is low. Any fill level is allowed, so a queue may fill at its
  // first section.
  wire [7:0] push_select = desc_push_valid ? 8'd1 << desc_push_queue : 8'h00;
  wire [7:0] grant_select = admit_grant ? 8'd1 << size_queue : 8'h00;

  // Count the section ends written and not yet committed, one section_done each
  reg [3:0] ends_written = 4'd0;

  always @(posedge clk_core) begin
    ends_written <= core_reset ? 4'd0 : ends_written + (write_valid && write_ready && write_end) - section_done;
  end

  always @(*) begin
    assume (!next_section_done || ends_written > {3'd0, section_done});
    assume ((next_held_full | next_queue_space) == 8'hff);
    assume ((queue_space & ~next_queue_space & ~push_select) == 8'h00);
    assume ((~held_full & next_held_full & ~grant_select) == 8'h00);
    assume (next_tkeep_count != 6'd0 && next_tkeep_count <= 6'd32);
  end

  // Compare the part through which the mutant can differ
  always @(*) begin
    if (!core_reset) begin
      grant_equal: assert (admit_grant == mutant_grant);
    end
  end

endmodule
