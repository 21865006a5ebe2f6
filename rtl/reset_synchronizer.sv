// Reset synchronizer with a synchronous output stage

module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic reset_hold,
  output logic reset_out,
  output logic reset_next
);

  logic first_stage_n;
  logic second_stage_n;
  logic output_stage;

  // Assert the chain asynchronously, release it on the clock
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  // Drive every synchronous reset from a flop without asynchronous clear.
  // Both edges of the reset then reach the domain on one clock edge.
  // reset_hold keeps the domain in reset while its clock is restarted.
  assign reset_next = ~second_stage_n | reset_hold;

  always_ff @(posedge clk) begin
    output_stage <= reset_next;
  end

  assign reset_out = output_stage;

endmodule
