// ============================================================================
// sre_ram_2p_128x64.sv : 128x64 two-port register file with MBIST collar
// ============================================================================

module sre_ram_2p_128x64 (
  input  logic        clk,
  input  logic        ram_rst_n,
  input  logic        scan_en,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_bg,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int Width = 64;

  // --------------------------------------------------------------------------
  // BIST broadcast register
  // --------------------------------------------------------------------------

  logic       collar_enable;
  logic       collar_clk;
  logic       sel_q;
  logic       read_q;
  logic       write_q;
  logic [6:0] addr_q;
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

  // The register file holds 128 words, so BIST operations on the upper half
  // of the march address range are dropped here.
  always_ff @(posedge collar_clk) begin
    if (!ram_rst_n) begin
      sel_q   <= 1'b0;
      read_q  <= 1'b0;
      write_q <= 1'b0;
      addr_q  <= '0;
      bg_q    <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      sel_q   <= bist_sel;
      read_q  <= bist_ce & ~bist_we & ~bist_addr[7];
      write_q <= bist_ce & bist_we & ~bist_addr[7];
      addr_q  <= bist_addr[6:0];
      bg_q    <= bist_bg;
      clear_q <= bist_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  logic             ram_we;
  logic             ram_re;
  logic [6:0]       ram_waddr;
  logic [6:0]       ram_raddr;
  logic [Width-1:0] ram_wdata;
  logic [Width-1:0] ram_rdata;

  assign ram_we    = sel_q ? write_q : we;
  assign ram_re    = sel_q ? read_q : re;
  assign ram_waddr = sel_q ? addr_q : waddr;
  assign ram_raddr = sel_q ? addr_q : raddr;
  assign ram_wdata = sel_q ? {Width{bg_q}} : wdata;

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ram_re),
    .wen_in    (ram_we),
    .raddr_in  (ram_raddr),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata),
    .wmask_in  ({Width{1'b1}}),
    .rdata_out (ram_rdata)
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
      read_pending <= ram_re;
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
      compare_1  <= sel_q & read_q;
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
