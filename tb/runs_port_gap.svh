// North port gaps and time steps

  localparam int CUT_SLOTS = 200;
  localparam logic [23:0] PORT_WINDOW_OFFSET = 24'd100_000;
  localparam logic [23:0] PORT_MARGIN = 24'd10_000;

  localparam int GAP_ROUNDS = 12;
  localparam int GAP_FRAMES = 120;
  localparam int GAP_SECTIONS = 12;
  localparam int GAP_SECTION_DELAY = 200;
  localparam int GAP_CLOSE_AHEAD = 400_000;

  localparam int STEP_ROUNDS = 10;
  localparam int STEP_FRAMES = 200;
  localparam int STEP_SECTION_DELAY = 300;
  localparam int STEP_DELAY = 300;
  localparam int STEP_CLOSE_AHEAD = 30_000;
  localparam int STEP_MIN = 30_100;
  localparam int STEP_MAX = 35_000;

  int port_south_base;
  int port_section_base;

  // Kind changes at the north port
  int change_kind;
  int change_seen;
  longint change_end;
  int change_count;
  int change_idle;

  // Write one accepted one-beat cut-through frame into the spare ends of the south memories
  task automatic cut_through_slot(input int index, input int group);
    logic [583:0] line;
    int frame;
    int length;
    frame = port_south_base + index;
    length = 60 + refill_random(5);
    line = '0;
    for (int lane = 0; lane < length; lane++) begin
      line[8 * lane +: 8] = 8'(refill_random(256));
      line[512 + lane] = 1'b1;
    end

    // Mark it eCPRI, with octet 1 of the destination MAC off the A0 of the local frames
    line[8 * 0 +: 8] = 8'h02;
    line[8 * 1 +: 8] = 8'hC0;
    line[8 * 12 +: 32] = 32'h0010FEAE;
    line[576] = 1'b1;
    south_beat_memory[SOUTH_BEATS - CUT_SLOTS + index] = line;
    south_frame_memory[frame] = {8'(group), 8'(SOUTH_ACCEPTED), 16'(SOUTH_BEATS - CUT_SLOTS + index), 16'd1, 16'd0,
                                 16'd0};

    // Clear the scoreboard entry of the frame
    south_state[frame] = WAITING;
    south_reason[frame] = REASON_NONE;
    south_start_cycle[frame] = -1;
    south_first_handshake[frame] = -1;
    south_last_handshake[frame] = -1;
    south_offer_index[frame] = -1;
  endtask

  // Write one one-beat section with its window close carried by the symbol time
  task automatic timed_section(input int index, input int group, input int queue, input int length,
                               input logic [23:0] close);
    int section;
    logic [23:0] symbol;
    section = port_section_base + index;
    symbol = close - PORT_WINDOW_OFFSET;
    refill_section(index, section, group, queue, length, close);
    local_beat_memory[section_first(section)][8 * 2 +: 24] = {symbol[7:0], symbol[15:8], symbol[23:16]};
    section_memory[section][39:16] = close - PORT_MARGIN;
  endtask

  // Reset, configure eight streams and open the local port
  task automatic port_bring_up(input string name, output bit room);
    $display("%s: reset and configuration", name);
    test_name = name;
    initial_state();
    south_queue.delete();
    local_queue.delete();
    bypass_order.delete();
    window_sections.delete();
    window_frames.delete();
    port_south_base = south_frame_count;
    port_section_base = section_count;
    room = port_south_base + CUT_SLOTS <= SOUTH_FRAMES && port_section_base + GAP_SECTIONS <= SECTIONS;
    if (!room) begin
      fail($sformatf("%s: no room behind the %0d south frames and %0d sections loaded", name, port_south_base,
                     port_section_base));
      return;
    end
    refill_bring_up(24'(REFILL_START_NS + REFILL_CLOSE_AHEAD));
    for (int queue = 0; queue <= REFILL_QUEUE; queue++) begin
      ring_write(12'h104 + 12'(16 * queue), 32'(PORT_WINDOW_OFFSET));
      ring_write(12'h108 + 12'(16 * queue), 32'(PORT_MARGIN));
    end
    order_checks_on = 1'b1;
    change_kind = 0;
    change_seen = frames_offered;
    change_end = 0;
  endtask

  // Count the idle clk_qtr cycles ahead of each local frame that follows a cut-through frame, where
  // the section had waited and tready stayed high. Call it at every falling clk_in edge.
  task automatic follow_kind_change();
    int idle;
    if (frames_offered != change_seen) begin
      change_seen = frames_offered;
      if (north_kind == FRAME_LOCAL && change_kind == FRAME_BYPASS && last_ready_low_cycle <= change_end
          && section_push_cycle[north_item] + HEAD_SETTLE <= change_end) begin
        idle = int'((north_offer_cycle - change_end) / 4) - 1;
        change_count++;
        change_idle += idle;
        if (idle != 0) begin
          $display("%s: %0t north idle for %0d clk_qtr cycles from the last cut-through beat to section %0d",
                   window_name, $time, idle, north_item);
        end
      end
      change_kind = north_kind;
    end
    if (!north_active) begin
      change_end = previous_end_cycle;
    end
  endtask

  // Runs of one-beat cut-through frames, each with one-beat sections that wait behind it
  task automatic run_port_gap();
    int groups [$];
    int group;
    int idle_total;
    int changes_total;
    int change_idle_total;
    int waited;
    realtime first_miss;
    logic [23:0] close;
    string name;
    bit room;

    port_bring_up("port_gap", room);
    if (!room) begin
      return;
    end
    refill_seed = 32'd3511;
    idle_total = 0;
    changes_total = 0;
    change_idle_total = 0;
    first_miss = -1;

    for (int round = 0; round < GAP_ROUNDS; round++) begin
      group = GROUPS - 1 - round;
      name = $sformatf("port_gap: round %0d", round + 1);

      // Write the round
      bypass_order.delete();
      bypass_next = 0;
      for (int index = 0; index < GAP_FRAMES; index++) begin
        cut_through_slot(index, group);
      end
      south_frame_count = port_south_base + GAP_FRAMES;
      close = 24'(time_value + GAP_SECTION_DELAY + GAP_CLOSE_AHEAD);
      for (int index = 0; index < GAP_SECTIONS; index++) begin
        timed_section(index, group, refill_random(REFILL_QUEUE + 1), 1 + refill_random(24), close);
      end
      section_count = port_section_base + GAP_SECTIONS;
      groups = '{group};
      window_begin(name, groups);

      // Send the sections while the cut-through frames run
      change_count = 0;
      change_idle = 0;
      send_south(group);
      wait_cycles(GAP_SECTION_DELAY);
      send_local(group);
      waited = 0;
      while ((window_remaining() || south_queue.size() != 0 || local_queue.size() != 0) && waited < 20000) begin
        @(negedge clk_in);
        follow_kind_change();
        waited++;
      end
      drain(name);
      window_on = 1'b0;

      $display("%s: %0d idle clk_qtr cycles with tready high while a frame waited, %0d at %0d changes from cut-through to local",
               name, window_misses, change_idle, change_count);
      if (first_miss < 0 && window_first_miss >= 0) begin
        first_miss = $realtime - (cycle - window_first_miss) * period_ns;
      end
      idle_total += window_misses;
      changes_total += change_count;
      change_idle_total += change_idle;
    end

    $display("port_gap: %0d idle clk_qtr cycles while a frame waited in %0d rounds, %0d at %0d changes from cut-through to local",
             idle_total, GAP_ROUNDS, change_idle_total, changes_total);
    if (changes_total < GAP_ROUNDS) begin
      fail($sformatf("port_gap: a waiting section followed the cut-through frames %0d times in %0d rounds",
                     changes_total, GAP_ROUNDS));
    end
    if (idle_total != 0 || change_idle_total != 0) begin
      fail($sformatf("port_gap: north idle in %0d clk_qtr cycles with tready high while a frame waited, %0d at the ends of cut-through runs, the first at %0t",
                     idle_total, change_idle_total, first_miss));
    end
    check_counters(1'b0);
    south_frame_count = port_south_base;
    section_count = port_section_base;
    order_checks_on = 1'b0;
  endtask

  // A waiting head whose window close is passed by a step of time_ptp, while cut-through frames arrive
  task automatic run_port_time_step();
    int group;
    int queue;
    int section;
    int step;
    int sent;
    int dropped;
    longint step_cycle;
    logic [23:0] close;
    logic [31:0] value;
    string name;
    bit room;

    port_bring_up("port_time_step", room);
    if (!room) begin
      return;
    end
    refill_seed = 32'd3512;
    sent = 0;
    dropped = 0;
    section = port_section_base;

    for (int round = 0; round < STEP_ROUNDS; round++) begin
      group = GROUPS - 1 - round;
      name = $sformatf("port_time_step: round %0d", round + 1);

      // Start the cut-through frames
      bypass_order.delete();
      bypass_next = 0;
      for (int index = 0; index < STEP_FRAMES; index++) begin
        cut_through_slot(index, group);
      end
      south_frame_count = port_south_base + STEP_FRAMES;
      send_south(group);
      wait_cycles(STEP_SECTION_DELAY);

      // Queue one section behind them
      queue = refill_random(REFILL_QUEUE + 1);
      close = 24'(time_value + STEP_CLOSE_AHEAD);
      timed_section(0, group, queue, 1 + refill_random(24), close);
      section_count = port_section_base + 1;
      send_local(group);
      wait_cycles(STEP_DELAY);
      if (section_state[section] != QUEUED || south_queue.size() == 0) begin
        fail($sformatf("%s: at the step the section is in state %0d with %0d cut-through frames to come", name,
                       section_state[section], south_queue.size()));
      end

      // Step the time past the window close
      step = STEP_MIN + refill_random(STEP_MAX - STEP_MIN + 1);
      time_value += step;
      step_cycle = cycle;
      $display("%s: section of queue %0d waits, time_ptp steps %0d ns to %0d ns past its window close, %0d cut-through frames to come",
               name, queue, step, int'(24'(time_value) - close), south_queue.size());
      drain(name);

      if (section_offer_cycle[section] >= 0) begin
        sent++;
        $display("%s: section sent %0d clk_qtr cycles after the step", name, (section_offer_cycle[section] - step_cycle) / 4);
      end else if (section_state[section] == DROPPED && section_reason[section] == REASON_WINDOW) begin
        dropped++;
      end
    end

    $display("port_time_step: %0d sections sent and %0d dropped at their window close in %0d rounds", sent, dropped,
             STEP_ROUNDS);
    if (sent != 0 || dropped != STEP_ROUNDS) begin
      fail($sformatf("port_time_step: %0d of %0d sections sent after time_ptp stepped past their window close, %0d dropped",
                     sent, STEP_ROUNDS, dropped));
    end
    ring_read(12'h040 + 12'(4 * COUNT_WINDOW_DROP), value);
    if (value != STEP_ROUNDS) begin
      fail($sformatf("port_time_step: COUNT_WINDOW_DROP reads %0d, %0d sections passed their window close", value,
                     STEP_ROUNDS));
    end
    check_counters(1'b0);
    south_frame_count = port_south_base;
    section_count = port_section_base;
    order_checks_on = 1'b0;
  endtask
