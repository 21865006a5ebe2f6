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
  input  logic [NUM_QUEUES-1:0][TIME_BITS-1:0]            urgency,
  input  logic [NUM_QUEUES-1:0][SECTION_LENGTH_BITS-1:0]  length,
  input  logic [NUM_QUEUES-1:0]                           error,

  // Queues that pop at the next edge
  input  logic                                            take,
  input  logic [NUM_QUEUES-1:0]                           take_select,
  input  logic [NUM_QUEUES-1:0]                           drop_select,

  // Ranked winner
  output logic                                            winner_valid,
  output logic                                            winner_urgent,
  output logic [TIME_BITS-1:0]                            winner_urgency,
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
  logic [GROUPS-1:0][TIME_BITS-1:0]           group_urgency;
  logic [GROUPS-1:0][SECTION_LENGTH_BITS-1:0] group_length;
  logic [GROUPS-1:0]                          group_error;
  logic [GROUPS-1:0][QUEUE_BITS-1:0]          group_queue;
  logic [GROUPS-1:0][GROUP_SIZE-1:0]          group_member;

  // First level: best head of each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_SIZE-1:0][KEY_BITS-1:0] member_key;
    logic [GROUP_SIZE-1:0]               member_take;
    logic [GROUP_SIZE-1:0]               member_drop;
    logic [GROUP_SIZE-1:0]               member_win;
    logic [KEY_BITS-1:0]                 best_key;
    logic [TIME_BITS-1:0]                best_urgency;
    logic [SECTION_LENGTH_BITS-1:0]      best_length;
    logic                                best_error;
    logic [QUEUE_BITS-1:0]               best_queue;
    logic                                best_taken;
    logic                                best_dropped;

    // Pad the last group with keys that never win
    for (genvar m = 0; m < GROUP_SIZE; m++) begin : g_member
      if (g * GROUP_SIZE + m < NUM_QUEUES) begin : g_real
        assign member_key[m] = queue_key[g * GROUP_SIZE + m];
        assign member_take[m] = take_select[g * GROUP_SIZE + m];
        assign member_drop[m] = drop_select[g * GROUP_SIZE + m];
      end else begin : g_pad
        assign member_key[m] = '1;
        assign member_take[m] = 1'b0;
        assign member_drop[m] = 1'b0;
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
      best_urgency = '0;
      best_length = '0;
      best_error = 1'b0;
      best_queue = '0;
      best_taken = 1'b0;
      best_dropped = 1'b0;
      for (int m = 0; m < GROUP_SIZE; m++) begin
        if (g * GROUP_SIZE + m < NUM_QUEUES) begin
          best_key = best_key | ({KEY_BITS{member_win[m]}} & member_key[m]);
          best_urgency = best_urgency | ({TIME_BITS{member_win[m]}} & urgency[g * GROUP_SIZE + m]);
          best_length = best_length | ({SECTION_LENGTH_BITS{member_win[m]}} & length[g * GROUP_SIZE + m]);
          best_error = best_error | (member_win[m] & error[g * GROUP_SIZE + m]);
          best_queue = best_queue | ({QUEUE_BITS{member_win[m]}} & QUEUE_BITS'(g * GROUP_SIZE + m));
        end
        best_taken = best_taken | (member_win[m] & member_take[m]);
        best_dropped = best_dropped | (member_win[m] & member_drop[m]);
      end
    end

    // Mark a winner that pops now as invalid, its queue shows again only with its next head
    always_ff @(posedge clk) begin
      group_key[g] <= {best_key[KEY_BITS-1] || best_dropped || (take && best_taken), best_key[KEY_BITS-2:0]};
      group_urgency[g] <= best_urgency;
      group_length[g] <= best_length;
      group_error[g] <= best_error;
      group_queue[g] <= best_queue;
      group_member[g] <= member_win;
    end
  end

  // Second level: best of the groups
  logic [GROUPS-1:0] group_win;
  logic [GROUPS-1:0] group_taken;
  logic [GROUPS-1:0] group_dropped;

  smallest_key_select #(
    .INPUTS   (GROUPS),
    .KEY_BITS (KEY_BITS)
  ) u_final_select (
    .key    (group_key),
    .winner (group_win)
  );

  // Find which group entries pop now
  logic [GROUPS-1:0] group_shown;
  logic [GROUPS-1:0] group_urgent;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_pop
    logic [GROUP_SIZE-1:0] member_take;
    logic [GROUP_SIZE-1:0] member_drop;

    for (genvar m = 0; m < GROUP_SIZE; m++) begin : g_member
      if (g * GROUP_SIZE + m < NUM_QUEUES) begin : g_real
        assign member_take[m] = group_member[g][m] & take_select[g * GROUP_SIZE + m];
        assign member_drop[m] = group_member[g][m] & drop_select[g * GROUP_SIZE + m];
      end else begin : g_pad
        assign member_take[m] = 1'b0;
        assign member_drop[m] = 1'b0;
      end
    end

    assign group_taken[g] = |member_take;
    assign group_dropped[g] = |member_drop;
    assign group_shown[g] = !group_key[g][KEY_BITS-1];
    assign group_urgent[g] = !group_key[g][KEY_BITS-2];
  end

  logic                           final_valid;
  logic                           final_urgent;
  logic [TIME_BITS-1:0]           final_urgency;
  logic [SECTION_LENGTH_BITS-1:0] final_length;
  logic                           final_error;
  logic [QUEUE_BITS-1:0]          final_queue;
  logic                           final_taken;
  logic                           final_dropped;

  always_comb begin
    final_valid = 1'b0;
    final_urgent = 1'b0;
    final_urgency = '0;
    final_length = '0;
    final_error = 1'b0;
    final_queue = '0;
    final_taken = 1'b0;
    final_dropped = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      final_valid = final_valid | (group_win[g] & group_shown[g]);
      final_urgent = final_urgent | (group_win[g] & group_urgent[g]);
      final_urgency = final_urgency | ({TIME_BITS{group_win[g]}} & group_urgency[g]);
      final_length = final_length | ({SECTION_LENGTH_BITS{group_win[g]}} & group_length[g]);
      final_error = final_error | (group_win[g] & group_error[g]);
      final_queue = final_queue | ({QUEUE_BITS{group_win[g]}} & group_queue[g]);
      final_taken = final_taken | (group_win[g] & group_taken[g]);
      final_dropped = final_dropped | (group_win[g] & group_dropped[g]);
    end
  end

  // Register the winner, with zero fields when nothing is shown
  always_ff @(posedge clk) begin
    if (reset) begin
      winner_valid <= 1'b0;
      winner_urgent <= 1'b0;
      winner_urgency <= '0;
      winner_queue <= '0;
      winner_length <= '0;
      winner_error <= 1'b0;
    end else begin
      winner_valid <= final_valid && !final_dropped && !(take && final_taken);
      winner_urgent <= final_valid && final_urgent;
      winner_urgency <= final_valid ? final_urgency : '0;
      winner_queue <= final_valid ? final_queue : '0;
      winner_length <= final_valid ? final_length : '0;
      winner_error <= final_valid && final_error;
    end
  end

endmodule
