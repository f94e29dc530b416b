// ============================================================================
// formal_reset_free.sv : reset synchronizer stand-in for the mutant proofs
// ============================================================================

// The synchronized reset follows its input in the same cycle, so that a proof
// takes every shape of core reset, those of the synchronizer included.
module sre_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  assign rst_n = arst_n | test_mode;

endmodule
