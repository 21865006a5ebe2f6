// Ring node reset

  // A ring reset loses the response of a pending access and every flit that arrives while the node
  // is in reset, and the node works again after it
  task automatic run_ring_reset();
    logic [63:0] response;
    bit timed_out;
    int seen_in_reset;
    int late_responses;

    start_own_run("ring_reset");
    for (int delay = 0; delay < 6; delay++) begin
      $display("ring_reset: reset %0d ring_clk cycles after a read request", delay);
      ring_send({NODE_ID, MASTER_ID, RING_OP_READ, 12'h000, 32'h0});
      repeat (delay) @(posedge ring_clk);

      // Hold the reset for 12 ring_clk cycles, with a flit to forward and a request in each cycle
      @(negedge ring_clk);
      rst_ring_n = 1'b0;
      for (int index = 0; index < 12; index++) begin
        ring_reset_flits.push_back(index % 2 == 0 ? {8'h22, 8'h05, RING_OP_READ, 12'(index), 32'(index)}
                                                  : {NODE_ID, MASTER_ID, RING_OP_READ, 12'h000, 32'h0});
      end
      seen_in_reset = 0;
      for (int cycle = 0; cycle < 12; cycle++) begin
        @(posedge ring_clk);
        #0.1;
        if (cycle >= 1 && ring_out_valid === 1'b1) begin
          seen_in_reset++;
        end
      end
      ring_reset_flits.delete();
      @(negedge ring_clk);
      rst_ring_n = 1'b1;
      if (seen_in_reset != 0) begin
        fail($sformatf("ring_reset: ring_out carried %0d flits while the node was in reset", seen_in_reset));
      end

      // Expect no response to the requests from before or during the reset
      repeat (200) @(posedge ring_clk);
      late_responses = ring_responses.size();
      if (late_responses != 0) begin
        fail($sformatf("ring_reset: %0d responses after the reset, the first %h", late_responses,
                       ring_responses[0]));
        ring_responses.delete();
      end

      // Expect a normal access after the reset
      ring_send({NODE_ID, MASTER_ID, RING_OP_READ, 12'h000, 32'h0});
      ring_wait_response(response, timed_out);
      if (timed_out || response[63:56] != MASTER_ID || response[55:48] != NODE_ID
          || response[47:44] != RING_OP_READ_RESPONSE || response[31:16] != 16'hD0DA) begin
        fail($sformatf("ring_reset: response %h to the first read after the reset", response));
      end
    end
    $display("ring_reset: 6 resets done");
  endtask
