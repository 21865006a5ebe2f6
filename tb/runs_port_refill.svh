// Refill of the queue being sent

  localparam int REFILL_SECTIONS = 300;
  localparam int REFILL_ROUNDS = 6;
  localparam int REFILL_QUEUE = 7;
  localparam longint REFILL_START_NS = 5_000_000;
  localparam int REFILL_CLOSE_AHEAD = 2_000_000;
  localparam int REFILL_CLOSE_LEAD = 100;

  int unsigned refill_seed;
  int refill_sequence [QUEUES];

  function automatic int refill_random(input int span);
    refill_seed = refill_seed * 32'd1103515245 + 32'd12345;
    return int'((refill_seed >> 8) % span);
  endfunction

  // Write one accepted one-beat section into the spare ends of the vector memories
  task automatic refill_section(input int index, input int section, input int group, input int queue,
                                input int length, input logic [23:0] close);
    byte unsigned local_bytes [];
    logic [583:0] north;
    logic [295:0] beat;
    int first_beat;
    int frame;
    int north_line;
    int beats;

    local_bytes = new[8 + length];
    local_bytes[0] = 8'h01;
    local_bytes[1] = 8'(queue);
    local_bytes[2] = 8'h00;
    local_bytes[3] = 8'h00;
    local_bytes[4] = 8'h00;
    local_bytes[5] = 8'(length >> 8);
    local_bytes[6] = 8'(length);
    local_bytes[7] = 8'h00;
    for (int position = 0; position < length; position++) begin
      local_bytes[8 + position] = 8'(refill_random(256));
    end

    // Write the local beats, 32 bytes each
    first_beat = LOCAL_BEATS - 2 * REFILL_SECTIONS + 2 * index;
    beats = (8 + length + 31) / 32;
    for (int step = 0; step < beats; step++) begin
      beat = '0;
      for (int lane = 0; lane < 32 && 32 * step + lane < 8 + length; lane++) begin
        beat[8 * lane +: 8] = local_bytes[32 * step + lane];
        beat[256 + lane] = 1'b1;
      end
      beat[288] = step == beats - 1;
      local_beat_memory[first_beat + step] = beat;
    end

    // Write the north frame: Ethernet and eCPRI headers, then the U-plane bytes
    north_line = NORTH_BEATS - REFILL_SECTIONS + index;
    north = '0;
    for (int lane = 0; lane < 6; lane++) begin
      north[8 * lane +: 8] = frame_dst_mac[8 * (5 - lane) +: 8];
      north[8 * (6 + lane) +: 8] = frame_src_mac[8 * (5 - lane) +: 8];
    end
    north[8 * 12 +: 32] = 32'h0010FEAE;
    north[8 * 16 +: 8] = 8'((length + 4) >> 8);
    north[8 * 17 +: 8] = 8'(length + 4);
    north[8 * 18 +: 8] = 8'h01;
    north[8 * 19 +: 8] = 8'(queue);
    north[8 * 20 +: 8] = 8'(refill_sequence[queue]);
    north[8 * 21 +: 8] = 8'h80;
    for (int position = 0; position < length; position++) begin
      north[8 * (22 + position) +: 8] = local_bytes[8 + position];
    end
    for (int lane = 0; lane < 22 + length; lane++) begin
      north[512 + lane] = 1'b1;
    end
    north[576] = 1'b1;
    north_beat_memory[north_line] = north;

    frame = FRAMES - REFILL_SECTIONS + index;
    frame_memory[frame] = {8'(FRAME_LOCAL), 8'h00, 8'(queue), 8'(refill_sequence[queue]), 16'(index), 16'(north_line), 16'd1};
    section_memory[section] = {8'(group), 8'(SECTION_ACCEPTED), 8'(queue), 8'h00, 16'(first_beat), 16'(beats),
                               16'd0, close, close, 16'(frame)};

    // Clear the scoreboard entry of the section
    section_state[section] = WAITING;
    section_reason[section] = REASON_NONE;
    section_epoch[section] = epoch;
    section_push_cycle[section] = -1;
    section_expired_cycle[section] = -1;
    section_close_cycle[section] = -1;
    section_expired_frames[section] = 0;
    section_droppable[section] = 1'b0;
    section_offer_index[section] = -1;
    section_offer_cycle[section] = -1;
    refill_sequence[queue]++;
  endtask

  // Reset, configure eight streams and open the local port
  task automatic refill_bring_up(input logic [23:0] close);
    set_resets(1'b0, 1'b0, 1'b0, 1'b0);
    wait_cycles(4);
    pulse_div_sync();
    time_value = REFILL_START_NS;
    time_step = 4;
    time_running = 1'b1;
    set_ready(1'b1);
    local_gap_percent = 0;
    window_on = 1'b0;
    throughput_on = 1'b0;
    wait_cycles(24);
    checks_on = 1'b1;
    ring_checks_on = 1'b1;
    wait_cycles(80);
    release_after_strobe();
    wait_cycles(20);

    // Forget the queues of earlier runs, which the core reset has emptied
    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_count[queue] = 0;
      queue_next[queue] = 0;
      refill_sequence[queue] = 0;
    end

    ring_write(12'h010, 32'hC9101101);
    ring_write(12'h014, 32'h000002A0);
    ring_write(12'h018, 32'hC9202202);
    ring_write(12'h01C, 32'h000002A0);
    for (int queue = 0; queue <= REFILL_QUEUE; queue++) begin
      ring_write(12'h100 + 12'(16 * queue), 32'h8000_0100 | 32'(queue));
      ring_write(12'h104 + 12'(16 * queue),
                 32'(queue == REFILL_QUEUE ? close : close - 24'(REFILL_CLOSE_LEAD)));
      ring_write(12'h108 + 12'(16 * queue), 32'd0);
    end
    ring_write(12'h004, 32'd1);
  endtask

  // Sections of one queue sent back to back behind sections of lower queues that close earlier.
  // The refill of the queue being sent meets prefetches of the lower queues and pushes to the same
  // descriptor macro, and the north port must still send a beat in every clk_qtr cycle.
  task automatic run_port_refill();
    int base;
    int group;
    int queue;
    int groups [$];
    logic [23:0] close;
    string name;

    $display("port_refill: reset and configuration");
    refill_seed = 32'd2024;
    base = section_count;
    if (base + REFILL_SECTIONS > SECTIONS) begin
      fail($sformatf("port_refill: no room for %0d sections behind the %0d loaded", REFILL_SECTIONS, base));
      return;
    end
    close = 24'(REFILL_START_NS + REFILL_CLOSE_AHEAD);
    refill_bring_up(close);
    order_checks_on = 1'b1;
    section_count = base + REFILL_SECTIONS;

    for (int round = 0; round < REFILL_ROUNDS; round++) begin
      group = GROUPS - 1 - round;
      for (int index = 0; index < REFILL_SECTIONS; index++) begin
        queue = refill_random(100) < 70 ? REFILL_QUEUE : refill_random(REFILL_QUEUE);
        refill_section(index, base + index, group, queue, 1 + refill_random(40),
                       queue == REFILL_QUEUE ? close : close - 24'(REFILL_CLOSE_LEAD));
      end
      name = $sformatf("port_refill: round %0d", round + 1);
      $display("%s: %0d sections, %0d%% to queue %0d", name, REFILL_SECTIONS, 70, REFILL_QUEUE);
      groups = '{group};
      window_begin(name, groups);
      send_local(group);
      drain(name);
      window_finish(0);
    end

    check_counters(1'b0);
    section_count = base;
    order_checks_on = 1'b0;
  endtask
