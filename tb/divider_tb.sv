// Divider and clock mux check

`timescale 1ns/1ps

module divider_tb;

  logic clk_in = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic div_sync = 1'b0;
  logic rst_in_n = 1'b0;
  logic rst_half_n = 1'b0;
  logic rst_qtr_n = 1'b0;
  logic rst_ring_n = 1'b0;

  wire [15:0] scan_out;
  wire south_rx_tready;
  wire [511:0] north_tx_tdata;
  wire [63:0] north_tx_tkeep;
  wire north_tx_tlast;
  wire north_tx_tuser;
  wire north_tx_tvalid;
  wire local_tready;
  wire ring_out_valid;
  wire [63:0] ring_out_data;

  deodar_uls dut (
    .clk_in (clk_in),
    .ring_clk (ring_clk),
    .scan_clk (scan_clk),
    .div_sync (div_sync),
    .rst_in_n (rst_in_n),
    .rst_half_n (rst_half_n),
    .rst_qtr_n (rst_qtr_n),
    .rst_ring_n (rst_ring_n),
    .scan_mode (scan_mode),
    .scan_en (scan_mode),
    .scan_in (16'h0000),
    .scan_out (scan_out),
    .south_rx_tdata (512'b0),
    .south_rx_tkeep (64'b0),
    .south_rx_tlast (1'b0),
    .south_rx_tuser (1'b0),
    .south_rx_tvalid (1'b0),
    .south_rx_tready (south_rx_tready),
    .north_tx_tdata (north_tx_tdata),
    .north_tx_tkeep (north_tx_tkeep),
    .north_tx_tlast (north_tx_tlast),
    .north_tx_tuser (north_tx_tuser),
    .north_tx_tvalid (north_tx_tvalid),
    .north_tx_tready (1'b1),
    .local_tdata (256'b0),
    .local_tkeep (32'b0),
    .local_tlast (1'b0),
    .local_tuser (1'b0),
    .local_tvalid (1'b0),
    .local_tready (local_tready),
    .time_ptp (64'b0),
    .time_valid (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data (64'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  // Outputs of the four clock muxes, found in the netlist
  `include "divider_muxes.svh"
  wire clk_core = `CORE_MUX_Y;
  wire clk_half = `HALF_MUX_Y;
  wire clk_qtr = `QTR_MUX_Y;
  wire clk_ring = `RING_MUX_Y;
  wire [1:0] divided = {clk_qtr, clk_half};

  // Run clk_in at 1 GHz and the ring and shift clocks near 100 MHz
  always #0.5 clk_in = ~clk_in;
  always #5.13 ring_clk = ~ring_clk;
  always #5 scan_clk = ~scan_clk;

  // Step the divider counter {quarter, half} through 00, 11, 10 and 01
  function automatic logic [1:0] next_state(input logic [1:0] state);
    case (state)
      2'b00: return 2'b11;
      2'b11: return 2'b10;
      2'b10: return 2'b01;
      default: return 2'b00;
    endcase
  endfunction

  function automatic logic [1:0] previous_state(input logic [1:0] state);
    case (state)
      2'b11: return 2'b00;
      2'b10: return 2'b11;
      2'b01: return 2'b10;
      default: return 2'b01;
    endcase
  endfunction

  int first_rise = 3;
  logic [1:0] restart_state;
  logic [1:0] model = 2'bxx;
  bit model_valid = 1'b0;
  bit sampled = 1'b0;
  int model_errors = 0;
  int failures = 0;
  int checks = 0;

  // Follow the counter at every clk_in edge and compare it just after the edge
  always @(posedge clk_in) begin
    if (scan_mode) begin
      model_valid = 1'b0;
    end
    if (sampled) begin
      model = restart_state;
      model_valid = !scan_mode;
    end else begin
      model = next_state(model);
    end
    sampled = div_sync;
    #0.1;
    if (model_valid && !scan_mode && divided !== model) begin
      model_errors = model_errors + 1;
      if (model_errors <= 5) begin
        $display("dividers: at %0.1f ns {clk_qtr, clk_half} is %b, expected %b", $realtime, divided, model);
      end
    end
  end

  // Watch every divided edge: it must fall on a clk_in rising edge, and no
  // high or low phase may be shorter than one clk_in period
  bit watching = 1'b0;
  int off_edge = 0;
  int watched_edges = 0;
  int short_phase = 0;
  real last_change [2];

  function automatic int picoseconds(input real time_ns);
    return $rtoi(time_ns * 1000.0 + 0.5);
  endfunction

  task automatic watch_edge(input int clock, input logic value);
    if (watching && !scan_mode && value !== 1'bx) begin
      watched_edges = watched_edges + 1;
      if (picoseconds($realtime) % 1000 != 500) begin
        off_edge = off_edge + 1;
        $display("dividers: clock %0d moves at %0.3f ns, off a clk_in rising edge", clock, $realtime);
      end
      if (last_change[clock] >= 0.0 && picoseconds($realtime - last_change[clock]) < 1000) begin
        short_phase = short_phase + 1;
        $display("dividers: clock %0d phase of %0.3f ns ends at %0.3f ns", clock, $realtime - last_change[clock], $realtime);
      end
      last_change[clock] = $realtime;
    end
  endtask

  always @(clk_half) watch_edge(0, clk_half);
  always @(clk_qtr) watch_edge(1, clk_qtr);

  // Measure the periods and hold the rising edges to a fixed grid while
  // nothing should move the phase
  bit steady = 1'b0;
  real grid;
  int grid_errors = 0;
  int half_rises = 0;
  int qtr_rises = 0;
  real last_half_rise = -1.0;
  real last_qtr_rise = -1.0;
  real half_period_min, half_period_max, qtr_period_min, qtr_period_max;

  always @(posedge clk_half) begin
    if (steady && !scan_mode) begin
      half_rises = half_rises + 1;
      if (picoseconds($realtime - grid) % 2000 != 0) begin
        grid_errors = grid_errors + 1;
      end
      if (last_half_rise >= 0.0) begin
        if ($realtime - last_half_rise < half_period_min) half_period_min = $realtime - last_half_rise;
        if ($realtime - last_half_rise > half_period_max) half_period_max = $realtime - last_half_rise;
      end
      last_half_rise = $realtime;
    end
  end

  always @(posedge clk_qtr) begin
    if (steady && !scan_mode) begin
      qtr_rises = qtr_rises + 1;
      if (picoseconds($realtime - grid) % 4000 != 0) begin
        grid_errors = grid_errors + 1;
      end
      if (last_qtr_rise >= 0.0) begin
        if ($realtime - last_qtr_rise < qtr_period_min) qtr_period_min = $realtime - last_qtr_rise;
        if ($realtime - last_qtr_rise > qtr_period_max) qtr_period_max = $realtime - last_qtr_rise;
      end
      last_qtr_rise = $realtime;
    end
  end

  task automatic report(input string name, input bit ok, input string detail);
    checks = checks + 1;
    if (!ok) begin
      failures = failures + 1;
    end
    $display("dividers: %-50s %s  %s", name, detail, ok ? "PASS" : "FAIL");
    $fflush;
  endtask

  // Wait until the counter shows a state just after a clk_in edge
  task automatic wait_state(input logic [1:0] state);
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(posedge clk_in);
      #0.1;
      if (divided === state) begin
        return;
      end
    end
    $display("dividers: counter never reached %b", state);
    failures = failures + 1;
  endtask

  // Start a window in which the phase must not move
  task automatic start_steady();
    wait_state(2'b11);
    grid = $realtime - 0.1;
    grid_errors = 0;
    half_rises = 0;
    qtr_rises = 0;
    last_half_rise = -1.0;
    last_qtr_rise = -1.0;
    half_period_min = 1.0e9;
    half_period_max = 0.0;
    qtr_period_min = 1.0e9;
    qtr_period_max = 0.0;
    model_errors = 0;
    steady = 1'b1;
  endtask

  task automatic end_steady(input string name, input int cycles);
    steady = 1'b0;
    report(name, grid_errors == 0 && model_errors == 0 && qtr_rises >= cycles / 4 - 1 && half_rises >= cycles / 2 - 1,
           $sformatf("%0d clk_qtr and %0d clk_half rises on the grid, %0d off it, %0d counter errors",
                     qtr_rises, half_rises, grid_errors, model_errors));
  endtask

  // Pulse div_sync so that it is sampled at the edge after which the counter
  // holds after_sample (at once if that is unknown), then check the edges E1
  // to E3 against the restart table
  task automatic restart(input string name, input logic [1:0] after_sample, input int skew);
    logic [1:0] seen [0:6];
    logic [1:0] expected [1:6];
    int qtr_rise_edge;
    bit ok;

    if (after_sample !== 2'bxx) begin
      wait_state(previous_state(after_sample));
    end
    repeat (skew) @(posedge clk_in);
    #0.1 div_sync = 1'b1;
    @(posedge clk_in);
    #0.1 div_sync = 1'b0;
    seen[0] = divided;
    for (int step = 1; step <= 6; step++) begin
      @(posedge clk_in);
      #0.1 seen[step] = divided;
    end
    expected[1] = restart_state;
    for (int step = 2; step <= 6; step++) begin
      expected[step] = next_state(expected[step - 1]);
    end
    ok = 1'b1;
    qtr_rise_edge = 0;
    for (int step = 1; step <= 6; step++) begin
      if (seen[step] !== expected[step]) ok = 1'b0;
      if (qtr_rise_edge == 0 && seen[step] === 2'b11 && (step == 1 || seen[step - 1] === 2'b00)) qtr_rise_edge = step;
    end
    report(name, ok && qtr_rise_edge == first_rise,
           $sformatf("E0 %b, E1 to E3 %b %b %b, both rise at E%0d, %0.1f ns after the sampling edge",
                     seen[0], seen[1], seen[2], seen[3], qtr_rise_edge, qtr_rise_edge * 1.0));
  endtask

  // Toggle one reset at times unrelated to the clocks
  task automatic pulse_reset(input int which);
    #0.37;
    case (which)
      0: rst_in_n = 1'b0;
      1: rst_half_n = 1'b0;
      2: rst_qtr_n = 1'b0;
      3: rst_ring_n = 1'b0;
      default: {rst_in_n, rst_half_n, rst_qtr_n, rst_ring_n} = 4'b0000;
    endcase
    #80.24;
    {rst_in_n, rst_half_n, rst_qtr_n, rst_ring_n} = 4'b1111;
    #40.0;
  endtask

  // Compare the four mux outputs with their sources 13 ps after every clock
  // edge, which never meets another edge of these three clocks
  task automatic compare_muxes(input string name, input bit shift);
    int errors;
    int samples;
    errors = 0;
    samples = 0;
    #1.0;
    repeat (400) begin
      @(clk_in or ring_clk or scan_clk);
      #0.013;
      samples = samples + 1;
      if (shift) begin
        if (clk_core !== scan_clk || clk_half !== scan_clk || clk_qtr !== scan_clk || clk_ring !== scan_clk) begin
          errors = errors + 1;
        end
      end else if (clk_core !== clk_in || clk_ring !== ring_clk) begin
        errors = errors + 1;
      end
    end
    report(name, errors == 0, $sformatf("%0d of %0d samples differ", errors, samples));
  endtask

  string state_names [4] = '{"00", "01", "10", "11"};
  int skew = 0;

  initial begin
    for (int clock = 0; clock < 2; clock++) begin
      last_change[clock] = -1.0;
    end
    if ($value$plusargs("first_rise=%d", first_rise)) begin
      $display("dividers: expecting the first divided rise %0d edges after the sampling edge", first_rise);
    end
    if ($value$plusargs("skew_strobe=%d", skew)) begin
      $display("dividers: sending the in-phase strobe %0d cycles late", skew);
    end

    // Load the state that makes both clocks rise first_rise edges after the sampling edge
    restart_state = 2'b11;
    repeat (first_rise - 1) restart_state = previous_state(restart_state);

    // Power up with every reset asserted and no strobe yet
    $display("dividers: all resets asserted, clk_in running");
    repeat (20) @(posedge clk_in);
    #0.1;
    report("divided clocks unknown before div_sync", divided === 2'bxx, $sformatf("{clk_qtr, clk_half} %b", divided));

    // Restart with every reset asserted, as at power-up
    watching = 1'b1;
    restart("restart with every reset asserted", 2'bxx, 0);

    // Release the resets one by one, then measure the steady clocks
    start_steady();
    #64.3 rst_in_n = 1'b1;
    #5.7 rst_half_n = 1'b1;
    #3.1 rst_qtr_n = 1'b1;
    #11.9 rst_ring_n = 1'b1;
    repeat (400) @(posedge clk_in);
    end_steady("resets released without moving the phase", 480);
    report("clk_half period", half_period_min == 2.0 && half_period_max == 2.0,
           $sformatf("%0.3f to %0.3f ns over %0d cycles", half_period_min, half_period_max, half_rises - 1));
    report("clk_qtr period", qtr_period_min == 4.0 && qtr_period_max == 4.0,
           $sformatf("%0.3f to %0.3f ns over %0d cycles", qtr_period_min, qtr_period_max, qtr_rises - 1));

    // Assert each reset alone, then all together, in mid-run
    start_steady();
    pulse_reset(0);
    end_steady("rst_in_n alone keeps the phase", 120);
    start_steady();
    pulse_reset(1);
    end_steady("rst_half_n alone keeps the phase", 120);
    start_steady();
    pulse_reset(2);
    end_steady("rst_qtr_n alone keeps the phase", 120);
    start_steady();
    pulse_reset(3);
    end_steady("rst_ring_n alone keeps the phase", 120);
    start_steady();
    pulse_reset(4);
    end_steady("all resets together keep the phase", 120);

    // A strobe that finds the dividers in phase changes nothing
    start_steady();
    restart("in-phase strobe, restart table", 2'b10, skew);
    repeat (40) @(posedge clk_in);
    end_steady("in-phase strobe keeps the phase", 40);

    // Restart from every divider state while the divided domains are in reset
    {rst_half_n, rst_qtr_n} = 2'b00;
    repeat (12) @(posedge clk_in);
    for (int state = 0; state < 4; state++) begin
      restart($sformatf("restart from state %s at E0, resets asserted", state_names[state]), state[1:0], 0);
      repeat (9) @(posedge clk_in);
    end

    // A strobe held for several cycles holds clk_half high and clk_qtr low
    begin
      int held_errors;
      held_errors = 0;
      wait_state(2'b00);
      #0.1 div_sync = 1'b1;
      @(posedge clk_in);
      for (int cycle = 0; cycle < 6; cycle++) begin
        @(posedge clk_in);
        #0.1;
        if (clk_half !== 1'b1 || clk_qtr !== 1'b0) held_errors = held_errors + 1;
      end
      div_sync = 1'b0;
      @(posedge clk_in);
      #0.1;
      if (clk_half !== 1'b1 || clk_qtr !== 1'b0) held_errors = held_errors + 1;
      report("held strobe holds clk_half high, clk_qtr low", held_errors == 0,
             $sformatf("%0d of 7 edges differ", held_errors));
    end
    repeat (12) @(posedge clk_in);
    {rst_half_n, rst_qtr_n} = 2'b11;
    repeat (8) @(posedge clk_in);

    // Scan mode puts scan_clk on all four muxes, functional mode takes it off.
    // The divided clocks jump when the static scan_mode moves, so stop
    // watching their edges until the next restart.
    compare_muxes("functional mode, clk_core and clk_ring pass", 1'b0);
    watching = 1'b0;
    scan_mode = 1'b1;
    compare_muxes("scan mode, all four muxes pass scan_clk", 1'b1);
    #0.2 scan_mode = 1'b0;
    compare_muxes("back in functional mode", 1'b0);
    restart("restart after scan mode", 2'bxx, 0);
    last_change[0] = -1.0;
    last_change[1] = -1.0;
    watching = 1'b1;
    repeat (20) @(posedge clk_in);

    report("no divided phase shorter than one clk_in period", short_phase == 0,
           $sformatf("%0d short of %0d edges", short_phase, watched_edges));
    report("every divided edge on a clk_in rising edge", off_edge == 0 && watched_edges > 1000,
           $sformatf("%0d off of %0d edges", off_edge, watched_edges));

    $display("dividers: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
