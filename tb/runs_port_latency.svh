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
