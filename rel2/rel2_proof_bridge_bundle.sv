// ============================================================================
// rel2_proof_bridge_bundle.sv : request bundle against the transfer it carries
// ============================================================================

// Read after tests/cases/bridge/bridge_proof.sv with -overwrite. It takes the
// clocks of that file and replaces its top, whose name and signal names it
// keeps so that scripts/bridge_trace.py reads its counterexamples. The scope,
// clocks, power-on reset and bus are those of the transfer proof, and the
// core and fabric resets are free at every step after power-on.
module bridge_proof #(
  parameter int HclkPeriod = 20
) (
  input logic        rst_n,
  input logic        hresetn,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [31:0] hwdata_next,
  input logic        hready,
  input logic [31:0] read_value
);

  localparam int ClkPeriod  = 10;
  localparam int ResetEdges = 4;

  logic        clk;
  logic        hclk;
  logic [5:0]  clk_left;
  logic [5:0]  hclk_left;
  logic [5:0]  advance;
  logic [2:0]  clk_edges = '0;
  logic [2:0]  hclk_edges = '0;
  logic        powered;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hwdata;
  logic        core_rst_n;
  logic        reg_valid;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  assign advance = clk_left < hclk_left ? clk_left : hclk_left;

  timed_clock #(
    .Period (ClkPeriod)
  ) u_clk (
    .start     (),
    .skew_next (),
    .slip_next (),
    .advance   (advance),
    .left      (clk_left),
    .rising    (clk)
  );

  timed_clock #(
    .Period     (HclkPeriod),
    .SlipCycles (16)
  ) u_hclk (
    .start     (),
    .skew_next (),
    .slip_next (),
    .advance   (advance),
    .left      (hclk_left),
    .rising    (hclk)
  );

  // ==========================================================================
  // Power-on reset
  // ==========================================================================

  always @($global_clock) begin
    if (clk && clk_edges != 3'd7) begin
      clk_edges <= clk_edges + 3'd1;
    end
    if (hclk && hclk_edges != 3'd7) begin
      hclk_edges <= hclk_edges + 3'd1;
    end
  end

  assign powered = clk_edges >= ResetEdges && hclk_edges >= ResetEdges;

  always @* begin
    if (!powered) begin
      assume (!rst_n && !hresetn);
    end
  end

  bridge_unit u_unit (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata_next  (hwdata_next),
    .hready       (hready),
    .read_value   (read_value),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (),
    .hwdata       (hwdata),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    ()
  );

  // ==========================================================================
  // Last accepted transfer
  // ==========================================================================

  // The master register loads hwdata_next at the address phase's edge and
  // holds it until hreadyout rises, so that value is the transfer's write
  // data. A fabric reset lets the master move hwdata at once, and the model
  // keeps the cut transfer's value.
  logic        open = 1'b0;
  logic        accepted = 1'b0;
  logic        write_q = 1'b0;
  logic [9:0]  addr_q = '0;
  logic [31:0] data_q = '0;
  logic        start;
  logic        finish;
  logic        cut;
  logic        perform;

  assign start   = hclk & hresetn & hsel & htrans[1] & hready & hreadyout;
  assign finish  = hclk & open & hresetn & hreadyout;
  assign cut     = open & ~hresetn;
  assign perform = clk & core_rst_n & reg_valid;

  always @($global_clock) begin
    if (start) begin
      open     <= 1'b1;
      accepted <= 1'b1;
      write_q  <= hwrite;
      addr_q   <= haddr[11:2];
      data_q   <= hwdata_next;
    end else if (finish | cut) begin
      open <= 1'b0;
    end
  end

  // ==========================================================================
  // Bundle seen by the core
  // ==========================================================================

  // A bundle shown at a step was left by the edges of the step before
  logic        stepped = 1'b0;
  logic        valid_before = 1'b0;
  logic        write_before = 1'b0;
  logic [9:0]  addr_before = '0;
  logic [31:0] wdata_before = '0;

  always @($global_clock) begin
    stepped      <= 1'b1;
    valid_before <= reg_valid;
    write_before <= reg_write;
    addr_before  <= reg_addr;
    wdata_before <= reg_wdata;
  end

  // ==========================================================================
  // B5
  // ==========================================================================

  always @* begin
    if (perform) begin
      b5_accepted: assert (accepted);
      b5_write:    assert (reg_write == write_q);
      b5_address:  assert (reg_addr == addr_q);
      b5_data:     assert (!reg_write || reg_wdata == data_q);
    end
    // No edge changes the bundle while reg_valid is high before it or
    // after it, so it is also still where the request rises
    if (stepped && (valid_before || reg_valid)) begin
      b5_held: assert (reg_write == write_before && reg_addr == addr_before && reg_wdata == wdata_before);
    end
  end

endmodule
