// Deodar-ULS shared definitions

package deodar_pkg;

  // Data path widths
  localparam int WORD_BITS = 128;
  localparam int WORD_BYTES = 16;
  localparam int MAC_BEAT_BITS = 512;
  localparam int MAC_BEAT_BYTES = 64;
  localparam int LOCAL_BEAT_BITS = 256;
  localparam int LOCAL_BEAT_BYTES = 32;

  // Reorder buffer geometry
  localparam int REORDER_BANKS = 12;
  localparam int REORDER_BLOCKS = 256;
  localparam int BLOCK_BYTES = REORDER_BANKS * WORD_BYTES;

  // Bypass buffer geometry
  localparam int BYPASS_BANKS = 4;
  localparam int BYPASS_BEATS = 256;
  localparam int MAX_FRAME_BEATS = 141;

  // Descriptor store
  localparam int DESCRIPTORS = 512;

  // Local section limits
  localparam int LOCAL_HEADER_BYTES = 8;
  localparam int SECTION_LENGTH_BITS = 13;
  localparam int MAX_SECTION_BYTES = 8191;

  // North frame header built by the framer
  localparam int NORTH_HEADER_BYTES = 22;
  localparam logic [15:0] ETHERTYPE_ECPRI = 16'hAEFE;
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;

  // Time
  localparam int TIME_BITS = 24;

  // Event counters
  localparam int COUNT_SOUTH_ACCEPTED = 0;
  localparam int COUNT_SOUTH_HEADER_DROP = 1;
  localparam int COUNT_SOUTH_OVERFLOW_DROP = 2;
  localparam int COUNT_SOUTH_RESET_DROP = 3;
  localparam int COUNT_NORTH_BYPASS_SENT = 4;
  localparam int COUNT_LOCAL_ACCEPTED = 5;
  localparam int COUNT_LOCAL_REJECTED = 6;
  localparam int COUNT_LOCAL_RESET_DROP = 7;
  localparam int COUNT_LOCAL_SENT = 8;
  localparam int COUNT_WINDOW_DROP = 9;
  localparam int COUNT_LOCAL_ERROR = 10;
  localparam int COUNT_REORDER_WAIT = 11;
  localparam int EVENT_COUNTERS = 12;

  // Register ring
  localparam logic [3:0] RING_OP_READ = 4'h1;
  localparam logic [3:0] RING_OP_WRITE = 4'h2;
  localparam logic [3:0] RING_OP_READ_RESPONSE = 4'h9;
  localparam logic [3:0] RING_OP_WRITE_ACK = 4'hA;
  localparam logic [3:0] RING_OP_ERROR = 4'hF;

endpackage
