// Smallest key select

module smallest_key_select #(
  parameter int INPUTS = 4,
  parameter int KEY_BITS = 26
) (
  input  logic [INPUTS-1:0][KEY_BITS-1:0] key,
  output logic [INPUTS-1:0]               winner
);

  // Compare every pair once
  logic [INPUTS-1:0][INPUTS-1:0] lower_wins;

  for (genvar i = 0; i < INPUTS; i++) begin : g_row
    for (genvar j = 0; j < INPUTS; j++) begin : g_column
      if (i < j) begin : g_compare
        assign lower_wins[i][j] = key[i] <= key[j];
      end else begin : g_unused
        assign lower_wins[i][j] = 1'b0;
      end
    end
  end

  // Win against every other input, ties to the lower index
  for (genvar i = 0; i < INPUTS; i++) begin : g_winner
    logic [INPUTS-1:0] beats;

    for (genvar j = 0; j < INPUTS; j++) begin : g_beats
      if (j > i) begin : g_higher
        assign beats[j] = lower_wins[i][j];
      end else if (j < i) begin : g_lower
        assign beats[j] = !lower_wins[j][i];
      end else begin : g_self
        assign beats[j] = 1'b1;
      end
    end

    assign winner[i] = &beats;
  end

endmodule
