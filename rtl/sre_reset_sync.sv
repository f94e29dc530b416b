// ============================================================================
// sre_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module sre_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic clear_n;
  logic stage_1;
  logic stage_2;

  // Hold the clear off in test mode so that scan capture cannot reset the
  // domain. These two flops stay out of the scan chains.
  assign clear_n = arst_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  assign rst_n = stage_2 | test_mode;

endmodule
