// Deodar-ULS top-level testbench

`timescale 1ns / 1ps

module deodar_uls_tb;

  import deodar_pkg::*;

  // Vector memory sizes
  localparam int SOUTH_BEATS = 16384;
  localparam int SOUTH_FRAMES = 2048;
  localparam int LOCAL_BEATS = 16384;
  localparam int SECTIONS = 2048;
  localparam int NORTH_BEATS = 16384;
  localparam int FRAMES = 2048;
  localparam int RING_LINES = 1024;
  localparam int QUEUES = 24;
  localparam int HISTORY = 1024;
  localparam int GROUPS = 256;

  // Vector line fields
  localparam int SOUTH_ACCEPTED = 1;
  localparam int SOUTH_CUT = 2;
  localparam int SOUTH_GAP = 4;
  localparam int SOUTH_MAY_OVERFLOW = 8;
  localparam int SOUTH_MUST_DROP = 16;
  localparam int SECTION_ACCEPTED = 1;
  localparam int SECTION_BAD = 2;
  localparam int SECTION_MUST_SEND = 4;
  localparam int SECTION_AT_ONCE = 8;
  localparam int SECTION_EXPIRES = 16;
  localparam int FRAME_BYPASS = 1;
  localparam int FRAME_LOCAL = 2;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_END = 3;
  localparam int OP_TIME_LOW = 4;
  localparam int OP_TIME_HIGH = 5;
  localparam int OP_TIME_HOLD = 6;
  localparam int OP_TIME_RUN = 7;

  // Item states
  localparam int WAITING = 0;
  localparam int ENTERING = 1;
  localparam int QUEUED = 2;
  localparam int SENDING = 3;
  localparam int SENT = 4;
  localparam int DROPPED = 5;

  // Drop reasons
  localparam int REASON_NONE = 0;
  localparam int REASON_WINDOW = 1;
  localparam int REASON_PORT_RESET = 2;
  localparam int REASON_CORE_RESET = 3;
  localparam int REASON_OVERFLOW = 4;

  // Pick window, in clk_in cycles
  localparam int PICK_WINDOW = 48;
  localparam int HEAD_SETTLE = 64;
  localparam int TIME_LAG = 16;
  localparam int LATE_SLACK_NS = 100;

  // Sections of one queue that may be seen held beyond its descriptor entries: three picked frames in
  // the egress and three beats in the local beat buffer
  localparam int HELD_SLACK = 6;

  // Earliest third beat of a section that waited for a freed entry, in clk_in cycles after the clk_qtr
  // edge that takes the time word past the freed head's window close. The entry can be free in the
  // cycle that this edge starts, admission is asked only on the space registered at the next edge, and
  // local_tready is registered on clk_half, so it rises at the earliest one edge later and the beat is
  // taken at the clk_half edge after that.
  localparam int RELEASE_MIN_CYCLES = 4;

  // A cut-through frame counts as waiting in a measured window once its first beat has had the
  // cut-through latency bound of 7 clk_qtr cycles to reach the north port
  localparam int CUT_THROUGH_SETTLE = 28;

  // Beats of earlier frames that may remain to be issued at a pick, and the issued beats that wait ahead
  // of the port
  localparam int PICK_BEATS = 2;
  localparam int ISSUED_BEATS = 3;
  localparam int PICK_SLACK = 8;
  localparam int BEAT_HISTORY = 1024;
  localparam int RECENT_FRAMES = 4;

  // Allowance in clk_in cycles for one expired head to be dropped and the head behind it loaded, counted
  // from its window close or from the time it surely shows, whichever is later. It covers the drop bound
  // of 8 clk_core cycles and a refill read that waits for the reads of other queues.
  localparam int DROP_SETTLE = 48;

  // Step of the time bus, in ns, forward or back, after which the pick order is not judged over it
  localparam int TIME_JUMP = 1 << 22;

  // Ring
  localparam logic [7:0] NODE_ID = 8'h10;
  localparam logic [7:0] MASTER_ID = 8'h01;

  // Design ports
  logic clk_in;
  logic ring_clk;
  logic scan_clk;
  logic div_sync;
  logic rst_in_n;
  logic rst_half_n;
  logic rst_qtr_n;
  logic rst_ring_n;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [511:0] south_rx_tdata;
  logic [63:0] south_rx_tkeep;
  logic south_rx_tlast;
  logic south_rx_tuser;
  logic south_rx_tvalid;
  logic south_rx_tready;
  logic [511:0] north_tx_tdata;
  logic [63:0] north_tx_tkeep;
  logic north_tx_tlast;
  logic north_tx_tuser;
  logic north_tx_tvalid;
  logic north_tx_tready;
  logic north_ready_drive;
  logic [255:0] local_tdata;
  logic [31:0] local_tkeep;
  logic local_tlast;
  logic local_tuser;
  logic local_tvalid;
  logic local_tready;
  logic [63:0] time_ptp;
  logic time_valid;
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  logic ring_out_valid;
  logic [63:0] ring_out_data;

  deodar_uls dut (
    .clk_in          (clk_in),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .div_sync        (div_sync),
    .rst_in_n        (rst_in_n),
    .rst_half_n      (rst_half_n),
    .rst_qtr_n       (rst_qtr_n),
    .rst_ring_n      (rst_ring_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .south_rx_tdata  (south_rx_tdata),
    .south_rx_tkeep  (south_rx_tkeep),
    .south_rx_tlast  (south_rx_tlast),
    .south_rx_tuser  (south_rx_tuser),
    .south_rx_tvalid (south_rx_tvalid),
    .south_rx_tready (south_rx_tready),
    .north_tx_tdata  (north_tx_tdata),
    .north_tx_tkeep  (north_tx_tkeep),
    .north_tx_tlast  (north_tx_tlast),
    .north_tx_tuser  (north_tx_tuser),
    .north_tx_tvalid (north_tx_tvalid),
    .north_tx_tready (north_tx_tready),
    .local_tdata     (local_tdata),
    .local_tkeep     (local_tkeep),
    .local_tlast     (local_tlast),
    .local_tuser     (local_tuser),
    .local_tvalid    (local_tvalid),
    .local_tready    (local_tready),
    .time_ptp        (time_ptp),
    .time_valid      (time_valid),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // Run selection and verdict
  string test_name;
  real period_ns;
  int error_count;
  int south_violations;
  int north_violations;
  int local_violations;
  int south_stalls;
  int north_stalls;
  int local_stalls;
  bit expect_north_stall;
  bit expect_local_stall;

  bit finishing;
  int picks_judged;
  int picks_seen;

  task automatic finish_run();
    int total;
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    total = error_count + south_violations + north_violations + local_violations;
    $display("bench: %s stalls seen: north %0d, local %0d, south %0d", test_name, north_stalls, local_stalls,
             south_stalls);
    $display("bench: %s pick order judged on %0d of %0d north frames", test_name, picks_judged, picks_seen);
    if (expect_north_stall && north_stalls == 0) begin
      $display("BENCH ERROR %s: the run is meant to stall north_tx but never did", test_name);
      total++;
    end
    if (expect_local_stall && local_stalls == 0) begin
      $display("BENCH ERROR %s: the run is meant to stall local but never did", test_name);
      total++;
    end
    if (total != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finishing) begin
      return;
    end
    error_count++;
    $display("BENCH ERROR %0t %s: %s", $time, test_name, message);
    if (error_count >= 8) begin
      finish_run();
    end
  endtask

  // Clocks
  initial begin
    clk_in = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk_in = ~clk_in;
  end

  // Run ring_clk slightly off 10 ns and at an odd phase, so that its edges walk across clk_in
  initial begin
    ring_clk = 1'b0;
    #3.217;
    forever #5.007 ring_clk = ~ring_clk;
  end

  // Scan clock at 10 ns, started a quarter clk_in period away from the clk_in edges
  bit scan_clock_running;
  bit scan_edge_checks;
  realtime scan_edge_time;
  int scan_edge_count;

  initial begin
    scan_clock_running = 1'b0;
    scan_edge_checks = 1'b0;
    scan_edge_time = 0.0;
    scan_edge_count = 0;
    forever begin
      wait (scan_clock_running);
      #5.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
  end

  always @(posedge scan_clk) begin
    scan_edge_time = $realtime;
    scan_edge_count++;
  end

  // In scan mode every flop runs on scan_clk, so no output may move between its rising edges
  always @(south_rx_tready or local_tready or north_tx_tvalid or north_tx_tlast or north_tx_tuser or north_tx_tkeep
           or north_tx_tdata or ring_out_valid or ring_out_data) begin
    if (scan_edge_checks && $realtime != scan_edge_time) begin
      fail($sformatf("an output changed at %0t, which is no scan_clk edge (south_rx_tready %b, local_tready %b, north_tx_tvalid %b)",
                     $realtime, south_rx_tready, local_tready, north_tx_tvalid));
    end
  end

  // Vectors
  logic [583:0] south_beat_memory [SOUTH_BEATS];
  logic [79:0] south_frame_memory [SOUTH_FRAMES];
  logic [295:0] local_beat_memory [LOCAL_BEATS];
  logic [143:0] section_memory [SECTIONS];
  logic [583:0] north_beat_memory [NORTH_BEATS];
  logic [79:0] frame_memory [FRAMES];
  logic [55:0] ring_memory [RING_LINES];
  logic [39:0] counter_memory [EVENT_COUNTERS + 1];
  int south_frame_count;
  int section_count;
  int ring_line_count;
  int ring_block_start [16];
  int queue_entries;

  function automatic int south_group(input int frame);
    return int'(south_frame_memory[frame][79:72]);
  endfunction
  function automatic int south_flags(input int frame);
    return int'(south_frame_memory[frame][71:64]);
  endfunction
  function automatic int south_first(input int frame);
    return int'(south_frame_memory[frame][63:48]);
  endfunction
  function automatic int south_length(input int frame);
    return int'(south_frame_memory[frame][47:32]);
  endfunction
  function automatic int south_idle(input int frame);
    return int'(south_frame_memory[frame][31:16]);
  endfunction
  function automatic int south_expected(input int frame);
    return int'(south_frame_memory[frame][15:0]);
  endfunction

  function automatic int section_group(input int section);
    return int'(section_memory[section][143:136]);
  endfunction
  function automatic int section_flags(input int section);
    return int'(section_memory[section][135:128]);
  endfunction
  function automatic int section_queue(input int section);
    return int'(section_memory[section][127:120]);
  endfunction
  function automatic int section_rank(input int section);
    return int'(section_memory[section][119:112]);
  endfunction
  function automatic int section_first(input int section);
    return int'(section_memory[section][111:96]);
  endfunction
  function automatic int section_length(input int section);
    return int'(section_memory[section][95:80]);
  endfunction
  function automatic int section_idle(input int section);
    return int'(section_memory[section][79:64]);
  endfunction
  function automatic logic [23:0] section_deadline(input int section);
    return section_memory[section][63:40];
  endfunction
  function automatic logic [23:0] section_urgency(input int section);
    return section_memory[section][39:16];
  endfunction
  function automatic int section_expected(input int section);
    return int'(section_memory[section][15:0]);
  endfunction

  function automatic int frame_flags(input int frame);
    return int'(frame_memory[frame][71:64]);
  endfunction
  function automatic int frame_sequence(input int frame);
    return int'(frame_memory[frame][55:48]);
  endfunction
  function automatic int frame_first(input int frame);
    return int'(frame_memory[frame][31:16]);
  endfunction
  function automatic int frame_length(input int frame);
    return int'(frame_memory[frame][15:0]);
  endfunction

  string cases_folder;

  // The reset_hold run takes the vectors of the dividers run, and one_queue those of one_beat
  function automatic string vector_name(input string name);
    if (name == "reset_hold") begin
      return "dividers";
    end
    if (name == "one_queue") begin
      return "one_beat";
    end
    return name;
  endfunction

  task automatic load_vectors();
    string prefix;
    int blocks;
    if (!$value$plusargs("cases=%s", cases_folder)) begin
      cases_folder = "tests/cases";
    end
    prefix = {cases_folder, "/", vector_name(test_name), "_"};
    $readmemh({prefix, "south_beats.hex"}, south_beat_memory);
    $readmemh({prefix, "south_frames.hex"}, south_frame_memory);
    $readmemh({prefix, "local_beats.hex"}, local_beat_memory);
    $readmemh({prefix, "sections.hex"}, section_memory);
    $readmemh({prefix, "north_beats.hex"}, north_beat_memory);
    $readmemh({prefix, "frames.hex"}, frame_memory);
    $readmemh({prefix, "ring.hex"}, ring_memory);
    $readmemh({prefix, "counters.hex"}, counter_memory);

    // Count the entries up to each end line
    south_frame_count = 0;
    while (south_frame_count < SOUTH_FRAMES && south_frame_memory[south_frame_count][79:72] != 0) begin
      south_frame_count++;
    end
    section_count = 0;
    while (section_count < SECTIONS && section_memory[section_count][143:136] != 0) begin
      section_count++;
    end
    ring_line_count = 0;
    blocks = 1;
    ring_block_start[0] = 0;
    queue_entries = 0;
    while (ring_line_count < RING_LINES && ring_memory[ring_line_count][55:48] != 0) begin
      if (ring_memory[ring_line_count][55:48] == OP_END && blocks < 16) begin
        ring_block_start[blocks] = ring_line_count + 1;
        blocks++;
      end

      // Take NUM_QUEUES from the ID read, which the ring checks against the design
      if (ring_memory[ring_line_count][55:48] == OP_READ && ring_memory[ring_line_count][43:32] == 12'h000
          && ring_memory[ring_line_count][7:0] != 0) begin
        queue_entries = 512 / int'(ring_memory[ring_line_count][7:0]);
      end
      ring_line_count++;
    end
    if (ring_line_count == 0) begin
      $display("BENCH ERROR: no vectors for run %s in %s", test_name, cases_folder);
      error_count++;
      finish_run();
    end
    $display("bench: %s: %0d south frames, %0d sections, %0d ring lines", test_name, south_frame_count,
             section_count, ring_line_count);
  endtask

  // Phase of the divided clocks, followed from div_sync
  longint cycle;
  longint qtr_origin;
  bit phase_known;
  bit sample_qtr;
  bit sample_half;
  bit last_was_qtr;
  bit last_was_half;
  longint sync_cycle;

  // Checks switched by the runs
  bit trace;
  bit checks_on;
  bit order_checks_on;
  int late_allowance;
  bit tready_phase_checks;

  // Time bus
  longint time_value;
  longint time_step;
  bit time_running;
  logic [23:0] time_now;
  longint time_jump_cycle;
  logic [23:0] time_history [HISTORY];

  function automatic bit passed(input logic [23:0] now, input logic [23:0] mark);
    logic [23:0] difference;
    difference = now - mark;
    return difference != 0 && difference[23] == 1'b0;
  endfunction

  function automatic bit reached(input logic [23:0] now, input logic [23:0] mark);
    logic [23:0] difference;
    difference = now - mark;
    return difference[23] == 1'b0;
  endfunction

  function automatic bit earlier(input logic [23:0] first, input logic [23:0] second);
    logic [23:0] difference;
    difference = first - second;
    return difference[23] == 1'b1;
  endfunction

  function automatic logic [23:0] time_at(input longint when);
    return time_history[int'(when % HISTORY)];
  endfunction

  // Shadow of the configuration written over the ring
  logic local_enable_shadow;
  logic [47:0] dst_mac_shadow;
  logic [47:0] src_mac_shadow;
  logic [47:0] frame_dst_mac;
  logic [47:0] frame_src_mac;
  logic [QUEUES-1:0] stream_valid_shadow;
  logic [15:0] stream_eaxc_shadow [QUEUES];
  bit control_write_pending;
  longint enable_change_cycle;

  task automatic clear_shadow();
    local_enable_shadow = 1'b0;
    dst_mac_shadow = '0;
    src_mac_shadow = '0;
    stream_valid_shadow = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      stream_eaxc_shadow[queue] = '0;
    end
    enable_change_cycle = cycle;
  endtask

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data);
    if (address == 12'h004) begin
      local_enable_shadow = data[0];
      enable_change_cycle = cycle;
    end else if (address == 12'h010) begin
      dst_mac_shadow[31:0] = data;
      frame_dst_mac[31:0] = data;
    end else if (address == 12'h014) begin
      dst_mac_shadow[47:32] = data[15:0];
      frame_dst_mac[47:32] = data[15:0];
    end else if (address == 12'h018) begin
      src_mac_shadow[31:0] = data;
      frame_src_mac[31:0] = data;
    end else if (address == 12'h01C) begin
      src_mac_shadow[47:32] = data[15:0];
      frame_src_mac[47:32] = data[15:0];
    end else if (address >= 12'h100 && address[3:0] == 4'h0 && int'(address[11:4]) - 16 < QUEUES) begin
      stream_valid_shadow[int'(address[11:4]) - 16] = data[31];
      stream_eaxc_shadow[int'(address[11:4]) - 16] = data[15:0];
    end
  endtask

  // Scoreboard state
  int south_state [SOUTH_FRAMES];
  int south_reason [SOUTH_FRAMES];
  longint south_start_cycle [SOUTH_FRAMES];
  int bypass_order [$];
  int bypass_next;
  int section_state [SECTIONS];
  int section_reason [SECTIONS];
  int section_epoch [SECTIONS];
  longint section_push_cycle [SECTIONS];
  longint section_expired_cycle [SECTIONS];
  longint section_close_cycle [SECTIONS];
  int section_expired_frames [SECTIONS];
  bit section_droppable [SECTIONS];
  int queue_order [QUEUES][SECTIONS];
  int queue_count [QUEUES];
  int queue_next [QUEUES];
  longint queue_resolved_cycle [QUEUES];
  int next_sequence [QUEUES];
  int sequence_before_reset [QUEUES];
  bit sequence_relaxed [QUEUES];
  bit queue_disturbed [QUEUES];
  int epoch;
  int rank_next [GROUPS];
  bit held_reported [QUEUES];

  // Admission after a freed entry
  int release_queue;
  int release_first;
  int release_checked;
  logic [23:0] release_closes [$];
  longint release_cycles [$];
  int local_position;

  // Tallies since the last core reset
  int tally_bypass_sent;
  int tally_local_sent;
  int tally_header_drop;
  int tally_overflow_drop;
  int tally_local_accepted;
  int tally_local_rejected;
  int tally_local_error;
  int tally_window_drop;
  int tally_local_reset_drop;
  int tally_half_reset_drop;
  int qtr_resets_in_epoch;
  int half_resets_in_epoch;
  bit exact_counters_valid;
  int counter_offset [EVENT_COUNTERS];
  bit counter_written [EVENT_COUNTERS];

  // North monitor state
  bit north_active;
  int north_kind;
  int north_item;
  int north_frame;
  int north_beat;
  longint north_offer_cycle;
  bit north_saw_core_reset;
  bit mark_next_offer;
  int north_beats_after_reset;
  int frames_offered;
  longint previous_end_cycle;
  longint last_ready_low_cycle;
  int core_reset_north_state;
  int max_cut_through;
  int worst_cut_through_frame;
  int cut_through_frames;
  longint south_first_handshake [SOUTH_FRAMES];
  longint south_last_handshake [SOUTH_FRAMES];

  // North beats taken, and the frames offered before the present one, newest first
  longint north_beat_cycle [BEAT_HISTORY];
  longint north_beats_total;
  int recent_kind [RECENT_FRAMES];
  int recent_item [RECENT_FRAMES];

  // Throughput window
  bit throughput_on;
  longint throughput_cycles;
  longint throughput_beats;

  // Measured one-beat window: the sections and cut-through frames of some groups, from the first north
  // beat of one of them to the last
  string window_name;
  bit window_on;
  bit window_open;
  bit window_closed;
  bit window_member_group [GROUPS];
  int window_sections [$];
  int window_frames [$];
  longint window_first_cycle;
  longint window_last_cycle;
  longint window_first_miss;
  int window_beats;
  int window_cycles;
  int window_misses;
  int window_ready_low;
  int window_member_offers;
  int window_stray_offers;
  int window_probe_group;
  int window_probe_offsets [4];
  real window_worst_pct;
  int windows_measured;
  int expiry_idle_cycles;
  int expiry_drops;
  int section_offer_index [SECTIONS];
  longint section_offer_cycle [SECTIONS];
  int south_offer_index [SOUTH_FRAMES];

  // Drivers
  int south_queue [$];
  int south_frame;
  int south_beat;
  int south_idle_left;
  bit south_hold;
  bit south_taken;
  int local_queue [$];
  int local_section;
  int local_beat;
  int local_idle_left;
  bit local_taken;
  int local_gap_percent;
  int ready_mode;
  bit ready_force;
  int ready_percent;

  // Ready pattern of mode 2: after ready_pattern_frames[i] beats, ready_pattern_low[i] clk_qtr cycles low
  int ready_pattern_frames [$];
  int ready_pattern_low [$];
  int ready_step;
  int ready_beats_since;
  int ready_low_left;

  // Reset input tracking: 0 core, 1 half, 2 qtr, 3 ring
  int reset_low_cycles [4];
  int reset_last_length [4];
  longint reset_release_cycle [4];
  logic [3:0] reset_previous;

  // Port sampling for the phase checks
  logic [578:0] north_previous;
  logic south_ready_previous;
  logic local_ready_previous;

  task automatic initial_state();
    cycle = 0;
    qtr_origin = 0;
    phase_known = 1'b0;
    sample_qtr = 1'b0;
    sample_half = 1'b0;
    last_was_qtr = 1'b0;
    last_was_half = 1'b0;
    sync_cycle = -100;
    checks_on = 1'b0;
    order_checks_on = 1'b0;
    late_allowance = 3;
    tready_phase_checks = 1'b0;
    time_value = 0;
    time_step = 4;
    time_running = 1'b0;
    time_now = '0;
    time_jump_cycle = cycle;
    for (int index = 0; index < HISTORY; index++) begin
      time_history[index] = '0;
    end
    control_write_pending = 1'b0;
    frame_dst_mac = '0;
    frame_src_mac = '0;
    clear_shadow();
    for (int index = 0; index < SOUTH_FRAMES; index++) begin
      south_state[index] = WAITING;
      south_reason[index] = REASON_NONE;
      south_start_cycle[index] = -1;
      south_first_handshake[index] = -1;
      south_last_handshake[index] = -1;
    end
    bypass_next = 0;
    for (int index = 0; index < SECTIONS; index++) begin
      section_state[index] = WAITING;
      section_reason[index] = REASON_NONE;
      section_epoch[index] = 0;
      section_push_cycle[index] = -1;
      section_expired_cycle[index] = -1;
      section_close_cycle[index] = -1;
      section_expired_frames[index] = 0;
      section_droppable[index] = 1'b0;
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      held_reported[queue] = 1'b0;
      queue_count[queue] = 0;
      sequence_before_reset[queue] = 0;
      queue_next[queue] = 0;
      queue_resolved_cycle[queue] = 0;
      next_sequence[queue] = 0;
      sequence_relaxed[queue] = 1'b0;
      queue_disturbed[queue] = 1'b0;
    end
    epoch = 0;
    for (int group = 0; group < GROUPS; group++) begin
      rank_next[group] = 1;
    end
    release_queue = -1;
    release_first = 0;
    release_checked = 0;
    release_closes.delete();
    release_cycles.delete();
    local_position = -1;
    clear_tallies();
    north_active = 1'b0;
    north_kind = 0;
    north_item = 0;
    north_frame = 0;
    north_beat = 0;
    north_offer_cycle = 0;
    north_saw_core_reset = 1'b0;
    mark_next_offer = 1'b0;
    north_beats_after_reset = 0;
    frames_offered = 0;
    previous_end_cycle = 0;
    last_ready_low_cycle = 0;
    core_reset_north_state = 0;
    max_cut_through = 0;
    worst_cut_through_frame = -1;
    cut_through_frames = 0;
    north_beats_total = 0;
    for (int back = 0; back < RECENT_FRAMES; back++) begin
      recent_kind[back] = 0;
      recent_item[back] = 0;
    end
    throughput_on = 1'b0;
    throughput_cycles = 0;
    throughput_beats = 0;
    window_on = 1'b0;
    window_open = 1'b0;
    window_closed = 1'b0;
    window_worst_pct = 100.0;
    windows_measured = 0;
    expiry_idle_cycles = 0;
    expiry_drops = 0;
    window_probe_group = -1;
    for (int index = 0; index < SECTIONS; index++) begin
      section_offer_index[index] = -1;
      section_offer_cycle[index] = -1;
    end
    for (int index = 0; index < SOUTH_FRAMES; index++) begin
      south_offer_index[index] = -1;
    end
    ready_step = 0;
    ready_beats_since = 0;
    ready_low_left = 0;
    south_frame = -1;
    south_beat = 0;
    south_idle_left = 0;
    south_hold = 1'b0;
    south_taken = 1'b0;
    local_section = -1;
    local_beat = 0;
    local_idle_left = 0;
    local_taken = 1'b0;
    local_gap_percent = 0;
    ready_mode = 0;
    ready_force = 1'b1;
    ready_percent = 100;
    for (int index = 0; index < 4; index++) begin
      reset_low_cycles[index] = 100;
      reset_last_length[index] = 100;
      reset_release_cycle[index] = -100;
    end
    reset_previous = '0;
    north_previous = '0;
    south_ready_previous = 1'b0;
    local_ready_previous = 1'b0;
    expect_north_stall = 1'b0;
    expect_local_stall = 1'b0;
  endtask

  task automatic clear_tallies();
    tally_bypass_sent = 0;
    tally_local_sent = 0;
    tally_header_drop = 0;
    tally_overflow_drop = 0;
    tally_local_accepted = 0;
    tally_local_rejected = 0;
    tally_local_error = 0;
    tally_window_drop = 0;
    tally_local_reset_drop = 0;
    tally_half_reset_drop = 0;
    qtr_resets_in_epoch = 0;
    half_resets_in_epoch = 0;
    exact_counters_valid = 1'b1;
    for (int index = 0; index < EVENT_COUNTERS; index++) begin
      counter_offset[index] = 0;
      counter_written[index] = 1'b0;
    end
  endtask

  // Resolution of frames and sections
  task automatic resolve_section(input int section, input int state);
    int queue;
    queue = section_queue(section);
    section_state[section] = state;
    queue_resolved_cycle[queue] = cycle;
    if (state == DROPPED) begin
      queue_disturbed[queue] = 1'b1;
      if (section_epoch[section] == epoch) begin
        if (section_reason[section] == REASON_WINDOW) begin
          tally_window_drop++;
        end else if (section_reason[section] == REASON_PORT_RESET) begin
          tally_local_reset_drop++;
        end
      end
    end
    while (queue_next[queue] < queue_count[queue]
           && section_state[queue_order[queue][queue_next[queue]]] >= SENDING) begin
      queue_next[queue]++;
    end
  endtask

  task automatic mark_section_droppable(input int section, input int reason);
    if (!section_droppable[section]) begin
      section_droppable[section] = 1'b1;
      section_reason[section] = reason;
      section_epoch[section] = epoch;
    end
  endtask

  task automatic resolve_bypass(input int frame, input int state);
    south_state[frame] = state;
    if (state == DROPPED && south_reason[frame] == REASON_OVERFLOW) begin
      tally_overflow_drop++;
    end
    while (bypass_next < bypass_order.size() && south_state[bypass_order[bypass_next]] >= SENDING) begin
      bypass_next++;
    end
  endtask

  task automatic mark_bypass_droppable(input int frame, input int reason);
    if (south_reason[frame] == REASON_NONE || south_reason[frame] == REASON_OVERFLOW) begin
      south_reason[frame] = reason;
    end
  endtask

  // Beat comparison, byte by byte where the expected beat keeps a byte
  function automatic string beat_difference(input logic [511:0] data, input logic [63:0] keep, input logic last,
                                            input logic user, input logic [583:0] expected, input bit expect_last,
                                            input bit expect_user, input bit skip_sequence);
    for (int index = 0; index < 64; index++) begin
      if (expected[512 + index] && !(skip_sequence && index == 20)
          && data[8 * index +: 8] !== expected[8 * index +: 8]) begin
        return $sformatf("byte %0d is %h, expected %h", index, data[8 * index +: 8], expected[8 * index +: 8]);
      end
    end
    if (keep !== expected[575:512]) begin
      return $sformatf("tkeep %h, expected %h", keep, expected[575:512]);
    end
    if (last !== expect_last) begin
      return $sformatf("tlast %b, expected %b", last, expect_last);
    end
    if (last && user !== expect_user) begin
      return $sformatf("tuser %b, expected %b", user, expect_user);
    end
    return "";
  endfunction

  function automatic logic [583:0] expected_bypass_beat(input int frame, input int beat);
    logic [583:0] line;
    line = south_beat_memory[south_first(frame) + beat];
    if ((south_flags(frame) & SOUTH_CUT) != 0 && beat == MAX_FRAME_BEATS - 1) begin
      line[575:512] = '1;
    end
    return line;
  endfunction

  function automatic int bypass_beats(input int frame);
    return (south_flags(frame) & SOUTH_CUT) != 0 ? MAX_FRAME_BEATS : south_length(frame);
  endfunction

  function automatic bit bypass_user(input int frame);
    logic [583:0] last_line;
    last_line = south_beat_memory[south_first(frame) + south_length(frame) - 1];
    return (south_flags(frame) & SOUTH_CUT) != 0 || last_line[577];
  endfunction

  function automatic string local_difference(input int section, input int beat, input logic [511:0] data,
                                             input logic [63:0] keep, input logic last, input logic user);
    int frame;
    logic [583:0] expected;
    frame = section_expected(section);
    expected = north_beat_memory[frame_first(frame) + beat];
    return beat_difference(data, keep, last, user, expected, beat == frame_length(frame) - 1,
                           (frame_flags(frame) & 1) != 0, beat == 0);
  endfunction

  function automatic string bypass_difference(input int frame, input int beat, input logic [511:0] data,
                                              input logic [63:0] keep, input logic last, input logic user);
    return beat_difference(data, keep, last, user, expected_bypass_beat(frame, beat),
                           beat == bypass_beats(frame) - 1, bypass_user(frame), 1'b0);
  endfunction

  // Pick order rules, judged where the pick window is known
  function automatic bit sure_urgent(input int section, input longint window_start);
    return reached(time_at(window_start - TIME_LAG), section_urgency(section));
  endfunction

  function automatic bit sure_not_urgent(input int section);
    return !reached(time_now, section_urgency(section));
  endfunction

  // Within one urgency group the earlier window close ranks first, and of equal ones the lower queue
  function automatic bit ranks_ahead(input int head, input int section);
    return earlier(section_deadline(head), section_deadline(section))
           || (section_deadline(head) == section_deadline(section) && section_queue(head) < section_queue(section));
  endfunction

  // Head of a queue that has surely been ranked since the settled cycle, or -1. Heads that have passed
  // their window close are passed over once they have surely been dropped, so that the section behind
  // them is judged as well.
  function automatic int queue_head(input int queue, input longint settled);
    int section;
    longint shown;
    shown = queue_resolved_cycle[queue];
    for (int position = queue_next[queue]; position < queue_count[queue]; position++) begin
      section = queue_order[queue][position];
      if (section_state[section] >= SENDING) begin
        continue;
      end
      if (section_state[section] != QUEUED || section_push_cycle[section] > settled || shown > settled) begin
        return -1;
      end
      if (!section_droppable[section]) begin
        return section;
      end
      if (section_reason[section] != REASON_WINDOW || section_close_cycle[section] < 0) begin
        return -1;
      end

      // Count the expired head as dropped once its allowance has run out
      if (shown < section_push_cycle[section] + HEAD_SETTLE) begin
        shown = section_push_cycle[section] + HEAD_SETTLE;
      end
      if (shown < section_close_cycle[section]) begin
        shown = section_close_cycle[section];
      end
      shown += DROP_SETTLE;
    end
    return -1;
  endfunction

  // Cycle of the north handshake of a beat counted since the run began, 0 before the first beat
  function automatic longint beat_cycle(input longint index);
    if (index < 0) begin
      return 0;
    end
    if (index < north_beats_total - BEAT_HISTORY) begin
      return -1;
    end
    return north_beat_cycle[int'(index % BEAT_HISTORY)];
  endfunction

  // Earliest cycle in which the frame now offered can have been picked, from the beats of earlier frames
  // that were still to be sent, or -1 where they are no longer known
  function automatic longint earliest_pick();
    return beat_cycle(north_beats_total - ISSUED_BEATS - 1 - PICK_BEATS);
  endfunction

  // First cycle from which at most two beats of the frames before the present one remained to be issued
  // and none of them was open, so that a ready cut-through frame went ahead of any section that was not
  // urgent
  function automatic longint bypass_turn();
    longint turn;
    turn = beat_cycle(north_beats_total - PICK_BEATS - 1);
    if (turn < 0) begin
      return -1;
    end
    if (recent_kind[0] == FRAME_BYPASS && south_last_handshake[recent_item[0]] > turn) begin
      turn = south_last_handshake[recent_item[0]];
    end
    return turn + PICK_SLACK;
  endfunction

  // Judge the pick of the frame now offered against the heads that were surely ranked over the whole
  // window in which it can have been picked
  task automatic check_pick(input int kind, input int section);
    longint window_start;
    longint earliest;
    longint settled;
    int head;
    bit bypass_ready;
    int frame;
    picks_seen += int'(order_checks_on);
    earliest = earliest_pick();
    if (earliest < 0) begin
      return;
    end
    if (kind == FRAME_LOCAL) begin
      window_start = earliest - PICK_SLACK;
      if (window_start < section_push_cycle[section]) begin
        window_start = section_push_cycle[section];
      end
    end else begin
      window_start = earliest - PICK_SLACK;
      if (window_start > previous_end_cycle - PICK_WINDOW) begin
        window_start = previous_end_cycle - PICK_WINDOW;
      end
    end
    settled = window_start - HEAD_SETTLE;
    if (!order_checks_on || window_start - TIME_LAG <= cycle - HISTORY + 8 || time_jump_cycle >= settled) begin
      return;
    end
    picks_judged++;

    // Find a surely ready cut-through frame
    bypass_ready = 1'b0;
    for (int position = bypass_next; position < bypass_order.size(); position++) begin
      frame = bypass_order[position];
      if (south_state[frame] < SENDING) begin
        bypass_ready = south_start_cycle[frame] <= settled && (south_flags(frame) & SOUTH_MAY_OVERFLOW) == 0
                       && south_reason[frame] == REASON_NONE;
        break;
      end
    end

    for (int queue = 0; queue < QUEUES; queue++) begin
      head = queue_head(queue, settled);
      if (head < 0 || head == section || passed(time_now, section_deadline(head))) begin
        continue;
      end
      if (kind == FRAME_BYPASS && sure_urgent(head, window_start)) begin
        fail($sformatf("pick order: cut-through frame %0d sent while section %0d of queue %0d was urgent",
                       north_item, head, queue));
      end
      if (kind == FRAME_LOCAL) begin
        if (sure_urgent(head, window_start)
            && (sure_not_urgent(section) || ranks_ahead(head, section))) begin
          fail($sformatf("pick order: section %0d of queue %0d sent while urgent section %0d of queue %0d ranked first",
                         section, section_queue(section), head, queue));
        end
        if (sure_not_urgent(head) && sure_not_urgent(section) && ranks_ahead(head, section)) begin
          fail($sformatf("pick order: section %0d of queue %0d sent ahead of section %0d of queue %0d, which ranks first by its window close or lower queue",
                         section, section_queue(section), head, queue));
        end
      end
    end

    // A section that is not urgent may go ahead of a ready cut-through frame only while more than two beats
    // of earlier frames remain to be issued
    if (kind == FRAME_LOCAL && bypass_ready && sure_not_urgent(section) && bypass_turn() >= 0
        && window_start >= bypass_turn()) begin
      fail($sformatf("pick order: section %0d of queue %0d, not urgent, sent ahead of a ready cut-through frame",
                     section, section_queue(section)));
    end
  endtask

  // Identify a new north frame by its first beat
  task automatic north_new_frame();
    bit is_local;
    int found;
    int queue;
    int section;
    int frame;
    string difference;

    // Classify by the addresses last written, since a frame built before a core reset can still come out
    is_local = north_tx_tdata[47:0] == {frame_dst_mac[7:0], frame_dst_mac[15:8], frame_dst_mac[23:16],
                                        frame_dst_mac[31:24], frame_dst_mac[39:32], frame_dst_mac[47:40]}
               && north_tx_tdata[95:48] == {frame_src_mac[7:0], frame_src_mac[15:8], frame_src_mac[23:16],
                                            frame_src_mac[31:24], frame_src_mac[39:32], frame_src_mac[47:40]}
               && frame_dst_mac != 0;
    found = -1;
    difference = "no candidate";

    if (is_local) begin
      for (queue = 0; queue < QUEUES && found < 0; queue++) begin
        for (int position = queue_next[queue]; position < queue_count[queue]; position++) begin
          string candidate;
          section = queue_order[queue][position];
          if (section_state[section] >= SENDING) begin
            continue;
          end
          if (section_state[section] < QUEUED && section_droppable[section]) begin
            continue;
          end
          if (section_state[section] < QUEUED
              || north_beat_memory[frame_first(section_expected(section))][159:144] != north_tx_tdata[159:144]) begin
            break;
          end
          candidate = local_difference(section, 0, north_tx_tdata, north_tx_tkeep, north_tx_tlast, north_tx_tuser);
          if (candidate == "") begin
            found = section;
            break;
          end
          if (difference == "no candidate") begin
            difference = $sformatf("against section %0d, %s", section, candidate);
          end
          if (!section_droppable[section]) begin
            break;
          end
        end
      end
      if (found < 0) begin
        fail($sformatf("north local frame (PC_ID %h, SEQ_ID %0d) matches no waiting section: %s",
                       {north_tx_tdata[151:144], north_tx_tdata[159:152]}, north_tx_tdata[167:160], difference));
        north_kind = 0;
      end else begin
        north_kind = FRAME_LOCAL;
        north_item = found;
        queue = section_queue(found);

        // Drop the sections that it passed
        for (int position = queue_next[queue]; position < queue_count[queue]; position++) begin
          section = queue_order[queue][position];
          if (section == found) begin
            break;
          end
          if (section_state[section] < SENDING) begin
            resolve_section(section, DROPPED);
          end
        end
        check_pick(FRAME_LOCAL, found);

        // Check the deadline and the once-only send
        if (section_expired_cycle[found] >= 0 && frames_offered - section_expired_frames[found] > late_allowance) begin
          fail($sformatf("section %0d of queue %0d sent after its window closed (%0d frames later)", found, queue,
                         frames_offered - section_expired_frames[found]));
        end
        if ((section_flags(found) & SECTION_AT_ONCE) != 0 && cycle - section_push_cycle[found] > 120) begin
          fail($sformatf("section %0d waited %0d cycles with nothing else to send", found,
                         cycle - section_push_cycle[found]));
        end

        // Check the place that the model ranked for the section within its group
        if (section_rank(found) != 0) begin
          if (section_rank(found) != rank_next[section_group(found)]) begin
            fail($sformatf("pick order: section %0d of queue %0d went out as number %0d of group %0d, its window close ranks it %0d",
                           found, queue, rank_next[section_group(found)], section_group(found), section_rank(found)));
          end
          rank_next[section_group(found)] = section_rank(found) + 1;
        end
        section_state[found] = SENDING;
        resolve_section(found, SENDING);

        // Check the sequence number of the stream, against the count before a core reset that is still
        // reaching the back end
        if (!reset_previous[0] && reset_low_cycles[0] <= 9) begin
          if (int'(north_tx_tdata[167:160]) != sequence_before_reset[queue]) begin
            fail($sformatf("queue %0d SEQ_ID %0d in a frame built before the core reset, expected %0d", queue,
                           north_tx_tdata[167:160], sequence_before_reset[queue]));
          end
        end else if (int'(north_tx_tdata[167:160]) != next_sequence[queue]
            && !(sequence_relaxed[queue] && int'(north_tx_tdata[167:160]) == ((next_sequence[queue] + 1) & 255))) begin
          fail($sformatf("queue %0d SEQ_ID %0d, expected %0d", queue, north_tx_tdata[167:160], next_sequence[queue]));
        end else if (!queue_disturbed[queue] && int'(north_tx_tdata[167:160]) != frame_sequence(section_expected(found))) begin
          fail($sformatf("queue %0d SEQ_ID %0d, the model expects %0d", queue, north_tx_tdata[167:160],
                         frame_sequence(section_expected(found))));
        end
        if (reset_previous[0] || reset_low_cycles[0] > 9) begin
          next_sequence[queue] = (int'(north_tx_tdata[167:160]) + 1) & 255;
          sequence_relaxed[queue] = 1'b0;
        end
      end
    end else begin
      for (int position = bypass_next; position < bypass_order.size(); position++) begin
        frame = bypass_order[position];
        if (south_state[frame] >= SENDING) begin
          continue;
        end
        difference = bypass_difference(frame, 0, north_tx_tdata, north_tx_tkeep, north_tx_tlast, north_tx_tuser);
        if (difference == "") begin
          found = frame;
          break;
        end
        if (south_reason[frame] == REASON_NONE) begin
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("north frame (source %h) matches no waiting cut-through frame: %s",
                       north_tx_tdata[95:48], difference));
        north_kind = 0;
      end else begin
        north_kind = FRAME_BYPASS;
        north_item = found;
        if ((south_flags(found) & SOUTH_MUST_DROP) != 0) begin
          fail($sformatf("cut-through frame %0d was sent although it came while every frame record was taken", found));
        end
        for (int position = bypass_next; position < bypass_order.size(); position++) begin
          frame = bypass_order[position];
          if (frame == found) begin
            break;
          end
          if (south_state[frame] < SENDING) begin
            resolve_bypass(frame, DROPPED);
          end
        end
        check_pick(FRAME_BYPASS, found);
        resolve_bypass(found, SENDING);
      end
    end

    if (north_kind == FRAME_LOCAL) begin
      section_offer_index[north_item] = frames_offered;
      section_offer_cycle[north_item] = cycle;
    end else if (north_kind == FRAME_BYPASS) begin
      south_offer_index[north_item] = frames_offered;
    end
    if (window_open && !window_closed) begin
      if (window_member(north_kind, north_item)) begin
        window_member_offers++;
      end else begin
        window_stray_offers++;
      end
    end
    if (trace) begin
      $display("trace: %0t north frame %0d offered, kind %0d item %0d", $time, frames_offered, north_kind, north_item);
    end
    for (int back = RECENT_FRAMES - 1; back > 0; back--) begin
      recent_kind[back] = recent_kind[back - 1];
      recent_item[back] = recent_item[back - 1];
    end
    recent_kind[0] = north_kind;
    recent_item[0] = north_item;
    north_active = 1'b1;
    north_beat = 0;
    north_offer_cycle = cycle;
    north_saw_core_reset = !rst_in_n || mark_next_offer;
    mark_next_offer = 1'b0;
    north_beats_after_reset = 0;
    frames_offered++;
  endtask

  // Take one north beat
  task automatic north_take_beat();
    string difference;
    bit closing;
    if (trace) begin
      $display("trace: %0t north beat %0d of item %0d: tlast %b tuser %b tkeep %h bytes %h", $time, north_beat,
               north_item, north_tx_tlast, north_tx_tuser, north_tx_tkeep, north_tx_tdata[95:0]);
    end
    closing = north_saw_core_reset && north_beat > 0 && north_tx_tlast && north_tx_tuser
              && north_tx_tkeep == 64'h1 && north_tx_tdata[7:0] == 8'h00;
    difference = "";
    if (closing) begin
      $display("bench: %0t north frame closed by the core reset after %0d beats", $time, north_beat);
      if (north_kind == FRAME_LOCAL) begin
        section_reason[north_item] = REASON_CORE_RESET;
        resolve_section(north_item, DROPPED);
      end else if (north_kind == FRAME_BYPASS) begin
        resolve_bypass(north_item, DROPPED);
      end
    end else if (north_kind == FRAME_LOCAL) begin
      difference = local_difference(north_item, north_beat, north_tx_tdata, north_tx_tkeep, north_tx_tlast,
                                    north_tx_tuser);
    end else if (north_kind == FRAME_BYPASS) begin
      difference = bypass_difference(north_item, north_beat, north_tx_tdata, north_tx_tkeep, north_tx_tlast,
                                     north_tx_tuser);
    end
    if (difference != "" && north_saw_core_reset) begin
      fail($sformatf("north frame open at the core reset: beat %0d is neither its own next beat nor the closing beat (tlast, tuser, tkeep 1): %s",
                     north_beat, difference));
    end else if (difference != "" && north_kind == FRAME_LOCAL) begin
      fail($sformatf("north section %0d beat %0d: %s", north_item, north_beat, difference));
    end else if (difference != "") begin
      fail($sformatf("north cut-through frame %0d beat %0d: %s", north_item, north_beat, difference));
    end

    // Measure the cut-through latency of the first beat
    if (north_beat == 0 && north_kind == FRAME_BYPASS && south_first_handshake[north_item] >= 0) begin
      if ((cycle - south_first_handshake[north_item]) / 4 > max_cut_through) begin
        max_cut_through = int'((cycle - south_first_handshake[north_item]) / 4);
        worst_cut_through_frame = north_item;
      end
      cut_through_frames++;
    end

    if (north_saw_core_reset && !closing) begin
      north_beats_after_reset++;
    end
    north_beat++;
    if (north_tx_tlast) begin
      if (!closing && north_beats_after_reset > 2) begin
        fail("north frame open at the core reset was not closed with a tlast and tuser beat");
      end
      // Count no frame that ends while the core is in reset, since its counters are held at zero
      if (!closing && north_kind == FRAME_LOCAL) begin
        section_state[north_item] = SENT;
        tally_local_sent += int'(rst_in_n);
      end else if (!closing && north_kind == FRAME_BYPASS) begin
        south_state[north_item] = SENT;
        tally_bypass_sent += int'(rst_in_n);
      end
      north_active = 1'b0;
      previous_end_cycle = cycle;
      if (core_reset_north_state == 1) begin
        core_reset_north_state = 2;
      end
    end
  endtask

  // Membership of a north frame in the measured window
  function automatic bit window_member(input int kind, input int item);
    if (kind == FRAME_LOCAL) begin
      return window_member_group[section_group(item)];
    end
    if (kind == FRAME_BYPASS) begin
      return window_member_group[south_group(item)];
    end
    return 1'b0;
  endfunction

  // A section of the window is done once sent, dropped or past its window close
  function automatic bit window_section_done(input int section);
    return section_state[section] == SENT || section_state[section] == DROPPED
           || (section_state[section] == QUEUED && passed(time_now, section_deadline(section)));
  endfunction

  // Data waits while a window section has been queued long enough to reach the ranking tree, or a
  // window cut-through frame has had its latency bound, and it has not been sent
  function automatic bit window_data_waits();
    int section;
    int frame;
    foreach (window_sections[index]) begin
      section = window_sections[index];
      if (section_state[section] == SENDING) begin
        return 1'b1;
      end
      if (section_state[section] == QUEUED && !passed(time_now, section_deadline(section))
          && cycle - section_push_cycle[section] >= HEAD_SETTLE) begin
        return 1'b1;
      end
    end
    foreach (window_frames[index]) begin
      frame = window_frames[index];
      if (south_state[frame] == SENDING) begin
        return 1'b1;
      end
      if ((south_state[frame] == ENTERING || south_state[frame] == QUEUED) && south_reason[frame] == REASON_NONE
          && south_first_handshake[frame] >= 0 && cycle - south_first_handshake[frame] >= CUT_THROUGH_SETTLE) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit window_remaining();
    foreach (window_sections[index]) begin
      if (!window_section_done(window_sections[index])) begin
        return 1'b1;
      end
    end
    foreach (window_frames[index]) begin
      if (south_state[window_frames[index]] != SENT && south_state[window_frames[index]] != DROPPED) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Count one clk_qtr edge of the window. Edges with tready low are left out.
  task automatic window_edge(input bit waiting, input bit beat_taken);
    if (window_closed) begin
      return;
    end
    if (!window_open) begin
      if (!(beat_taken && window_member(north_kind, north_item))) begin
        return;
      end
      window_open = 1'b1;
      window_first_cycle = cycle;
      window_member_offers = 1;
      window_stray_offers = 0;
    end
    if (north_tx_tready !== 1'b1) begin
      window_ready_low++;
    end else if (beat_taken) begin
      window_beats++;
      window_cycles++;
    end else if (waiting) begin
      window_cycles++;
      window_misses++;
      if (window_first_miss < 0) begin
        window_first_miss = cycle;
      end
      if (trace) begin
        $display("trace: %0t %s: north idle with tready high while data waits", $time, window_name);
      end
    end
    if (!window_remaining()) begin
      window_closed = 1'b1;
      window_last_cycle = cycle;
    end
  endtask

  // Offset of a descriptor push in the four clk_in cycles of a clk_qtr cycle, counted from the phase of
  // the tlast handshake and the 128-bit words of the last beat, which the gear-down passes one per cycle
  function automatic int push_offset();
    int bytes;
    bytes = $countones(local_tkeep);
    return int'(((cycle - qtr_origin) & 3) + (bytes > 16 ? 2 : 1)) & 3;
  endfunction

  // Sample the clk_qtr ports at a clk_qtr edge
  task automatic qtr_monitor();
    int waiting;
    bit window_waiting;
    bit beat_taken;
    window_waiting = window_on && window_data_waits();
    beat_taken = north_tx_tvalid === 1'b1 && north_tx_tready === 1'b1;

    // South handshake
    south_taken = south_rx_tvalid && south_rx_tready;
    if (south_taken && south_frame >= 0) begin
      if (south_beat == 0) begin
        south_state[south_frame] = ENTERING;
        south_start_cycle[south_frame] = cycle;
        south_first_handshake[south_frame] = cycle;
        if ((south_flags(south_frame) & SOUTH_ACCEPTED) != 0) begin
          bypass_order.push_back(south_frame);
          if ((south_flags(south_frame) & SOUTH_MAY_OVERFLOW) != 0) begin
            south_reason[south_frame] = REASON_OVERFLOW;
          end
        end else begin
          south_state[south_frame] = DROPPED;
          tally_header_drop++;
        end
      end
      if (south_rx_tlast) begin
        south_last_handshake[south_frame] = cycle;
      end
      if (south_rx_tlast && south_state[south_frame] == ENTERING) begin
        south_state[south_frame] = QUEUED;
      end
    end
    if (south_taken && south_frame < 0) begin
      fail("south beat taken with no frame offered");
    end

    // North offer and handshake
    if (!north_tx_tready) begin
      last_ready_low_cycle = cycle;
    end
    if (checks_on && rst_qtr_n && reset_low_cycles[2] == 0 && cycle - reset_release_cycle[2] > 12) begin
      if (north_tx_tvalid === 1'b1 && !north_active) begin
        if (!rst_in_n && (core_reset_north_state == 2 || (core_reset_north_state == 3 && reset_low_cycles[0] > 9))) begin
          fail("north offered a new frame while the core was in reset");
        end else if (core_reset_north_state == 3 && !rst_in_n) begin
          core_reset_north_state = 1;
        end
        north_new_frame();
      end
      if (north_tx_tvalid === 1'b1 && north_tx_tready && north_active) begin
        north_beat_cycle[int'(north_beats_total % BEAT_HISTORY)] = cycle;
        north_beats_total++;
        if (!rst_in_n) begin
          north_saw_core_reset = 1'b1;
        end
        if (north_kind != 0) begin
          north_take_beat();
        end else begin
          north_beat++;
          if (north_tx_tlast) begin
            north_active = 1'b0;
            previous_end_cycle = cycle;
          end
        end
      end
    end

    // Count the edge in the measured window and in the ready pattern
    if (window_on) begin
      window_edge(window_waiting, beat_taken);
    end
    if (ready_mode == 2 && beat_taken && window_open) begin
      ready_beats_since++;
    end

    // Follow the time bus as the design sees it, and note a step that can turn the order of two times
    if (time_valid) begin
      if (time_ptp[23:0] - time_now >= 24'(TIME_JUMP)) begin
        time_jump_cycle = cycle;
      end
      time_now = time_ptp[23:0];
    end

    // Note the edge whose time word passes each watched window close
    while (release_queue >= 0 && release_cycles.size() < release_closes.size()
           && passed(time_now, release_closes[release_cycles.size()])) begin
      release_cycles.push_back(cycle);
    end

    // Find sections past their window close
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int position = queue_next[queue]; position < queue_count[queue]; position++) begin
        int section;
        section = queue_order[queue][position];
        if (section_state[section] >= SENDING || (section_state[section] == ENTERING && section_droppable[section])) begin
          continue;
        end
        if (section_state[section] != QUEUED || !passed(time_now, section_deadline(section))) begin
          break;
        end
        mark_section_droppable(section, REASON_WINDOW);
        if (section_close_cycle[section] < 0) begin
          section_close_cycle[section] = cycle;
        end
        if (section_expired_cycle[section] < 0 && passed(time_now - LATE_SLACK_NS, section_deadline(section))) begin
          section_expired_cycle[section] = cycle;
          section_expired_frames[section] = frames_offered;
        end
      end
    end

    // Measure throughput while traffic waits
    if (throughput_on && north_tx_tready) begin
      waiting = 0;
      for (int queue = 0; queue < QUEUES && waiting == 0; queue++) begin
        for (int position = queue_next[queue]; position < queue_count[queue]; position++) begin
          int section;
          section = queue_order[queue][position];
          if (section_state[section] == QUEUED && cycle - section_push_cycle[section] > 64) begin
            waiting++;
            break;
          end
        end
      end
      if (waiting != 0) begin
        throughput_cycles++;
        if (north_tx_tvalid) begin
          throughput_beats++;
        end else if (trace) begin
          $display("trace: %0t north idle while traffic waits", $time);
        end
      end
    end
  endtask

  // Check that a queue never holds more sections than its descriptor entries, once for each queue
  task automatic check_queue_held(input int queue);
    int held;
    int section;
    held = 0;
    for (int position = queue_next[queue]; position < queue_count[queue]; position++) begin
      section = queue_order[queue][position];
      if ((section_state[section] == ENTERING || section_state[section] == QUEUED) && !section_droppable[section]) begin
        held++;
      end
    end
    if (queue_entries > 0 && held > queue_entries + HELD_SLACK && !held_reported[queue]) begin
      held_reported[queue] = 1'b1;
      fail($sformatf("queue %0d took a section while it held %0d, more than its %0d descriptor entries allow", queue,
                     held - 1, queue_entries));
    end
  endtask

  // Sample the local port at a clk_half edge
  task automatic half_monitor();
    int queue;
    local_taken = local_tvalid && local_tready;
    if (local_taken && local_section < 0) begin
      fail("local beat taken with no section offered");
    end
    if (local_taken && local_section >= 0) begin
      if (local_beat == 0) begin
        section_state[local_section] = ENTERING;
        local_position = -1;
        if ((section_flags(local_section) & SECTION_ACCEPTED) != 0) begin
          queue = section_queue(local_section);
          local_position = queue_count[queue];
          queue_order[queue][queue_count[queue]] = local_section;
          queue_count[queue]++;
          check_queue_held(queue);
          tally_local_accepted++;
          if ((section_flags(local_section) & SECTION_BAD) != 0) begin
            tally_local_error++;
          end
        end else begin
          section_state[local_section] = DROPPED;
          tally_local_rejected++;
        end
      end
      if (local_beat == 2 && local_position >= release_first && release_queue >= 0
          && section_queue(local_section) == release_queue) begin
        check_release(local_position - release_first);
      end
      if (local_tlast && section_state[local_section] == ENTERING) begin
        section_state[local_section] = QUEUED;
        section_push_cycle[local_section] = cycle;
      end
      if (local_tlast && window_open && !window_closed && section_group(local_section) == window_probe_group) begin
        window_probe_offsets[push_offset()]++;
      end
      if (trace && (local_beat == 0 || local_tlast)) begin
        $display("trace: %0t section %0d beat %0d taken, state %0d", $time, local_section, local_beat,
                 section_state[local_section]);
      end
    end
  endtask

  // Check the third beat of a section that waited for a freed entry of the watched queue
  task automatic check_release(input int index);
    longint after;
    string what;
    release_checked++;
    what = $sformatf("section %0d of full queue %0d took its third beat", local_section, release_queue);
    if (index >= release_cycles.size()) begin
      fail($sformatf("%s at %0t, before the time word that frees its entry", what, $time));
      return;
    end
    after = cycle - release_cycles[index];
    if (after < RELEASE_MIN_CYCLES) begin
      fail($sformatf("%s at %0t, %0d cycles after the time word that frees its entry, at least %0d are needed",
                     what, $time, after, RELEASE_MIN_CYCLES));
    end else begin
      $display("bench: %s %0d cycles after the time word that frees its entry (at least %0d)", what, after,
               RELEASE_MIN_CYCLES);
    end
  endtask

  // Check the reset rules at the ports
  task automatic port_rules();
    logic [3:0] resets;
    bit south_closed;
    bit local_closed;
    resets = {rst_ring_n, rst_qtr_n, rst_half_n, rst_in_n};
    for (int index = 0; index < 4; index++) begin
      if (!resets[index]) begin
        reset_low_cycles[index]++;
      end else if (reset_low_cycles[index] != 0) begin
        reset_last_length[index] = reset_low_cycles[index];
        reset_low_cycles[index] = 0;
        reset_release_cycle[index] = cycle;
      end
    end
    if (!checks_on) begin
      return;
    end
    south_closed = reset_low_cycles[0] >= 9 || reset_low_cycles[2] >= 9
                   || (cycle - reset_release_cycle[0] < 3 && reset_last_length[0] >= 9)
                   || (cycle - reset_release_cycle[2] < 3 && reset_last_length[2] >= 9);
    local_closed = reset_low_cycles[0] >= 9 || reset_low_cycles[1] >= 9
                   || (cycle - reset_release_cycle[0] < 3 && reset_last_length[0] >= 9)
                   || (cycle - reset_release_cycle[1] < 3 && reset_last_length[1] >= 9)
                   || (!local_enable_shadow && !control_write_pending && cycle - enable_change_cycle > 16);
    if (south_closed && south_rx_tready === 1'b1) begin
      fail("south_rx_tready is high while a domain behind the port is in reset");
    end
    if (local_closed && local_tready === 1'b1) begin
      fail("local_tready is high while the local port is closed or in reset");
    end
    if (reset_low_cycles[2] >= 9 && north_tx_tvalid === 1'b1) begin
      fail("north_tx_tvalid is high while clk_qtr is in reset");
    end
  endtask

  // Check that the divided-clock ports move only on their own edges
  task automatic phase_rules();
    logic [578:0] north_now;
    north_now = {north_tx_tvalid, north_tx_tlast, north_tx_tuser, north_tx_tkeep, north_tx_tdata};
    if (checks_on && phase_known && cycle - sync_cycle > 8) begin
      if (north_now !== north_previous && !last_was_qtr) begin
        fail("north_tx changed after a clk_in edge that is not a clk_qtr edge");
      end
      if (tready_phase_checks && south_rx_tready !== south_ready_previous && !last_was_qtr) begin
        fail("south_rx_tready changed after a clk_in edge that is not a clk_qtr edge");
      end
      if (tready_phase_checks && local_tready !== local_ready_previous && !last_was_half) begin
        fail("local_tready changed after a clk_in edge that is not a clk_half edge");
      end
    end
    north_previous = north_now;
    south_ready_previous = south_rx_tready;
    local_ready_previous = local_tready;
  endtask

  // React to a reset that the run asserts
  task automatic reset_events();
    logic [3:0] resets;
    int section;
    int frame;
    resets = {rst_ring_n, rst_qtr_n, rst_half_n, rst_in_n};

    // Core reset: the core drops all that it holds and clears its registers
    if (reset_previous[0] && !resets[0] && checks_on) begin
      $display("bench: %0t rst_in_n asserted", $time);
      for (int index = 0; index < section_count; index++) begin
        if (section_state[index] == ENTERING || section_state[index] == QUEUED) begin
          mark_section_droppable(index, REASON_CORE_RESET);
        end
      end
      for (int index = 0; index < south_frame_count; index++) begin
        if (south_state[index] == ENTERING || south_state[index] == QUEUED) begin
          mark_bypass_droppable(index, REASON_CORE_RESET);
        end
      end
      for (int queue = 0; queue < QUEUES; queue++) begin
        sequence_before_reset[queue] = next_sequence[queue];
        next_sequence[queue] = 0;
        sequence_relaxed[queue] = 1'b0;
        queue_disturbed[queue] = 1'b1;
      end
      clear_shadow();
      epoch++;
      clear_tallies();
      core_reset_north_state = (north_active || north_tx_tvalid === 1'b1) ? 1 : 3;
      if (north_active) begin
        north_saw_core_reset = 1'b1;
      end else if (north_tx_tvalid === 1'b1) begin
        mark_next_offer = 1'b1;
      end
    end
    if (!reset_previous[0] && resets[0]) begin
      core_reset_north_state = 0;
    end

    // Port reset of the MAC side: the bypass buffer and the north frame go
    if (reset_previous[2] && !resets[2] && checks_on) begin
      $display("bench: %0t rst_qtr_n asserted", $time);
      qtr_resets_in_epoch++;
      exact_counters_valid = 1'b0;
      for (int index = 0; index < south_frame_count; index++) begin
        if (south_state[index] == ENTERING || south_state[index] == QUEUED || south_state[index] == SENDING) begin
          mark_bypass_droppable(index, REASON_PORT_RESET);
        end
      end
      if (north_active && north_kind == FRAME_LOCAL) begin
        section_reason[north_item] = REASON_PORT_RESET;
        section_epoch[north_item] = epoch;
        resolve_section(north_item, DROPPED);
        section = section_queue(north_item);
        sequence_relaxed[section] = 1'b1;
      end else if (north_active && north_kind == FRAME_BYPASS) begin
        resolve_bypass(north_item, DROPPED);
      end
      north_active = 1'b0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        for (int position = queue_next[queue]; position < queue_count[queue]; position++) begin
          section = queue_order[queue][position];
          if (section_state[section] < SENDING) begin
            mark_section_droppable(section, REASON_PORT_RESET);
            sequence_relaxed[queue] = 1'b1;
            break;
          end
        end
      end
    end

    // Local stream reset: the section being received goes
    if (reset_previous[1] && !resets[1] && checks_on) begin
      $display("bench: %0t rst_half_n asserted", $time);
      half_resets_in_epoch++;
      exact_counters_valid = 1'b0;
      for (int index = 0; index < section_count; index++) begin
        if (section_state[index] == ENTERING
            || (section_state[index] == QUEUED && cycle - section_push_cycle[index] < 32)) begin
          mark_section_droppable(index, REASON_PORT_RESET);
        end
      end
    end
    reset_previous = resets;
  endtask

  // Monitor at each clk_in edge
  always @(posedge clk_in) begin
    cycle = cycle + 1;
    time_history[int'(cycle % HISTORY)] = time_now;
    port_rules();
    phase_rules();
    if (sample_qtr) begin
      qtr_monitor();
    end
    if (sample_half) begin
      half_monitor();
    end

    // Take a reset into account after the transfers of this edge, which the design made before it
    reset_events();
    last_was_qtr = sample_qtr;
    last_was_half = sample_half;

    // Follow a sampled div_sync: the divided clocks rise three cycles later
    if (div_sync === 1'b1) begin
      qtr_origin = cycle + 3;
      phase_known = 1'b1;
      sync_cycle = cycle;
    end
    if (south_violations + north_violations + local_violations >= 8) begin
      finish_run();
    end
  end

  // South driver, one step per clk_qtr cycle
  task automatic south_drive();
    logic [583:0] line;
    if (south_taken && south_frame >= 0) begin
      south_beat++;
      if (south_rx_tlast) begin
        south_frame = -1;
      end else begin
        // Wait the idle cycles that the vector line gives ahead of the next beat
        line = south_beat_memory[south_first(south_frame) + south_beat];
        south_idle_left = int'(line[583:578]);
        if (south_beat == 1 && (south_flags(south_frame) & SOUTH_GAP) != 0) begin
          south_hold = 1'b1;
        end
      end
    end
    south_taken = 1'b0;

    // Give up the frame in progress and stay idle while the MAC side resets
    if (!rst_qtr_n) begin
      if (south_frame >= 0 && south_beat > 0) begin
        mark_bypass_droppable(south_frame, REASON_PORT_RESET);
        south_frame = -1;
      end
      south_rx_tvalid = 1'b0;
      south_hold = 1'b0;
      return;
    end

    if (south_frame < 0 && south_queue.size() != 0) begin
      south_frame = south_queue.pop_front();
      south_beat = 0;
      south_idle_left = south_idle(south_frame);
    end
    if (south_frame >= 0 && south_idle_left == 0 && !south_hold) begin
      line = south_beat_memory[south_first(south_frame) + south_beat];
      south_rx_tdata = line[511:0];
      south_rx_tkeep = line[575:512];
      south_rx_tlast = line[576];
      south_rx_tuser = line[576] & line[577];
      south_rx_tvalid = 1'b1;
    end else begin
      south_rx_tvalid = 1'b0;
      if (south_idle_left > 0) begin
        south_idle_left--;
      end
      south_hold = 1'b0;
    end
  endtask

  // Local driver, one step per clk_half cycle
  task automatic local_drive();
    logic [295:0] line;
    bit taken;
    taken = local_taken;
    local_taken = 1'b0;
    if (taken && local_section >= 0) begin
      local_beat++;
      if (local_tlast) begin
        local_section = -1;
      end
    end else if (local_tvalid && rst_half_n) begin
      return;
    end

    // Start again with a whole section after a local stream reset
    if (!rst_half_n) begin
      if (local_section >= 0 && local_beat > 0) begin
        mark_section_droppable(local_section, REASON_PORT_RESET);
        local_section = -1;
      end
      local_tvalid = 1'b0;
      return;
    end

    if (local_section < 0 && local_queue.size() != 0) begin
      local_section = local_queue.pop_front();
      local_beat = 0;
      local_idle_left = section_idle(local_section);
    end
    if (local_section >= 0 && local_idle_left == 0
        && !(local_gap_percent > 0 && $urandom_range(99) < local_gap_percent)) begin
      line = local_beat_memory[section_first(local_section) + local_beat];
      local_tdata = line[255:0];
      local_tkeep = line[287:256];
      local_tlast = line[288];
      local_tuser = line[288] & line[289];
      local_tvalid = 1'b1;
    end else begin
      local_tvalid = 1'b0;
      if (local_idle_left > 0) begin
        local_idle_left--;
      end
    end
  endtask

  // The north MAC holds tready low during its own client reset, which comes with rst_qtr_n
  assign north_tx_tready = north_ready_drive && rst_qtr_n;

  // North ready and time bus, one step per clk_qtr cycle
  task automatic qtr_drive();
    if (ready_mode == 0) begin
      north_ready_drive = ready_force;
    end else if (ready_mode == 2) begin
      if (ready_low_left == 0 && ready_step < ready_pattern_frames.size()
          && ready_beats_since >= ready_pattern_frames[ready_step]) begin
        ready_low_left = ready_pattern_low[ready_step];
        ready_step++;
        ready_beats_since = 0;
      end
      north_ready_drive = ready_low_left == 0;
      if (ready_low_left > 0) begin
        ready_low_left--;
      end
    end else begin
      north_ready_drive = $urandom_range(99) < ready_percent;
    end
    if (time_running) begin
      time_value = time_value + time_step;
      time_ptp = time_value;
      time_valid = 1'b1;
    end
  endtask

  // Drivers at each falling clk_in edge
  always @(negedge clk_in) begin
    if (sample_qtr) begin
      south_drive();
      qtr_drive();
    end
    if (sample_half) begin
      local_drive();
    end
    sample_qtr = phase_known && ((cycle + 1 - qtr_origin) & 3) == 0;
    sample_half = phase_known && ((cycle + 1 - qtr_origin) & 1) == 0;
  end

  // Stream checkers on every port
  axis_checker #(.NAME("south_rx"), .DATA_BITS(512)) u_south_checker (
    .clk        (clk_in),
    .sample     (sample_qtr),
    .enable     (checks_on && rst_qtr_n && reset_low_cycles[2] == 0 && cycle - reset_release_cycle[2] > 12),
    .tvalid     (south_rx_tvalid),
    .tready     (south_rx_tready),
    .tdata      (south_rx_tdata),
    .tkeep      (south_rx_tkeep),
    .tlast      (south_rx_tlast),
    .tuser      (south_rx_tuser),
    .violations (south_violations),
    .stalls     (south_stalls)
  );

  axis_checker #(.NAME("north_tx"), .DATA_BITS(512)) u_north_checker (
    .clk        (clk_in),
    .sample     (sample_qtr),
    .enable     (checks_on && rst_qtr_n && reset_low_cycles[2] == 0 && cycle - reset_release_cycle[2] > 12),
    .tvalid     (north_tx_tvalid),
    .tready     (north_tx_tready),
    .tdata      (north_tx_tdata),
    .tkeep      (north_tx_tkeep),
    .tlast      (north_tx_tlast),
    .tuser      (north_tx_tuser),
    .violations (north_violations),
    .stalls     (north_stalls)
  );

  axis_checker #(.NAME("local"), .DATA_BITS(256)) u_local_checker (
    .clk        (clk_in),
    .sample     (sample_half),
    .enable     (checks_on && rst_half_n && reset_low_cycles[1] == 0),
    .tvalid     (local_tvalid),
    .tready     (local_tready),
    .tdata      (local_tdata),
    .tkeep      (local_tkeep),
    .tlast      (local_tlast),
    .tuser      (local_tuser),
    .violations (local_violations),
    .stalls     (local_stalls)
  );

  // Ring master
  logic [63:0] ring_send_queue [$];
  logic [63:0] ring_reset_flits [$];
  logic [63:0] ring_responses [$];
  bit ring_forward_expected;
  logic [63:0] ring_forward_flit;
  int ring_forwarded;
  bit ring_checks_on;

  function automatic bit forwarded_flit(input logic [63:0] flit);
    return flit[63:56] != NODE_ID || (flit[47:44] != RING_OP_READ && flit[47:44] != RING_OP_WRITE);
  endfunction

  // Hold flits back until the node is out of reset, three ring_clk edges after the release, except
  // those that a run sends into the reset
  int ring_edges_released;

  always @(negedge ring_clk) begin
    if (ring_send_queue.size() != 0 && rst_ring_n && ring_edges_released >= 3) begin
      ring_in_data = ring_send_queue.pop_front();
      ring_in_valid = 1'b1;
    end else if (ring_reset_flits.size() != 0 && !rst_ring_n) begin
      ring_in_data = ring_reset_flits.pop_front();
      ring_in_valid = 1'b1;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checks_on && rst_ring_n) begin
      if (ring_forward_expected) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== ring_forward_flit) begin
          fail($sformatf("ring flit %h not forwarded one cycle later (ring_out %b %h)", ring_forward_flit,
                         ring_out_valid, ring_out_data));
        end
        ring_forwarded++;
      end else if (ring_out_valid === 1'b1) begin
        ring_responses.push_back(ring_out_data);
      end
    end
    ring_edges_released = rst_ring_n ? ring_edges_released + 1 : 0;
    ring_forward_expected = ring_in_valid === 1'b1 && forwarded_flit(ring_in_data) && rst_ring_n;
    ring_forward_flit = ring_in_data;
  end

  task automatic ring_send(input logic [63:0] flit);
    ring_send_queue.push_back(flit);
    while (ring_send_queue.size() != 0) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_wait_response(output logic [63:0] response, output bit timed_out);
    int waited;
    waited = 0;
    timed_out = 1'b0;
    while (ring_responses.size() == 0 && waited < 300) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_responses.size() == 0) begin
      timed_out = 1'b1;
      response = '0;
    end else begin
      response = ring_responses.pop_front();
    end
  endtask

  task automatic ring_access(input logic [3:0] operation, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    logic [63:0] response;
    bit timed_out;
    logic [3:0] expected_opcode;
    expected_opcode = operation == RING_OP_READ ? RING_OP_READ_RESPONSE : RING_OP_WRITE_ACK;
    if (operation == RING_OP_WRITE && address == 12'h004) begin
      control_write_pending = 1'b1;
    end
    ring_send({NODE_ID, MASTER_ID, operation, address, data});
    ring_wait_response(response, timed_out);
    read_data = response[31:0];
    if (timed_out) begin
      fail($sformatf("no ring response to opcode %h at %h", operation, address));
    end else if (response[63:56] != MASTER_ID || response[55:48] != NODE_ID || response[47:44] != expected_opcode
                 || response[43:32] != address || (operation == RING_OP_WRITE && response[31:0] != 0)) begin
      fail($sformatf("ring response %h to opcode %h at %h", response, operation, address));
    end
    if (operation == RING_OP_WRITE) begin
      shadow_write(address, data);
      control_write_pending = 1'b0;
    end
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_access(RING_OP_WRITE, address, data, unused);
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [31:0] data);
    ring_access(RING_OP_READ, address, '0, data);
  endtask

  task automatic ring_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    end
  endtask

  // Run one block of the ring programme
  task automatic ring_block(input int block);
    logic [55:0] line;
    for (int index = ring_block_start[block]; index < ring_line_count; index++) begin
      line = ring_memory[index];
      if (line[55:48] == OP_END) begin
        break;
      end
      if (line[55:48] == OP_WRITE) begin
        ring_write(line[43:32], line[31:0]);
      end else if (line[55:48] == OP_READ) begin
        ring_expect(line[43:32], line[31:0]);
      end else if (line[55:48] == OP_TIME_HOLD) begin
        time_value = longint'(line[31:0]);
        time_step = 0;
      end else if (line[55:48] == OP_TIME_RUN) begin
        time_step = 4;
      end
    end
  endtask

  function automatic longint ring_time_start();
    longint start;
    start = 0;
    for (int index = 0; index < ring_line_count; index++) begin
      if (ring_memory[index][55:48] == OP_TIME_LOW) begin
        start[31:0] = ring_memory[index][31:0];
      end
      if (ring_memory[index][55:48] == OP_TIME_HIGH) begin
        start[63:32] = ring_memory[index][31:0];
      end
    end
    return start;
  endfunction

  // Counter check against the model and the bench tallies
  task automatic check_counters(input bit use_model);
    logic [31:0] value;
    int expected;
    bit known;
    for (int index = 0; index < EVENT_COUNTERS; index++) begin
      ring_read(12'h040 + 12'(4 * index), value);
      known = 1'b1;
      case (index)
        COUNT_SOUTH_ACCEPTED: begin
          expected = tally_bypass_sent;
          known = qtr_resets_in_epoch == 0;
        end
        COUNT_SOUTH_HEADER_DROP: expected = tally_header_drop;
        COUNT_SOUTH_OVERFLOW_DROP: begin
          expected = tally_overflow_drop;
          known = qtr_resets_in_epoch == 0;
        end
        COUNT_SOUTH_RESET_DROP: begin
          expected = qtr_resets_in_epoch;
          known = qtr_resets_in_epoch == 0;
          if (int'(value) > qtr_resets_in_epoch) begin
            fail($sformatf("COUNT_SOUTH_RESET_DROP %0d after %0d resets", value, qtr_resets_in_epoch));
          end
        end
        COUNT_NORTH_BYPASS_SENT: expected = tally_bypass_sent;
        COUNT_LOCAL_ACCEPTED: begin
          expected = tally_local_accepted;
          known = half_resets_in_epoch == 0;
        end
        COUNT_LOCAL_REJECTED: expected = tally_local_rejected;
        COUNT_LOCAL_RESET_DROP: expected = tally_local_reset_drop;
        COUNT_LOCAL_SENT: expected = tally_local_sent;
        COUNT_WINDOW_DROP: expected = tally_window_drop;
        COUNT_LOCAL_ERROR: begin
          expected = tally_local_error;
          known = half_resets_in_epoch == 0;
        end
        default: known = 1'b0;
      endcase
      expected += counter_offset[index];
      $display("bench: counter %0d reads %0d", index, value);
      if (known && int'(value) != expected) begin
        fail($sformatf("counter %0d reads %0d, the bench counted %0d", index, value, expected));
      end
      if (use_model && counter_memory[index][39:32] == 1 && value != counter_memory[index][31:0]
          && !counter_written[index]) begin
        fail($sformatf("counter %0d reads %0d, the model expects %0d", index, value, counter_memory[index][31:0]));
      end
    end
  endtask

  // Run steps
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_in);
  endtask

  task automatic wait_time(input longint target);
    while (time_value < target) begin
      @(posedge clk_in);
    end
  endtask

  task automatic send_south(input int group);
    for (int frame = 0; frame < south_frame_count; frame++) begin
      if (south_group(frame) == group) begin
        south_queue.push_back(frame);
      end
    end
  endtask

  task automatic send_local(input int group);
    for (int section = 0; section < section_count; section++) begin
      if (section_group(section) == group) begin
        local_queue.push_back(section);
      end
    end
  endtask

  task automatic wait_drivers(input int limit, input string what);
    int waited;
    waited = 0;
    while ((south_queue.size() != 0 || south_frame >= 0 || local_queue.size() != 0 || local_section >= 0)
           && waited < limit) begin
      @(posedge clk_in);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: the ports did not take the traffic within %0d cycles", what, limit));
    end
  endtask

  task automatic set_ready(input bit value);
    ready_mode = 0;
    ready_force = value;
  endtask

  // Wait until every item is out or dropped, then settle what was dropped
  task automatic drain(input string what);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    wait_drivers(100000, what);
    while (quiet < 400 && waited < 100000) begin
      @(posedge clk_in);
      waited++;
      quiet = (north_tx_tvalid === 1'b1 || north_active) ? 0 : quiet + 1;
    end
    if (waited >= 100000) begin
      fail($sformatf("%s: the north port did not go quiet", what));
    end
    settle(what);
  endtask

  task automatic settle(input string what);
    for (int section = 0; section < section_count; section++) begin
      if (section_state[section] == ENTERING || section_state[section] == QUEUED) begin
        if ((section_flags(section) & SECTION_MUST_SEND) != 0 && section_reason[section] == REASON_WINDOW) begin
          fail($sformatf("%s: section %0d of queue %0d was dropped, it had to be sent before its window closed",
                         what, section, section_queue(section)));
        end
        if (!section_droppable[section]) begin
          fail($sformatf("%s: section %0d of queue %0d was never sent", what, section, section_queue(section)));
        end
        resolve_section(section, DROPPED);
      end
    end
    for (int frame = 0; frame < south_frame_count; frame++) begin
      if ((south_state[frame] == ENTERING || south_state[frame] == QUEUED)
          && (south_flags(frame) & SOUTH_ACCEPTED) != 0) begin
        if (south_reason[frame] == REASON_NONE) begin
          fail($sformatf("%s: cut-through frame %0d was never sent", what, frame));
        end
        resolve_bypass(frame, DROPPED);
      end
    end
    $display("bench: %s done at %0t: %0d cut-through and %0d local frames sent, %0d sections dropped at window close",
             what, $time, tally_bypass_sent, tally_local_sent, tally_window_drop);
  endtask

  task automatic pulse_div_sync();
    @(negedge clk_in);
    div_sync = 1'b1;
    @(negedge clk_in);
    div_sync = 1'b0;
    repeat (4) @(negedge clk_in);
  endtask

  task automatic set_resets(input logic core, input logic half, input logic qtr, input logic ring);
    @(negedge clk_in);
    rst_in_n = core;
    rst_half_n = half;
    rst_qtr_n = qtr;
    rst_ring_n = ring;
  endtask

  // Minimum reset lengths in edges of each input's own clock, counted in
  // bring-up from the end of the div_sync pulse
  localparam int CORE_RESET_EDGES = 64;
  localparam int RING_RESET_EDGES = 8;

  int core_edges_since_strobe;
  int ring_edges_since_strobe;

  always @(negedge div_sync) begin
    core_edges_since_strobe = 0;
    ring_edges_since_strobe = 0;
  end

  always @(posedge clk_in) core_edges_since_strobe++;
  always @(posedge ring_clk) ring_edges_since_strobe++;

  // Release every reset at the end of bring-up, once each has been held for
  // its minimum length after the strobe
  task automatic release_after_strobe();
    if (core_edges_since_strobe < CORE_RESET_EDGES || ring_edges_since_strobe < RING_RESET_EDGES) begin
      fail($sformatf("bring-up: resets released %0d clk_in and %0d ring_clk edges after div_sync", core_edges_since_strobe,
                     ring_edges_since_strobe));
    end
    set_resets(1'b1, 1'b1, 1'b1, 1'b1);
  endtask

  // Bring-up: clk_in runs, every reset asserted, div_sync for one clk_in
  // cycle, then the time bus and the configuration
  task automatic bring_up();
    set_resets(1'b0, 1'b0, 1'b0, 1'b0);
    wait_cycles(4);
    pulse_div_sync();
    time_value = ring_time_start();
    time_running = 1'b1;
    wait_cycles(24);
    checks_on = 1'b1;
    ring_checks_on = 1'b1;
    wait_cycles(80);
    release_after_strobe();
    wait_cycles(20);
    ring_block(0);
  endtask

  `include "deodar_uls_runs.svh"

  // Watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = 400;
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0d us", limit_us));
    finish_run();
  end

  // Main sequence
  initial begin
    $timeformat(-9, 1, " ns", 0);
    finishing = 1'b0;
    picks_judged = 0;
    picks_seen = 0;
    initial_state();
    error_count = 0;
    ring_forwarded = 0;
    ring_edges_released = 0;
    ring_checks_on = 1'b0;
    ring_forward_expected = 1'b0;
    ring_forward_flit = '0;
    div_sync = 1'b0;
    rst_in_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    south_rx_tvalid = 1'b0;
    south_rx_tdata = '0;
    south_rx_tkeep = '0;
    south_rx_tlast = 1'b0;
    south_rx_tuser = 1'b0;
    north_ready_drive = 1'b1;
    local_tvalid = 1'b0;
    local_tdata = '0;
    local_tkeep = '0;
    local_tlast = 1'b0;
    local_tuser = 1'b0;
    time_ptp = '0;
    time_valid = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("bench: run %s, clk_in period %0.3f ns", test_name, period_ns);
    load_vectors();
    run_test();
    finish_run();
  end

endmodule
