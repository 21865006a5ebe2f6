// Expired sections behind a stalled frame

  localparam int EXPIRY_ROUNDS = 3;
  localparam longint EXPIRY_STALL_NS = 12_000;
  localparam longint EXPIRY_LEAD_NS = 40_000;

  function automatic int ranked_first(input int group);
    for (int section = 0; section < section_count; section++) begin
      if (section_group(section) == group && section_rank(section) == 1) begin
        return section;
      end
    end
    return -1;
  endfunction

  function automatic int group_frames(input int group);
    int count;
    count = 0;
    for (int frame = 0; frame < south_frame_count; frame++) begin
      count += int'(south_group(frame) == group);
    end
    return count;
  endfunction

  // One round: the long section of the last queue is held in mid-frame while sections that pass their
  // window close, an urgent section of the queue below and short cut-through frames arrive behind it
  task automatic expiry_round(input string name, input int group, output int idle, output int misses,
                              output bit urgent_next);
    int held;
    int urgent;
    int waited;
    int ahead;
    int groups [$];
    longint mark;
    longint held_end;

    idle = -1;
    misses = -1;
    urgent_next = 1'b0;
    held = group_last(group);
    urgent = ranked_first(group + 1);
    if (held < 0 || urgent < 0) begin
      fail($sformatf("%s: the vectors lack the long section or the urgent section", name));
      return;
    end

    // Start the long section 40 us ahead of its window close
    mark = longint'(section_deadline(held)) - EXPIRY_LEAD_NS;
    if (time_value >= mark) begin
      fail($sformatf("%s: the round starts at time %0d, after its mark %0d", name, time_value, mark));
      return;
    end
    wait_time(mark);
    groups = '{group, group + 1, group + 2};
    window_begin(name, groups);
    send_local(group);
    waited = 0;
    while (section_offer_cycle[held] < 0 && waited < 20000) begin
      @(posedge clk_in);
      waited++;
    end
    if (section_offer_cycle[held] < 0) begin
      fail($sformatf("%s: the long section of queue %0d was never offered", name, section_queue(held)));
      return;
    end

    // Hold the port in mid-frame while the rest arrives
    wait_cycles(20);
    set_ready(1'b0);
    send_local(group + 1);
    send_south(group + 2);
    wait_drivers(20000, $sformatf("%s: traffic behind the stall", name));
    wait_time(mark + EXPIRY_STALL_NS);
    if (!reached(time_now, section_urgency(urgent))) begin
      fail($sformatf("%s: the section of queue %0d is not urgent at the release", name, section_queue(urgent)));
    end
    set_ready(1'b1);
    $display("%s: north_tx_tready high again at time %0d", name, time_value);

    // Note the last beat of the long frame
    waited = 0;
    while (section_state[held] != SENT && waited < 20000) begin
      @(negedge clk_in);
      waited++;
    end
    held_end = previous_end_cycle;
    drain(name);
    misses = window_misses;
    window_finish(EXPIRY_LOSS);

    // Check what followed the long frame
    if (section_state[held] != SENT || section_state[urgent] != SENT) begin
      fail($sformatf("%s: the long section and the urgent section were not both sent", name));
      return;
    end
    urgent_next = section_offer_index[urgent] == section_offer_index[held] + 1;
    idle = int'((section_offer_cycle[urgent] - held_end) / 4) - 1;
    $display("%s: queue %0d offered as frame %0d, the urgent section of queue %0d as frame %0d, %0d idle clk_qtr cycles between them",
             name, section_queue(held), section_offer_index[held], section_queue(urgent),
             section_offer_index[urgent], urgent_next ? idle : -1);
    ahead = 0;
    for (int frame = 0; frame < south_frame_count; frame++) begin
      if (south_group(frame) == group + 2 && south_offer_index[frame] >= 0
          && south_offer_index[frame] < section_offer_index[urgent]) begin
        ahead++;
      end
    end
    if (ahead != 0) begin
      fail($sformatf("pick order: %s: %0d of the %0d cut-through frames went out ahead of the urgent section of queue %0d",
                     name, ahead, group_frames(group + 2), section_queue(urgent)));
    end
  endtask

  // Rounds of port_discard (long sections that expire ahead of the urgent one in its own queue) or of
  // port_hidden (one expired head ahead of the urgent section, and 40 expiring heads of the lower queues)
  task automatic run_port_expiry(input string name);
    int idle;
    int misses;
    int idle_total;
    int misses_total;
    int late_rounds;
    bit urgent_next;
    string round_name;

    start_own_run(name);
    order_checks_on = 1'b1;
    expect_north_stall = 1'b1;
    idle_total = 0;
    misses_total = 0;
    late_rounds = 0;

    for (int round = 0; round < EXPIRY_ROUNDS; round++) begin
      round_name = $sformatf("%s: round %0d", name, round + 1);
      expiry_round(round_name, 3 * round + 1, idle, misses, urgent_next);
      if (!urgent_next) begin
        late_rounds++;
      end else begin
        idle_total += idle;
      end
      misses_total += misses;
    end

    $display("%s: %0d idle clk_qtr cycles with tready high while traffic waited, %0d of them ahead of the urgent section, which followed the long frame directly in %0d of %0d rounds",
             name, misses_total, idle_total, EXPIRY_ROUNDS - late_rounds, EXPIRY_ROUNDS);
    if (late_rounds != 0) begin
      fail($sformatf("pick order: other frames went out between the long frame and the urgent section in %0d of %0d rounds",
                     late_rounds, EXPIRY_ROUNDS));
    end
    check_counters(1'b1);
  endtask

  localparam int WALKS_ROUNDS = 4;
  localparam longint WALKS_CLOSE_NS = 3_000;
  localparam longint WALKS_STALL_NS = 12_000;

  task automatic read_window_drops(output int drops);
    logic [31:0] value;
    ring_read(12'h040 + 12'(4 * COUNT_WINDOW_DROP), value);
    drops = int'(value);
  endtask

  function automatic int group_expiring(input int group);
    int count;
    count = 0;
    for (int section = 0; section < section_count; section++) begin
      count += int'(section_group(section) == group && (section_flags(section) & SECTION_EXPIRES) != 0);
    end
    return count;
  endfunction

  // Rounds of three queues whose long heads pass their window close behind a stalled frame, each with a
  // short section behind it, so that three takes in a row find dropped blocks to give back
  task automatic run_port_walks();
    int group;
    int first;
    int drops;
    int idle_total;
    int dropped_total;
    longint mark;
    int groups [$];
    string name;

    start_own_run("port_walks");
    order_checks_on = 1'b1;
    expect_north_stall = 1'b1;
    idle_total = 0;
    dropped_total = 0;

    for (int round = 0; round < WALKS_ROUNDS; round++) begin
      name = $sformatf("port_walks: round %0d", round + 1);
      group = 2 * round + 1;
      first = -1;
      for (int section = 0; section < section_count && first < 0; section++) begin
        if (section_group(section) == group + 1) begin
          first = section;
        end
      end
      if (first < 0 || group_frames(group) != 1) begin
        fail($sformatf("%s: the vectors lack the frame or the sections", name));
        return;
      end

      // Hold the frame at the port with its first beat offered
      mark = longint'(section_deadline(first)) - WALKS_CLOSE_NS;
      set_ready(1'b0);
      send_south(group);
      wait_north_open(0, FRAME_BYPASS);
      if (time_value >= mark) begin
        fail($sformatf("%s: the frame waits at time %0d, after the mark %0d", name, time_value, mark));
        return;
      end

      // Send the sections at the mark and release the port once the long ones have been dropped
      wait_time(mark);
      groups = '{group, group + 1};
      window_begin(name, groups);
      send_local(group + 1);
      wait_drivers(20000, $sformatf("%s: sections behind the stall", name));
      wait_time(mark + WALKS_STALL_NS);
      read_window_drops(drops);
      set_ready(1'b1);
      $display("%s: north_tx_tready high again at time %0d, COUNT_WINDOW_DROP %0d", name, time_value, drops);
      drain(name);
      window_finish(EXPIRY_LOSS);
      idle_total += window_misses;
      dropped_total += group_expiring(group + 1);
      $display("port_walks: %0d idle clk_qtr cycles with traffic waiting after %0d rounds, at most %0d",
               idle_total, round + 1, EXPIRY_LOSS * dropped_total);
    end

    read_window_drops(drops);
    $display("port_walks: %0d idle clk_qtr cycles with tready high while traffic waited, for %0d expired sections, COUNT_WINDOW_DROP %0d",
             idle_total, dropped_total, drops);
    if (idle_total > EXPIRY_LOSS * dropped_total) begin
      fail($sformatf("north idle for %0d clk_qtr cycles while traffic waited, at most %0d for the %0d sections dropped in %0d rounds",
                     idle_total, EXPIRY_LOSS * dropped_total, dropped_total, WALKS_ROUNDS));
    end
    if (drops != dropped_total) begin
      fail($sformatf("COUNT_WINDOW_DROP reads %0d, %0d sections passed their window close", drops, dropped_total));
    end
    check_counters(1'b1);
  endtask

  localparam int SYMBOL_QUEUES = 6;
  localparam longint SYMBOL_CLOSE_NS = 20_000;

  // Six 7,644-byte sections take 240 local beats each, 2,880 clk_in cycles at the local port's rate.
  // The bound leaves about as much again for the freed blocks to reach the free list.
  localparam int SYMBOL_TAKE_CYCLES = 6_000;

  // A symbol of six streams that passes its window close behind a stalled frame. Its blocks must come
  // back without a take, so that the next symbol is taken while the port stays stalled.
  task automatic run_port_dropped_symbol();
    int first;
    int drops;
    int taken;
    int waited;
    longint mark;
    longint start;

    start_own_run("port_dropped_symbol");
    order_checks_on = 1'b1;
    expect_north_stall = 1'b1;
    first = -1;
    for (int section = 0; section < section_count && first < 0; section++) begin
      if (section_group(section) == 2) begin
        first = section;
      end
    end
    if (first < 0 || group_size(2) != 2 * SYMBOL_QUEUES || group_size(3) != SYMBOL_QUEUES) begin
      fail("the vectors lack the sections of the two symbols");
      return;
    end

    // Hold the frame at the port with its first beat offered
    mark = longint'(section_deadline(first)) - SYMBOL_CLOSE_NS;
    set_ready(1'b0);
    send_south(1);
    wait_north_open(0, FRAME_BYPASS);
    if (time_value >= mark) begin
      fail($sformatf("the frame waits at time %0d, after the mark %0d", time_value, mark));
      return;
    end

    // Send the first symbol and the short sections, then wait for the six drops
    wait_time(mark);
    $display("port_dropped_symbol: six 7,644-byte sections and six short ones at time %0d", time_value);
    send_local(2);
    wait_drivers(20000, "port_dropped_symbol: first symbol");
    wait_time(mark + SYMBOL_CLOSE_NS);
    read_window_drops(drops);
    while (drops < SYMBOL_QUEUES && time_value < mark + 2 * SYMBOL_CLOSE_NS) begin
      wait_cycles(200);
      read_window_drops(drops);
    end
    $display("port_dropped_symbol: COUNT_WINDOW_DROP %0d at time %0d", drops, time_value);
    if (drops != SYMBOL_QUEUES) begin
      fail($sformatf("COUNT_WINDOW_DROP reads %0d, %0d sections passed their window close",
                     drops, SYMBOL_QUEUES));
    end

    // Send the next symbol with the port still stalled
    start = cycle;
    send_local(3);
    waited = 0;
    taken = 0;
    while (taken < SYMBOL_QUEUES && waited < SYMBOL_TAKE_CYCLES) begin
      wait_cycles(20);
      waited += 20;
      taken = group_reached(3, -1, QUEUED);
    end
    $display("port_dropped_symbol: %0d of the %0d sections of the next symbol taken in %0d clk_in cycles, at most %0d, with %0d north beats sent",
             taken, SYMBOL_QUEUES, cycle - start, SYMBOL_TAKE_CYCLES, north_beats_total);
    if (taken != SYMBOL_QUEUES) begin
      fail($sformatf("the reorder buffer took %0d of the %0d sections of the next symbol within %0d clk_in cycles after the first symbol was dropped",
                     taken, SYMBOL_QUEUES, SYMBOL_TAKE_CYCLES));
    end
    if (north_beats_total != 0) begin
      fail("the north port sent a beat in the stall");
    end

    // Release the port and drain
    set_ready(1'b1);
    drain("port_dropped_symbol");
    check_counters(1'b1);
  endtask

  localparam int HANDOVER_ROUNDS = 4;
  localparam longint HANDOVER_CLOSE_NS = 12_000;
  localparam int HANDOVER_FILL_SECTIONS = 7;
  localparam int HANDOVER_FILL_CYCLES = 30_000;

  // Release leads in ns ahead of the shared window close, one for each round. The 16-beat frame then
  // ends a few clk_qtr cycles after the drops, so that the three short sections are taken before the
  // idle scan can walk the three long ones.
  localparam longint HANDOVER_LEAD_NS [HANDOVER_ROUNDS] = '{28, 20, 12, 4};

  function automatic int group_first(input int group);
    for (int section = 0; section < section_count; section++) begin
      if (section_group(section) == group) begin
        return section;
      end
    end
    return -1;
  endfunction

  // Rounds of three queues whose long heads pass their window close together while a frame still runs
  // on the free port, each with two urgent short sections behind it. The takes of the short sections
  // find the walker free, then busy, then busy with a walk waiting. Then 256 blocks of one queue behind
  // a stalled frame, which fit only if every block came back.
  task automatic run_port_walk_handover();
    int group;
    int first;
    int drops;
    int taken;
    int waited;
    int beats;
    int idle_total;
    int dropped_total;
    longint close;
    longint mark;
    int groups [$];
    string name;

    start_own_run("port_walk_handover");
    order_checks_on = 1'b1;
    expect_north_stall = 1'b1;
    idle_total = 0;
    dropped_total = 0;

    for (int round = 0; round < HANDOVER_ROUNDS; round++) begin
      name = $sformatf("port_walk_handover: round %0d", round + 1);
      group = 2 * round + 1;
      first = group_first(group + 1);
      if (first < 0 || group_frames(group) != 1 || group_expiring(group + 1) != 3) begin
        fail($sformatf("%s: the vectors lack the frame or the sections", name));
        return;
      end

      // Hold the frame at the port with its first beat offered
      close = longint'(section_deadline(first));
      mark = close - HANDOVER_CLOSE_NS;
      set_ready(1'b0);
      send_south(group);
      wait_north_open(0, FRAME_BYPASS);
      if (time_value >= mark) begin
        fail($sformatf("%s: the frame waits at time %0d, after the mark %0d", name, time_value, mark));
        return;
      end

      // Send the sections, then release the port shortly before the long ones pass their close
      wait_time(mark);
      groups = '{group, group + 1};
      window_begin(name, groups);
      send_local(group + 1);
      wait_drivers(20000, $sformatf("%s: sections behind the stall", name));
      if (time_value >= close - HANDOVER_LEAD_NS[round]) begin
        fail($sformatf("%s: the sections were in at time %0d, after the release %0d", name, time_value,
                       close - HANDOVER_LEAD_NS[round]));
      end
      wait_time(close - HANDOVER_LEAD_NS[round]);
      set_ready(1'b1);
      $display("%s: north_tx_tready high again at time %0d, %0d ns ahead of the window close %0d", name,
               time_value, HANDOVER_LEAD_NS[round], close);
      drain(name);
      window_finish(EXPIRY_LOSS);
      idle_total += window_misses;
      dropped_total += group_expiring(group + 1);
    end

    read_window_drops(drops);
    $display("port_walk_handover: %0d idle clk_qtr cycles with tready high while traffic waited, for %0d expired sections, COUNT_WINDOW_DROP %0d",
             idle_total, dropped_total, drops);
    if (idle_total > EXPIRY_LOSS * dropped_total) begin
      fail($sformatf("north idle for %0d clk_qtr cycles while traffic waited, at most %0d for the %0d sections dropped in %0d rounds",
                     idle_total, EXPIRY_LOSS * dropped_total, dropped_total, HANDOVER_ROUNDS));
    end
    if (drops != dropped_total) begin
      fail($sformatf("COUNT_WINDOW_DROP reads %0d, %0d sections passed their window close", drops, dropped_total));
    end

    // Fill all 256 blocks from one queue behind a stalled frame
    group = 2 * HANDOVER_ROUNDS + 1;
    if (group_size(group + 1) != HANDOVER_FILL_SECTIONS) begin
      fail("the vectors lack the sections that fill the reorder buffer");
      return;
    end
    set_ready(1'b0);
    send_south(group);
    wait_north_open(0, FRAME_BYPASS);
    $display("port_walk_handover: 256 blocks of queue %0d behind a stalled frame at time %0d",
             section_queue(group_first(group + 1)), time_value);
    beats = north_beats_total;
    send_local(group + 1);
    waited = 0;
    taken = 0;
    while (taken < HANDOVER_FILL_SECTIONS && waited < HANDOVER_FILL_CYCLES) begin
      wait_cycles(20);
      waited += 20;
      taken = group_reached(group + 1, -1, QUEUED);
    end
    $display("port_walk_handover: %0d of the %0d sections taken in %0d clk_in cycles, with %0d north beats sent in the stall",
             taken, HANDOVER_FILL_SECTIONS, waited, north_beats_total - beats);
    if (taken != HANDOVER_FILL_SECTIONS) begin
      fail($sformatf("the reorder buffer took %0d of the %0d sections that need all 256 blocks",
                     taken, HANDOVER_FILL_SECTIONS));
    end
    if (north_beats_total != beats) begin
      fail("the north port sent a beat in the stall");
    end
    set_ready(1'b1);
    drain("port_walk_handover: 256 blocks");
    check_counters(1'b1);
  endtask
