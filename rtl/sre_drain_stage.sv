// ============================================================================
// sre_drain_stage.sv : eight-record staging FIFO
// ============================================================================

module sre_drain_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [127:0] push_data,
  output logic [3:0]   count,

  output logic         stg_valid,
  input  logic         stg_ready,
  output logic [127:0] stg_data
);

  localparam int Depth = 8;

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       pop;

  assign stg_valid = count != 4'd0;
  assign pop       = stg_valid & stg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [Depth-1:0][127:0] entry;

  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = (push & (write_pointer == 3'(i))) | ~rst_n;

    sre_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_enable),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [127:0] value;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= push_data;
      end
    end

    assign entry[i] = value;
  end

  assign stg_data = entry[read_pointer];

endmodule
