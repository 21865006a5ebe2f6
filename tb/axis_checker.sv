// AXI4-Stream port checker

`timescale 1ns / 1ps

module axis_checker #(
  parameter string NAME = "stream",
  parameter int DATA_BITS = 512
) (
  input  logic                   clk,
  input  logic                   sample,
  input  logic                   enable,
  input  logic                   tvalid,
  input  logic                   tready,
  input  logic [DATA_BITS-1:0]   tdata,
  input  logic [DATA_BITS/8-1:0] tkeep,
  input  logic                   tlast,
  input  logic                   tuser,
  output int                     violations,
  output int                     stalls
);

  localparam int KEEP_BITS = DATA_BITS / 8;

  logic held;
  logic [DATA_BITS-1:0] held_data;
  logic [KEEP_BITS-1:0] held_keep;
  logic held_last;
  logic held_user;

  initial begin
    violations = 0;
    stalls = 0;
    held = 1'b0;
  end

  function automatic bit keep_is_contiguous(input logic [KEEP_BITS-1:0] keep);
    logic [KEEP_BITS:0] plus_one;
    plus_one = {1'b0, keep} + 1'b1;
    return keep[0] && ((plus_one & {1'b0, keep}) == '0);
  endfunction

  task automatic report(input string rule);
    violations++;
    $display("BENCH ERROR %0t %s: %s", $time, NAME, rule);
  endtask

  // Sample once per transfer clock edge, before the edge updates anything.
  // The rules follow "Detecting Spurious Events and Illegal State Transitions" (protocol violations
  // and unknowns) and the valid/ready stability property of "How to Write Effective SystemVerilog
  // Assertions for RTL Verification".
  always @(posedge clk) begin
    if (sample) begin
      if (enable) begin
        // Check control signals for unknowns
        if ($isunknown(tvalid) || $isunknown(tready)) begin
          report("tvalid or tready is unknown");
        end

        // Check the payload of an offered beat for unknowns
        if (tvalid === 1'b1 && $isunknown({tdata, tkeep, tlast, tuser})) begin
          report("payload is unknown while tvalid is high");
        end

        // Check that a stalled beat is held
        if (held) begin
          if (tvalid !== 1'b1) begin
            report("tvalid fell before the beat was taken");
          end else if (tdata !== held_data || tkeep !== held_keep || tlast !== held_last
                       || tuser !== held_user) begin
            report("beat changed while tvalid was high and tready low");
          end
        end

        // Check the byte enables
        if (tvalid === 1'b1 && tlast === 1'b0 && tkeep !== '1) begin
          report($sformatf("tkeep %h on a beat without tlast", tkeep));
        end
        if (tvalid === 1'b1 && tlast === 1'b1 && !keep_is_contiguous(tkeep)) begin
          report($sformatf("tkeep %h on the tlast beat is not contiguous from byte 0", tkeep));
        end

        // Count the stalled case
        if (tvalid === 1'b1 && tready === 1'b0) begin
          stalls++;
        end
      end

      held = enable && tvalid === 1'b1 && tready === 1'b0;
      held_data = tdata;
      held_keep = tkeep;
      held_last = tlast;
      held_user = tuser;
    end
  end

endmodule
