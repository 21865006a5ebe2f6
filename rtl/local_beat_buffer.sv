// Local port beat buffer

module local_beat_buffer (
  input  logic         clk_half,
  input  logic         clk_core,
  input  logic         half_reset,
  input  logic         core_reset,
  input  logic         port_open,

  // Local port
  input  logic [255:0] local_tdata,
  input  logic [31:0]  local_tkeep,
  input  logic         local_tlast,
  input  logic         local_tuser,
  input  logic         local_tvalid,
  output logic         local_tready,

  // Word stream
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [4:0]   word_bytes,
  output logic         word_first,
  output logic         word_last,
  output logic         word_user,
  output logic         word_cut,
  input  logic         word_ready
);

  localparam int ENTRIES = 4;

  // Beat store, written on clk_half
  logic [255:0]       entry_data [ENTRIES];
  logic [31:0]        entry_keep [ENTRIES];
  logic [ENTRIES-1:0] entry_last;
  logic [ENTRIES-1:0] entry_user;
  logic [ENTRIES-1:0] entry_first;
  logic [ENTRIES-1:0] entry_cut;
  logic [2:0]         write_pointer;
  logic [2:0]         read_pointer;
  logic               in_frame;
  logic               ready_register;
  logic               transfer;
  logic [3:0]         occupancy_bound;

  assign local_tready = ready_register & ~half_reset;
  assign transfer = local_tvalid & local_tready;

  // Count the transfer that the registered ready still allows as taken.
  // Beats use at most three entries, so the fourth always has room for a cut marker.
  assign occupancy_bound = {1'b0, write_pointer - read_pointer} + {3'b000, ready_register};

  always_ff @(posedge clk_half) begin
    if (half_reset || core_reset) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= port_open && (occupancy_bound <= 4'd2);
    end
  end

  // Store beats and cut markers
  always_ff @(posedge clk_half) begin
    if (core_reset) begin
      write_pointer <= '0;
    end else if (half_reset) begin
      if (in_frame) begin
        entry_cut[write_pointer[1:0]] <= 1'b1;
        entry_last[write_pointer[1:0]] <= 1'b1;
        write_pointer <= write_pointer + 3'd1;
      end
    end else if (transfer) begin
      entry_data[write_pointer[1:0]] <= local_tdata;
      entry_keep[write_pointer[1:0]] <= local_tkeep;
      entry_last[write_pointer[1:0]] <= local_tlast;
      entry_user[write_pointer[1:0]] <= local_tuser;
      entry_first[write_pointer[1:0]] <= ~in_frame;
      entry_cut[write_pointer[1:0]] <= 1'b0;
      write_pointer <= write_pointer + 3'd1;
    end
  end

  // Track the open section across core resets
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      in_frame <= 1'b0;
    end else if (transfer) begin
      in_frame <= ~local_tlast;
    end
  end

  // Select one word of the oldest beat on clk_core
  logic         word_select;
  logic         entry_ready;
  logic [1:0]   read_index;
  logic [127:0] selected_data;
  logic [15:0]  selected_keep;
  logic         selected_cut;
  logic         selected_last;
  logic [127:0] masked_data;
  logic [4:0]   selected_bytes;
  logic         load_word;

  assign read_index = read_pointer[1:0];
  assign entry_ready = write_pointer != read_pointer;
  assign selected_data = word_select ? entry_data[read_index][255:128] : entry_data[read_index][127:0];
  assign selected_keep = word_select ? entry_keep[read_index][31:16] : entry_keep[read_index][15:0];
  assign selected_cut = entry_cut[read_index];
  assign selected_last = entry_last[read_index] && (selected_cut || word_select || !entry_keep[read_index][16]);
  assign load_word = entry_ready && (!word_valid || word_ready);

  // Zero the bytes outside tkeep, so that short sections pad with zeros
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      masked_data[8*i +: 8] = selected_keep[i] ? selected_data[8*i +: 8] : 8'h00;
    end
  end

  always_comb begin
    selected_bytes = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (selected_keep[i]) begin
        selected_bytes = 5'(i + 1);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_pointer <= '0;
      word_select <= 1'b0;
      word_valid <= 1'b0;
    end else if (load_word) begin
      word_valid <= 1'b1;
      if (selected_last || word_select) begin
        read_pointer <= read_pointer + 3'd1;
        word_select <= 1'b0;
      end else begin
        word_select <= 1'b1;
      end
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load_word) begin
      word_data <= masked_data;
      word_bytes <= selected_cut ? 5'd0 : selected_bytes;
      word_first <= entry_first[read_index] && !word_select && !selected_cut;
      word_last <= selected_last;
      word_user <= entry_user[read_index];
      word_cut <= selected_cut;
    end
  end

endmodule
