// South MAC receive front end

module south_ingress
  import deodar_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      clk_qtr,
  input  logic [1:0]                qtr_phase,
  input  logic                      core_reset,
  input  logic                      qtr_reset,

  input  logic [MAC_BEAT_BITS-1:0]  south_rx_tdata,
  input  logic [MAC_BEAT_BYTES-1:0] south_rx_tkeep,
  input  logic                      south_rx_tlast,
  input  logic                      south_rx_tuser,
  input  logic                      south_rx_tvalid,
  output logic                      south_rx_tready,

  output logic [MAC_BEAT_BITS-1:0]  beat_data,
  output logic                      beat_valid,
  output logic                      beat_first,
  output logic                      beat_last,
  output logic                      beat_user,
  output logic [5:0]                beat_last_byte,
  output logic                      beat_header_ok,

  output logic [EVENT_COUNTERS-1:0] event_pulse
);

  // Index of the last valid byte of a contiguous tkeep
  function automatic logic [5:0] last_byte_index(input logic [MAC_BEAT_BYTES-1:0] keep);
    logic [5:0] index;
    for (int b = 0; b < 6; b++) begin
      index[b] = 1'b0;
      for (int m = 1; (m << b) < MAC_BEAT_BYTES; m += 2) begin
        if (((m + 1) << b) < MAC_BEAT_BYTES) begin
          index[b] = index[b] | (keep[m << b] & ~keep[(m + 1) << b]);
        end else begin
          index[b] = index[b] | keep[m << b];
        end
      end
    end
    return index;
  endfunction

  logic qtr_toggle;
  logic [2:0] toggle_seen;
  logic dividers_bypassed;
  logic core_reset_held;
  logic core_reset_sampled;
  logic ready_register;
  logic transfer;
  logic expect_first;
  logic header_direct;
  logic header_vlan;
  logic header_ok;
  logic [7:0] rx_byte [MAC_BEAT_BYTES];

  for (genvar i = 0; i < MAC_BEAT_BYTES; i++) begin : g_byte
    assign rx_byte[i] = south_rx_tdata[8*i +: 8];
  end

  // Toggle on every clk_qtr edge and follow the toggle on clk_core
  always_ff @(posedge clk_qtr) begin
    if (qtr_reset) begin
      qtr_toggle <= 1'b0;
    end else begin
      qtr_toggle <= ~qtr_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    toggle_seen <= {toggle_seen[1:0], qtr_toggle};
  end

  // Find the scan bypass, the only mode in which clk_qtr rises at two clk_in edges in a row
  always_ff @(posedge clk_core) begin
    dividers_bypassed <= (toggle_seen[0] ^ toggle_seen[1]) & (toggle_seen[1] ^ toggle_seen[2]);
  end

  // Sample the core reset only off the clk_qtr edge. A clk_core register that changes at
  // that edge reaches clk_qtr registers with its new value in zero-delay simulation but
  // with its old value in the silicon. With the dividers bypassed one clock runs both
  // sides, so the reset is taken directly and tready falls at the second scan_clk edge.
  always_ff @(posedge clk_core) begin
    if (qtr_phase != 2'd3) begin
      core_reset_held <= core_reset;
    end
  end

  assign core_reset_sampled = dividers_bypassed ? core_reset : core_reset_held;

  // Drive tready from a clk_qtr register. The core reset reaches it within two clk_qtr
  // edges, and a beat taken in that window is discarded by the core.
  always_ff @(posedge clk_qtr) begin
    ready_register <= ~core_reset_sampled;
  end

  assign south_rx_tready = ready_register & ~qtr_reset;
  assign transfer = south_rx_tvalid & south_rx_tready;

  // Check the header at the port
  assign header_direct = ({rx_byte[12], rx_byte[13]} == ETHERTYPE_ECPRI)
                       & (rx_byte[14][7:4] == 4'h1);
  assign header_vlan = ({rx_byte[12], rx_byte[13]} == ETHERTYPE_VLAN)
                     & ({rx_byte[16], rx_byte[17]} == ETHERTYPE_ECPRI)
                     & (rx_byte[18][7:4] == 4'h1);
  assign header_ok = south_rx_tkeep[59] & (header_direct | header_vlan);

  // Register the beat
  always_ff @(posedge clk_qtr) begin
    beat_data <= south_rx_tdata;
    beat_last <= south_rx_tlast;
    beat_user <= south_rx_tuser;
    beat_last_byte <= last_byte_index(south_rx_tkeep);
    beat_header_ok <= header_ok;
    beat_first <= expect_first;
  end

  // Track frame boundaries
  always_ff @(posedge clk_qtr) begin
    if (qtr_reset) begin
      beat_valid <= 1'b0;
      expect_first <= 1'b1;
    end else begin
      beat_valid <= transfer;
      if (transfer) begin
        expect_first <= south_rx_tlast;
      end
    end
  end

  // Count header drops in qtr phase 0
  always_ff @(posedge clk_core) begin
    event_pulse <= '0;
    if (!core_reset && !qtr_reset && qtr_phase == 2'd0) begin
      event_pulse[COUNT_SOUTH_HEADER_DROP] <= beat_valid & beat_first & ~beat_header_ok;
    end
  end

endmodule
