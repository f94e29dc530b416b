// ============================================================================
// sre_coalesce_victim.sv : victim way choice for an allocating event
// ============================================================================

module sre_coalesce_victim
  import sre_pkg::*;
(
  input  logic [3:0]      valid,
  input  logic [3:0]      dirty,
  input  logic [3:0][7:0] stamp,
  input  logic [7:0]      epoch,
  output logic [3:0]      victim
);

  // --------------------------------------------------------------------------
  // Stamp ages
  // --------------------------------------------------------------------------

  logic [3:0][7:0] age;

  for (genvar w = 0; w < Ways; w++) begin : g_age
    assign age[w] = epoch - stamp[w];
  end

  // Pairwise compares run side by side, so the choice costs one compare
  // and an AND-OR behind the subtract.
  logic [3:0][3:0] older;

  for (genvar i = 0; i < Ways; i++) begin : g_row
    for (genvar j = 0; j < Ways; j++) begin : g_column
      if (i < j) begin : g_lower
        assign older[i][j] = age[i] >= age[j];
      end else if (i > j) begin : g_upper
        assign older[i][j] = age[i] > age[j];
      end else begin : g_self
        assign older[i][j] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Choice
  // --------------------------------------------------------------------------

  logic [3:0] invalid;
  logic [3:0] clean;
  logic [3:0] eligible;
  logic [3:0] oldest;
  logic [3:0] lowest_invalid;

  assign invalid        = ~valid;
  assign clean          = valid & ~dirty;
  assign eligible       = (|clean) ? clean : valid;
  assign lowest_invalid = invalid & (~invalid + 4'd1);

  for (genvar i = 0; i < Ways; i++) begin : g_oldest
    assign oldest[i] = eligible[i] & (&(older[i] | ~eligible));
  end

  assign victim = (|invalid) ? lowest_invalid : oldest;

endmodule
