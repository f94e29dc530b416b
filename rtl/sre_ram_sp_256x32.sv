// ============================================================================
// sre_ram_sp_256x32.sv : 256x32 single-port RAM with MBIST collar
// ============================================================================

module sre_ram_sp_256x32 (
  input  logic         clk,
  input  logic         ram_rst_n,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_bg,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam int Width = 32;

  // --------------------------------------------------------------------------
  // BIST broadcast register
  // --------------------------------------------------------------------------

  logic       collar_enable;
  logic       collar_clk;
  logic       sel_q;
  logic       ce_q;
  logic       we_q;
  logic [7:0] addr_q;
  logic       bg_q;
  logic       clear_q;
  logic       compare_1;
  logic       compare_2;
  logic       expected_1;
  logic       expected_2;

  // The raw broadcast opens the gate, so the first cycle of a run is caught.
  assign collar_enable = bist_sel | bist_clear | sel_q | clear_q | compare_1 | compare_2 | ~ram_rst_n;

  sre_clock_gate u_collar_gate (
    .clk     (clk),
    .enable  (collar_enable),
    .scan_en (scan_en),
    .gclk    (collar_clk)
  );

  always_ff @(posedge collar_clk) begin
    if (!ram_rst_n) begin
      sel_q   <= 1'b0;
      ce_q    <= 1'b0;
      we_q    <= 1'b0;
      addr_q  <= '0;
      bg_q    <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      sel_q   <= bist_sel;
      ce_q    <= bist_ce;
      we_q    <= bist_we;
      addr_q  <= bist_addr;
      bg_q    <= bist_bg;
      clear_q <= bist_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  logic             ram_ce;
  logic             ram_we;
  logic [7:0]       ram_addr;
  logic [Width-1:0] ram_wdata;
  logic [Width-1:0] ram_rdata;

  assign ram_ce    = sel_q ? ce_q : ce;
  assign ram_we    = sel_q ? we_q : we;
  assign ram_addr  = sel_q ? addr_q : addr;
  assign ram_wdata = sel_q ? {Width{bg_q}} : wdata;

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------

  logic read_pending;
  logic rdata_enable;
  logic rdata_clk;

  always_ff @(posedge clk) begin
    if (!ram_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ram_ce & ~ram_we;
    end
  end

  assign rdata_enable = read_pending | ~ram_rst_n;

  sre_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (rdata_enable),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!ram_rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= ram_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Compare and sticky fail
  // --------------------------------------------------------------------------

  logic mismatch;

  always_ff @(posedge collar_clk) begin
    if (!ram_rst_n) begin
      compare_1  <= 1'b0;
      compare_2  <= 1'b0;
      expected_1 <= 1'b0;
      expected_2 <= 1'b0;
    end else begin
      compare_1  <= sel_q & ce_q & ~we_q;
      compare_2  <= compare_1;
      expected_1 <= bg_q;
      expected_2 <= expected_1;
    end
  end

  assign mismatch = |(rdata ^ {Width{expected_2}});

  always_ff @(posedge collar_clk) begin
    if (!ram_rst_n) begin
      bist_fail <= 1'b0;
    end else if (clear_q) begin
      bist_fail <= 1'b0;
    end else if (compare_2 & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
