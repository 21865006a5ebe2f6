// Deodar-ULS bench runs

  // Wait for the falling clk_in edge ahead of a rising edge of the given phase
  task automatic at_phase(input int phase);
    do begin
      @(negedge clk_in);
    end while (((cycle + 1 - qtr_origin) & 3) != phase);
  endtask

  task automatic pulse_reset(input int which, input int cycles);
    @(negedge clk_in);
    case (which)
      0: rst_in_n = 1'b0;
      1: rst_half_n = 1'b0;
      2: rst_qtr_n = 1'b0;
      default: rst_ring_n = 1'b0;
    endcase
    repeat (cycles) @(negedge clk_in);
    case (which)
      0: rst_in_n = 1'b1;
      1: rst_half_n = 1'b1;
      2: rst_qtr_n = 1'b1;
      default: rst_ring_n = 1'b1;
    endcase
  endtask

  task automatic wait_north_open(input int beats, input int kind);
    int waited;
    waited = 0;
    while (!(north_active && north_beat >= beats && (kind == 0 || north_kind == kind)) && waited < 20000) begin
      @(posedge clk_in);
      waited++;
    end
    if (waited >= 20000) begin
      fail("no north frame opened for the reset");
    end
  endtask

  task automatic wait_local_mid_section(input int beats);
    int waited;
    waited = 0;
    while (!(local_section >= 0 && local_beat >= beats && local_beat + 2 < section_length(local_section))
           && waited < 20000) begin
      @(posedge clk_in);
      waited++;
    end
    if (waited >= 20000) begin
      fail("no local section in progress for the reset");
    end
  endtask

  // Count the sections of a group, or of one queue in it, that reached a state
  function automatic int group_reached(input int group, input int queue, input int state);
    int count;
    count = 0;
    for (int section = 0; section < section_count; section++) begin
      if (section_group(section) == group && (queue < 0 || section_queue(section) == queue)
          && section_state[section] >= state) begin
        count++;
      end
    end
    return count;
  endfunction

  // Size and last section of a group
  function automatic int group_size(input int group);
    return group_reached(group, -1, WAITING);
  endfunction

  function automatic int group_last(input int group);
    int last;
    last = -1;
    for (int section = 0; section < section_count; section++) begin
      if (section_group(section) == group) begin
        last = section;
      end
    end
    return last;
  endfunction

  // A section that waits for room may have at most two beats taken
  task automatic check_waiting_beats(input string what);
    if (local_section >= 0 && local_beat > 2) begin
      fail($sformatf("%s: the local port took %0d beats of section %0d, which waits for room, at most 2 are allowed",
                     what, local_beat, local_section));
    end else begin
      $display("bench: %s: %0d beats of the waiting section taken", what, local_section >= 0 ? local_beat : 0);
    end
  endtask

  task automatic wait_group_sent(input int group, input int limit, input string what);
    int members [$];
    int waited;
    bit done;
    for (int section = 0; section < section_count; section++) begin
      if (section_group(section) == group) begin
        members.push_back(section);
      end
    end
    waited = 0;
    done = 1'b0;
    while (!done && waited < limit) begin
      done = 1'b1;
      foreach (members[index]) begin
        if (section_state[members[index]] != SENT) begin
          done = 1'b0;
        end
      end
      if (!done) begin
        @(posedge clk_in);
        waited++;
      end
    end
    if (!done) begin
      fail($sformatf("%s: the sections of group %0d were not all sent within %0d cycles", what, group, limit));
    end
  endtask

  // Reconfigure after a core reset, with a waiting section taken as the port opens
  task automatic reconfigure(input int local_group);
    wait_cycles(20);
    if (local_group > 0) begin
      send_local(local_group);
    end
    ring_block(0);
  endtask

  task automatic expect_ports_open(input string what);
    wait_cycles(60);
    if (south_rx_tready !== 1'b1) begin
      fail($sformatf("%s: south_rx_tready did not rise after the resets", what));
    end
  endtask

  // Sustained mixed traffic
  task automatic run_workload();
    $display("workload: bring-up and configuration");
    bring_up();
    order_checks_on = 1'b1;
    expect_local_stall = 1'b1;

    $display("workload: cut-through frames and six local streams");
    throughput_on = 1'b1;
    send_south(1);
    send_local(2);
    wait_drivers(200000, "workload");
    throughput_on = 1'b0;
    drain("workload");

    if (throughput_cycles < 500) begin
      fail($sformatf("workload: only %0d clk_qtr cycles with traffic waiting", throughput_cycles));
    end
    $display("workload: %0d beats in %0d clk_qtr cycles with traffic waiting", throughput_beats, throughput_cycles);
    $display("FIGURE north_throughput_pct %0.2f", 100.0 * real'(throughput_beats) / real'(throughput_cycles));
    check_counters(1'b1);
  endtask

  // Cut-through latency with no local section in flight
  task automatic run_cut_through();
    $display("cut_through: bring-up and configuration");
    bring_up();
    order_checks_on = 1'b1;

    $display("cut_through: isolated frames");
    send_south(1);
    drain("cut_through: isolated frames");

    $display("cut_through: back-to-back frames");
    send_south(2);
    drain("cut_through: back-to-back frames");

    if (cut_through_frames != tally_bypass_sent) begin
      fail($sformatf("cut_through: latency measured on %0d of %0d frames", cut_through_frames, tally_bypass_sent));
    end
    $display("FIGURE cut_through_cycles %0d", max_cut_through);
    check_counters(1'b1);
  endtask

  // Deadlines, margins and the pick order
  task automatic run_deadlines();
    $display("deadlines: bring-up and configuration");
    bring_up();
    order_checks_on = 1'b1;
    expect_north_stall = 1'b1;

    $display("deadlines: five long sections against one with a close window");
    wait_time(50_000);
    set_ready(1'b0);
    send_south(1);
    wait_cycles(100);
    send_local(2);
    send_south(3);
    wait_drivers(20000, "deadlines: long sections");
    wait_time(58_600);
    set_ready(1'b1);
    drain("deadlines: long sections");

    $display("deadlines: two margins against waiting cut-through frames");
    wait_time(62_500);
    set_ready(1'b0);
    send_south(4);
    wait_cycles(100);
    send_local(5);
    send_south(6);
    wait_drivers(20000, "deadlines: two margins");
    wait_time(66_000);
    set_ready(1'b1);
    drain("deadlines: two margins");

    $display("deadlines: window-close order without urgency");
    wait_time(67_500);
    set_ready(1'b0);
    send_south(7);
    wait_cycles(100);
    send_local(8);
    wait_drivers(20000, "deadlines: window-close order");
    wait_time(68_500);
    set_ready(1'b1);
    drain("deadlines: window-close order");

    $display("deadlines: one section while nothing else waits");
    send_local(9);
    drain("deadlines: one section");

    $display("deadlines: ranking on each bit of the time left, with the time bus held");
    ring_block(1);
    ranking_trials(10, 100);

    $display("deadlines: ranking on each bit of the time left, every head urgent");
    ring_block(2);
    ranking_trials(100, 200);

    $display("deadlines: urgent heads with later window closes ahead of the others");
    ring_block(3);
    ranking_trial(200);
    ring_block(4);
    ranking_trial(201);
    ring_block(5);
    drain("deadlines: ranking");
    check_counters(1'b1);
  endtask

  function automatic bit group_has_frames(input int group);
    for (int frame = 0; frame < south_frame_count; frame++) begin
      if (south_group(frame) == group) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic ranking_trials(input int first, input int limit);
    int group;
    for (group = first; group < limit && group_has_frames(group); group++) begin
      ranking_trial(group);
    end
    $display("deadlines: %0d ranking trials run", group - first);
  endtask

  // Hold the port with a short frame until every head of the trial has settled, then check the order
  task automatic ranking_trial(input int group);
    set_ready(1'b0);
    send_south(group);
    wait_north_open(0, FRAME_BYPASS);
    send_local(group);
    wait_drivers(4000, "deadlines: ranking trial");
    wait_cycles(150);
    set_ready(1'b1);
    wait_group_sent(group, 4000, "deadlines: ranking trial");
  endtask

  // North stalls, a time jump and blocks given back by dropped sections
  task automatic run_stalls();
    longint start;
    start = ring_time_start();
    $display("stalls: bring-up and configuration");
    bring_up();
    order_checks_on = 1'b1;
    expect_north_stall = 1'b1;
    expect_local_stall = 1'b1;

    $display("stalls: mixed traffic under random stalls");
    ready_mode = 1;
    ready_percent = 55;
    local_gap_percent = 20;
    send_south(1);
    send_local(2);
    drain("stalls: random stalls");
    local_gap_percent = 0;

    $display("stalls: the time bus moves on by more than 2^23 ns during a stall");
    wait_time(start + 20_000);
    set_ready(1'b0);
    send_south(3);
    wait_cycles(100);
    send_local(4);
    send_south(5);
    wait_drivers(20000, "stalls: time jump");
    wait_time(start + 24_000);
    late_allowance = 0;
    time_step = 65_536;
    wait_cycles(800);
    time_step = 4;
    set_ready(1'b1);
    drain("stalls: time jump");
    late_allowance = 6;
    if (tally_window_drop != 8) begin
      fail($sformatf("stalls: %0d of 8 sections dropped after the time jump", tally_window_drop));
    end

    $display("stalls: dropped sections give their blocks to a waiting long section");
    wait_time(start + 28_000 + 200 * 65_536);
    set_ready(1'b0);
    send_south(6);
    wait_cycles(100);
    send_local(7);
    send_local(8);
    wait_drivers(40000, "stalls: reorder buffer nearly full");
    set_ready(1'b1);
    drain("stalls: reorder buffer nearly full");

    $display("stalls: the time bus held 2^20 ns past the window close of waiting sections");
    hold_past_close(9);
    check_counters(1'b1);
  endtask

  // Queue a group behind a held cut-through frame, then hold the time bus 2^20 ns past the window close of
  // its first section. Every section of the group whose window close has passed at that time must be
  // dropped while the time still holds.
  task automatic hold_past_close(input int group);
    int members [$];
    int expired;
    int waited;
    logic [23:0] close;
    logic [23:0] held;
    logic [31:0] dropped_base;
    logic [31:0] value;
    for (int section = 0; section < section_count; section++) begin
      if (section_group(section) == group) begin
        members.push_back(section);
      end
    end
    if (members.size() == 0) begin
      fail($sformatf("stalls: group %0d has no section to hold the time on", group));
      return;
    end
    close = section_deadline(members[0]);
    held = close + 24'h100000;
    if (close[20] !== 1'b0) begin
      fail($sformatf("stalls: window close %h has bit 20 set, the held time must have it set instead", close));
    end
    ring_read(12'h040 + 12'(4 * COUNT_WINDOW_DROP), dropped_base);

    // Queue the group behind the held frame
    set_ready(1'b0);
    send_south(group);
    wait_north_open(0, FRAME_BYPASS);
    send_local(group);
    wait_drivers(20000, "stalls: time held past the window close");
    waited = 0;
    while (group_reached(group, -1, QUEUED) < members.size() && waited < 20000) begin
      wait_cycles(16);
      waited += 16;
    end
    if (group_reached(group, -1, QUEUED) < members.size()) begin
      fail($sformatf("stalls: %0d of the %0d sections of group %0d were queued", group_reached(group, -1, QUEUED),
                     members.size(), group));
    end
    if (passed(time_now, close)) begin
      fail($sformatf("stalls: the window close %h passed at %h before the time bus was held", close, time_now));
    end

    // Jump to the held time and repeat it
    time_step = 0;
    time_value = time_value + longint'(24'(held - time_value[23:0]));
    expired = 0;
    foreach (members[index]) begin
      if (passed(held, section_deadline(members[index]))) begin
        expired++;
      end
    end
    wait_cycles(400);

    // Read the drops while the time still holds
    ring_read(12'h040 + 12'(4 * COUNT_WINDOW_DROP), value);
    if (time_now !== held) begin
      fail($sformatf("stalls: the time moved to %h during the hold at %h", time_now, held));
    end
    if (value != dropped_base + 32'(expired)) begin
      fail($sformatf("stalls: COUNT_WINDOW_DROP rose by %0d with the time held %0d ns past the window close %h, %0d sections have passed it",
                     value - dropped_base, held - close, close, expired));
    end else begin
      $display("bench: stalls: %0d of %0d sections dropped with the time held at %h, 2^20 ns past their window close",
               expired, members.size(), held);
    end

    // Let the time run and send the held frame
    time_step = 4;
    set_ready(1'b1);
    drain("stalls: time held past the window close");
  endtask

  // Header errors, overflow and bad sections
  task automatic run_errors();
    int overflow_before;
    $display("errors: bring-up and configuration");
    bring_up();
    order_checks_on = 1'b1;
    expect_north_stall = 1'b1;

    $display("errors: south header checks, error marks and a cut frame");
    send_south(1);
    drain("errors: south headers");

    $display("errors: bypass overflow while the north port stalls");
    set_ready(1'b0);
    send_south(2);
    wait_drivers(20000, "errors: overflow");
    wait_cycles(200);
    set_ready(1'b1);
    drain("errors: overflow");
    if (tally_overflow_drop == 0) begin
      fail("errors: no cut-through frame was dropped for overflow");
    end

    $display("errors: rejected, short, long and marked sections");
    send_local(3);
    drain("errors: local sections");

    $display("errors: one-beat frames behind a long section, more than the frame records");
    overflow_before = tally_overflow_drop;
    send_local(4);
    wait_north_open(2, FRAME_LOCAL);
    send_south(5);
    drain("errors: frame records");
    if (tally_overflow_drop - overflow_before != 8) begin
      fail($sformatf("errors: %0d of the 24 frames behind the long section were dropped, expected the 8 beyond 16 records",
                     tally_overflow_drop - overflow_before));
    end

    $display("errors: every stream valid, each with its own ID and the IDs one bit away");
    ring_block(1);
    send_local(6);
    drain("errors: stream match");
    check_counters(1'b1);
  endtask

  // One symbol of six streams, then one-PRB sections in every descriptor
  task automatic run_symbol();
    longint start;
    int window_drops;
    start = ring_time_start();
    $display("symbol: bring-up and configuration");
    bring_up();
    order_checks_on = 1'b1;
    expect_north_stall = 1'b1;

    $display("symbol: six streams at 273 PRBs held while the north port stalls");
    set_ready(1'b0);
    send_south(1);
    wait_cycles(100);
    send_local(2);
    wait_drivers(20000, "symbol: the reorder buffer did not hold one symbol");
    set_ready(1'b1);
    drain("symbol: six streams");

    $display("symbol: one-PRB sections in every descriptor entry");
    set_ready(1'b0);
    send_south(3);
    wait_cycles(100);
    send_local(4);
    wait_drivers(20000, "symbol: the descriptors did not hold every one-PRB section");

    $display("symbol: more sections while every queue is full, queue 6 first");
    send_local(5);
    wait_cycles(1500);
    check_waiting_beats("symbol: every queue full");
    if (group_reached(5, -1, QUEUED) != 0) begin
      fail($sformatf("symbol: %0d sections were taken while every queue held its %0d descriptor entries",
                     group_reached(5, -1, QUEUED), queue_entries));
    end
    set_ready(1'b1);
    drain("symbol: one-PRB sections and the descriptor wrap");

    $display("symbol: queue 6 full while four of its heads pass their window close");
    window_drops = tally_window_drop;
    wait_time(start + 30_000);
    set_ready(1'b0);
    send_south(6);
    wait_north_open(0, FRAME_BYPASS);
    watch_release(7, 6, 4);
    send_local(7);
    wait_time(start + 33_500);
    if (group_reached(7, 6, QUEUED) != queue_entries || group_reached(7, 2, QUEUED) != 3) begin
      fail($sformatf("symbol: queue 6 took %0d of the %0d sections that fill it, queue 2 took %0d of 3",
                     group_reached(7, 6, QUEUED), queue_entries, group_reached(7, 2, QUEUED)));
    end
    if (group_reached(7, 3, ENTERING) != 0) begin
      fail("symbol: the local port went past a section that waits for a full queue");
    end
    check_waiting_beats("symbol: queue 6 full");
    wait_time(start + 36_000);
    if (group_reached(7, 6, QUEUED) != queue_entries + 4 || group_reached(7, 3, QUEUED) != 2) begin
      fail($sformatf("symbol: after four window drops queue 6 took %0d of its %0d sections, queue 3 %0d of 2",
                     group_reached(7, 6, QUEUED), queue_entries + 4, group_reached(7, 3, QUEUED)));
    end
    end_release_watch(4, "symbol: window drops in a full queue");
    set_ready(1'b1);
    drain("symbol: window drops in a full queue");
    if (tally_window_drop - window_drops != 4) begin
      fail($sformatf("symbol: %0d of the 4 early heads of queue 6 were dropped", tally_window_drop - window_drops));
    end

    $display("symbol: six free blocks in the reorder buffer and a section that needs seven");
    reorder_fill(9, 0, 6, 1, "six blocks free");

    $display("symbol: queue 0 fills the reorder buffer to its last byte");
    reorder_fill(11, 0, 7, 1, "reorder buffer full");

    $display("symbol: four chains fill the reorder buffer in turn, and a section of queue 5 waits for two blocks");
    reorder_fill(13, -1, group_size(13) - 1, section_queue(group_last(13)), "blocks back from four chains in turn");

    $display("symbol: queue 6 full behind a held cut-through frame, one entry freed at a time");
    wait_time(start + 70_000);
    queue_full_release(15, 6, 3, 4);
    check_counters(1'b1);
  endtask

  // Check what a full queue has taken, and that the port holds the next section in front of one of
  // another queue
  task automatic check_full_queue(input int group, input int full_queue, input int other_queue, input int drops,
                                  input logic [31:0] accepted_base, input logic [31:0] dropped_base);
    int taken;
    logic [31:0] value;
    string what;
    what = $sformatf("symbol: queue %0d full after %0d window drops", full_queue, drops);
    taken = group_reached(group, full_queue, QUEUED);
    $display("bench: %s: %0d sections taken", what, taken);
    if (taken != queue_entries + drops) begin
      fail($sformatf("%s: the queue took %0d sections, its %0d descriptor entries allow %0d", what, taken,
                     queue_entries, queue_entries + drops));
    end
    if (group_reached(group, other_queue, ENTERING) != 0) begin
      fail($sformatf("%s: the local port went past a section that waits for the full queue", what));
    end
    check_waiting_beats(what);

    // Count only the sections that were let in, not the one that waits
    ring_read(12'h040 + 12'(4 * COUNT_LOCAL_ACCEPTED), value);
    if (value != accepted_base + 32'(taken)) begin
      fail($sformatf("%s: COUNT_LOCAL_ACCEPTED rose by %0d, %0d sections were let in", what, value - accepted_base,
                     taken));
    end
    ring_read(12'h040 + 12'(4 * COUNT_WINDOW_DROP), value);
    if (value != dropped_base + 32'(drops)) begin
      fail($sformatf("%s: COUNT_WINDOW_DROP rose by %0d", what, value - dropped_base));
    end
  endtask

  // Fill a queue behind a held cut-through frame, so that no head is picked, then let its first heads
  // pass their window close one at a time. Each drop frees exactly one entry.
  task automatic queue_full_release(input int group, input int full_queue, input int other_queue, input int drops);
    int heads [$];
    int waited;
    int window_drops;
    logic [31:0] accepted_base;
    logic [31:0] dropped_base;
    for (int section = 0; section < section_count; section++) begin
      if (section_group(section) == group && section_queue(section) == full_queue && heads.size() < drops) begin
        heads.push_back(section);
      end
    end
    window_drops = tally_window_drop;
    ring_read(12'h040 + 12'(4 * COUNT_LOCAL_ACCEPTED), accepted_base);
    ring_read(12'h040 + 12'(4 * COUNT_WINDOW_DROP), dropped_base);

    // Hold the north port on the first beat of a long cut-through frame
    set_ready(1'b0);
    send_south(group - 1);
    wait_north_open(0, FRAME_BYPASS);
    watch_release(group, full_queue, drops);
    send_local(group);
    waited = 0;
    while (group_reached(group, full_queue, QUEUED) < queue_entries && waited < 20000) begin
      wait_cycles(16);
      waited += 16;
    end
    wait_cycles(1000);
    check_full_queue(group, full_queue, other_queue, 0, accepted_base, dropped_base);

    // Free one entry at a time
    foreach (heads[index]) begin
      waited = 0;
      while (!passed(time_now, section_deadline(heads[index]) + 24'd1000) && waited < 20000) begin
        @(posedge clk_in);
        waited++;
      end
      check_full_queue(group, full_queue, other_queue, index + 1, accepted_base, dropped_base);
    end
    end_release_watch(drops, $sformatf("symbol: queue %0d full, %0d entries freed one at a time", full_queue,
                                       drops));

    set_ready(1'b1);
    drain($sformatf("symbol: queue %0d full, %0d entries freed one at a time", full_queue, drops));
    if (tally_window_drop - window_drops != drops) begin
      fail($sformatf("symbol: %0d of the %0d early heads of queue %0d were dropped", tally_window_drop - window_drops,
                     drops, full_queue));
    end
  endtask

  // Watch a queue that is empty now and that a group fills while no head can be taken. Its first heads
  // in the group free one entry each once their window close has passed.
  task automatic watch_release(input int group, input int queue, input int drops);
    if (queue_next[queue] != queue_count[queue]) begin
      fail($sformatf("symbol: queue %0d still holds sections, so its freed entries cannot be watched", queue));
    end
    release_closes.delete();
    release_cycles.delete();
    for (int section = 0; section < section_count && release_closes.size() < drops; section++) begin
      if (section_group(section) == group && section_queue(section) == queue) begin
        release_closes.push_back(section_deadline(section));
      end
    end
    if (release_closes.size() != drops) begin
      fail($sformatf("symbol: group %0d has %0d heads of queue %0d to free, %0d are needed", group,
                     release_closes.size(), queue, drops));
    end
    release_queue = queue;
    release_first = queue_count[queue] + queue_entries;
    release_checked = 0;
  endtask

  // End the watch before the north port runs again, since a take frees an entry at a time that the
  // ports do not show
  task automatic end_release_watch(input int drops, input string what);
    release_queue = -1;
    if (release_checked != drops) begin
      fail($sformatf("%s: %0d of the %0d sections that waited for a freed entry were checked", what,
                     release_checked, drops));
    end else begin
      $display("bench: %s: %0d sections that waited for a freed entry checked", what, release_checked);
    end
  endtask

  // Fill the reorder buffer from one queue, or from any with -1, while the north port stalls, then check
  // that a section of the waiting queue is not taken
  task automatic reorder_fill(input int group, input int fill_queue, input int fill_sections, input int wait_queue,
                              input string what);
    int waited;
    set_ready(1'b0);
    send_south(group - 1);
    wait_north_open(0, FRAME_BYPASS);
    send_local(group);
    waited = 0;
    while (group_reached(group, fill_queue, QUEUED) < fill_sections && waited < 40000) begin
      wait_cycles(16);
      waited += 16;
    end
    if (waited >= 40000) begin
      fail($sformatf("symbol: %s: the reorder buffer took %0d of the %0d sections that fit", what,
                     group_reached(group, fill_queue, QUEUED), fill_sections));
    end
    wait_cycles(2000);
    if (group_reached(group, wait_queue, QUEUED) != 0) begin
      fail($sformatf("symbol: %s: a section of queue %0d was taken although its blocks were not free", what,
                     wait_queue));
    end
    check_waiting_beats({"symbol: ", what});
    set_ready(1'b1);
    drain({"symbol: ", what});
  endtask

  // Open a measured window over the sections and cut-through frames of some groups
  task automatic window_begin(input string name, input int groups [$], input int probe_group = -1);
    window_name = name;
    for (int group = 0; group < GROUPS; group++) begin
      window_member_group[group] = 1'b0;
    end
    foreach (groups[index]) begin
      window_member_group[groups[index]] = 1'b1;
    end
    window_sections.delete();
    window_frames.delete();
    for (int section = 0; section < section_count; section++) begin
      if (window_member_group[section_group(section)] && (section_flags(section) & SECTION_ACCEPTED) != 0) begin
        window_sections.push_back(section);
      end
    end
    for (int frame = 0; frame < south_frame_count; frame++) begin
      if (window_member_group[south_group(frame)] && (south_flags(frame) & SOUTH_ACCEPTED) != 0) begin
        window_frames.push_back(frame);
      end
    end
    window_open = 1'b0;
    window_closed = 1'b0;
    window_beats = 0;
    window_cycles = 0;
    window_misses = 0;
    window_ready_low = 0;
    window_member_offers = 0;
    window_stray_offers = 0;
    window_first_miss = -1;
    window_probe_group = probe_group;
    window_probe_offsets = '{0, 0, 0, 0};
    window_on = 1'b1;
    $display("%s: window of %0d sections and %0d cut-through frames", name, window_sections.size(),
             window_frames.size());
  endtask

  task automatic wait_window_open();
    int waited;
    waited = 0;
    while (!window_open && waited < 20000) begin
      @(posedge clk_in);
      waited++;
    end
    if (!window_open) begin
      fail($sformatf("%s: no north beat of the window within %0d cycles", window_name, waited));
    end
  endtask

  // Close the window after its frames have drained, and check it. Every section is sent exactly once
  // or, where the model lets it pass its window close, dropped, and each missed cycle is allowed only
  // for a dropped section, up to loss_per_drop of them.
  task automatic window_finish(input int loss_per_drop, input int probe_minimum = 0);
    int sent;
    int dropped;
    int expected_drops;
    real percent;
    window_on = 1'b0;
    sent = 0;
    dropped = 0;
    expected_drops = 0;
    foreach (window_sections[index]) begin
      int section;
      section = window_sections[index];
      if ((section_flags(section) & SECTION_EXPIRES) != 0) begin
        expected_drops++;
        if (section_state[section] != DROPPED || section_reason[section] != REASON_WINDOW) begin
          fail($sformatf("%s: section %0d of queue %0d was to pass its window close and be dropped, it ended in state %0d",
                         window_name, section, section_queue(section), section_state[section]));
        end else begin
          dropped++;
        end
      end else if (section_state[section] != SENT) begin
        fail($sformatf("%s: section %0d of queue %0d was not sent (state %0d)", window_name, section,
                       section_queue(section), section_state[section]));
      end else begin
        sent++;
      end
    end
    foreach (window_frames[index]) begin
      if (south_state[window_frames[index]] != SENT) begin
        fail($sformatf("%s: cut-through frame %0d was not sent", window_name, window_frames[index]));
      end else begin
        sent++;
      end
    end
    if (!window_closed) begin
      fail($sformatf("%s: the window did not close", window_name));
    end
    if (window_member_offers != sent || window_stray_offers != 0) begin
      fail($sformatf("%s: %0d frames of the window and %0d others were offered, %0d were sent once each", window_name,
                     window_member_offers, window_stray_offers, sent));
    end
    if (window_cycles < (window_sections.size() + window_frames.size()) / 2) begin
      fail($sformatf("%s: only %0d clk_qtr cycles measured for %0d frames", window_name, window_cycles,
                     window_sections.size() + window_frames.size()));
    end
    percent = window_cycles == 0 ? 0.0 : 100.0 * real'(window_beats) / real'(window_cycles);
    $display("bench: window %s: %0d beats in %0d clk_qtr cycles with tready high and data waiting (%0.2f%%), %0d missed, %0d with tready low, %0d clk_qtr cycles from first to last beat, %0d sent, %0d dropped at window close",
             window_name, window_beats, window_cycles, percent, window_misses, window_ready_low,
             (window_last_cycle - window_first_cycle) / 4 + 1, sent, dropped);
    windows_measured++;
    if (loss_per_drop == 0 && percent < window_worst_pct) begin
      window_worst_pct = percent;
    end
    if (loss_per_drop != 0) begin
      expiry_idle_cycles += window_misses;
      expiry_drops += dropped;
    end
    if (loss_per_drop == 0 && window_misses != 0) begin
      fail($sformatf("%s: north idle in %0d of %0d clk_qtr cycles with tready high while data waited, the first at %0t",
                     window_name, window_misses, window_cycles, window_first_miss * period_ns));
    end else if (window_misses > loss_per_drop * dropped) begin
      fail($sformatf("%s: north idle in %0d clk_qtr cycles while data waited, at most %0d for the %0d sections dropped, the first at %0t",
                     window_name, window_misses, loss_per_drop * dropped, dropped, window_first_miss * period_ns));
    end
    if (dropped != expected_drops) begin
      fail($sformatf("%s: %0d of %0d sections dropped at their window close", window_name, dropped, expected_drops));
    end
    if (window_probe_group >= 0) begin
      $display("bench: window %s: descriptor pushes of group %0d at clk_in offsets 0 to 3: %0d %0d %0d %0d",
               window_name, window_probe_group, window_probe_offsets[0], window_probe_offsets[1],
               window_probe_offsets[2], window_probe_offsets[3]);
      foreach (window_probe_offsets[offset]) begin
        if (window_probe_offsets[offset] < probe_minimum) begin
          fail($sformatf("%s: %0d descriptor pushes at clk_in offset %0d inside the window, at least %0d are needed",
                         window_name, window_probe_offsets[offset], offset, probe_minimum));
        end
      end
    end
    window_probe_group = -1;
  endtask

  // Queue a group behind a cut-through frame that holds the north port
  task automatic queue_behind_stall(input int hold_group, input int local_group, input string what);
    set_ready(1'b0);
    send_south(hold_group);
    wait_north_open(0, FRAME_BYPASS);
    send_local(local_group);
    wait_drivers(20000, what);
    wait_cycles(200);
  endtask

  // Idle cycles allowed in a window for each section that passes its window close between takes
  localparam int EXPIRY_LOSS = 2;

  // Release of the expiry window in ns after the run's start time, as the model sets it
  localparam longint EXPIRY_RELEASE_NS = 20_000;

  // One queue back to back behind a stall, then while the port runs
  task automatic one_queue_windows();
    int groups [$];
    $display("one_beat: one queue sent back to back after a stall");
    set_ready(1'b0);
    send_south(1);
    wait_cycles(100);
    send_local(2);
    wait_cycles(1500);
    groups = '{2};
    window_begin("one_beat: one queue after a stall", groups);
    set_ready(1'b1);
    drain("one_beat: after a stall");
    window_finish(0);

    $display("one_beat: one queue while the port runs");
    groups = '{3};
    window_begin("one_beat: one queue while the port runs", groups);
    send_local(3);
    drain("one_beat: running");
    window_finish(0);
  endtask

  task automatic print_window_figure();
    if (windows_measured == 0) begin
      fail("no one-beat window was measured");
    end
    $display("bench: %0d one-beat windows measured, the worst without window drops at %0.2f%%", windows_measured,
             window_worst_pct);
    $display("bench: %0d idle clk_qtr cycles for %0d sections dropped between takes", expiry_idle_cycles, expiry_drops);
    $display("FIGURE one_beat_throughput_pct %0.2f", window_worst_pct);
    $display("FIGURE one_beat_drop_idle_cycles %0d", expiry_idle_cycles);
  endtask

  // Back-to-back one-beat sections and the measured one-beat windows
  task automatic run_one_beat();
    int groups [$];
    longint start;
    start = ring_time_start();
    $display("one_beat: bring-up and configuration");
    bring_up();
    order_checks_on = 1'b1;
    expect_north_stall = 1'b1;
    expect_local_stall = 1'b1;
    one_queue_windows();

    $display("one_beat: two queues and one-beat cut-through frames");
    send_local(4);
    send_south(5);
    drain("one_beat: mixed");

    $display("one_beat: rejected one-beat sections among accepted ones");
    send_local(6);
    drain("one_beat: rejected among accepted");

    $display("one_beat: two queues alternating");
    queue_behind_stall(9, 10, "one_beat: two queues");
    groups = '{10};
    window_begin("one_beat: two queues alternating", groups);
    set_ready(1'b1);
    drain("one_beat: two queues");
    window_finish(0);

    $display("one_beat: local sections between one-beat cut-through frames");
    queue_behind_stall(11, 12, "one_beat: with cut-through frames");
    groups = '{12, 13};
    window_begin("one_beat: sections between cut-through frames", groups);
    set_ready(1'b1);
    wait_window_open();
    send_south(13);
    drain("one_beat: with cut-through frames");
    window_finish(0);

    $display("one_beat: descriptor pushes to the macro of the queue that runs");
    queue_behind_stall(14, 15, "one_beat: pushes to the same macro");
    groups = '{15};
    window_begin("one_beat: pushes to the macro of the queue that runs", groups, 16);
    set_ready(1'b1);
    wait_window_open();
    send_local(16);
    drain("one_beat: pushes to the same macro");
    window_finish(0, 2);

    $display("one_beat: an empty lower queue with the same window close");
    queue_behind_stall(17, 18, "one_beat: equal window close");
    groups = '{18, 19};
    window_begin("one_beat: an empty lower queue with the same window close", groups, 19);
    set_ready(1'b1);
    wait_window_open();
    send_local(19);
    drain("one_beat: equal window close");
    window_finish(0, 1);
    check_tie_latency(19);

    $display("one_beat: a MARGIN write while sections wait behind the head");
    queue_behind_stall(20, 21, "one_beat: margin write");
    send_south(22);
    wait_drivers(2000, "one_beat: margin write");
    wait_cycles(200);
    ring_block(1);
    wait_cycles(100);
    groups = '{21, 22};
    window_begin("one_beat: a MARGIN write behind the head", groups);
    set_ready(1'b1);
    drain("one_beat: margin write");
    window_finish(0);
    check_margin_order(21, 22);

    $display("one_beat: tready low for 1 to 4 cycles after 1 to 4 frames");
    queue_behind_stall(23, 24, "one_beat: tready low");
    ready_pattern_frames.delete();
    ready_pattern_low.delete();
    for (int low = 1; low <= 4; low++) begin
      for (int frames = 1; frames <= 4; frames++) begin
        ready_pattern_frames.push_back(frames);
        ready_pattern_low.push_back(low);
      end
    end
    ready_step = 0;
    ready_beats_since = 0;
    ready_low_left = 0;
    groups = '{24};
    window_begin("one_beat: tready low inside the window", groups);
    ready_mode = 2;
    drain("one_beat: tready low");
    window_finish(0);
    if (ready_step != ready_pattern_frames.size()) begin
      fail($sformatf("one_beat: %0d of the %0d tready drops came inside the window", ready_step,
                     ready_pattern_frames.size()));
    end
    set_ready(1'b1);

    $display("one_beat: sections that pass their window close between takes");
    if (time_value > start + EXPIRY_RELEASE_NS - 1_000) begin
      fail($sformatf("one_beat: the expiry window starts at %0d ns, too late for its release", time_value - start));
    end
    queue_behind_stall(25, 26, "one_beat: window drops");
    groups = '{26};
    window_begin("one_beat: sections dropped between takes", groups);
    wait_time(start + EXPIRY_RELEASE_NS);
    set_ready(1'b1);
    drain("one_beat: window drops");
    window_finish(EXPIRY_LOSS);

    print_window_figure();
    check_counters(1'b1);
  endtask

  // A section that ranks first by the lower queue number, its window close equal to that of the queue
  // that runs, is picked as promptly as one with nothing else to send
  localparam int TIE_PICK_CYCLES = 120;

  task automatic check_tie_latency(input int group);
    longint waited;
    longint worst;
    worst = 0;
    for (int section = 0; section < section_count; section++) begin
      if (section_group(section) == group && section_offer_index[section] >= 0) begin
        waited = section_offer_cycle[section] - section_push_cycle[section];
        if (waited > worst) begin
          worst = waited;
        end
        if (waited > TIE_PICK_CYCLES) begin
          fail($sformatf("equal window close: section %0d of queue %0d went out %0d cycles after its tlast, behind the higher queue, at most %0d",
                         section, section_queue(section), waited, TIE_PICK_CYCLES));
        end
      end
    end
    $display("bench: equal window close: the lower queue's sections went out at most %0d cycles after their tlast (at most %0d)",
             worst, TIE_PICK_CYCLES);
  endtask

  // After a MARGIN write, the head that was loaded before it stays urgent and goes ahead of the waiting
  // cut-through frames, and the sections behind it, no longer urgent, follow them
  task automatic check_margin_order(input int local_group, input int bypass_group);
    int head;
    int first_bypass;
    int last_bypass;
    int first_behind;
    head = -1;
    first_behind = -1;
    first_bypass = -1;
    last_bypass = -1;
    for (int section = 0; section < section_count; section++) begin
      if (section_group(section) == local_group) begin
        if (head < 0) begin
          head = section;
        end else if (first_behind < 0 || section_offer_index[section] < section_offer_index[first_behind]) begin
          first_behind = section;
        end
      end
    end
    for (int frame = 0; frame < south_frame_count; frame++) begin
      if (south_group(frame) == bypass_group) begin
        if (first_bypass < 0 || south_offer_index[frame] < first_bypass) begin
          first_bypass = south_offer_index[frame];
        end
        if (south_offer_index[frame] > last_bypass) begin
          last_bypass = south_offer_index[frame];
        end
      end
    end
    $display("bench: margin write: the head went out as frame %0d, the cut-through frames as %0d to %0d, the first section behind the head as %0d",
             section_offer_index[head], first_bypass, last_bypass, section_offer_index[first_behind]);
    if (head < 0 || first_behind < 0 || first_bypass < 0 || section_offer_index[head] < 0
        || section_offer_index[first_behind] < 0) begin
      fail("margin write: a frame of the order check was not sent");
    end else if (section_offer_index[head] > first_bypass) begin
      fail($sformatf("margin write: the head, urgent with the margin that it was loaded with, went out after %0d cut-through frames",
                     section_offer_index[head] - first_bypass));
    end else if (section_offer_index[first_behind] < last_bypass) begin
      fail($sformatf("margin write: section %0d behind the head went out ahead of a waiting cut-through frame, so it kept the old margin",
                     first_behind));
    end
  endtask

  // Window a alone, for runs at other queue counts
  task automatic run_one_queue();
    $display("one_queue: bring-up and configuration");
    bring_up();
    order_checks_on = 1'b1;
    one_queue_windows();
    print_window_figure();
  endtask

  // Register ring
  task automatic run_ring();
    logic [63:0] first;
    logic [63:0] second;
    logic [31:0] value;
    bit timed_out;
    int injected;
    int before_request;
    int before_response;
    int total;

    $display("ring: reset values and every register field");
    bring_up();
    clear_tallies();
    order_checks_on = 1'b1;

    $display("ring: working configuration");
    ring_block(1);

    $display("ring: a second request while one is pending");
    ring_send_queue.push_back({NODE_ID, MASTER_ID, RING_OP_READ, 12'h010, 32'h0});
    ring_send_queue.push_back({NODE_ID, MASTER_ID, RING_OP_WRITE, 12'h018, 32'h5555AAAA});
    ring_wait_response(first, timed_out);
    ring_wait_response(second, timed_out);
    if (first[47:44] == RING_OP_ERROR) begin
      value = first[31:0];
      first = second;
      second = {second[63:32], value};
      second[47:44] = RING_OP_ERROR;
      second[43:32] = 12'h018;
    end
    if (timed_out || first[47:44] != RING_OP_READ_RESPONSE || first[43:32] != 12'h010
        || first[31:0] != dst_mac_shadow[31:0] || first[63:56] != MASTER_ID) begin
      fail($sformatf("ring: response %h to the pending read", first));
    end
    if (second[47:44] != RING_OP_ERROR || second[43:32] != 12'h018 || second[31:0] != 0
        || second[63:56] != MASTER_ID || second[55:48] != NODE_ID) begin
      fail($sformatf("ring: response %h to the request sent while one was pending", second));
    end
    ring_expect(12'h018, src_mac_shadow[31:0]);

    $display("ring: a request from another source");
    ring_send({NODE_ID, 8'h33, RING_OP_READ, 12'h000, 32'h0});
    ring_wait_response(first, timed_out);
    if (timed_out || first[63:56] != 8'h33 || first[55:48] != NODE_ID || first[47:44] != RING_OP_READ_RESPONSE
        || first[31:16] != 16'hD0DA) begin
      fail($sformatf("ring: response %h to a request from node 33", first));
    end

    $display("ring: foreign flits in every cycle around a pending access");
    injected = ring_forwarded;
    ring_send_queue.push_back({NODE_ID, MASTER_ID, RING_OP_READ, 12'h004, 32'h0});
    for (int index = 0; index < 40; index++) begin
      case (index % 5)
        0: ring_send_queue.push_back({8'h22, 8'h05, RING_OP_READ, 12'(index), 32'(index * 7)});
        1: ring_send_queue.push_back({NODE_ID, 8'h05, RING_OP_READ_RESPONSE, 12'h004, 32'(index)});
        2: ring_send_queue.push_back({NODE_ID, 8'h06, RING_OP_ERROR, 12'h008, 32'hFFFF0000});
        3: ring_send_queue.push_back({8'hFF, NODE_ID, RING_OP_WRITE, 12'h100, 32'(index)});
        default: ring_send_queue.push_back({NODE_ID, 8'h07, 4'h0, 12'h000, 32'(index)});
      endcase
    end
    ring_wait_response(first, timed_out);
    if (timed_out || first[47:44] != RING_OP_READ_RESPONSE || first[43:32] != 12'h004 || first[31:0] != 1) begin
      fail($sformatf("ring: response %h to the read among foreign flits", first));
    end
    repeat (4) @(posedge ring_clk);
    if (ring_forwarded - injected != 40) begin
      fail($sformatf("ring: %0d of 40 foreign flits forwarded", ring_forwarded - injected));
    end
    if (ring_responses.size() != 0) begin
      fail("ring: an extra flit came out of the node");
    end

    $display("ring: counter wrap");
    ring_block(2);
    send_south(1);
    drain("ring: counter wrap");
    ring_expect(12'h040, 32'h0);

    $display("ring: a counter written while it counts");
    send_south(2);
    while (tally_header_drop + bypass_order.size() < 1 + 30) begin
      @(posedge clk_in);
    end
    before_request = bypass_order.size();
    ring_write(12'h040, 32'd1000);
    before_response = bypass_order.size();
    drain("ring: counter written while it counts");
    total = bypass_order.size();
    ring_read(12'h040, value);
    if (int'(value) - 1000 < total - before_response || int'(value) - 1000 > total - before_request + 4) begin
      fail($sformatf("ring: counter reads %0d after the write, expected 1000 plus %0d to %0d", value,
                     total - before_response, total - before_request + 4));
    end
    $display("ring: counter reads %0d, %0d frames after the write was acknowledged", value, total - before_response);
    counter_offset[COUNT_SOUTH_ACCEPTED] = int'(value) - tally_bypass_sent;
    counter_written[COUNT_SOUTH_ACCEPTED] = 1'b1;

    $display("ring: local sections");
    send_local(3);
    drain("ring: local sections");

    $display("ring: counters written in every phase of the events that they count");
    for (int group = 4; group < 12; group++) begin
      counter_write_trial(group);
    end
    check_counters(1'b1);
  endtask

  // Events that the bench has seen for a counter, at the port where they happen
  function automatic int counter_events(input int index);
    case (index)
      COUNT_SOUTH_ACCEPTED: return bypass_order.size();
      COUNT_SOUTH_HEADER_DROP: return tally_header_drop;
      default: return tally_bypass_sent;
    endcase
  endfunction

  // Write a counter while one-beat frames count it at line rate. The write lands in an unknown cycle
  // between request and response, so its value is bracketed, and the trials move its phase.
  task automatic counter_write_trial(input int group);
    int index;
    logic [31:0] written;
    logic [31:0] value;
    int start_events;
    int before_request;
    int before_response;
    int total;
    index = group % 3 == 2 ? COUNT_SOUTH_HEADER_DROP : (group % 3 == 0 ? COUNT_SOUTH_ACCEPTED : COUNT_NORTH_BYPASS_SENT);
    written = 32'(100_000 * group);
    start_events = counter_events(index);
    repeat (group % 4) @(posedge ring_clk);
    send_south(group);
    while (counter_events(index) < start_events + 20) begin
      @(posedge clk_in);
    end
    before_request = counter_events(index);
    ring_write(12'h040 + 12'(4 * index), written);
    before_response = counter_events(index);
    drain($sformatf("ring: counter %0d written while it counts", index));
    total = counter_events(index);
    ring_read(12'h040 + 12'(4 * index), value);
    if (int'(value - written) < total - before_response || int'(value - written) > total - before_request + 4) begin
      fail($sformatf("ring: counter %0d reads %0d after a write of %0d, expected %0d to %0d more", index, value,
                     written, total - before_response, total - before_request + 4));
    end
    $display("ring: counter %0d reads %0d more than written, %0d events after the response", index,
             int'(value - written), total - before_response);
    counter_offset[index] = int'(value) - counter_tally(index);
    counter_written[index] = 1'b1;
  endtask

  function automatic int counter_tally(input int index);
    case (index)
      COUNT_SOUTH_HEADER_DROP: return tally_header_drop;
      default: return tally_bypass_sent;
    endcase
  endfunction

  // Divider restart from every state with the resets asserted
  task automatic run_dividers();
    $display("dividers: bring-up and configuration");
    bring_up();
    order_checks_on = 1'b1;

    for (int state = 0; state < 4; state++) begin
      $display("dividers: div_sync sampled in phase %0d with every reset asserted", state);
      set_resets(1'b0, 1'b0, 1'b0, 1'b0);
      wait_cycles(70);
      at_phase(state);
      div_sync = 1'b1;
      @(negedge clk_in);
      div_sync = 1'b0;
      wait_cycles(30);
      set_resets(1'b1, 1'b0, 1'b0, 1'b1);
      wait_cycles(10);
      ring_block(0);
      send_local(state + 1);
      tready_phase_checks = 1'b1;
      at_phase((state + 1) & 3);
      rst_qtr_n = 1'b1;
      rst_half_n = 1'b1;
      expect_ports_open("dividers");
      if (local_section >= 0 && local_beat == 0) begin
        fail("dividers: the local port took no section after the resets");
      end
      tready_phase_checks = 1'b0;
      ring_expect(12'h008, 32'h0);
      send_south(state + 1);
      drain("dividers: traffic after the strobe");
    end

    $display("dividers: div_sync in phase while the divided domains run");
    at_phase(1);
    div_sync = 1'b1;
    @(negedge clk_in);
    div_sync = 1'b0;
    wait_cycles(20);
    ring_expect(12'h008, 32'h0);

    $display("dividers: div_sync out of phase while the divided domains run");
    at_phase(3);
    div_sync = 1'b1;
    @(negedge clk_in);
    div_sync = 1'b0;
    wait_cycles(20);
    ring_expect(12'h008, 32'h2);
    ring_write(12'h008, 32'h2);
    ring_expect(12'h008, 32'h0);
    send_south(5);
    send_local(5);
    drain("dividers: traffic after the unsafe strobe");
    check_counters(1'b0);

    $display("dividers: scan mode with scan_en low, every flop on scan_clk");
    scan_bypass();

    $display("dividers: functional mode again after resets and a strobe");
    set_resets(1'b0, 1'b0, 1'b0, 1'b0);
    wait_cycles(4);
    pulse_div_sync();
    forget_core_state();
    wait_cycles(24);
    checks_on = 1'b1;
    ring_checks_on = 1'b1;
    wait_cycles(80);
    release_after_strobe();
    wait_cycles(20);
    ring_block(0);
    send_south(6);
    send_local(6);
    drain("dividers: traffic after scan mode");
    check_counters(1'b0);
  endtask

  // Drop what the bench knows of the core after a core reset that the checks did not follow
  task automatic forget_core_state();
    for (int queue = 0; queue < QUEUES; queue++) begin
      sequence_before_reset[queue] = next_sequence[queue];
      next_sequence[queue] = 0;
      sequence_relaxed[queue] = 1'b0;
      queue_disturbed[queue] = 1'b1;
    end
    clear_shadow();
    epoch++;
    clear_tallies();
    core_reset_north_state = 3;
  endtask

  // Pulse a reset on scan_clk and count the scan_clk edges until the port's tready follows. The release
  // comes after a scan_clk edge whose count is the given phase modulo 4, so that a divided clock would
  // show a delay that depends on the phase.
  task automatic scan_reset_pulse(input int which, input int hold_edges, input int phase, output int fall_edges,
                                  output int rise_edges);
    @(negedge scan_clk);
    case (which)
      0: rst_in_n = 1'b0;
      1: rst_half_n = 1'b0;
      default: rst_qtr_n = 1'b0;
    endcase
    fall_edges = 0;
    while ((which == 1 ? local_tready : south_rx_tready) !== 1'b0 && fall_edges < hold_edges) begin
      @(posedge scan_clk);
      #0.1;
      fall_edges++;
    end
    repeat (hold_edges - fall_edges) @(posedge scan_clk);
    while (scan_edge_count % 4 != phase) begin
      @(posedge scan_clk);
    end
    @(negedge scan_clk);
    case (which)
      0: rst_in_n = 1'b1;
      1: rst_half_n = 1'b1;
      default: rst_qtr_n = 1'b1;
    endcase
    rise_edges = 0;
    while ((which == 1 ? local_tready : south_rx_tready) !== 1'b1 && rise_edges < 40) begin
      @(posedge scan_clk);
      #0.1;
      rise_edges++;
    end
  endtask

  // With scan_mode high the divided clocks are bypassed, so the clk_qtr and clk_half ports follow scan_clk
  // edge for edge, whatever phase the dividers had
  task automatic scan_bypass();
    int fall_edges;
    int rise_edges;
    int first_rise [2];
    string port;

    // Stop the clk_in checks and start scan_clk away from the clk_in edges
    checks_on = 1'b0;
    ring_checks_on = 1'b0;
    @(posedge clk_in);
    #0.25;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    scan_clock_running = 1'b1;
    repeat (4) @(posedge scan_clk);
    #0.1;
    scan_edge_checks = 1'b1;
    repeat (20) @(posedge scan_clk);

    // Release each port reset in four scan_clk phases
    for (int which = 1; which <= 2; which++) begin
      port = which == 1 ? "local_tready" : "south_rx_tready";
      for (int trial = 0; trial < 4; trial++) begin
        scan_reset_pulse(which, 8, trial, fall_edges, rise_edges);
        $display("bench: scan mode: %s fell %0d and rose %0d scan_clk edges after the reset input", port,
                 fall_edges, rise_edges);
        if (fall_edges > 2) begin
          fail($sformatf("scan mode: %s fell %0d scan_clk edges after its reset input", port, fall_edges));
        end
        if (rise_edges > 8) begin
          fail($sformatf("scan mode: %s rose %0d scan_clk edges after the reset release", port, rise_edges));
        end
        if (trial == 0) begin
          first_rise[which - 1] = rise_edges;
        end else if (rise_edges != first_rise[which - 1]) begin
          fail($sformatf("scan mode: %s rose %0d scan_clk edges after one release and %0d after another, so its clock is divided",
                         port, first_rise[which - 1], rise_edges));
        end
        repeat (3) @(posedge scan_clk);
      end
    end

    // Release the core reset, which keeps south_rx_tready low too
    scan_reset_pulse(0, 10, 0, fall_edges, rise_edges);
    $display("bench: scan mode: south_rx_tready fell %0d and rose %0d scan_clk edges after rst_in_n", fall_edges,
             rise_edges);
    if (fall_edges > 2 || rise_edges > 8) begin
      fail($sformatf("scan mode: south_rx_tready fell %0d and rose %0d scan_clk edges after rst_in_n", fall_edges,
                     rise_edges));
    end

    // Hold scan_clk with clk_in running: nothing may move
    repeat (4) @(posedge scan_clk);
    scan_clock_running = 1'b0;
    repeat (200) @(posedge clk_in);
    #0.25;
    scan_clock_running = 1'b1;
    repeat (10) @(posedge scan_clk);

    // Leave scan mode between scan_clk edges
    scan_edge_checks = 1'b0;
    @(negedge scan_clk);
    scan_mode = 1'b0;
    scan_clock_running = 1'b0;
    wait_cycles(20);
  endtask

  // A ring reset while an access is pending, then a request in the first cycle
  task automatic ring_reset_round();
    logic [63:0] response;
    bit timed_out;
    logic [31:0] value;
    value = 32'hC0FFEE00 ^ 32'(cycle);
    ring_send({NODE_ID, MASTER_ID, RING_OP_WRITE, 12'h010, value});
    @(negedge ring_clk);
    rst_ring_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    rst_ring_n = 1'b1;
    ring_responses.delete();
    repeat (3) @(posedge ring_clk);
    ring_send_queue.push_back({NODE_ID, MASTER_ID, RING_OP_READ, 12'h010, 32'h0});
    ring_wait_response(response, timed_out);
    if (!timed_out && response[47:44] == RING_OP_ERROR) begin
      $display("bench: the first request after the ring reset was answered with an error, retrying");
      repeat (20) @(posedge ring_clk);
      ring_send({NODE_ID, MASTER_ID, RING_OP_READ, 12'h010, 32'h0});
      ring_wait_response(response, timed_out);
    end
    if (timed_out || response[47:44] != RING_OP_READ_RESPONSE || response[43:32] != 12'h010) begin
      fail($sformatf("ring reset: response %h to the first request after the reset", response));
    end else if (response[31:0] != value) begin
      fail($sformatf("ring reset: DST_MAC_LO reads %h, the write handed to the core was %h", response[31:0], value));
    end
    dst_mac_shadow[31:0] = value;
    wait_cycles(200);
    if (ring_responses.size() != 0) begin
      fail("ring reset: the response of the access cut by the reset came out");
    end
    ring_write(12'h010, 32'hC9101101);
  endtask

  // Each reset alone
  task automatic run_resets_alone();
    $display("resets_alone: bring-up and configuration");
    bring_up();
    expect_north_stall = 1'b1;

    $display("resets_alone: rst_in_n alone with a north frame open and north_tx_tready low");
    send_south(1);
    send_local(2);
    wait_north_open(10, FRAME_BYPASS);
    set_ready(1'b0);
    wait_cycles(40);
    pulse_reset(0, 64);
    wait_cycles(200);
    set_ready(1'b1);
    wait_cycles(100);
    reconfigure(4);
    drain("resets_alone: rst_in_n alone");

    $display("resets_alone: rst_qtr_n alone in mid-traffic");
    set_ready(1'b0);
    send_local(6);
    wait_drivers(20000, "resets_alone: sections ahead of rst_qtr_n");
    set_ready(1'b1);
    send_south(3);
    send_south(5);
    wait_north_open(4, FRAME_LOCAL);
    pulse_reset(2, 64);
    drain("resets_alone: rst_qtr_n alone");

    $display("resets_alone: rst_half_n alone in a section");
    set_ready(1'b0);
    send_south(7);
    send_local(8);
    wait_local_mid_section(3);
    pulse_reset(1, 64);
    wait_cycles(100);
    set_ready(1'b1);
    drain("resets_alone: rst_half_n alone");

    $display("resets_alone: rst_ring_n alone with an access pending");
    ring_reset_round();

    $display("resets_alone: rst_in_n alone while the north port runs");
    send_south(9);
    send_local(10);
    wait_cycles(600);
    pulse_reset(0, 64);
    reconfigure(12);
    send_south(11);
    drain("resets_alone: rst_in_n while running");
    check_counters(1'b0);
  endtask

  // Resets together and overlapping
  task automatic run_resets_together();
    $display("resets_together: bring-up and configuration");
    bring_up();

    $display("resets_together: every reset together at its minimum length");
    send_south(1);
    send_local(2);
    wait_cycles(500);
    @(negedge clk_in);
    rst_in_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (64) @(negedge clk_in);
    rst_in_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    repeat (17) @(negedge clk_in);
    rst_ring_n = 1'b1;
    expect_ports_open("resets_together: all");
    reconfigure(0);
    drain("resets_together: all");

    $display("resets_together: rst_qtr_n inside rst_in_n, released later");
    send_south(3);
    send_local(4);
    wait_cycles(400);
    @(negedge clk_in);
    rst_in_n = 1'b0;
    repeat (20) @(negedge clk_in);
    rst_qtr_n = 1'b0;
    repeat (44) @(negedge clk_in);
    rst_in_n = 1'b1;
    repeat (20) @(negedge clk_in);
    rst_qtr_n = 1'b1;
    reconfigure(0);
    drain("resets_together: staggered core and port");

    $display("resets_together: rst_half_n and rst_qtr_n with the engine and the MACs");
    set_ready(1'b0);
    send_south(5);
    send_local(6);
    wait_local_mid_section(2);
    @(negedge clk_in);
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    repeat (64) @(negedge clk_in);
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    set_ready(1'b1);
    drain("resets_together: half and qtr");

    $display("resets_together: rst_in_n and rst_half_n overlapping");
    send_south(7);
    send_local(8);
    wait_cycles(300);
    while (local_section >= 0) begin
      @(posedge clk_in);
    end
    @(negedge clk_in);
    rst_half_n = 1'b0;
    repeat (30) @(negedge clk_in);
    rst_in_n = 1'b0;
    repeat (64) @(negedge clk_in);
    rst_half_n = 1'b1;
    repeat (10) @(negedge clk_in);
    rst_in_n = 1'b1;
    reconfigure(0);
    drain("resets_together: core and half");

    $display("resets_together: every reset with a strobe in phase, released in reverse order");
    send_south(9);
    wait_cycles(200);
    set_resets(1'b0, 1'b0, 1'b0, 1'b0);
    wait_cycles(20);
    at_phase(1);
    div_sync = 1'b1;
    @(negedge clk_in);
    div_sync = 1'b0;
    wait_cycles(70);
    rst_ring_n = 1'b1;
    wait_cycles(7);
    rst_qtr_n = 1'b1;
    wait_cycles(5);
    rst_half_n = 1'b1;
    wait_cycles(3);
    rst_in_n = 1'b1;
    expect_ports_open("resets_together: reverse order");
    reconfigure(10);
    drain("resets_together: reverse order");

    $display("resets_together: random overlaps");
    send_south(11);
    send_local(12);
    for (int round = 0; round < 3; round++) begin
      int delay [4];
      int length [4];
      wait_cycles(100 + $urandom_range(200));
      while (local_section >= 0) begin
        @(posedge clk_in);
      end
      for (int index = 0; index < 4; index++) begin
        delay[index] = $urandom_range(40);
        length[index] = (index == 3 ? 81 : 64) + $urandom_range(30);
      end
      fork
        begin
          repeat (delay[0]) @(negedge clk_in);
          pulse_reset(0, length[0]);
        end
        begin
          repeat (delay[1]) @(negedge clk_in);
          pulse_reset(1, length[1]);
        end
        begin
          repeat (delay[2]) @(negedge clk_in);
          pulse_reset(2, length[2]);
        end
        begin
          repeat (delay[3]) @(negedge clk_in);
          pulse_reset(3, length[3]);
        end
      join
      ring_responses.delete();
      reconfigure(0);
    end
    drain("resets_together: random overlaps");
    check_counters(1'b0);
  endtask

  // Resets released in each divider phase
  task automatic run_reset_phases();
    $display("reset_phases: bring-up and configuration");
    bring_up();
    expect_north_stall = 1'b1;

    for (int phase = 0; phase < 4; phase++) begin
      $display("reset_phases: rst_in_n asserted in phase %0d, released in phase %0d without div_sync", phase,
               (phase + 3) & 3);
      send_south(2 * phase + 1);
      send_local(2 * phase + 2);
      wait_cycles(300 + 37 * phase);
      while (local_section >= 0) begin
        @(posedge clk_in);
      end
      at_phase(phase);
      rst_in_n = 1'b0;
      repeat (67) @(negedge clk_in);
      rst_in_n = 1'b1;
      reconfigure(0);
      drain("reset_phases: rst_in_n");
    end

    for (int phase = 0; phase < 4; phase++) begin
      $display("reset_phases: rst_qtr_n asserted mid-frame in phase %0d", phase);
      set_ready(1'b0);
      send_local(2 * phase + 10);
      wait_drivers(20000, "reset_phases: sections ahead of rst_qtr_n");
      set_ready(1'b1);
      send_south(2 * phase + 9);
      wait_north_open(2 + phase, 0);
      at_phase(phase);
      rst_qtr_n = 1'b0;
      repeat (64 + phase) @(negedge clk_in);
      rst_qtr_n = 1'b1;
      drain("reset_phases: rst_qtr_n");
    end

    for (int phase = 0; phase < 4; phase++) begin
      $display("reset_phases: rst_half_n asserted in a section in phase %0d", phase);
      send_local(2 * phase + 18);
      wait_local_mid_section(2);
      at_phase(phase);
      rst_half_n = 1'b0;
      repeat (64 + phase) @(negedge clk_in);
      rst_half_n = 1'b1;
      send_south(2 * phase + 17);
      drain("reset_phases: rst_half_n");
    end
    check_counters(1'b0);
  endtask

  // Divided edges around a strobe sampled at E0: up to E1 on the old clk_qtr
  // grid, none at E2, and from E3 on the new one
  function automatic bit divided_edge(input longint at, input longint e0, input longint old_origin,
                                      input int period);
    if (at <= e0 + 1) begin
      return ((at - old_origin) % period + period) % period == 0;
    end
    return at >= e0 + 3 && (at - e0 - 3) % period == 0;
  endfunction

  function automatic longint nth_divided_edge(input longint from, input int count, input longint e0,
                                              input longint old_origin, input int period);
    longint at;
    int seen;
    at = from - 1;
    seen = 0;
    while (seen < count) begin
      at++;
      if (divided_edge(at, e0, old_origin, period)) begin
        seen++;
      end
    end
    return at;
  endfunction

  // One strobe near the end of a divided reset. rst_half_n and rst_qtr_n are
  // released at the falling clk_in edge ahead of E0 + offset, and the strobe
  // is sampled at the edge E0 that starts a cycle of the given qtr_phase.
  // Each port's tready rise is then compared with the edge at which its
  // domain leaves reset: the third edge of its clock after the release, and
  // after an out-of-phase strobe no earlier than the first edge after E11.
  int hold_latency [2];
  int hold_cases;

  task automatic reset_hold_case(input int phase, input int offset);
    longint e0;
    longint old_origin;
    longint release_edge;
    longint normal_exit [2];
    longint expected_exit [2];
    longint rise [2];
    longint after [2];
    int rises_after_hold [2];
    bit high [2];
    bit low_after_hold [2];
    bit out_of_phase;
    bit unsafe;
    logic [31:0] status;
    int period [2];
    string port [2];
    period = '{2, 4};
    port = '{"local_tready", "south_rx_tready"};

    // Hold the divided resets for their minimum length, then pick E0
    @(negedge clk_in);
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    wait_cycles(80);
    at_phase(phase);
    e0 = cycle + 24;
    while (((e0 - qtr_origin) & 3) != phase) begin
      e0++;
    end
    old_origin = qtr_origin;
    release_edge = e0 + offset;
    out_of_phase = phase != 1;

    // Release, strobe and watch the ports at every falling edge
    rise = '{-1, -1};
    rises_after_hold = '{0, 0};
    high = '{1'b0, 1'b0};
    low_after_hold = '{1'b1, 1'b1};
    while (cycle < e0 + 40) begin
      @(negedge clk_in);
      if (cycle + 1 == release_edge) begin
        rst_half_n = 1'b1;
        rst_qtr_n = 1'b1;
      end
      div_sync = cycle + 1 == e0;
      for (int domain = 0; domain < 2; domain++) begin
        if ((domain == 0 ? local_tready : south_rx_tready) === 1'b1) begin
          if (!high[domain]) begin
            rise[domain] = cycle;
            if (cycle > e0 + 1) begin
              rises_after_hold[domain]++;
            end
          end
          high[domain] = 1'b1;
          if (out_of_phase && cycle >= e0 + 1 + 2 * period[domain] && cycle <= e0 + 11) begin
            low_after_hold[domain] = 1'b0;
          end
        end else begin
          high[domain] = 1'b0;
        end
      end
    end

    // Expected exits from the specification
    unsafe = 1'b0;
    for (int domain = 0; domain < 2; domain++) begin
      normal_exit[domain] = nth_divided_edge(release_edge, 3, e0, old_origin, period[domain]);
      expected_exit[domain] = normal_exit[domain];
      if (out_of_phase && normal_exit[domain] <= e0) begin
        unsafe = 1'b1;
      end
      if (out_of_phase) begin
        after[domain] = nth_divided_edge(e0 + 12, 1, e0, old_origin, period[domain]);
        if (after[domain] > expected_exit[domain]) begin
          expected_exit[domain] = after[domain];
        end
      end
    end

    // Take each port's delay behind its reset from the first in-phase case,
    // in edges of its clock, then hold every case to it
    for (int domain = 0; domain < 2; domain++) begin
      if (hold_latency[domain] < 0 && !out_of_phase && rise[domain] >= 0) begin
        for (int delay = 0; delay < 4; delay++) begin
          if (rise[domain] == nth_divided_edge(expected_exit[domain], delay + 1, e0, old_origin, period[domain])) begin
            hold_latency[domain] = delay;
          end
        end
        $display("bench: %s rises %0d edges of its clock after its reset falls", port[domain],
                 hold_latency[domain]);
        if (hold_latency[domain] < 0) begin
          fail($sformatf("reset_hold: %s rose at E%0d, its domain leaves reset at E%0d", port[domain],
                         rise[domain] - e0, expected_exit[domain] - e0));
        end
      end
      if (hold_latency[domain] >= 0) begin
        expected_exit[domain] = nth_divided_edge(expected_exit[domain], hold_latency[domain] + 1, e0, old_origin,
                                                 period[domain]);
      end
    end

    // Read STATUS and clear DIV_SYNC_UNSAFE
    ring_read(12'h008, status);
    $display("bench: reset_hold phase %0d, release at E%0d: local_tready from E%0d (expected E%0d), south_rx_tready from E%0d (expected E%0d), DIV_SYNC_UNSAFE %b (expected %b)",
             phase, offset, rise[0] - e0, expected_exit[0] - e0, rise[1] - e0, expected_exit[1] - e0, status[1],
             unsafe);
    for (int domain = 0; domain < 2; domain++) begin
      if (!high[domain] || rise[domain] != expected_exit[domain]) begin
        fail($sformatf("reset_hold phase %0d, release at E%0d: %s rose at E%0d, expected E%0d", phase, offset,
                       port[domain], rise[domain] - e0, expected_exit[domain] - e0));
      end
      if (out_of_phase && rise[domain] >= 0 && (rise[domain] < e0 + 3 || (rise[domain] - e0 - 3) % period[domain] != 0)) begin
        fail($sformatf("reset_hold phase %0d, release at E%0d: %s rose at E%0d, off the new phase, so its first cycle is short",
                       phase, offset, port[domain], rise[domain] - e0));
      end
      if (rises_after_hold[domain] > 1 || (out_of_phase && rises_after_hold[domain] != 1)) begin
        fail($sformatf("reset_hold phase %0d, release at E%0d: %s rose %0d times after E1", phase, offset,
                       port[domain], rises_after_hold[domain]));
      end
      if (!low_after_hold[domain]) begin
        fail($sformatf("reset_hold phase %0d, release at E%0d: %s was high between E%0d and E11", phase, offset,
                       port[domain], 1 + 2 * period[domain]));
      end
    end
    if (status[1] !== unsafe) begin
      fail($sformatf("reset_hold phase %0d, release at E%0d: STATUS.DIV_SYNC_UNSAFE reads %b, expected %b", phase,
                     offset, status[1], unsafe));
    end
    if (status[1] === 1'b1) begin
      ring_write(12'h008, 32'h2);
    end
    hold_cases++;
  endtask

  // Strobes in the last cycles of the divided resets
  task automatic run_reset_hold();
    $display("reset_hold: bring-up and configuration");
    bring_up();
    hold_latency = '{-1, -1};
    hold_cases = 0;
    for (int phase = 1; phase < 5; phase++) begin
      $display("reset_hold: div_sync sampled in phase %0d, the divided resets released around it", phase & 3);
      for (int offset = -16; offset <= 3; offset++) begin
        reset_hold_case(phase & 3, offset);
      end
    end
    ring_expect(12'h008, 32'h0);
    $display("reset_hold: %0d cases", hold_cases);
  endtask

  `include "runs_egress.svh"
  `include "runs_port_refill.svh"
  `include "runs_port_gap.svh"
  `include "runs_port_expiry.svh"
  `include "runs_port_latency.svh"
  `include "runs_local.svh"
  `include "runs_port_owed.svh"
  `include "runs_ring_reset.svh"

  task automatic run_named(input string name);
    case (name)
      "workload": run_workload();
      "cut_through": run_cut_through();
      "deadlines": run_deadlines();
      "stalls": run_stalls();
      "errors": run_errors();
      "symbol": run_symbol();
      "one_beat": run_one_beat();
      "one_queue": run_one_queue();
      "ring": run_ring();
      "dividers": run_dividers();
      "resets_alone": run_resets_alone();
      "resets_together": run_resets_together();
      "reset_phases": run_reset_phases();
      "reset_hold": run_reset_hold();
      "port_pick": run_port_pick();
      "port_reset": run_port_reset();
      "port_refill": run_port_refill();
      "port_gap": run_port_gap();
      "port_time_step": run_port_time_step();
      "port_discard": run_port_expiry("port_discard");
      "port_hidden": run_port_expiry("port_hidden");
      "port_late_end": run_port_late_end();
      "port_latency": run_port_latency();
      "port_pause": run_port_pause();
      "port_walks": run_port_walks();
      "port_dropped_symbol": run_port_dropped_symbol();
      "port_walk_handover": run_port_walk_handover();
      "port_room": run_port_room();
      "port_half_reset": run_port_half_reset();
      "port_owed_walk": run_port_owed_walk();
      "ring_reset": run_ring_reset();
      default: fail($sformatf("no run named %s", name));
    endcase
  endtask

  // Follow the selected run with others on request (+then=NAME,NAME).
  // The sign-off takes at most twelve bench runs, so short runs follow
  // longer ones.
  task automatic run_test();
    string list;
    string done;
    int start;
    run_named(test_name);
    done = test_name;
    if ($value$plusargs("then=%s", list)) begin
      start = 0;
      for (int index = 0; index <= list.len(); index++) begin
        if (index == list.len() || list[index] == ",") begin
          if (index > start) begin
            $display("bench: %s done, then %s", done, list.substr(start, index - 1));
            done = list.substr(start, index - 1);
            run_named(done);
          end
          start = index + 1;
        end
      end
    end
  endtask
