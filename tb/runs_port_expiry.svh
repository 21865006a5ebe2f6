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
