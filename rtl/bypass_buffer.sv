// Cut-through bypass FIFO

module bypass_buffer
  import deodar_pkg::*;
#(
  parameter int FRAME_RECORDS = 16
) (
  input  logic                              clk_core,
  input  logic [1:0]                        qtr_phase,
  input  logic                              core_reset,
  input  logic                              qtr_reset,

  input  logic [MAC_BEAT_BITS-1:0]          beat_data,
  input  logic                              beat_valid,
  input  logic                              beat_first,
  input  logic                              beat_last,
  input  logic                              beat_user,
  input  logic [5:0]                        beat_last_byte,
  input  logic                              beat_header_ok,

  input  logic [BYPASS_BANKS-1:0]           bank_read_enable,
  input  logic [BYPASS_BANKS-1:0][7:0]      bank_read_row,
  output logic [BYPASS_BANKS-1:0][WORD_BITS-1:0] bank_read_data,
  input  logic                              row_release,
  output logic [8:0]                        readable_pointer,
  output logic                              frame_start,

  output logic                              record_valid,
  output logic [7:0]                        record_end_row,
  output logic [5:0]                        record_last_byte,
  output logic                              record_user,
  input  logic                              record_pop,

  output logic [EVENT_COUNTERS-1:0]         event_pulse
);

  localparam int RECORD_BITS = $clog2(FRAME_RECORDS);
  localparam int MAX_USED_AT_ACCEPT = BYPASS_BEATS - MAX_FRAME_BEATS;

  logic flush;
  logic [3:0] phase;
  logic [8:0] write_pointer;
  logic [8:0] release_pointer;
  logic [8:0] used;
  logic [8:0] used_more;
  logic [8:0] used_fewer;
  logic space_ok;
  logic not_full;
  logic accepting;
  logic [7:0] beat_count;
  logic [7:0] write_row;
  logic write_continue;
  logic reset_seen;

  logic beat_here;
  logic frame_head;
  logic accept_first;
  logic overflow;
  logic commit;
  logic [7:0] count_now;
  logic count_limit;
  logic frame_end;
  logic [RECORD_BITS:0] records_more;
  logic [RECORD_BITS:0] records_fewer;

  logic [RECORD_BITS:0] record_count;
  logic [RECORD_BITS-1:0] record_read;
  logic [RECORD_BITS-1:0] record_write;
  logic [7:0] record_row_table [FRAME_RECORDS];
  logic [5:0] record_byte_table [FRAME_RECORDS];
  logic record_user_table [FRAME_RECORDS];
  logic record_room;
  logic [RECORD_BITS-1:0] record_next;
  logic [7:0] record_new_row;
  logic [5:0] record_new_byte;
  logic record_new_user;
  logic record_direct;

  assign flush = core_reset | qtr_reset;

  for (genvar p = 0; p < 4; p++) begin : g_phase
    assign phase[p] = qtr_phase == 2'(p);
  end

  // Count the rows in use, with both neighbours formed ahead of the commit
  assign used_more = used + 9'd1;
  assign used_fewer = used - 9'd1;

  always_ff @(posedge clk_core) begin
    if (flush) begin
      used <= '0;
    end else if (commit && !row_release) begin
      used <= used_more;
    end else if (row_release && !commit) begin
      used <= used_fewer;
    end
  end

  always_ff @(posedge clk_core) begin
    space_ok <= used <= 9'(MAX_USED_AT_ACCEPT);
    not_full <= used != 9'(BYPASS_BEATS);
  end

  // Decide each beat in qtr phase 0
  assign beat_here = beat_valid & phase[0] & ~flush;
  assign frame_head = beat_here & beat_first;
  assign record_room = record_count < (RECORD_BITS + 1)'(FRAME_RECORDS);
  assign accept_first = frame_head & beat_header_ok & space_ok & record_room;
  assign overflow = frame_head & beat_header_ok & ~(space_ok & record_room);
  assign commit = accept_first | (beat_here & ~beat_first & accepting);
  assign count_now = accept_first ? 8'd1 : beat_count + 8'd1;
  assign count_limit = ~accept_first & (beat_count == 8'(MAX_FRAME_BEATS - 1));
  assign frame_end = commit & (beat_last | count_limit);

  // Advance the write side
  always_ff @(posedge clk_core) begin
    if (flush) begin
      write_pointer <= '0;
      accepting <= 1'b0;
      beat_count <= '0;
      write_continue <= 1'b0;
      readable_pointer <= '0;
    end else if (phase[0]) begin
      write_continue <= commit;
      readable_pointer <= write_pointer;
      if (commit) begin
        write_pointer <= write_pointer + 9'd1;
        write_row <= write_pointer[7:0];
        beat_count <= count_now;
      end
      if (beat_here) begin
        accepting <= commit & ~frame_end;
      end
    end
  end

  // Advance the read side
  always_ff @(posedge clk_core) begin
    if (flush) begin
      release_pointer <= '0;
    end else if (row_release) begin
      release_pointer <= release_pointer + 9'd1;
    end
  end

  // Keep frame records
  always_ff @(posedge clk_core) begin
    if (frame_end) begin
      record_row_table[record_write] <= record_new_row;
      record_byte_table[record_write] <= record_new_byte;
      record_user_table[record_write] <= record_new_user;
    end
  end

  // Form both neighbours of the record count ahead of the late pop
  assign records_more = record_count + (RECORD_BITS + 1)'(1);
  assign records_fewer = record_count - (RECORD_BITS + 1)'(1);

  always_ff @(posedge clk_core) begin
    if (flush) begin
      record_count <= '0;
      record_read <= '0;
      record_write <= '0;
    end else begin
      if (frame_end && !record_pop) begin
        record_count <= records_more;
      end else if (record_pop && !frame_end) begin
        record_count <= records_fewer;
      end
      if (frame_end) begin
        record_write <= RECORD_BITS'((32'(record_write) + 1) % FRAME_RECORDS);
      end
      if (record_pop) begin
        record_read <= RECORD_BITS'((32'(record_read) + 1) % FRAME_RECORDS);
      end
    end
  end

  assign record_valid = record_count != '0;

  // Present the oldest record from registers. The entry after it is read ahead, and a
  // record written into the slot that becomes the oldest goes straight to the output.
  assign record_next = RECORD_BITS'((32'(record_read) + 1) % FRAME_RECORDS);
  assign record_new_row = write_pointer[7:0];
  assign record_new_byte = beat_last ? beat_last_byte : 6'd63;
  assign record_new_user = beat_last ? beat_user : 1'b1;
  assign record_direct = frame_end & (record_pop ? (record_write == record_next) : (record_write == record_read));

  always_ff @(posedge clk_core) begin
    if (record_direct) begin
      record_end_row <= record_new_row;
      record_last_byte <= record_new_byte;
      record_user <= record_new_user;
    end else if (record_pop) begin
      record_end_row <= record_row_table[record_next];
      record_last_byte <= record_byte_table[record_next];
      record_user <= record_user_table[record_next];
    end
  end

  // Report frame starts and events
  always_ff @(posedge clk_core) begin
    reset_seen <= qtr_reset;
    frame_start <= accept_first;
    event_pulse <= '0;
    event_pulse[COUNT_SOUTH_ACCEPTED] <= accept_first;
    event_pulse[COUNT_SOUTH_OVERFLOW_DROP] <= overflow;
    event_pulse[COUNT_SOUTH_RESET_DROP] <= qtr_reset & ~reset_seen & ~core_reset
                                           & ((used != '0) | accepting);
  end

  // Bank k is written in qtr phase k and read in phase k + 2
  for (genvar k = 0; k < BYPASS_BANKS; k++) begin : g_bank
    logic write_enable;
    logic [7:0] row;

    if (k == 0) begin : g_first
      assign write_enable = beat_valid & phase[0] & not_full & ~flush;
      assign row = write_enable ? write_pointer[7:0] : bank_read_row[k];
    end else begin : g_rest
      assign write_enable = write_continue & phase[k] & ~flush;
      assign row = write_enable ? write_row : bank_read_row[k];
    end

    sram_256x128 u_bank (
      .clk          (clk_core),
      .chip_enable  (write_enable | bank_read_enable[k]),
      .write_enable (write_enable),
      .address      (row),
      .write_data   (beat_data[WORD_BITS*k +: WORD_BITS]),
      .read_data    (bank_read_data[k])
    );
  end

endmodule
