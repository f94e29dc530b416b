// ============================================================================
// formal_cells.sv : cell and macro stand-ins for the mutant proofs
// ============================================================================

// Clock gates stay boxes, and the proof turns each into its flops' enable
(* blackbox *)
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

// The proof cuts the macros out and compares their pins, so that both
// designs read the same free data whenever they drive the same pins.
(* blackbox *)
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule
