// North MAC transmit register

module north_output_register
  import deodar_pkg::*;
(
  input  logic                      clk_qtr,
  input  logic                      core_reset,
  input  logic                      qtr_reset,

  input  logic [MAC_BEAT_BITS-1:0]  slot_data,
  input  logic                      slots_full,
  input  logic                      slot_last,
  input  logic [5:0]                slot_last_byte,
  input  logic                      slot_user,
  input  logic                      slot_local,

  output logic [MAC_BEAT_BITS-1:0]  north_tx_tdata,
  output logic [MAC_BEAT_BYTES-1:0] north_tx_tkeep,
  output logic                      north_tx_tlast,
  output logic                      north_tx_tuser,
  output logic                      north_tx_tvalid,
  input  logic                      north_tx_tready,

  output logic                      slots_taken,
  output logic                      frame_sent,
  output logic                      frame_sent_local
);

  logic offered;
  logic offered_local;
  logic offered_counted;
  logic frame_open;
  logic close_pending;
  logic transfer;
  logic free;
  logic open_after;
  logic closing;
  logic load;
  logic [MAC_BEAT_BYTES-1:0] last_keep;

  assign north_tx_tvalid = offered & ~qtr_reset;
  assign transfer = north_tx_tvalid & north_tx_tready;
  assign free = ~offered | north_tx_tready;
  assign open_after = transfer ? ~north_tx_tlast : frame_open;

  // Close a frame left open by a core reset with the first beat offered after it.
  // The request is kept while a beat waits, so neither the end of the reset nor
  // tready changes the order.
  assign closing = (close_pending | core_reset) & open_after;
  assign load = slots_full & ~core_reset & ~closing;

  assign last_keep[0] = 1'b1;

  for (genvar i = 1; i < MAC_BEAT_BYTES; i++) begin : g_keep
    assign last_keep[i] = 6'(i) <= slot_last_byte;
  end

  // Load the beat from the gearbox slots
  always_ff @(posedge clk_qtr) begin
    if (free) begin
      north_tx_tdata <= closing ? '0 : slot_data;
      north_tx_tkeep <= closing ? MAC_BEAT_BYTES'(1) : (slot_last ? last_keep : '1);
      north_tx_tlast <= closing | slot_last;
      north_tx_tuser <= closing | (slot_last & slot_user);
      offered_local <= ~closing & slot_local;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (qtr_reset) begin
      offered <= 1'b0;
      offered_counted <= 1'b0;
      frame_open <= 1'b0;
      close_pending <= 1'b0;
      slots_taken <= 1'b0;
      frame_sent <= 1'b0;
      frame_sent_local <= 1'b0;
    end else begin
      frame_open <= open_after;
      frame_sent <= transfer & north_tx_tlast & offered_counted;
      frame_sent_local <= offered_local;
      slots_taken <= free & load;
      if (free) begin
        offered <= closing | load;
        offered_counted <= load;
        close_pending <= 1'b0;
      end else begin
        close_pending <= close_pending | core_reset;
      end
    end
  end

endmodule
