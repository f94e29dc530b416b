// ============================================================================
// sre_bridge_reset_unit.sv : bridge, reset synchronizers and read-data register
// ============================================================================

module sre_bridge_reset_unit (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata_next,
  input  logic        hready,
  input  logic [31:0] read_value,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic [31:0] hwdata,
  output logic        core_rst_n,
  output logic        fabric_rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata
);

  // Reset synchronizers as in sre_top

  sre_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  sre_reset_sync u_fabric_reset (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (fabric_rst_n)
  );

  // Master side: write data changes only after an edge that saw hreadyout
  // high, because AHB-Lite holds HWDATA while the slave extends the transfer
  always_ff @(posedge hclk) begin
    if (hreadyout) begin
      hwdata <= hwdata_next;
    end
  end

  // Release 1.2 and earlier have no core_arst_n port
  sre_ahb_bridge u_bridge (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hrst_n      (fabric_rst_n),
    .test_mode   (test_mode),
    .clk         (clk),
    .rst_n       (core_rst_n),
`ifndef RELEASE_1_2
    .core_arst_n (rst_n),
`endif
    .scan_en     (scan_en),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  // Read-data register of sre_regs: loaded at a read, cleared by the core
  // reset. read_value stands for whatever the addressed register holds.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reg_rdata <= '0;
    end else if (reg_valid & ~reg_write) begin
      reg_rdata <= read_value;
    end
  end

endmodule
