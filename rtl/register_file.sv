// Configuration and status registers

module register_file
  import deodar_pkg::*;
#(
  parameter int NUM_QUEUES = 16
) (
  input  logic                                 clk_core,
  input  logic                                 core_reset,

  // Access from the ring node
  input  logic                                 reg_request,
  input  logic                                 reg_write,
  input  logic [11:0]                          reg_address,
  input  logic [31:0]                          reg_write_data,
  output logic                                 reg_acknowledge,
  output logic [31:0]                          reg_read_data,

  // Status and events
  input  logic                                 div_sync_unsafe,
  input  logic [EVENT_COUNTERS-1:0]            event_pulse,

  // Configuration
  output logic                                 local_enable,
  output logic [47:0]                          dst_mac,
  output logic [47:0]                          src_mac,
  output logic [NUM_QUEUES-1:0]                stream_valid,
  output logic [NUM_QUEUES-1:0][15:0]          stream_eaxc,
  output logic [NUM_QUEUES-1:0][TIME_BITS-1:0] stream_window_offset,
  output logic [NUM_QUEUES-1:0][TIME_BITS-1:0] stream_margin
);

  // Address map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_DST_MAC_LO = 12'h010;
  localparam logic [11:0] ADDRESS_DST_MAC_HI = 12'h014;
  localparam logic [11:0] ADDRESS_SRC_MAC_LO = 12'h018;
  localparam logic [11:0] ADDRESS_SRC_MAC_HI = 12'h01C;
  localparam logic [5:0] COUNTER_PAGE = 6'h01;
  localparam logic [7:0] STREAM_FIRST_ROW = 8'h10;

  // Stream entry words
  localparam logic [1:0] FIELD_EAXC = 2'd0;
  localparam logic [1:0] FIELD_WINDOW_OFFSET = 2'd1;
  localparam logic [1:0] FIELD_MARGIN = 2'd2;

  localparam logic [7:0] ID_VERSION = 8'h01;
  localparam logic [31:0] ID_VALUE = {16'hD0DA, ID_VERSION, 8'(NUM_QUEUES)};

  logic request_synced;
  logic access_start;
  logic [3:0] access_stage;
  logic held_write;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic write_strobe;

  logic address_aligned;
  logic [3:0] counter_index;
  logic counter_region;
  logic [7:0] stream_index;
  logic [1:0] stream_field;
  logic stream_region;

  logic id_select;
  logic control_select;
  logic status_select;
  logic dst_mac_low_select;
  logic dst_mac_high_select;
  logic src_mac_low_select;
  logic src_mac_high_select;
  logic [EVENT_COUNTERS-1:0] counter_select;
  logic [NUM_QUEUES-1:0] stream_select;
  logic eaxc_field_select;
  logic window_field_select;
  logic margin_field_select;

  logic control_write;
  logic status_write;
  logic dst_mac_low_write;
  logic dst_mac_high_write;
  logic src_mac_low_write;
  logic src_mac_high_write;
  logic [EVENT_COUNTERS-1:0] counter_write;
  logic [NUM_QUEUES-1:0] stream_eaxc_write;
  logic [NUM_QUEUES-1:0] stream_window_write;
  logic [NUM_QUEUES-1:0] stream_margin_write;

  logic status_core_reset;
  logic status_div_sync_unsafe;
  logic [31:0] dst_mac_low;
  logic [15:0] dst_mac_high;
  logic [31:0] src_mac_low;
  logic [15:0] src_mac_high;
  logic [EVENT_COUNTERS-1:0][31:0] event_count;
  logic [EVENT_COUNTERS-1:0] event_seen;

  logic [31:0] general_word;
  logic [31:0] counter_word;
  logic [31:0] stream_word;
  logic [31:0] general_read;
  logic [31:0] counter_read;
  logic [31:0] stream_read;

  // Request synchronizer
  bit_synchronizer u_request_synchronizer (
    .clk      (clk_core),
    .data_in  (reg_request),
    .data_out (request_synced)
  );

  // Access sequence
  // The stage and acknowledge flops have no reset. They clear themselves within
  // four cycles of reset, and an access that is already under way still
  // raises its acknowledge, so that no request is performed twice.
  assign access_start = request_synced & ~reg_acknowledge & ~(|access_stage) & ~core_reset;

  always_ff @(posedge clk_core) begin
    access_stage <= {access_stage[2:0], access_start};
  end

  always_ff @(posedge clk_core) begin
    if (access_stage[3]) begin
      reg_acknowledge <= 1'b1;
    end else if (!request_synced) begin
      reg_acknowledge <= 1'b0;
    end
  end

  // Capture the held request
  always_ff @(posedge clk_core) begin
    if (access_start) begin
      held_write <= reg_write;
      held_address <= reg_address;
      held_data <= reg_write_data;
    end
  end

  // Decode the address
  assign address_aligned = held_address[1:0] == 2'd0;
  assign counter_index = held_address[5:2];
  assign counter_region = address_aligned & (held_address[11:6] == COUNTER_PAGE);
  assign stream_index = held_address[11:4] - STREAM_FIRST_ROW;
  assign stream_field = held_address[3:2];
  assign stream_region = address_aligned & (held_address[11:8] != 4'd0) & (stream_index < 8'(NUM_QUEUES));

  // Register the selects
  always_ff @(posedge clk_core) begin
    id_select <= held_address == ADDRESS_ID;
    control_select <= held_address == ADDRESS_CONTROL;
    status_select <= held_address == ADDRESS_STATUS;
    dst_mac_low_select <= held_address == ADDRESS_DST_MAC_LO;
    dst_mac_high_select <= held_address == ADDRESS_DST_MAC_HI;
    src_mac_low_select <= held_address == ADDRESS_SRC_MAC_LO;
    src_mac_high_select <= held_address == ADDRESS_SRC_MAC_HI;
    eaxc_field_select <= stream_field == FIELD_EAXC;
    window_field_select <= stream_field == FIELD_WINDOW_OFFSET;
    margin_field_select <= stream_field == FIELD_MARGIN;
    for (int i = 0; i < EVENT_COUNTERS; i++) begin
      counter_select[i] <= counter_region & (counter_index == 4'(i));
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      stream_select[q] <= stream_region & (stream_index == 8'(q));
    end
  end

  // Write enables
  assign write_strobe = access_stage[1] & held_write;

  assign control_write = write_strobe & control_select;
  assign status_write = write_strobe & status_select;
  assign dst_mac_low_write = write_strobe & dst_mac_low_select;
  assign dst_mac_high_write = write_strobe & dst_mac_high_select;
  assign src_mac_low_write = write_strobe & src_mac_low_select;
  assign src_mac_high_write = write_strobe & src_mac_high_select;
  assign counter_write = {EVENT_COUNTERS{write_strobe}} & counter_select;
  assign stream_eaxc_write = {NUM_QUEUES{write_strobe & eaxc_field_select}} & stream_select;
  assign stream_window_write = {NUM_QUEUES{write_strobe & window_field_select}} & stream_select;
  assign stream_margin_write = {NUM_QUEUES{write_strobe & margin_field_select}} & stream_select;

  // Control register
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      local_enable <= 1'b0;
    end else if (control_write) begin
      local_enable <= held_data[0];
    end
  end

  // Status register
  // A status event in the cycle of a clearing write sets the bit, so that the
  // event is never lost.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      status_core_reset <= 1'b1;
    end else if (status_write && held_data[0]) begin
      status_core_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      status_div_sync_unsafe <= 1'b0;
    end else if (div_sync_unsafe) begin
      status_div_sync_unsafe <= 1'b1;
    end else if (status_write && held_data[1]) begin
      status_div_sync_unsafe <= 1'b0;
    end
  end

  // MAC addresses
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      dst_mac_low <= '0;
      dst_mac_high <= '0;
      src_mac_low <= '0;
      src_mac_high <= '0;
    end else begin
      if (dst_mac_low_write) begin
        dst_mac_low <= held_data;
      end
      if (dst_mac_high_write) begin
        dst_mac_high <= held_data[15:0];
      end
      if (src_mac_low_write) begin
        src_mac_low <= held_data;
      end
      if (src_mac_high_write) begin
        src_mac_high <= held_data[15:0];
      end
    end
  end

  assign dst_mac = {dst_mac_high, dst_mac_low};
  assign src_mac = {src_mac_high, src_mac_low};

  // Register the events near the counters
  // The pulses come from every corner of the block, so they take a cycle to arrive.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      event_seen <= '0;
    end else begin
      event_seen <= event_pulse;
    end
  end

  // Event counters
  // A ring write wins over an increment in the same cycle, and that increment is lost.
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < EVENT_COUNTERS; i++) begin
      if (core_reset) begin
        event_count[i] <= '0;
      end else if (counter_write[i]) begin
        event_count[i] <= held_data;
      end else if (event_seen[i]) begin
        event_count[i] <= event_count[i] + 32'd1;
      end
    end
  end

  // Stream table
  always_ff @(posedge clk_core) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (core_reset) begin
        stream_valid[q] <= 1'b0;
        stream_eaxc[q] <= '0;
        stream_window_offset[q] <= '0;
        stream_margin[q] <= '0;
      end else begin
        if (stream_eaxc_write[q]) begin
          stream_valid[q] <= held_data[31];
          stream_eaxc[q] <= held_data[15:0];
        end
        if (stream_window_write[q]) begin
          stream_window_offset[q] <= held_data[TIME_BITS-1:0];
        end
        if (stream_margin_write[q]) begin
          stream_margin[q] <= held_data[TIME_BITS-1:0];
        end
      end
    end
  end

  // Select within each region
  always_comb begin
    general_word = {32{id_select}} & ID_VALUE;
    general_word = general_word | {31'd0, control_select & local_enable};
    general_word = general_word | {30'd0, {2{status_select}} & {status_div_sync_unsafe, status_core_reset}};
    general_word = general_word | ({32{dst_mac_low_select}} & dst_mac_low);
    general_word = general_word | {16'd0, {16{dst_mac_high_select}} & dst_mac_high};
    general_word = general_word | ({32{src_mac_low_select}} & src_mac_low);
    general_word = general_word | {16'd0, {16{src_mac_high_select}} & src_mac_high};
  end

  always_comb begin
    counter_word = '0;
    for (int i = 0; i < EVENT_COUNTERS; i++) begin
      if (counter_select[i]) begin
        counter_word = counter_word | event_count[i];
      end
    end
  end

  always_comb begin
    stream_word = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (stream_select[q]) begin
        stream_word = stream_word | ({32{eaxc_field_select}} & {stream_valid[q], 15'd0, stream_eaxc[q]});
        stream_word = stream_word | ({32{window_field_select}} & {8'd0, stream_window_offset[q]});
        stream_word = stream_word | ({32{margin_field_select}} & {8'd0, stream_margin[q]});
      end
    end
  end

  // Register the region words
  always_ff @(posedge clk_core) begin
    general_read <= general_word;
    counter_read <= counter_word;
    stream_read <= stream_word;
  end

  // Present the read data
  // A write returns zero, which the node sends in its acknowledge.
  always_ff @(posedge clk_core) begin
    if (access_stage[2]) begin
      if (held_write) begin
        reg_read_data <= '0;
      end else begin
        reg_read_data <= general_read | counter_read | stream_read;
      end
    end
  end

endmodule
