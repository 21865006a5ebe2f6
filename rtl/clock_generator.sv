// Clock generator and phase counter

module clock_generator (
  input  logic       clk_in,
  input  logic       ring_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       div_sync,
  input  logic       divided_domains_in_reset,
  output logic       clk_core,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic       clk_ring,
  output logic [1:0] qtr_phase,
  output logic       div_sync_unsafe
);

  // Restart phases
  localparam logic [1:0] RESTART_PHASE = 2'd2;
  localparam logic [1:0] IN_STEP_PHASE = 2'd1;

  logic half_clock_bit;
  logic quarter_clock_bit;
  logic div_sync_sample;
  logic [1:0] phase_count;

  // Core clock bypass
  clock_mux u_core_mux (
    .functional_clk (clk_in),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_core)
  );

  // Root dividers
  // These two flops are placed at the root of the core tree and feed only the
  // divided clock muxes. They have no reset because every state is a legal phase.
  always_ff @(posedge clk_core) begin
    if (div_sync_sample) begin
      half_clock_bit <= 1'b1;
      quarter_clock_bit <= 1'b0;
    end else begin
      half_clock_bit <= ~half_clock_bit;
      quarter_clock_bit <= quarter_clock_bit ^ ~half_clock_bit;
    end
  end

  // Divided clock bypass
  clock_mux u_half_mux (
    .functional_clk (half_clock_bit),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_half)
  );

  clock_mux u_qtr_mux (
    .functional_clk (quarter_clock_bit),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_qtr)
  );

  // Ring clock bypass
  clock_mux u_ring_mux (
    .functional_clk (ring_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_ring)
  );

  // Sample the strobe at the leaves
  always_ff @(posedge clk_core) begin
    div_sync_sample <= div_sync;
  end

  // Leaf phase counter
  always_ff @(posedge clk_core) begin
    if (div_sync_sample) begin
      phase_count <= RESTART_PHASE;
    end else begin
      phase_count <= phase_count + 2'd1;
    end
  end

  assign qtr_phase = phase_count;

  // Flag a restart that moves a running divided clock
  always_ff @(posedge clk_core) begin
    div_sync_unsafe <= div_sync_sample & (phase_count != IN_STEP_PHASE) & ~divided_domains_in_reset;
  end

endmodule
