// Cut-through frames whose end comes late, and the cut-through latency

  localparam int LATE_END_ROUNDS = 12;
  localparam int LATE_END_SECTION_DELAY = 16;

  // Cut-through first-beat latency of the pipeline in the Specification, in clk_qtr cycles
  localparam int CUT_THROUGH_CYCLES = 4;

  function automatic int first_frame_of(input int group);
    for (int frame = 0; frame < south_frame_count; frame++) begin
      if (south_group(frame) == group) begin
        return frame;
      end
    end
    return -1;
  endfunction

  // A 13-beat cut-through frame whose last eight beats come 3 to 8 clk_qtr cycles apart, with four
  // one-beat sections that wait behind it. The first section must follow the frame's last beat in the
  // next clk_qtr cycle.
  task automatic run_port_late_end();
    int frame;
    int waited;
    int idle_total;
    int changes_total;
    int idle_rounds;
    string name;

    start_own_run("port_late_end");
    order_checks_on = 1'b1;
    idle_total = 0;
    changes_total = 0;
    idle_rounds = 0;

    for (int round = 0; round < LATE_END_ROUNDS; round++) begin
      name = $sformatf("port_late_end: round %0d", round + 1);
      window_name = name;
      frame = first_frame_of(2 * round + 1);
      if (frame < 0) begin
        fail($sformatf("%s: the vectors lack the cut-through frame", name));
        return;
      end

      // Send the sections 16 clk_in cycles after the frame's first beat
      change_kind = 0;
      change_seen = frames_offered;
      change_end = 0;
      change_count = 0;
      change_idle = 0;
      send_south(2 * round + 1);
      waited = 0;
      while (south_first_handshake[frame] < 0 && waited < 20000) begin
        @(posedge clk_in);
        waited++;
      end
      wait_cycles(LATE_END_SECTION_DELAY);
      send_local(2 * round + 2);
      waited = 0;
      while (group_reached(2 * round + 2, -1, SENT) < group_size(2 * round + 2) && waited < 20000) begin
        @(negedge clk_in);
        follow_kind_change();
        waited++;
      end
      drain(name);

      $display("%s: frame of %0d beats over %0d clk_qtr cycles at the south port, %0d idle clk_qtr cycles ahead of the section behind it",
               name, south_length(frame), (south_last_handshake[frame] - south_first_handshake[frame]) / 4 + 1,
               change_idle);
      if (change_count != 1) begin
        fail($sformatf("%s: %0d sections that waited behind the frame followed it, 1 expected", name, change_count));
      end
      if (change_idle != 0) begin
        idle_rounds++;
      end
      changes_total += change_count;
      idle_total += change_idle;
    end

    $display("port_late_end: %0d idle clk_qtr cycles between the frame and the section behind it in %0d rounds",
             idle_total, LATE_END_ROUNDS);
    if (idle_total != 0) begin
      fail($sformatf("north idle for %0d clk_qtr cycles with tready high between a cut-through frame whose last beat came late and the section that waited behind it, in %0d of %0d rounds",
                     idle_total, idle_rounds, LATE_END_ROUNDS));
    end
    check_counters(1'b1);
  endtask

  // Cut-through frames of 1 to 40 beats with gaps of 0 to 30 clk_qtr cycles and no local traffic. The
  // first-beat latency must stay within the pipeline's figure.
  task automatic run_port_latency();
    int waited;
    start_own_run("port_latency");
    order_checks_on = 1'b1;
    $display("port_latency: %0d cut-through frames", south_frame_count);
    send_south(1);
    waited = 0;
    while ((south_queue.size() != 0 || south_frame >= 0) && waited < 200) begin
      wait_cycles(2000);
      waited++;
      $display("port_latency: %0d frames sent, worst first-beat latency so far %0d clk_qtr cycles", tally_bypass_sent,
               max_cut_through);
    end
    drain("port_latency");

    if (cut_through_frames != tally_bypass_sent || tally_bypass_sent != south_frame_count) begin
      fail($sformatf("latency measured on %0d of %0d frames sent, %0d offered", cut_through_frames,
                     tally_bypass_sent, south_frame_count));
    end
    $display("FIGURE cut_through_cycles %0d", max_cut_through);
    if (max_cut_through > CUT_THROUGH_CYCLES) begin
      fail($sformatf("cut-through first-beat latency of %0d clk_qtr cycles (frame %0d of %0d beats), at most %0d",
                     max_cut_through, worst_cut_through_frame, south_length(worst_cut_through_frame),
                     CUT_THROUGH_CYCLES));
    end
    check_counters(1'b1);
  endtask

  localparam int PAUSE_ROUNDS = 12;

  // Two cut-through frames back to back, with a short section that starts to wait while the first is
  // sent. The frames must leave one beat per clk_qtr cycle at the pipeline's latency, and the section
  // must follow them in the next clk_qtr cycle.
  task automatic run_port_pause();
    int frames [2];
    int section;
    int waited;
    int pauses;
    int latency [2];
    int pause_total;
    int pause_rounds;
    int worst_latency;
    int idle_total;
    bit section_sent;
    longint offered [2];
    longint end_cycle;
    string name;

    start_own_run("port_pause");
    order_checks_on = 1'b1;
    pause_total = 0;
    pause_rounds = 0;
    worst_latency = 0;
    idle_total = 0;

    for (int round = 0; round < PAUSE_ROUNDS; round++) begin
      name = $sformatf("port_pause: round %0d", round + 1);
      window_name = name;
      frames[0] = first_frame_of(2 * round + 1);
      frames[1] = frames[0] + 1;
      section = group_last(2 * round + 2);
      if (frames[0] < 0 || frames[1] >= south_frame_count || south_group(frames[1]) != 2 * round + 1
          || section < 0) begin
        fail($sformatf("%s: the vectors lack the two frames or the section", name));
        return;
      end

      // Queue the section at the first south beat, behind the idle cycles of its vector line
      change_kind = 0;
      change_seen = frames_offered;
      change_end = 0;
      change_count = 0;
      change_idle = 0;
      offered = '{-1, -1};
      end_cycle = -1;
      section_sent = 1'b0;
      send_south(2 * round + 1);
      waited = 0;
      while (section_state[section] != SENT && waited < 20000) begin
        @(negedge clk_in);
        waited++;
        if (!section_sent && south_first_handshake[frames[0]] >= 0) begin
          send_local(2 * round + 2);
          section_sent = 1'b1;
        end
        follow_kind_change();
        for (int index = 0; index < 2; index++) begin
          if (north_active && north_kind == FRAME_BYPASS && north_item == frames[index] && offered[index] < 0) begin
            offered[index] = north_offer_cycle;
          end
        end
        if (south_state[frames[1]] == SENT && end_cycle < 0) begin
          end_cycle = previous_end_cycle;
        end
      end
      drain(name);
      if (offered[0] < 0 || offered[1] < 0 || end_cycle < 0) begin
        fail($sformatf("%s: the two frames did not both leave the north port", name));
        return;
      end

      // Count the clk_qtr cycles from the first beat to the last against the beats
      pauses = int'((end_cycle - offered[0]) / 4) + 1 - south_length(frames[0]) - south_length(frames[1]);
      for (int index = 0; index < 2; index++) begin
        latency[index] = int'((offered[index] - south_first_handshake[frames[index]]) / 4);
        if (latency[index] > worst_latency) begin
          worst_latency = latency[index];
        end
      end
      $display("%s: frames of %0d and %0d beats, section pushed %0d clk_in cycles after the first south beat, %0d pauses, latency %0d and %0d clk_qtr cycles, %0d idle clk_qtr cycles ahead of the section",
               name, south_length(frames[0]), south_length(frames[1]),
               section_push_cycle[section] - south_first_handshake[frames[0]], pauses, latency[0], latency[1],
               change_idle);
      $display("port_pause: %0d pauses in %0d of %0d rounds so far, worst first-beat latency %0d clk_qtr cycles",
               pause_total + pauses, pause_rounds + int'(pauses != 0), round + 1, worst_latency);
      if (change_count != 1) begin
        fail($sformatf("%s: %0d sections that waited behind the frames followed them, 1 expected", name,
                       change_count));
      end
      pause_total += pauses;
      pause_rounds += int'(pauses != 0);
      idle_total += change_idle;
    end

    $display("port_pause: %0d pauses of the north copies in %0d of %0d rounds, worst first-beat latency %0d clk_qtr cycles, %0d idle clk_qtr cycles ahead of the sections",
             pause_total, pause_rounds, PAUSE_ROUNDS, worst_latency, idle_total);
    if (pause_total != 0) begin
      fail($sformatf("north copies of gapless cut-through frames paused for %0d clk_qtr cycles with tready high, in %0d of %0d rounds",
                     pause_total, pause_rounds, PAUSE_ROUNDS));
    end
    if (worst_latency > CUT_THROUGH_CYCLES) begin
      fail($sformatf("cut-through first-beat latency of %0d clk_qtr cycles while a section waited, at most %0d",
                     worst_latency, CUT_THROUGH_CYCLES));
    end
    if (idle_total != 0) begin
      fail($sformatf("north idle for %0d clk_qtr cycles with tready high between the cut-through frames and the section behind them",
                     idle_total));
    end
    check_counters(1'b1);
  endtask
