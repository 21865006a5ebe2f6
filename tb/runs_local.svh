// Local port room runs

  localparam int ROOM_GROUP = 200;
  localparam logic [15:0] ROOM_EAXC = 16'hD100;
  localparam logic [23:0] ROOM_WINDOW_OFFSET = 24'h400000;

  int room_next_section;
  int room_next_beat;
  int room_queues;
  int room_entries;

  // Start from power-up with streams 0 to 2 open and the north port held
  task automatic room_begin(input string what);
    logic [31:0] id;
    $display("%s: bring-up and configuration", what);
    initial_state();
    bring_up();
    ring_read(12'h000, id);
    room_queues = int'(id[7:0]);
    room_entries = 512 / room_queues;
    for (int queue = 0; queue < 3; queue++) begin
      ring_write(12'h100 + 12'(16 * queue), {16'h8000, ROOM_EAXC + 16'(queue)});
      ring_write(12'h104 + 12'(16 * queue), {8'd0, ROOM_WINDOW_OFFSET});
      ring_write(12'h108 + 12'(16 * queue), 32'd0);
    end
    ring_write(12'h004, 32'd1);
    set_ready(1'b0);

    // The run judges its sections at the local port and by the counters, so the north and port
    // checks, which follow the model's vectors, stand aside
    checks_on = 1'b0;

    // Place the sections behind the loaded vectors
    room_next_section = section_count;
    room_next_beat = 0;
    for (int section = 0; section < section_count; section++) begin
      if (section_first(section) + section_length(section) > room_next_beat) begin
        room_next_beat = section_first(section) + section_length(section);
      end
    end
    $display("%s: %0d queues, %0d descriptors each", what, room_queues, room_entries);
  endtask

  // Build one section of L bytes for a queue. It is flagged as not followed, which keeps it out of the
  // bench's queue records.
  function automatic int room_section(input int queue, input int length);
    int section;
    int beats;
    int total;
    logic [7:0] bytes [$];
    logic [23:0] symbol;
    logic [295:0] line;
    section = room_next_section;
    total = 8 + length;
    beats = (total + 31) / 32;
    symbol = 24'(time_value);
    bytes = {ROOM_EAXC[15:8] , 8'(queue), symbol[23:16], symbol[15:8], symbol[7:0], 8'(length >> 8), 8'(length),
             8'h00};
    for (int index = 0; index < length; index++) begin
      bytes.push_back(8'(section * 7 + index));
    end
    for (int beat = 0; beat < beats; beat++) begin
      line = '0;
      for (int index = 0; index < 32 && 32 * beat + index < total; index++) begin
        line[8*index +: 8] = bytes[32*beat + index];
        line[256 + index] = 1'b1;
      end
      line[288] = beat == beats - 1;
      local_beat_memory[room_next_beat + beat] = line;
    end
    section_memory[section] = {8'(ROOM_GROUP), 8'd0, 8'(queue), 8'd0, 16'(room_next_beat), 16'(beats),
                               16'd0, symbol + ROOM_WINDOW_OFFSET, symbol + ROOM_WINDOW_OFFSET, 16'd0};
    room_next_beat += beats;
    room_next_section++;
    return section;
  endfunction

  task automatic room_send(input int queue, input int length, input int count);
    for (int index = 0; index < count; index++) begin
      local_queue.push_back(room_section(queue, length));
    end
  endtask

  // Wait until the port has taken the sections offered so far
  task automatic room_wait_taken(input int limit, input string what);
    int waited;
    waited = 0;
    while ((local_queue.size() != 0 || local_section >= 0) && waited < limit) begin
      @(posedge clk_in);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: the local port did not take the sections within %0d cycles", what, limit));
    end
  endtask

  // Count the clk_half edges at which sections from first on are offered, and those without tready
  task automatic room_count_low(input int first, input int limit, input string what);
    int offered;
    int low;
    int waited;
    offered = 0;
    low = 0;
    waited = 0;
    while ((local_queue.size() != 0 || local_section >= 0) && waited < limit) begin
      @(negedge clk_in);
      #0.2;
      waited++;
      if (sample_half && local_tvalid && local_section >= first) begin
        offered++;
        if (local_tready !== 1'b1) begin
          low++;
        end
      end
    end
    if (waited >= limit) begin
      fail($sformatf("%s: the local port did not take the sections within %0d cycles", what, limit));
    end
    if (low != 0) begin
      fail($sformatf("%s: local_tready was low at %0d of %0d clk_half edges with a beat offered", what, low, offered));
    end else begin
      $display("bench: %s: local_tready high at all %0d clk_half edges with a beat offered", what, offered);
    end
  endtask

  // Drop all that the block holds and leave it idle, with the bench's own state cleared
  task automatic room_end(input string what);
    checks_on = 1'b0;
    set_resets(1'b0, 1'b0, 1'b1, 1'b1);
    wait_cycles(80);
    set_resets(1'b1, 1'b1, 1'b1, 1'b1);
    set_ready(1'b1);
    wait_cycles(300);
    for (int section = section_count; section < room_next_section; section++) begin
      section_state[section] = DROPPED;
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_next[queue] = queue_count[queue];
    end
    local_queue.delete();
    clear_tallies();
    $display("%s: block reset and idle", what);
  endtask

  // local_tready stays high for a section that has room and a descriptor
  task automatic run_port_room();
    int first;
    int full;

    room_begin("port_room");
    $display("port_room: %0d sections of queue 0, then 20 of queue 1", room_entries - 3);
    room_send(0, 40, room_entries - 3);
    room_wait_taken(4000, "port_room: queue 0");
    wait_cycles(100);
    first = room_next_section;
    room_send(1, 40, 20);
    room_count_low(first, 4000, "port_room: queue 1 beside a crowded queue 0");

    $display("port_room: sections of 200 bytes fill queue 0, and one of them waits");
    room_send(0, 200, 11);
    wait_cycles(1000);
    check_waiting_beats("port_room: full queue 0");
    room_end("port_room");

    room_begin("port_room");
    $display("port_room: 186 blocks of queue 0, then 1,000 bytes of queue 1");
    room_send(0, 8064, 4);
    room_send(0, 18 * 192, 1);
    room_wait_taken(8000, "port_room: 186 blocks");
    wait_cycles(100);
    first = room_next_section;
    room_send(1, 1000, 1);
    room_count_low(first, 1000, "port_room: queue 1 with 70 blocks free");

    $display("port_room: 43 and 43 blocks of queue 2, the second waits");
    room_send(2, 8191, 2);
    full = 0;
    while (!(local_section >= first + 2 && local_beat >= 2) && full < 4000) begin
      @(posedge clk_in);
      full++;
    end
    wait_cycles(400);
    check_waiting_beats("port_room: 21 blocks free");
    room_end("port_room");
  endtask

  // rst_half_n drops a section that waits for admission
  task automatic run_port_half_reset();
    int first;
    int waited;
    logic [31:0] accepted [2];
    logic [31:0] dropped [2];

    room_begin("port_half_reset");
    $display("port_half_reset: 230 blocks of queue 0, then 8,191 bytes of queue 1 wait");
    room_send(0, 8064, 5);
    room_send(0, 20 * 192, 1);
    room_wait_taken(10000, "port_half_reset: 230 blocks");
    wait_cycles(100);
    ring_read(12'h040 + 12'(4 * COUNT_LOCAL_ACCEPTED), accepted[0]);
    ring_read(12'h040 + 12'(4 * COUNT_LOCAL_RESET_DROP), dropped[0]);
    room_send(1, 8191, 1);
    waited = 0;
    while (!(local_section >= 0 && local_beat >= 2) && waited < 1000) begin
      @(posedge clk_in);
      waited++;
    end
    wait_cycles(200);
    check_waiting_beats("port_half_reset: 26 blocks free");

    $display("port_half_reset: rst_half_n for 64 ns");
    pulse_reset(1, 64);
    wait_cycles(40);
    ring_read(12'h040 + 12'(4 * COUNT_LOCAL_RESET_DROP), dropped[1]);
    if (dropped[1] - dropped[0] != 1) begin
      fail($sformatf("port_half_reset: COUNT_LOCAL_RESET_DROP rose by %0d at the reset, expected 1",
                     dropped[1] - dropped[0]));
    end

    $display("port_half_reset: four sections of queue 2");
    first = room_next_section;
    room_send(2, 100, 4);
    room_wait_taken(400, "port_half_reset: queue 2 after the reset");
    wait_cycles(100);
    ring_read(12'h040 + 12'(4 * COUNT_LOCAL_ACCEPTED), accepted[1]);
    if (accepted[1] - accepted[0] != 4) begin
      fail($sformatf("port_half_reset: COUNT_LOCAL_ACCEPTED rose by %0d after the reset, expected the 4 sections of queue 2",
                     accepted[1] - accepted[0]));
    end else begin
      $display("bench: port_half_reset: section dropped at the reset, %0d sections of queue 2 taken and accepted",
               room_next_section - first);
    end
    room_end("port_half_reset");
  endtask
