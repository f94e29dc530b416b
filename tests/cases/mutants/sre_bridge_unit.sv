// ============================================================================
// sre_bridge_unit.sv : register bridge behind an AHB-Lite master
// ============================================================================

module sre_bridge_unit (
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
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] write_data,
  input  logic [31:0] reg_rdata
);

  logic        fabric_rst_n;
  logic        core_rst_n;
  logic [31:0] hwdata;
  logic [31:0] reg_wdata;

  sre_reset_sync u_fabric_reset (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (fabric_rst_n)
  );

  sre_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // Master side: write data changes only after an edge that saw hreadyout
  // high, because AHB-Lite holds HWDATA while the slave extends the transfer
  always_ff @(posedge hclk) begin
    if (hreadyout) begin
      hwdata <= hwdata_next;
    end
  end

  sre_ahb_bridge u_bridge (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hrst_n    (fabric_rst_n),
    .test_mode (test_mode),
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .reg_valid (reg_valid),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // The registers read the write data only with a valid write
  assign write_data = (reg_valid & reg_write) ? reg_wdata : 32'd0;

endmodule
