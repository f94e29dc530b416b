// =============================================================================
// sre_reset_x_tb.sv : unknown control outputs after each reset
// =============================================================================

`timescale 1ns / 1ps

module sre_reset_x_tb;

    localparam bit [11:0] REG_ID       = 12'h000;
    localparam bit [31:0] ID_VALUE     = 32'h5352_4501;
    localparam bit [31:0] IDCODE_VALUE = 32'h1C5E_0001;

    // =========================================================================
    // Clocks
    // =========================================================================

    logic clk  = 1'b0;
    logic hclk = 1'b0;
    logic tck  = 1'b0;

    initial begin
        #(0.213ns);
        forever begin
            clk = 1'b1;
            #(0.556ns);
            clk = 1'b0;
            #(0.555ns);
        end
    end

    initial begin
        #(0.771ns);
        forever begin
            hclk = 1'b1;
            #(1.0ns);
            hclk = 1'b0;
            #(1.0ns);
        end
    end

    initial begin
        #(3.337ns);
        forever begin
            tck = 1'b1;
            #(10.0ns);
            tck = 1'b0;
            #(10.0ns);
        end
    end

    // =========================================================================
    // Design under test
    // =========================================================================

    // Every input is driven from time 0, and no register of the design is
    // given a value: the design starts unknown
    logic         rst_n       = 1'b0;
    logic         hresetn     = 1'b0;
    logic         trst_n      = 1'b0;
    logic         ev_valid    = 1'b0;
    logic         ev_ready;
    logic [127:0] ev_data     = '0;
    logic         ord_push    = 1'b0;
    logic [23:0]  ord_sid     = '0;
    logic         ord_pop     = 1'b0;
    logic [7:0]   ord_count   = '0;
    logic         upd_valid;
    logic         upd_ready   = 1'b0;
    logic [127:0] upd_data;
    logic         ha_tx_valid;
    logic         ha_tx_ready = 1'b0;
    logic [127:0] ha_tx_flit;
    logic         ha_tx_last;
    logic         ha_rx_valid = 1'b0;
    logic         ha_rx_ready;
    logic [127:0] ha_rx_flit  = '0;
    logic         ha_rx_last  = 1'b0;
    logic         hsel;
    logic [11:0]  haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [31:0]  hwdata;
    logic         hready;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic         tms;
    logic         tdi;
    logic         tdo;
    logic         scan_en     = 1'b0;
    logic         test_mode   = 1'b0;
    logic [15:0]  scan_in     = '0;
    logic [15:0]  scan_out;

    sre_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .hclk        (hclk),
        .hresetn     (hresetn),
        .tck         (tck),
        .trst_n      (trst_n),
        .ev_valid    (ev_valid),
        .ev_ready    (ev_ready),
        .ev_data     (ev_data),
        .ord_push    (ord_push),
        .ord_sid     (ord_sid),
        .ord_pop     (ord_pop),
        .ord_count   (ord_count),
        .upd_valid   (upd_valid),
        .upd_ready   (upd_ready),
        .upd_data    (upd_data),
        .ha_tx_valid (ha_tx_valid),
        .ha_tx_ready (ha_tx_ready),
        .ha_tx_flit  (ha_tx_flit),
        .ha_tx_last  (ha_tx_last),
        .ha_rx_valid (ha_rx_valid),
        .ha_rx_ready (ha_rx_ready),
        .ha_rx_flit  (ha_rx_flit),
        .ha_rx_last  (ha_rx_last),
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
        .tms         (tms),
        .tdi         (tdi),
        .tdo         (tdo),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    sre_ahb_master u_ahb (
        .hclk      (hclk),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hwdata    (hwdata),
        .hready    (hready),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .hrdata    (hrdata)
    );

    sre_tap_master u_tap (
        .tck    (tck),
        .trst_n (trst_n),
        .tms    (tms),
        .tdi    (tdi),
        .tdo    (tdo)
    );

    // =========================================================================
    // Control outputs
    // =========================================================================

    // A domain is checked from the point where its reset has been applied
    // for four of its clock cycles, and from then on to the end of the run
    bit core_checked   = 1'b0;
    bit fabric_checked = 1'b0;
    bit tap_checked    = 1'b0;
    int samples        = 0;
    int unknowns       = 0;
    int errors         = 0;
    string phase       = "power-up";

    task automatic report_unknown(input string domain, input string values);
        unknowns++;
        if (unknowns <= 20)
            $display("RESET X ERROR %0t ps, %s, %s domain: %s", $time, phase, domain, values);
    endtask

    // Outputs launched at the rising edge are sampled at the falling edge
    always @(negedge clk) begin
        if (core_checked) begin
            samples++;
            if ($isunknown({ev_ready, upd_valid, ha_tx_valid, ha_tx_last, ha_rx_ready}))
                report_unknown("core", $sformatf("ev_ready %b upd_valid %b ha_tx_valid %b ha_tx_last %b ha_rx_ready %b",
                                                 ev_ready, upd_valid, ha_tx_valid, ha_tx_last, ha_rx_ready));
        end
    end

    always @(negedge hclk) begin
        if (fabric_checked) begin
            samples++;
            if ($isunknown({hreadyout, hresp}))
                report_unknown("fabric", $sformatf("hreadyout %b hresp %b", hreadyout, hresp));
        end
    end

    // tdo is launched at the falling edge of tck
    always @(posedge tck) begin
        if (tap_checked) begin
            samples++;
            if ($isunknown(tdo))
                report_unknown("TAP", $sformatf("tdo %b", tdo));
        end
    end

    // =========================================================================
    // Accesses after each reset
    // =========================================================================

    task automatic check_id(input string label);
        bit [31:0] data;
        bit        error_reply;
        u_ahb.read(REG_ID, data, error_reply);
        if (error_reply || data !== ID_VALUE) begin
            errors++;
            $display("RESET X ERROR %s: ID reads %08h, ERROR %b", label, data, error_reply);
        end
    endtask

    task automatic check_idcode(input string label);
        bit [63:0] out;
        u_tap.go_reset();
        u_tap.shift_dr(32, 64'h0, out);
        if (out[31:0] !== IDCODE_VALUE) begin
            errors++;
            $display("RESET X ERROR %s: IDCODE reads %08h", label, out[31:0]);
        end
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    initial begin

        // Power-up with all three resets applied
        fork
            begin
                repeat (4) @(posedge clk);
                core_checked = 1'b1;
            end
            begin
                repeat (4) @(posedge hclk);
                fabric_checked = 1'b1;
            end
            begin
                repeat (4) @(posedge tck);
                tap_checked = 1'b1;
            end
        join
        #(17.3ns);
        trst_n = 1'b1;
        repeat (3) @(posedge hclk);
        #(0.37ns);
        hresetn = 1'b1;
        repeat (5) @(posedge clk);
        #(0.29ns);
        rst_n = 1'b1;

        // Past the init sweep and into the restart exchange
        repeat (600) @(posedge clk);
        u_tap.monitor = 1'b1;
        check_id("power-up");
        check_idcode("power-up");

        // Core reset alone
        phase = "rst_n alone";
        #(0.41ns);
        rst_n = 1'b0;
        repeat (20) @(posedge clk);
        #(0.63ns);
        rst_n = 1'b1;
        repeat (600) @(posedge clk);
        check_id("rst_n alone");

        // Fabric reset alone
        phase = "hresetn alone";
        #(0.83ns);
        hresetn = 1'b0;
        repeat (6) @(posedge hclk);
        #(1.17ns);
        hresetn = 1'b1;
        repeat (20) @(posedge hclk);
        check_id("hresetn alone");

        // TAP reset alone
        phase = "trst_n alone";
        #(7.9ns);
        trst_n = 1'b0;
        #(45ns);
        trst_n = 1'b1;
        repeat (4) @(posedge tck);
        check_idcode("trst_n alone");
        repeat (100) @(posedge clk);

        errors += u_ahb.errors + u_tap.errors;
        $display("reset-x: %0d output samples checked, %0d with an unknown control output, %0d other errors",
                 samples, unknowns, errors);
        if (unknowns == 0 && errors == 0 && core_checked && fabric_checked && tap_checked)
            $display("RESET X PASS");
        else
            $display("RESET X FAIL");
        $finish;
    end

    // Watchdog
    initial begin
        #(100us);
        $display("RESET X ERROR watchdog at %0t ps", $time);
        $display("RESET X FAIL");
        $finish;
    end

endmodule
