// Deodar-ULS egress runs

  // Start a run on its own vectors, so that it can follow any other run
  task automatic start_own_run(input string name);
    $display("%s: own vectors, bring-up and configuration", name);
    test_name = name;
    initial_state();
    south_queue.delete();
    local_queue.delete();
    bypass_order.delete();
    window_sections.delete();
    window_frames.delete();
    ready_pattern_frames.delete();
    ready_pattern_low.delete();
    ring_responses.delete();
    load_vectors();
    bring_up();
  endtask

  function automatic int first_of_group(input int group, input int queue);
    for (int section = 0; section < section_count; section++) begin
      if (section_group(section) == group && section_queue(section) == queue) begin
        return section;
      end
    end
    return -1;
  endfunction

  // An urgent head against cut-through frames, after a stall that left the command FIFO short of room
  task automatic run_port_pick();
    int held;
    int urgent;
    int waited;
    int idle;
    longint mark;
    longint released;
    longint held_end;
    start_own_run("port_pick");
    order_checks_on = 1'b1;
    expect_north_stall = 1'b1;
    held = first_of_group(1, 7);
    urgent = first_of_group(2, 0);
    if (held < 0 || urgent < 0) begin
      fail("port_pick: the vectors lack the section of queue 7 or of queue 0");
      return;
    end

    // Start the long section 40 us ahead of its window close
    mark = longint'(section_deadline(held)) - 40_000;
    if (time_value >= mark) begin
      fail($sformatf("port_pick: bring-up ended at time %0d, after the start mark %0d", time_value, mark));
    end
    wait_time(mark);
    $display("port_pick: 8,000-byte section of queue 7 at time %0d", time_value);
    send_local(1);
    waited = 0;
    while (section_offer_cycle[held] < 0 && waited < 20000) begin
      @(posedge clk_in);
      waited++;
    end
    if (section_offer_cycle[held] < 0) begin
      fail("port_pick: the section of queue 7 was never offered");
      return;
    end

    // Hold the port in mid-frame while the other traffic arrives
    wait_cycles(20);
    set_ready(1'b0);
    $display("port_pick: north_tx_tready low, urgent head, 40 heads that expire and 8 cut-through frames");
    send_local(2);
    send_south(3);
    wait_drivers(20000, "port_pick: traffic behind the stall");
    wait_time(mark + 12_000);
    if (!reached(time_now, section_urgency(urgent))) begin
      fail("port_pick: the head of queue 0 is not urgent at the release");
    end
    set_ready(1'b1);
    released = cycle;

    // Note the last beat of the long frame
    waited = 0;
    while (section_state[held] != SENT && waited < 20000) begin
      @(negedge clk_in);
      waited++;
    end
    held_end = previous_end_cycle;
    drain("port_pick");

    // Check the order behind the long frame
    $display("port_pick: queue 7 offered as frame %0d, queue 0 as frame %0d", section_offer_index[held],
             section_offer_index[urgent]);
    if (section_state[held] != SENT || section_state[urgent] != SENT) begin
      fail("port_pick: the sections of queues 7 and 0 were not both sent");
    end else if (section_offer_index[urgent] != section_offer_index[held] + 1) begin
      fail($sformatf("pick order: %0d frames went out between the section of queue 7 and the urgent section of queue 0",
                     section_offer_index[urgent] - section_offer_index[held] - 1));
    end else begin
      idle = int'((section_offer_cycle[urgent] - held_end) / 4) - 1;
      $display("port_pick: %0d idle clk_qtr cycles between the last beat of queue 7 and the first of queue 0", idle);
      if (idle != 0) begin
        fail($sformatf("port_pick: north idle for %0d clk_qtr cycles with tready high between the section of queue 7 and the urgent section of queue 0",
                       idle));
      end
    end
    for (int frame = 0; frame < south_frame_count; frame++) begin
      if (south_group(frame) == 3 && south_offer_index[frame] >= 0
          && south_offer_index[frame] < section_offer_index[urgent]) begin
        fail($sformatf("pick order: cut-through frame %0d went out as frame %0d, ahead of the urgent section of queue 0",
                       frame, south_offer_index[frame]));
      end
    end
    $display("port_pick: queue 0 offered %0d clk_in cycles after the release", section_offer_cycle[urgent] - released);
    check_counters(1'b1);
  endtask

  // Offer of the north port through one core reset asserted in a given qtr_phase. Returns 1 when a frame
  // was open after the beat offered at the reset, so that a closing beat was due.
  task automatic core_reset_offers(input int phase, output bit open_after);
    logic [578:0] offered [$];
    logic [578:0] first;
    bit valid;
    bit open;
    int expected;
    string seen;

    // Assert rst_in_n so that core_reset rises at the edge that begins the phase
    at_phase(phase);
    rst_in_n = 1'b0;
    @(posedge clk_in);
    #0.2;
    valid = north_tx_tvalid === 1'b1;
    open = north_active && north_beat > 0;
    first = {north_tx_tvalid, north_tx_tlast, north_tx_tuser, north_tx_tkeep, north_tx_tdata};
    open_after = valid ? !north_tx_tlast : open;
    expected = (valid ? 1 : 0) + (open_after ? 1 : 0);

    // Collect the beats taken until the core is out of reset. A frame that the south port still takes
    // before it closes goes to the core in reset, so it is dropped.
    for (int edge_count = 0; edge_count < 66; edge_count++) begin
      @(negedge clk_in);
      if (edge_count == 63) begin
        rst_in_n = 1'b1;
      end
      for (int position = bypass_next; position < bypass_order.size() && edge_count < 63; position++) begin
        if (south_state[bypass_order[position]] < SENDING) begin
          mark_bypass_droppable(bypass_order[position], REASON_CORE_RESET);
        end
      end
      if (((cycle + 1 - qtr_origin) & 3) == 0 && north_tx_tvalid === 1'b1 && north_tx_tready === 1'b1) begin
        offered.push_back({north_tx_tvalid, north_tx_tlast, north_tx_tuser, north_tx_tkeep, north_tx_tdata});
      end
    end

    seen = "";
    foreach (offered[index]) begin
      seen = {seen, $sformatf(" [tlast %b tuser %b tkeep %h]", offered[index][577], offered[index][576],
                              offered[index][575:512])};
    end
    $display("port_reset: phase %0d, beat offered %b (tlast %b), frame open %b, taken in reset:%s", phase, valid,
             first[577], open, seen);
    if (offered.size() != expected) begin
      fail($sformatf("port_reset: core_reset in qtr_phase %0d: %0d beats taken during the reset, expected %0d (beat offered at the reset %b, frame open after it %b)",
                     phase, offered.size(), expected, valid, open_after));
      return;
    end
    if (valid && offered[0] !== first) begin
      fail($sformatf("port_reset: core_reset in qtr_phase %0d: the beat offered at the reset changed before it was taken",
                     phase));
    end
    if (open_after && offered[expected - 1] !== {1'b1, 1'b1, 1'b1, 64'h1, 512'h0}) begin
      fail($sformatf("port_reset: core_reset in qtr_phase %0d: the last beat is not the closing beat (zero data, tkeep 1, tlast 1, tuser 1)",
                     phase));
    end
  endtask

  // The north back end through a core reset asserted in each qtr_phase, with a frame open and without
  task automatic run_port_reset();
    int group;
    bit open_after;
    bit [1:0] covered;
    start_own_run("port_reset");
    group = 1;
    for (int phase = 0; phase < 4; phase++) begin
      covered = '0;
      for (int trial = 0; trial < 8 && covered != 2'b11; trial++) begin
        send_south(group);
        wait_cycles(80 + 5 * trial + phase);
        core_reset_offers(phase, open_after);
        covered[open_after] = 1'b1;
        drain($sformatf("port_reset: group %0d", group));
        group++;
      end
      if (covered != 2'b11) begin
        fail($sformatf("port_reset: qtr_phase %0d was not tried both with a frame open and without", phase));
      end
    end
    check_counters(1'b0);
  endtask
