// =============================================================================
// sre_scan_tb.sv : scan shift flush of the routed netlist
// =============================================================================

`timescale 1ns / 1ps

module sre_scan_tb;

    localparam realtime PERIOD = 10ns;
    localparam int      CHAINS = 16;
    localparam int      SHOWN  = 3;

    `include "scan_chains.svh"

    // =========================================================================
    // Ports of sre_top
    // =========================================================================

    logic         shift_clock = 1'b0;
    wire          clk  = shift_clock;
    wire          hclk = shift_clock;
    wire          tck  = shift_clock;
    logic         rst_n   = 1'b1;
    logic         hresetn = 1'b1;
    logic         trst_n  = 1'b1;

    logic         ev_valid    = 1'b0;
    logic [127:0] ev_data     = '0;
    logic         ord_push    = 1'b0;
    logic [23:0]  ord_sid     = '0;
    logic         ord_pop     = 1'b0;
    logic [7:0]   ord_count   = '0;
    logic         upd_ready   = 1'b0;
    logic         ha_tx_ready = 1'b0;
    logic         ha_rx_valid = 1'b0;
    logic [127:0] ha_rx_flit  = '0;
    logic         ha_rx_last  = 1'b0;
    logic         hsel        = 1'b0;
    logic [11:0]  haddr       = '0;
    logic [1:0]   htrans      = '0;
    logic         hwrite      = 1'b0;
    logic [2:0]   hsize       = '0;
    logic [31:0]  hwdata      = '0;
    logic         hready      = 1'b1;
    logic         tms         = 1'b1;
    logic         tdi         = 1'b0;

    logic         scan_en   = 1'b1;
    logic         test_mode = 1'b1;
    logic [15:0]  scan_in   = '0;

    wire          ev_ready;
    wire          upd_valid;
    wire [127:0]  upd_data;
    wire          ha_tx_valid;
    wire [127:0]  ha_tx_flit;
    wire          ha_tx_last;
    wire          ha_rx_ready;
    wire          hreadyout;
    wire          hresp;
    wire [31:0]   hrdata;
    wire          tdo;
    wire [15:0]   scan_out;

    sre_top dut (.*);

    // =========================================================================
    // Vectors and counts
    // =========================================================================

    // Each word holds scan_in, the expected scan_out and the care mask.
    logic [47:0] vectors [SCAN_CYCLES];
    logic [15:0] driven  [SCAN_CYCLES];
    int          compared     [CHAINS];
    int          shift_errors [CHAINS];
    int          probed       [CHAINS];
    int          probe_errors [CHAINS];

    function automatic void probe(input int chain, input int position, input int depth,
                                  input logic invert, input logic value, input string name,
                                  input int cycle);
        logic expected;
        expected = driven[cycle - depth][chain] ^ invert;
        probed[chain]++;
        if (value !== expected) begin
            probe_errors[chain]++;
            if (probe_errors[chain] <= SHOWN)
                $display("chain %0d cell %0d (%s): %b in cycle %0d, %b expected",
                         chain, position, name, value, cycle, expected);
        end
    endfunction

    // =========================================================================
    // Shift
    // =========================================================================

    initial begin
        string path;
        logic [15:0] expected;
        logic [15:0] care;
        bit passed;

        if (!$value$plusargs("vectors=%s", path))
            path = "scan_vectors.hex";
        vectors[SCAN_CYCLES - 1] = 'x;
        $readmemh(path, vectors);
        if ($isunknown(vectors[SCAN_CYCLES - 1])) begin
            $display("SCAN FAIL");
            $fatal(1, "%s holds fewer than %0d vectors", path, SCAN_CYCLES);
        end

        // A cycle starts at the rising edge of the three clocks.
        for (int cycle = 0; cycle < SCAN_CYCLES; cycle++) begin
            shift_clock = 1'b1;
            #(PERIOD / 4);
            {scan_in, expected, care} = vectors[cycle];
            driven[cycle] = scan_in;
            #(PERIOD / 4);
            shift_clock = 1'b0;
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (!care[chain])
                    continue;
                compared[chain]++;
                if (scan_out[chain] !== expected[chain]) begin
                    shift_errors[chain]++;
                    if (shift_errors[chain] <= SHOWN)
                        $display("chain %0d: scan_out %b in cycle %0d, %b expected",
                                 chain, scan_out[chain], cycle, expected[chain]);
                end
            end
            if (cycle >= PROBE_FIRST && cycle <= PROBE_LAST)
                probe_cells(cycle);
            #(PERIOD / 4);
        end

        // Verdict
        passed = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            bit good;
            good = compared[chain] > 0 && probed[chain] > 0 &&
                   shift_errors[chain] == 0 && probe_errors[chain] == 0;
            $display("chain %2d  length %4d  latency %4d  %s  bits %4d  wrong %4d  probes %5d  wrong %5d  %s",
                     chain, CHAIN_LENGTH[chain], CHAIN_LATENCY[chain],
                     CHAIN_INVERTING[chain] ? "inverting    " : "non-inverting",
                     compared[chain], shift_errors[chain], probed[chain], probe_errors[chain],
                     good ? "PASS" : "FAIL");
            passed &= good;
        end
        $display("shift cycles %0d at %0d ns", SCAN_CYCLES, int'(PERIOD / 1ns));
        if (passed) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
            $error("scan shift flush failed");
        end
        $finish;
    end

endmodule
