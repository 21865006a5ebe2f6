// Local port room while a queue's takes run back to back behind a walk that it owes

  localparam int OWED_ROUNDS = 6;
  localparam longint OWED_LONG_CLOSE_NS = 3_000;
  localparam longint OWED_SHORT_CLOSE_NS = 60_000;
  localparam longint OWED_FOUR_CLOSE_NS = 61_000;
  localparam longint OWED_RUN_CLOSE_NS = 62_000;
  localparam int OWED_RUN_SECTIONS = 40;
  localparam int OWED_RUN_BYTES = 2_000;
  localparam int OWED_MAX_BYTES = 8_191;

  // Delay of the north release after the long sections' window close, one for each round
  localparam longint OWED_RELEASE_NS [OWED_ROUNDS] = '{2, 7, 13, 18, 24, 30};

  // The Interface's ready terms allow the local port, for each section, up to one clk_half cycle of
  // admission wait, and one cycle for each reorder write that meets a read. A section of 2,000 bytes
  // spans at most 126 words, which is twice its 63 beats, so it needs no extra word write.
  localparam int OWED_LOSS_PER_SECTION = 2;

  logic [15:0] owed_eaxc [QUEUES];
  logic [23:0] owed_offset [QUEUES];
  int owed_beat_base;

  // Build one section of a queue with a given window close, from the stream's registers
  function automatic int owed_section(input int queue, input int length, input longint close);
    int section;
    int beats;
    int total;
    logic [7:0] bytes [$];
    logic [23:0] symbol;
    logic [23:0] deadline;
    logic [295:0] line;
    section = room_next_section;
    total = 8 + length;
    beats = (total + 31) / 32;
    deadline = 24'(close);
    symbol = deadline - owed_offset[queue];
    bytes = {owed_eaxc[queue][15:8], owed_eaxc[queue][7:0], symbol[23:16], symbol[15:8], symbol[7:0],
             8'(length >> 8), 8'(length), 8'h00};
    for (int index = 0; index < length; index++) begin
      bytes.push_back(8'(section * 5 + index));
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
                               16'd0, deadline, deadline, 16'd0};
    room_next_beat += beats;
    room_next_section++;
    return section;
  endfunction

  task automatic owed_send(input int queue, input int length, input longint close);
    local_queue.push_back(owed_section(queue, length, close));
  endtask

  task automatic owed_counters(output logic [31:0] sent, output logic [31:0] drops);
    ring_read(12'h040 + 12'(4 * COUNT_LOCAL_SENT), sent);
    ring_read(12'h040 + 12'(4 * COUNT_WINDOW_DROP), drops);
  endtask

  // Rounds of three queues whose long sections pass their window close behind a stalled cut-through
  // frame, each with a short section behind, and then a run of sections of the third queue that the
  // local port sends as fast as it takes them. The run judges its sections at the local port and by
  // the counters, so the north and port checks, which follow the model's vectors, stand aside.
  task automatic run_port_owed_walk();
    logic [31:0] id;
    logic [31:0] value;
    logic [31:0] sent [2];
    logic [31:0] drops [2];
    int queues;
    int picked [$];
    int queue_a;
    int queue_b;
    int queue_c;
    int first;
    int offered;
    int low;
    int waited;
    int quiet;
    int worst;
    int total_low;
    longint start;
    string name;

    start_own_run("port_owed_walk");
    checks_on = 1'b0;
    ring_read(12'h000, id);
    queues = int'(id[7:0]);
    for (int queue = 0; queue < queues; queue++) begin
      ring_read(12'h100 + 12'(16 * queue), value);
      owed_eaxc[queue] = value[15:0];
      ring_read(12'h104 + 12'(16 * queue), value);
      owed_offset[queue] = value[23:0];
    end
    room_next_section = section_count;
    owed_beat_base = 0;
    for (int section = 0; section < section_count; section++) begin
      if (section_first(section) + section_length(section) > owed_beat_base) begin
        owed_beat_base = section_first(section) + section_length(section);
      end
    end
    if (south_frame_count != OWED_ROUNDS) begin
      fail($sformatf("port_owed_walk: the vectors hold %0d frames, the run needs %0d", south_frame_count,
                     OWED_ROUNDS));
      return;
    end
    worst = 0;
    total_low = 0;

    for (int round = 0; round < OWED_ROUNDS; round++) begin
      name = $sformatf("port_owed_walk: round %0d", round + 1);
      room_next_beat = owed_beat_base;
      picked.delete();
      while (picked.size() < 3) begin
        int queue;
        bit known;
        queue = $urandom_range(queues - 1);
        known = 1'b0;
        foreach (picked[index]) begin
          known |= picked[index] == queue;
        end
        if (!known) begin
          picked.push_back(queue);
        end
      end
      queue_a = picked[0];
      queue_b = picked[1];
      queue_c = picked[2];
      owed_counters(sent[0], drops[0]);

      // Hold a cut-through frame at the port with its first beat offered
      set_ready(1'b0);
      send_south(round + 1);
      waited = 0;
      while (north_tx_tvalid !== 1'b1 && waited < 20000) begin
        @(posedge clk_in);
        waited++;
      end
      if (waited >= 20000) begin
        fail($sformatf("%s: the cut-through frame never reached the north port", name));
        return;
      end

      // The long sections, one short section to each queue, and four sections of queue C
      start = time_value + 100;
      wait_time(start);
      foreach (picked[index]) begin
        owed_send(picked[index], 6_000 + int'($urandom_range(OWED_MAX_BYTES - 6_000)), start + OWED_LONG_CLOSE_NS);
      end
      foreach (picked[index]) begin
        owed_send(picked[index], 1 + int'($urandom_range(23)), start + OWED_SHORT_CLOSE_NS + 100 * index);
      end
      for (int index = 0; index < 4; index++) begin
        owed_send(queue_c, OWED_RUN_BYTES, start + OWED_FOUR_CLOSE_NS);
      end
      room_wait_taken(int'(OWED_LONG_CLOSE_NS), $sformatf("%s: sections ahead of the close", name));

      // Release the port after the long sections' close, and send the run of queue C at once
      wait_time(start + OWED_LONG_CLOSE_NS + OWED_RELEASE_NS[round]);
      set_ready(1'b1);
      first = room_next_section;
      for (int index = 0; index < OWED_RUN_SECTIONS; index++) begin
        owed_send(queue_c, OWED_RUN_BYTES, start + OWED_RUN_CLOSE_NS + index % 4);
      end

      // Count the clk_half edges with a beat of the run offered and local_tready low
      offered = 0;
      low = 0;
      waited = 0;
      while ((local_queue.size() != 0 || local_section >= 0) && waited < 40000) begin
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
      if (waited >= 40000) begin
        fail($sformatf("%s: the local port did not take the run within %0d clk_in cycles", name, waited));
        return;
      end

      // Wait for the north port to go quiet, then read what was sent and dropped
      quiet = 0;
      waited = 0;
      while (quiet < 400 && waited < 40000) begin
        @(posedge clk_in);
        waited++;
        quiet = north_tx_tvalid === 1'b1 ? 0 : quiet + 1;
      end
      owed_counters(sent[1], drops[1]);
      $display("port_owed_walk: round %0d, queues %0d %0d %0d, release %0d ns after the close: local_tready low at %0d of %0d clk_half edges with a beat of the %0d sections offered, %0d sections sent, %0d dropped",
               round + 1, queue_a, queue_b, queue_c, OWED_RELEASE_NS[round], low, offered, OWED_RUN_SECTIONS,
               sent[1] - sent[0], drops[1] - drops[0]);
      if (waited >= 40000) begin
        fail($sformatf("%s: the north port did not go quiet", name));
      end
      if (low > OWED_LOSS_PER_SECTION * OWED_RUN_SECTIONS) begin
        fail($sformatf("%s: local_tready was low at %0d clk_half edges in the %0d sections, at most %0d allowed",
                       name, low, OWED_RUN_SECTIONS, OWED_LOSS_PER_SECTION * OWED_RUN_SECTIONS));
      end
      // A frame of up to five beats is issued whole into the stall, and the next frame is then chosen
      // before the long sections' close, so one of them can still be sent
      if (sent[1] - sent[0] + drops[1] - drops[0] != 32'(6 + 4 + OWED_RUN_SECTIONS)
          || !(drops[1] - drops[0] inside {32'd2, 32'd3})) begin
        fail($sformatf("%s: COUNT_LOCAL_SENT rose by %0d and COUNT_WINDOW_DROP by %0d, expected %0d sections in all and 2 or 3 of the long ones dropped",
                       name, sent[1] - sent[0], drops[1] - drops[0], 6 + 4 + OWED_RUN_SECTIONS));
      end
      worst = low > worst ? low : worst;
      total_low += low;
    end
    $display("bench: port_owed_walk: at most %0d clk_half edges with local_tready low in a round of %0d sections, %0d in %0d rounds",
             worst, OWED_RUN_SECTIONS, total_low, OWED_ROUNDS);
  endtask
