// Urgency ranking tree

module urgency_ranking_tree
  import deodar_pkg::*;
#(
  parameter  int NUM_QUEUES = 16,
  localparam int QUEUE_BITS = $clog2(NUM_QUEUES)
) (
  input  logic                                            clk,
  input  logic                                            reset,

  // Head keys, one per queue
  input  logic [NUM_QUEUES-1:0]                           rank_valid,
  input  logic [NUM_QUEUES-1:0]                           not_urgent,
  input  logic [NUM_QUEUES-1:0][TIME_BITS-1:0]            remaining,
  input  logic [NUM_QUEUES-1:0][SECTION_LENGTH_BITS-1:0]  length,
  input  logic [NUM_QUEUES-1:0]                           error,

  // Ranked winner
  output logic                                            winner_valid,
  output logic                                            winner_urgent,
  output logic [QUEUE_BITS-1:0]                           winner_queue,
  output logic [SECTION_LENGTH_BITS-1:0]                  winner_length,
  output logic                                            winner_error
);

  function automatic int square_root_ceiling(int value);
    int result;
    result = value;
    for (int s = value; s >= 1; s--) begin
      if (s * s >= value) begin
        result = s;
      end
    end
    return result;
  endfunction

  // Two levels of GROUP_SIZE-way selects cover up to GROUP_SIZE squared queues
  localparam int GROUP_SIZE = square_root_ceiling(NUM_QUEUES);
  localparam int GROUPS = (NUM_QUEUES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int KEY_BITS = TIME_BITS + 2;

  // Key, smallest wins: {not valid, not urgent, time to window close}
  logic [NUM_QUEUES-1:0][KEY_BITS-1:0] queue_key;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_key
    assign queue_key[q] = {!rank_valid[q], not_urgent[q], remaining[q]};
  end

  // First level registers
  logic [GROUPS-1:0][KEY_BITS-1:0]            group_key;
  logic [GROUPS-1:0][SECTION_LENGTH_BITS-1:0] group_length;
  logic [GROUPS-1:0]                          group_error;
  logic [GROUPS-1:0][QUEUE_BITS-1:0]          group_queue;

  // First level: best head of each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_SIZE-1:0][KEY_BITS-1:0] member_key;
    logic [GROUP_SIZE-1:0]               member_win;
    logic [KEY_BITS-1:0]                 best_key;
    logic [SECTION_LENGTH_BITS-1:0]      best_length;
    logic                                best_error;
    logic [QUEUE_BITS-1:0]               best_queue;

    // Pad the last group with keys that never win
    for (genvar m = 0; m < GROUP_SIZE; m++) begin : g_member
      if (g * GROUP_SIZE + m < NUM_QUEUES) begin : g_real
        assign member_key[m] = queue_key[g * GROUP_SIZE + m];
      end else begin : g_pad
        assign member_key[m] = '1;
      end
    end

    smallest_key_select #(
      .INPUTS   (GROUP_SIZE),
      .KEY_BITS (KEY_BITS)
    ) u_select (
      .key    (member_key),
      .winner (member_win)
    );

    // Select the winner with a one-hot AND-OR
    always_comb begin
      best_key = '0;
      best_length = '0;
      best_error = 1'b0;
      best_queue = '0;
      for (int m = 0; m < GROUP_SIZE; m++) begin
        if (g * GROUP_SIZE + m < NUM_QUEUES) begin
          best_key = best_key | ({KEY_BITS{member_win[m]}} & member_key[m]);
          best_length = best_length | ({SECTION_LENGTH_BITS{member_win[m]}} & length[g * GROUP_SIZE + m]);
          best_error = best_error | (member_win[m] & error[g * GROUP_SIZE + m]);
          best_queue = best_queue | ({QUEUE_BITS{member_win[m]}} & QUEUE_BITS'(g * GROUP_SIZE + m));
        end
      end
    end

    always_ff @(posedge clk) begin
      group_key[g] <= best_key;
      group_length[g] <= best_length;
      group_error[g] <= best_error;
      group_queue[g] <= best_queue;
    end
  end

  // Flags of the group winners
  logic [GROUPS-1:0] group_shown;
  logic [GROUPS-1:0] group_urgent;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_flags
    assign group_shown[g] = !group_key[g][KEY_BITS-1];
    assign group_urgent[g] = !group_key[g][KEY_BITS-2];
  end

  // Second level: best of the groups
  logic [GROUPS-1:0] group_win;

  smallest_key_select #(
    .INPUTS   (GROUPS),
    .KEY_BITS (KEY_BITS)
  ) u_final_select (
    .key    (group_key),
    .winner (group_win)
  );

  logic                           final_valid;
  logic                           final_urgent;
  logic [SECTION_LENGTH_BITS-1:0] final_length;
  logic                           final_error;
  logic [QUEUE_BITS-1:0]          final_queue;

  always_comb begin
    final_valid = 1'b0;
    final_urgent = 1'b0;
    final_length = '0;
    final_error = 1'b0;
    final_queue = '0;
    for (int g = 0; g < GROUPS; g++) begin
      final_valid = final_valid | (group_win[g] & group_shown[g]);
      final_urgent = final_urgent | (group_win[g] & group_urgent[g]);
      final_length = final_length | ({SECTION_LENGTH_BITS{group_win[g]}} & group_length[g]);
      final_error = final_error | (group_win[g] & group_error[g]);
      final_queue = final_queue | ({QUEUE_BITS{group_win[g]}} & group_queue[g]);
    end
  end

  // Register the winner, with zero fields when nothing is shown.
  // Only the valid bit has a reset, the fields follow the emptied tree.
  always_ff @(posedge clk) begin
    if (reset) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    winner_urgent <= final_valid && final_urgent;
    winner_queue <= final_valid ? final_queue : '0;
    winner_length <= final_valid ? final_length : '0;
    winner_error <= final_valid && final_error;
  end

endmodule
