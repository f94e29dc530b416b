// =============================================================================
// sre_tb.sv : self-checking top-level testbench of sre_top
// =============================================================================

`timescale 1ns / 1ps

module sre_tb;

    import sre_tb_pkg::*;
    import sre_ref_pkg::*;
    import sre_peer_pkg::*;
    import sre_flow_pkg::*;

    // =========================================================================
    // Constants
    // =========================================================================

    localparam bit [11:0] REG_ID              = 12'h000;
    localparam bit [11:0] REG_CTRL            = 12'h004;
    localparam bit [11:0] REG_STATUS          = 12'h008;
    localparam bit [11:0] REG_AGE_PERIOD      = 12'h00C;
    localparam bit [11:0] REG_RETX_TIMEOUT    = 12'h010;
    localparam bit [11:0] REG_ACK_PERIOD      = 12'h014;
    localparam bit [11:0] REG_BIST_CTRL       = 12'h018;
    localparam bit [11:0] REG_BIST_STATUS     = 12'h01C;
    localparam bit [11:0] REG_EVENTS_IN       = 12'h020;
    localparam bit [11:0] REG_RECORDS_SENT    = 12'h024;
    localparam bit [11:0] REG_MESSAGES_SENT   = 12'h028;
    localparam bit [11:0] REG_REPLAYS         = 12'h02C;
    localparam bit [11:0] REG_CRC_ERRORS      = 12'h030;
    localparam bit [11:0] REG_SEQ_ERRORS      = 12'h034;
    localparam bit [11:0] REG_DUPLICATES      = 12'h038;
    localparam bit [11:0] REG_RECORDS_APPLIED = 12'h03C;
    localparam bit [11:0] REG_NAKS_SENT       = 12'h040;
    localparam bit [11:0] REG_TIMEOUTS        = 12'h044;
    localparam bit [11:0] REG_EVICTIONS       = 12'h048;
    localparam bit [11:0] REG_DISCARDS        = 12'h04C;
    localparam bit [11:0] REG_PARAMS          = 12'h050;

    localparam bit [31:0] ID_VALUE     = 32'h5352_4501;
    localparam bit [31:0] IDCODE_VALUE = 32'h1C5E_0001;

    localparam bit [3:0]  IR_BYPASS       = 4'b1111;
    localparam bit [3:0]  IR_IDCODE       = 4'b0001;
    localparam bit [3:0]  IR_MBIST_CTRL   = 4'b1000;
    localparam bit [3:0]  IR_MBIST_STATUS = 4'b1001;

    localparam int BIST_LIMIT = 5000;

    // =========================================================================
    // Clocks
    // =========================================================================

    real    period_ns = 1.111;
    longint clk_high_ps;
    longint clk_low_ps;
    logic   clk  = 1'b0;
    logic   hclk = 1'b0;
    logic   tck  = 1'b0;
    bit     tck_run = 1'b1;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.111;
        clk_high_ps = longint'(period_ns * 500.0);
        clk_low_ps  = longint'(period_ns * 1000.0) - clk_high_ps;
        #(0.213ns);
        forever begin
            clk = 1'b1;
            #(clk_high_ps * 1ps);
            clk = 1'b0;
            #(clk_low_ps * 1ps);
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

    // TCK stops low when tck_run is cleared
    initial begin
        #(3.337ns);
        forever begin
            if (tck_run) begin
                tck = 1'b1;
                #(10.0ns);
                tck = 1'b0;
                #(10.0ns);
            end else begin
                #(1.0ns);
            end
        end
    end

    // =========================================================================
    // Design under test
    // =========================================================================

    logic         rst_n   = 1'b0;
    logic         hresetn = 1'b0;
    logic         trst_n  = 1'b0;

    logic         ev_valid = 1'b0;
    logic         ev_ready;
    logic [127:0] ev_data = '0;
    logic         ord_push = 1'b0;
    logic [23:0]  ord_sid = '0;
    logic         ord_pop = 1'b0;
    logic [7:0]   ord_count = '0;
    logic         upd_valid;
    logic         upd_ready = 1'b0;
    logic [127:0] upd_data;

    logic         ha_tx_valid;
    logic         ha_tx_ready = 1'b0;
    logic [127:0] ha_tx_flit;
    logic         ha_tx_last;
    logic         ha_rx_valid = 1'b0;
    logic         ha_rx_ready;
    logic [127:0] ha_rx_flit = '0;
    logic         ha_rx_last = 1'b0;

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

    logic         scan_en   = 1'b0;
    logic         test_mode = 1'b0;
    logic [15:0]  scan_in   = '0;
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
    // Models
    // =========================================================================

    sre_ref_model  reference;
    sre_peer       peer;
    sre_flow_model flow;

    int    cycle          = 0;
    bit    bench_running  = 1'b0;
    int    bench_errors   = 0;
    int    watchdog_limit = 100000;
    int    ord_depth      = 0;
    string test_name      = "";
    bit    finished       = 1'b0;

    task automatic bench_error(input string text);
        bench_errors++;
        $display("BENCH ERROR cycle %0d: %s", cycle, text);
    endtask

    // =========================================================================
    // Core-domain process
    // =========================================================================

    // Outputs are sampled and inputs driven at the falling edge, half a cycle
    // away from every flop of the design, so no model can race the bench
    logic         s_rst_n;
    logic         s_ev_ready;
    logic         s_upd_valid;
    logic [127:0] s_upd_data;
    logic         s_ha_tx_valid;
    logic [127:0] s_ha_tx_flit;
    logic         s_ha_tx_last;
    logic         s_ha_rx_ready;

    // Next input values, computed at the rising edge
    logic         n_ev_valid    = 1'b0;
    logic [127:0] n_ev_data     = '0;
    logic         n_ord_push    = 1'b0;
    logic [23:0]  n_ord_sid     = '0;
    logic         n_ord_pop     = 1'b0;
    logic [7:0]   n_ord_count   = '0;
    logic         n_upd_ready   = 1'b0;
    logic         n_ha_tx_ready = 1'b0;
    logic         n_ha_rx_valid = 1'b0;
    logic [127:0] n_ha_rx_flit  = '0;
    logic         n_ha_rx_last  = 1'b0;

    always @(negedge clk) begin
        s_rst_n       = rst_n;
        s_ev_ready    = ev_ready;
        s_upd_valid   = upd_valid;
        s_upd_data    = upd_data;
        s_ha_tx_valid = ha_tx_valid;
        s_ha_tx_flit  = ha_tx_flit;
        s_ha_tx_last  = ha_tx_last;
        s_ha_rx_ready = ha_rx_ready;

        ev_valid    = n_ev_valid;
        ev_data     = n_ev_data;
        ord_push    = n_ord_push;
        ord_sid     = n_ord_sid;
        ord_pop     = n_ord_pop;
        ord_count   = n_ord_count;
        upd_ready   = n_upd_ready;
        ha_tx_ready = n_ha_tx_ready;
        ha_rx_valid = n_ha_rx_valid;
        ha_rx_flit  = n_ha_rx_flit;
        ha_rx_last  = n_ha_rx_last;
    end

    // Port trace for debugging: +trace_from=N +trace_to=M
    int trace_from = -1;
    int trace_to   = -1;

    bit engine_previous  = 1'b0;
    bit reset_previous   = 1'b1;
    int release_cycles   = 0;
    int reset_cycles     = 0;
    int down_cycles      = 0;
    int engine_restarts  = 0;
    bit unknown_reported = 1'b0;

    always @(posedge clk) begin
        bit          in_reset;
        flow_drive_t flow_drive;
        link_drive_t link_drive;
        cycle++;
        in_reset = (s_rst_n !== 1'b1 || rst_n !== 1'b1) && test_mode !== 1'b1;
        if (bench_running) begin

            // Engine restarts: a core reset, or a BIST run seen as ha_rx_ready low
            if (in_reset && !reset_previous) begin
                peer.engine_restart(cycle);
                flow.engine_restart(cycle);
                engine_restarts++;
            end else if (!in_reset && engine_previous && s_ha_rx_ready !== 1'b1 && !flow.engine_down) begin
                peer.engine_restart(cycle);
                flow.engine_restart(cycle);
                engine_restarts++;
            end
            if (!in_reset && !engine_previous && s_ha_rx_ready === 1'b1 && flow.engine_down)
                flow.engine_resume(cycle);

            // Ports closed while the logic behind them is in reset or BIST,
            // and no event taken during the init sweep of 256 cycles
            reset_cycles   = in_reset ? reset_cycles + 1 : 0;
            release_cycles = in_reset ? 0 : release_cycles + 1;
            if (!in_reset && release_cycles <= 256 && s_ev_ready === 1'b1)
                bench_error($sformatf("ev_ready high %0d cycles after the core reset, during the init sweep",
                                      release_cycles));
            down_cycles  = s_ha_rx_ready !== 1'b1 ? down_cycles + 1 : 0;
            if (reset_cycles > 3 && (s_ev_ready !== 1'b0 || s_upd_valid !== 1'b0 || s_ha_tx_valid !== 1'b0
                                     || s_ha_rx_ready !== 1'b0))
                bench_error($sformatf("port open in core reset: ev_ready %b upd_valid %b ha_tx_valid %b ha_rx_ready %b",
                                      s_ev_ready, s_upd_valid, s_ha_tx_valid, s_ha_rx_ready));
            if (!in_reset && down_cycles > 3 && (s_ev_ready !== 1'b0 || s_upd_valid !== 1'b0
                                                 || s_ha_tx_valid !== 1'b0))
                bench_error($sformatf("port open while ha_rx_ready is low: ev_ready %b upd_valid %b ha_tx_valid %b",
                                      s_ev_ready, s_upd_valid, s_ha_tx_valid));
            if (!in_reset && reset_cycles == 0 && cycle > 40 && !unknown_reported
                    && $isunknown({s_ev_ready, s_upd_valid, s_ha_tx_valid, s_ha_tx_last, s_ha_rx_ready})) begin
                unknown_reported = 1'b1;
                bench_error($sformatf("unknown control output after reset: ev_ready %b upd_valid %b ha_tx_valid %b ha_tx_last %b ha_rx_ready %b",
                                      s_ev_ready, s_upd_valid, s_ha_tx_valid, s_ha_tx_last, s_ha_rx_ready));
            end
            if (cycle >= trace_from && cycle <= trace_to)
                $display("trace %0d: ev %b/%b %06h ord push %b %06h pop %b count %0d upd %b/%b %032h tx %b/%b %b rx %b/%b %b live %0d",
                         cycle, ev_valid, s_ev_ready, ev_data[23:0], ord_push, ord_sid, ord_pop, ord_count,
                         s_upd_valid, upd_ready, s_upd_data, s_ha_tx_valid, ha_tx_ready, s_ha_tx_last,
                         ha_rx_valid, s_ha_rx_ready, ha_rx_last, flow.live.size());
            flow.step(cycle, in_reset, s_ev_ready === 1'b1, s_upd_valid === 1'b1, s_upd_data, flow_drive);
            peer.step(cycle, in_reset, s_ha_tx_valid === 1'b1, s_ha_tx_flit, s_ha_tx_last === 1'b1,
                      s_ha_rx_ready === 1'b1, link_drive);

            engine_previous = s_ha_rx_ready === 1'b1;
            reset_previous  = in_reset;

            n_ev_valid    = flow_drive.ev_valid;
            n_ev_data     = flow_drive.ev_data;
            n_ord_push    = flow_drive.ord_push;
            n_ord_sid     = flow_drive.ord_sid;
            n_ord_pop     = flow_drive.ord_pop;
            n_ord_count   = flow_drive.ord_count;
            n_upd_ready   = flow_drive.upd_ready;
            n_ha_tx_ready = link_drive.tx_ready;
            n_ha_rx_valid = link_drive.rx_valid;
            n_ha_rx_flit  = link_drive.rx_flit;
            n_ha_rx_last  = link_drive.rx_last;
        end
        if (cycle >= watchdog_limit && !finished) begin
            bench_error($sformatf("watchdog: run still going after %0d core cycles", cycle));
            finish_run();
        end
    end

    // =========================================================================
    // Run control
    // =========================================================================

    function automatic int total_errors();
        return bench_errors + flow.errors + peer.errors + u_ahb.errors + u_tap.errors;
    endfunction

    task automatic finish_run();
        int errors;
        finished = 1'b1;
        errors = total_errors();
        $display("bench: test %s, %0d core cycles, %0d events, %0d records sent, %0d records applied",
                 test_name, cycle, flow.events_accepted, peer.stat_new_records, flow.records_applied);
        $display("bench: link: %0d engine messages, %0d engine replays, %0d NAKs from the engine, %0d peer replays (%0d on timeout), %0d records lost at engine restarts",
                 peer.stat_new_messages, peer.stat_replay_starts, peer.stat_naks_sent, peer.stat_peer_replays,
                 peer.stat_peer_timeouts, peer.stat_lost_records);
        $display("bench: AHB accesses took %0d to %0d hclk cycles over %0d accesses",
                 u_ahb.access_cycles_min, u_ahb.access_cycles_max, u_ahb.accesses);
        if (errors == 0)
            $display("BENCH PASS");
        else begin
            $display("bench: %0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic wait_cycles(input int count);
        repeat (count)
            @(posedge clk);
    endtask

    // =========================================================================
    // Register access
    // =========================================================================

    task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
        u_ahb.write_ok(address, data);
    endtask

    task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
        u_ahb.read_ok(address, data);
    endtask

    task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected, input string name);
        u_ahb.read_expect(address, expected, 32'hFFFF_FFFF, name);
    endtask

    typedef struct packed {
        bit [31:0] events_in;
        bit [31:0] records_sent;
        bit [31:0] messages_sent;
        bit [31:0] replays;
        bit [31:0] crc_errors;
        bit [31:0] seq_errors;
        bit [31:0] duplicates;
        bit [31:0] records_applied;
        bit [31:0] naks_sent;
        bit [31:0] timeouts;
        bit [31:0] evictions;
        bit [31:0] discards;
    } counters_t;

    task automatic read_counters(output counters_t counters);
        reg_read(REG_EVENTS_IN,       counters.events_in);
        reg_read(REG_RECORDS_SENT,    counters.records_sent);
        reg_read(REG_MESSAGES_SENT,   counters.messages_sent);
        reg_read(REG_REPLAYS,         counters.replays);
        reg_read(REG_CRC_ERRORS,      counters.crc_errors);
        reg_read(REG_SEQ_ERRORS,      counters.seq_errors);
        reg_read(REG_DUPLICATES,      counters.duplicates);
        reg_read(REG_RECORDS_APPLIED, counters.records_applied);
        reg_read(REG_NAKS_SENT,       counters.naks_sent);
        reg_read(REG_TIMEOUTS,        counters.timeouts);
        reg_read(REG_EVICTIONS,       counters.evictions);
        reg_read(REG_DISCARDS,        counters.discards);
    endtask

    task automatic counter_expect(input string name, input bit [31:0] value, input int expected);
        if (value != 32'(expected))
            bench_error($sformatf("counter %s is %0d, expected %0d", name, value, expected));
    endtask

    // =========================================================================
    // TAP access
    // =========================================================================

    task automatic tap_read_idcode(input bit load_instruction, output bit [31:0] value);
        bit [3:0]  captured;
        bit [63:0] out;
        if (load_instruction)
            u_tap.shift_ir(IR_IDCODE, captured);
        u_tap.shift_dr(32, 64'h0, out);
        value = out[31:0];
    endtask

    task automatic tap_bist_request(input bit value);
        bit [3:0]  captured;
        bit [63:0] out;
        u_tap.shift_ir(IR_MBIST_CTRL, captured);
        u_tap.shift_dr(1, {63'h0, value}, out);
        if (out[0] !== 1'b0)
            bench_error("MBIST_CTRL captured 1");
    endtask

    // BYPASS, and any unused code, is one flop that captures 0
    task automatic tap_bypass_check(input bit [3:0] code);
        bit [3:0]  captured;
        bit [63:0] out;
        bit [7:0]  pattern;
        pattern = 8'($urandom);
        u_tap.shift_ir(code, captured);
        u_tap.shift_dr(8, {56'h0, pattern}, out);
        if (out[7:0] !== {pattern[6:0], 1'b0})
            bench_error($sformatf("instruction %b shifts %08b out for %08b in", code, out[7:0], pattern));
    endtask

    task automatic tap_bist_status(output bit [15:0] status);
        bit [3:0]  captured;
        bit [63:0] out;
        u_tap.shift_ir(IR_MBIST_STATUS, captured);
        u_tap.shift_dr(16, 64'h0, out);
        status = out[15:0];
    endtask

    // =========================================================================
    // Resets
    // =========================================================================

    task automatic random_delay_ps(input int limit_ps);
        #($urandom_range(1, limit_ps) * 1ps);
    endtask

    task automatic pulse_rst_n(input int low_cycles);
        random_delay_ps(1000);
        rst_n = 1'b0;
        wait_cycles(low_cycles);
        random_delay_ps(1000);
        rst_n = 1'b1;
    endtask

    // Wait for the init sweep, then for both sides of the restart exchange
    task automatic wait_engine_up(input string label);
        int waited;
        waited = 0;
        while (!(s_ha_rx_ready === 1'b1 && !flow.engine_down && !peer.restarting && peer.engine_answered)
               && waited < 4000) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= 4000)
            bench_error($sformatf("%s: link not up after %0d cycles (peer restarting %b, answered %b)",
                                  label, waited, peer.restarting, peer.engine_answered));
    endtask

    task automatic wait_ev_ready(input string label, input int limit);
        int waited;
        waited = 0;
        while (s_ev_ready !== 1'b1 && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            bench_error($sformatf("%s: ev_ready still low after %0d cycles", label, limit));
    endtask

    task automatic start_up();
        reference = new();
        peer      = new(reference);
        flow      = new(reference, peer);
        peer.verbose = $test$plusargs("verbose");
        peer.engine_restart(0);
        flow.engine_restart(0);
        bench_running = 1'b1;

        fork
            begin
                #(25ns);
                random_delay_ps(5000);
                trst_n = 1'b1;
            end
            begin
                repeat (8) @(posedge hclk);
                random_delay_ps(1500);
                hresetn = 1'b1;
            end
            begin
                wait_cycles(16);
                random_delay_ps(1000);
                rst_n = 1'b1;
            end
        join

        wait_ev_ready("start-up", 2000);
        wait_engine_up("start-up");
        u_tap.monitor = 1'b1;
        u_tap.go_reset();
        read_params();
    endtask

    // The window depth is a build parameter, so every window case is sized from PARAMS
    task automatic read_params();
        bit [31:0] params;
        reg_read(REG_PARAMS, params);
        ord_depth = int'(params[7:0]);
        if (params[31:8] != 24'h0 || ord_depth < 32 || ord_depth > 96) begin
            bench_error($sformatf("PARAMS reads %08h, ORD_DEPTH outside 32 to 96", params));
            ord_depth = 64;
        end
        flow.window_depth = ord_depth;
        flow.live_limit   = ord_depth * 3 / 4;
        $display("bench: ORD_DEPTH %0d from PARAMS", ord_depth);
    endtask

    // =========================================================================
    // Drain and final compare
    // =========================================================================

    task automatic drain_check(input string label, input int limit);
        int        waited;
        int        owed;
        bit [23:0] first_sid;

        flow.event_mode  = EVENTS_IDLE;
        flow.push_enable = 1'b0;
        flow.pop_enable  = 1'b1;
        flow.pop_percent = 50;
        flow.ready_hold  = 1'b0;
        flow.ready_low_cycles = 0;
        flow.ready_percent = 100;
        peer.send_enable = 1'b0;
        peer.tx_block    = 1'b0;
        peer.hold_ack    = 1'b0;
        peer.tx_ready_percent = 100;

        waited = 0;
        owed   = 1;
        forever begin
            if (waited % 16 == 0)
                owed = reference.owed_count(first_sid);
            if (owed == 0 && peer.mandatory_count() == 0 && peer.window.size() == 0 && !flow.ev_valid
                    && flow.directed_events.size() == 0 && flow.live.size() == 0)
                break;
            if (waited >= limit) begin
                owed = reference.owed_count(first_sid);
                bench_error($sformatf("%s: not drained after %0d cycles: %0d sessions owed (first %06h), %0d peer records owed, %0d peer messages outstanding, %0d live events",
                                      label, limit, owed, first_sid, peer.mandatory_count(),
                                      peer.window.size(), flow.live.size()));
                if (owed > 0)
                    $display("        pending for %06h:%s", first_sid, reference.pending_text(first_sid));
                break;
            end
            @(posedge clk);
            waited++;
        end
        wait_cycles(300);
        if (reference.compare(peer.peer_table, 8) != 0)
            bench_error($sformatf("%s: peer table differs from the reference", label));
        $display("bench: %s drained in %0d cycles, %0d sessions present at the peer", label, waited,
                 peer.peer_table.present_count());
    endtask

    // Standard traffic in both directions on separate session ranges
    task automatic traffic_on(input int event_percent);
        flow.event_mode     = EVENTS_RANDOM;
        flow.offer_percent  = event_percent;
        flow.event_sid_base = 24'h00_0000;
        flow.event_sid_span = 8192;
        flow.event_sid_stride = 1;
        flow.percent_none   = 0;
        flow.push_enable    = 1'b1;
        flow.push_percent   = 20;
        flow.pop_percent    = 25;
        flow.push_sid_base  = 24'h40_0000;
        flow.push_sid_span  = 4096;
        peer.send_enable    = 1'b1;
        peer.sid_base       = 24'h80_0000;
        peer.sid_span       = 4096;
    endtask

    // =========================================================================
    // Test: workload
    // =========================================================================

    task automatic test_workload();
        real ingress_rate;
        real same_rate;
        real apply_rate;
        real sync_rate;
        int  latency;
        int  waited;
        int  total;
        int  counted;
        int  messages;

        watchdog_limit = 60000;
        start_up();

        // Both directions, events to many sessions
        traffic_on(100);
        flow.event_sid_span = 16384;
        peer.size_min = 1;
        peer.size_max = 8;
        wait_cycles(400);
        flow.rate_start();
        wait_cycles(6000);
        flow.rate_stop();
        ingress_rate = flow.ingress_rate();

        // Events to one session
        flow.event_mode = EVENTS_SINGLE;
        flow.single_sid = 24'h00_3A5C;
        wait_cycles(300);
        flow.rate_start();
        wait_cycles(3000);
        flow.rate_stop();
        same_rate = flow.ingress_rate();
        latency   = flow.latency_max;

        // Apply rate with full messages at the link's rate
        flow.event_mode    = EVENTS_RANDOM;
        flow.offer_percent = 30;
        peer.size_min      = 8;
        peer.size_max      = 8;
        wait_cycles(200);
        flow.apply_window = 1'b1;
        wait_cycles(3000);
        flow.apply_window = 1'b0;
        apply_rate = flow.apply_rate();
        $display("bench: apply window %0d records in %0d counted cycles, %0d peer replays, %0d NAKs from the engine",
                 flow.apply_records, flow.apply_cycles, peer.stat_peer_replays, peer.stat_naks_sent);

        // Sync rate: a backlog of aged entries built behind a stalled link
        drain_check("workload traffic", 6000);
        reg_write(REG_AGE_PERIOD, 32'd16);
        peer.tx_block = 1'b1;
        for (int set = 0; set < 256; set++)
            for (int tag = 0; tag < 2; tag++)
                flow.directed_events.push_back(make_record(OP_CREATE, MASK_ALL,
                    {$urandom, $urandom, $urandom}, {16'h6000 + 16'(tag), 8'(set)}));
        waited = 0;
        while ((flow.directed_events.size() > 0 || flow.ev_valid) && waited < 4000) begin
            @(posedge clk);
            waited++;
        end
        wait_cycles(300);
        peer.sync_window = 1'b1;
        peer.tx_block    = 1'b0;
        waited = 0;
        total  = 0;
        while (total < 512 && waited < 4000) begin
            @(posedge clk);
            waited++;
            total = 0;
            foreach (peer.sync_records[i])
                total += peer.sync_records[i];
        end
        peer.sync_window = 1'b0;
        counted  = 0;
        messages = 0;
        foreach (peer.sync_records[i])
            if (counted + peer.sync_records[i] <= 512 - 16) begin
                counted += peer.sync_records[i];
                messages++;
            end
        sync_rate = messages == 0 ? 0.0
                  : real'(counted) / real'(peer.sync_last[messages-1] - peer.sync_first[0] + 1);
        for (int i = 0; i < messages && i < 12; i++)
            $display("bench: sync message %0d: %0d records, flits in cycles %0d to %0d", i,
                     peer.sync_records[i], peer.sync_first[i], peer.sync_last[i]);
        reg_write(REG_AGE_PERIOD, 32'h100);

        $display("FIGURE ingress_events_per_cycle %0.4f", ingress_rate);
        $display("FIGURE sync_records_per_cycle %0.4f", sync_rate);
        $display("FIGURE applied_records_per_cycle %0.4f", apply_rate);
        $display("FIGURE same_session_events_per_cycle %0.4f", same_rate);
        $display("FIGURE last_flit_to_update_cycles %0d", latency);
        $display("bench: latency over %0d messages, mean %0.2f cycles", flow.latency_count,
                 flow.latency_count == 0 ? 0.0 : real'(flow.latency_sum) / real'(flow.latency_count));
        if (ingress_rate < 0.5)
            $display("bench: ingress_events_per_cycle below its bound of 0.5");
        if (sync_rate < 0.8)
            $display("bench: sync_records_per_cycle below its bound of 0.8");
        if (apply_rate < 1.0)
            $display("bench: applied_records_per_cycle below its bound of 1.0");
        if (same_rate < 0.5)
            $display("bench: same_session_events_per_cycle below its bound of 0.5");
        if (latency > 6 || flow.latency_count == 0)
            $display("bench: last_flit_to_update_cycles above its bound of 6 or not measured");

        drain_check("workload", 4000);
        $display("FIGURE cycles %0d", cycle);
    endtask

    // =========================================================================
    // Test: coalesce
    // =========================================================================

    function automatic record_t event_of(bit [1:0] op, bit [23:0] sid);
        return make_record(op, 6'($urandom_range(1, 63)), {$urandom, $urandom, $urandom}, sid);
    endfunction

    task automatic wait_received(input bit [23:0] sid, input int count, input int limit, input string label);
        int waited;
        waited = 0;
        while ((!peer.received.exists(sid) || peer.received[sid].size() < count) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            bench_error($sformatf("%s: session %06h not sent within %0d cycles", label, sid, limit));
    endtask

    task automatic wait_events_taken(input int limit);
        int waited;
        waited = 0;
        while ((flow.directed_events.size() > 0 || (flow.ev_valid && flow.ev_directed)) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            bench_error($sformatf("events not accepted within %0d cycles", limit));
    endtask

    function automatic int received_count(bit [23:0] sid);
        return peer.received.exists(sid) ? peer.received[sid].size() : 0;
    endfunction

    // Every cell of the merge table, each on a session of its own set
    task automatic merge_cells();
        localparam int CELLS = 18;
        string     names[CELLS];
        string     ops[CELLS];
        bit        clean[CELLS];
        bit [1:0]  outcome[CELLS];
        bit [23:0] sid;
        record_t   cell_events[$];
        int        cell_first[CELLS];
        int        cell_count[CELLS];
        record_t   run[$];
        int        marks[CELLS];
        record_t   expected;
        bit        owed;
        int        got;

        names = '{"miss+create", "miss+update", "miss+delete", "clean+create", "clean+update",
                  "clean+delete", "create+create", "create+update", "create+delete",
                  "reissued create+delete", "reissued create+update", "update+create",
                  "update+update", "update+delete", "delete+create", "delete+update",
                  "delete+delete", "delete+create+delete"};
        ops     = '{"C", "U", "D", "C", "U", "D", "CC", "CU", "CD", "CD", "CU", "UC", "UU", "UD",
                    "DC", "DU", "DD", "DCD"};
        clean   = '{0, 0, 0, 1, 1, 1, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1};
        outcome = '{OP_CREATE, OP_UPDATE, OP_DELETE, OP_CREATE, OP_UPDATE, OP_DELETE, OP_CREATE,
                    OP_CREATE, OP_NONE, OP_DELETE, OP_CREATE, OP_CREATE, OP_UPDATE, OP_DELETE,
                    OP_CREATE, OP_UPDATE, OP_DELETE, OP_DELETE};

        // Clean entries: created and sent first
        for (int i = 0; i < CELLS; i++)
            if (clean[i])
                flow.directed_events.push_back(event_of(OP_CREATE, {16'h1000 + 16'(i), 8'(16 + 8 * i)}));
        wait_events_taken(500);
        for (int i = 0; i < CELLS; i++)
            if (clean[i])
                wait_received({16'h1000 + 16'(i), 8'(16 + 8 * i)}, 1, 2000, names[i]);

        // The events of each cell, back to back
        for (int i = 0; i < CELLS; i++) begin
            sid = {16'h1000 + 16'(i), 8'(16 + 8 * i)};
            marks[i] = received_count(sid);
            cell_first[i] = cell_events.size();
            cell_count[i] = ops[i].len();
            for (int k = 0; k < ops[i].len(); k++) begin
                case (ops[i][k])
                    "C": cell_events.push_back(event_of(OP_CREATE, sid));
                    "U": cell_events.push_back(event_of(OP_UPDATE, sid));
                    default: cell_events.push_back(event_of(OP_DELETE, sid));
                endcase
                flow.directed_events.push_back(cell_events[cell_events.size() - 1]);
            end
        end
        wait_events_taken(500);
        wait_cycles(1000);

        for (int i = 0; i < CELLS; i++) begin
            sid  = {16'h1000 + 16'(i), 8'(16 + 8 * i)};
            run.delete();
            for (int k = 0; k < cell_count[i]; k++)
                run.push_back(cell_events[cell_first[i] + k]);
            owed = merged_record(run, clean[i] ? ENTRY_CLEAN : ENTRY_INVALID, expected);
            if ((owed ? record_op(expected) : OP_NONE) != outcome[i])
                bench_error($sformatf("reference model gives the wrong outcome for %s", names[i]));
            got = received_count(sid) - marks[i];
            if (!owed && got != 0)
                bench_error($sformatf("merge %s: %0d records sent, none expected: %s", names[i], got,
                                      record_text(peer.received[sid][marks[i]])));
            if (owed && got != 1)
                bench_error($sformatf("merge %s: %0d records sent, one expected: %s", names[i], got,
                                      record_text(expected)));
            if (owed && got >= 1 && !record_matches(peer.received[sid][marks[i]], expected))
                bench_error($sformatf("merge %s: sent %s, expected %s", names[i],
                                      record_text(peer.received[sid][marks[i]]), record_text(expected)));
        end
    endtask

    // Five dirty sessions in one set, then a fifth session in a set of clean entries
    task automatic victims();
        bit [23:0] dirty_sids[5];
        bit [23:0] clean_sids[5];
        bit [31:0] evictions_before;
        bit [31:0] evictions_after;
        int        marks[5];

        for (int k = 0; k < 5; k++) begin
            dirty_sids[k] = {16'h2000 + 16'(k), 8'hE0};
            clean_sids[k] = {16'h2100 + 16'(k), 8'hE8};
        end

        // Dirty eviction: no entry ages while the period is long
        reg_write(REG_AGE_PERIOD, 32'hFFFF);
        wait_cycles(100);
        reg_read(REG_EVICTIONS, evictions_before);
        for (int k = 0; k < 4; k++)
            flow.directed_events.push_back(event_of(OP_CREATE, dirty_sids[k]));
        wait_events_taken(200);
        wait_cycles(40);
        flow.directed_events.push_back(event_of(OP_CREATE, dirty_sids[4]));
        wait_events_taken(200);
        wait_cycles(300);
        reg_read(REG_EVICTIONS, evictions_after);
        if (evictions_after != evictions_before + 1)
            bench_error($sformatf("EVICTIONS went from %0d to %0d on one dirty eviction",
                                  evictions_before, evictions_after));
        if (received_count(dirty_sids[0]) != 1)
            bench_error($sformatf("oldest dirty way %06h sent %0d times on eviction, expected once",
                                  dirty_sids[0], received_count(dirty_sids[0])));
        for (int k = 1; k < 5; k++)
            if (received_count(dirty_sids[k]) != 0)
                bench_error($sformatf("session %06h sent before it aged", dirty_sids[k]));

        // Clean victim: no record and no eviction count
        reg_write(REG_AGE_PERIOD, 32'd64);
        for (int k = 0; k < 4; k++)
            flow.directed_events.push_back(event_of(OP_CREATE, clean_sids[k]));
        wait_events_taken(200);
        for (int k = 0; k < 4; k++)
            wait_received(clean_sids[k], 1, 2000, "clean victim set-up");
        for (int k = 1; k < 5; k++)
            wait_received(dirty_sids[k], 1, 2000, "aged after eviction");
        wait_cycles(100);
        reg_read(REG_EVICTIONS, evictions_before);
        for (int k = 0; k < 4; k++)
            marks[k] = received_count(clean_sids[k]);
        flow.directed_events.push_back(event_of(OP_CREATE, clean_sids[4]));
        wait_events_taken(200);
        wait_cycles(60);
        for (int k = 0; k < 4; k++)
            if (received_count(clean_sids[k]) != marks[k])
                bench_error($sformatf("clean session %06h sent again when its way was taken", clean_sids[k]));
        reg_read(REG_EVICTIONS, evictions_after);
        if (evictions_after != evictions_before)
            bench_error($sformatf("EVICTIONS counted a clean victim (%0d to %0d)", evictions_before,
                                  evictions_after));
        for (int k = 0; k < 4; k++)
            flow.directed_events.push_back(event_of(OP_UPDATE, clean_sids[k]));
        wait_events_taken(200);
    endtask

    // An entry is sent between one and two age periods after it turned
    // dirty, plus the drain's scan of 256 sets
    task automatic age_bounds();
        localparam int PERIOD = 200;
        localparam int COUNT  = 8;
        bit [23:0] sids[COUNT];
        int        accepted[COUNT];
        int        elapsed;

        reg_write(REG_AGE_PERIOD, PERIOD);
        wait_cycles(2 * PERIOD);
        for (int k = 0; k < COUNT; k++) begin
            sids[k] = {16'h4300 + 16'(k), 8'h20 + 8'(17 * k)};
            flow.directed_events.push_back(event_of(OP_CREATE, sids[k]));
            wait_events_taken(100);
            accepted[k] = cycle;
            wait_cycles(PERIOD / COUNT + 3);
        end
        for (int k = 0; k < COUNT; k++) begin
            wait_received(sids[k], 1, 2 * PERIOD + 256 + 200, "age bounds");
            if (received_count(sids[k]) > 0) begin
                elapsed = peer.received_cycle[sids[k]][0] - accepted[k];
                if (elapsed < PERIOD || elapsed > 2 * PERIOD + 256 + 64)
                    bench_error($sformatf("session %06h sent %0d cycles after its create, age period %0d",
                                          sids[k], elapsed, PERIOD));
            end
        end
    endtask

    // A session updated in every slot, and an aged delete sharing its set
    task automatic hot_session();
        localparam int PERIOD = 64;
        bit [23:0] hot_sid;
        bit [23:0] other_sid;
        int        bound;
        int        start;
        int        delete_cycle;
        int        stop;
        int        previous;
        int        index;
        bit        delete_seen;

        bound     = 2 * PERIOD + 256 + 100;
        hot_sid   = {16'h3000, 8'h77};
        other_sid = {16'h3001, 8'h77};
        reg_write(REG_AGE_PERIOD, PERIOD);

        flow.directed_events.push_back(event_of(OP_CREATE, other_sid));
        wait_events_taken(200);
        wait_received(other_sid, 1, 2000, "hot set-up");

        flow.single_sid    = hot_sid;
        flow.offer_percent = 100;
        flow.event_mode    = EVENTS_SINGLE;
        start = cycle;
        wait_cycles(20);
        flow.directed_events.push_back(event_of(OP_DELETE, other_sid));
        wait_events_taken(100);
        delete_cycle = cycle;
        wait_cycles(2500);
        stop = cycle;
        flow.event_mode = EVENTS_IDLE;

        // The other session's delete, sent while the hot stream ran
        delete_seen = 1'b0;
        for (int k = 0; k < received_count(other_sid); k++)
            if (record_op(peer.received[other_sid][k]) == OP_DELETE) begin
                delete_seen = 1'b1;
                if (peer.received_cycle[other_sid][k] > delete_cycle + bound)
                    bench_error($sformatf("delete of %06h in the hot set sent %0d cycles after it, bound %0d",
                                          other_sid, peer.received_cycle[other_sid][k] - delete_cycle, bound));
            end
        if (!delete_seen)
            bench_error($sformatf("delete of %06h in the hot set never sent while the stream ran", other_sid));

        // The hot session itself, sent within the age bound throughout
        previous = start;
        index    = 0;
        while (index < received_count(hot_sid) && peer.received_cycle[hot_sid][index] <= stop) begin
            if (peer.received_cycle[hot_sid][index] - previous > bound)
                bench_error($sformatf("hot session %06h unsent for %0d cycles, bound %0d", hot_sid,
                                      peer.received_cycle[hot_sid][index] - previous, bound));
            previous = peer.received_cycle[hot_sid][index];
            index++;
        end
        if (stop - previous > bound)
            bench_error($sformatf("hot session %06h unsent for the last %0d cycles of its stream", hot_sid,
                                  stop - previous));
        $display("bench: hot session sent %0d times in %0d cycles", index, stop - start);
    endtask

    // Two sessions of one set age together. The delete of the second cancels
    // its create and hands off the aged create of the first, and the delete of
    // the first follows in the next cycle or after a delay swept over the event
    // slots around that write. The peer must end with neither session.
    task automatic handoff_race();
        localparam int PERIOD = 16;
        localparam int TRIALS = 64;
        bit [23:0] first_sids[TRIALS];
        bit [23:0] second_sids[TRIALS];
        int        delete_cycles[TRIALS];
        int        handoffs;
        bit [23:0] filler_sid;

        filler_sid = 24'h44_0009;

        reg_write(REG_AGE_PERIOD, PERIOD);
        for (int delay = 0; delay < TRIALS; delay++) begin
            first_sids[delay]  = {16'h4100, 8'hA0 + 8'(delay)};
            second_sids[delay] = {16'h4200, 8'hA0 + 8'(delay)};
            flow.directed_events.push_back(event_of(OP_CREATE, first_sids[delay]));
            flow.directed_events.push_back(event_of(OP_CREATE, second_sids[delay]));
            wait_events_taken(100);
            wait_cycles(2 * PERIOD + 2);
            // Events to another set first, so that the FIFO has a backlog and
            // the deletes take consecutive pipeline slots
            for (int k = 0; k < 6; k++)
                flow.directed_events.push_back(event_of(delay == 0 && k == 0 ? OP_CREATE : OP_UPDATE, filler_sid));
            flow.directed_events.push_back(event_of(OP_DELETE, second_sids[delay]));
            if (delay == 0)
                flow.directed_events.push_back(event_of(OP_DELETE, first_sids[delay]));
            wait_events_taken(100);
            delete_cycles[delay] = cycle;
            if (delay > 0) begin
                wait_cycles(delay - 1);
                flow.directed_events.push_back(event_of(OP_DELETE, first_sids[delay]));
                wait_events_taken(100);
            end
            wait_cycles(20);
        end
        wait_cycles(8 * PERIOD + 300);

        handoffs = 0;
        for (int delay = 0; delay < TRIALS; delay++) begin
            if (received_count(first_sids[delay]) > 0
                    && peer.received_cycle[first_sids[delay]][0] >= delete_cycles[delay] - 4)
                handoffs++;
            if (peer.peer_table.present(first_sids[delay]) || peer.peer_table.present(second_sids[delay]))
                bench_error($sformatf("delete %0d cycles behind a hand-off: peer holds %06h %b, %06h %b", delay,
                                      first_sids[delay], peer.peer_table.present(first_sids[delay]),
                                      second_sids[delay], peer.peer_table.present(second_sids[delay])));
        end
        $display("bench: %0d of %0d hand-off trials sent the first create with the second delete", handoffs, TRIALS);
        if (handoffs == 0)
            bench_error("no hand-off trial met the delete of the handed-off session");
    endtask

    task automatic test_coalesce();
        watchdog_limit = 40000;
        start_up();
        peer.send_enable = 1'b1;
        peer.sid_base    = 24'h80_0000;
        reg_write(REG_AGE_PERIOD, 32'd64);

        merge_cells();
        victims();
        age_bounds();
        hot_session();
        handoff_race();

        // Random events on few sets, so that merges, hand-offs and evictions meet
        reg_write(REG_AGE_PERIOD, 32'd32);
        flow.event_mode       = EVENTS_RANDOM;
        flow.offer_percent    = 100;
        flow.event_sid_base   = 24'h05_0003;
        flow.event_sid_span   = 24;
        flow.event_sid_stride = 64;
        flow.percent_delete   = 20;
        flow.percent_none     = 3;
        wait_cycles(4000);
        drain_check("coalesce", 6000);
    endtask

    // =========================================================================
    // Test: link_errors
    // =========================================================================

    task automatic wait_engine_window_empty(input string label, input int limit);
        int waited;
        waited = 0;
        while (waited < limit && !(peer.engine_acked_known && peer.engine_new_known
                                   && peer.engine_acked_next == peer.engine_new_seq)) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            bench_error($sformatf("%s: engine messages still unacknowledged after %0d cycles", label, limit));
    endtask

    task automatic test_link_errors();
        fault_t    faults[$];
        counters_t counters;
        int        naks_before;
        int        replays_before;
        int        faults_before;
        int        gaps_before;
        int        waited;
        bit [15:0] missing;

        watchdog_limit = 80000;
        start_up();
        reg_write(REG_RETX_TIMEOUT, 32'd300);
        reg_write(REG_AGE_PERIOD, 32'd32);
        traffic_on(60);
        flow.push_enable = 1'b0;
        wait_cycles(500);

        // Each fault in each direction, with the NAK path on
        faults = '{FAULT_RECORD, FAULT_CRC, FAULT_HEADER_SEQ, FAULT_HEADER_ACK, FAULT_MARKER,
                   FAULT_DROP_FLIT, FAULT_DROP_LAST, FAULT_DROP_MESSAGE, FAULT_DUPLICATE};
        foreach (faults[i]) begin
            peer.from_engine_fault.push_back(faults[i]);
            wait_cycles(200);
            naks_before = peer.stat_naks_sent;
            peer.to_engine_fault.push_back(faults[i]);
            peer.to_engine_target.push_back(TARGET_DATA);
            wait_cycles(250);
            if (faults[i] inside {FAULT_RECORD, FAULT_CRC, FAULT_MARKER} && peer.stat_naks_sent == naks_before)
                bench_error($sformatf("no NAK from the engine after a %s", fault_text(faults[i])));
        end

        // Acknowledgement-only messages hit as well
        foreach (faults[i])
            if (faults[i] inside {FAULT_CRC, FAULT_HEADER_ACK, FAULT_DROP_MESSAGE, FAULT_DUPLICATE}) begin
                peer.to_engine_fault.push_back(faults[i]);
                peer.to_engine_target.push_back(TARGET_ACK);
                wait_cycles(200);
            end

        // One NAK for each expected sequence, however many messages follow
        // the gap. The peer neither frees nor replays until ACK_PERIOD.
        peer.ignore_acks = 1'b1;
        peer.size_min    = 1;
        peer.size_max    = 2;
        faults_before = peer.faults_to_engine;
        peer.to_engine_fault.push_back(FAULT_DROP_MESSAGE);
        peer.to_engine_target.push_back(TARGET_DATA);
        while (peer.faults_to_engine == faults_before)
            @(posedge clk);
        naks_before = peer.stat_naks_sent;
        gaps_before = peer.message_count;
        wait_cycles(150);
        if (peer.stat_naks_sent - naks_before != 1)
            bench_error($sformatf("%0d NAKs from the engine for one gap followed by %0d messages, expected 1",
                                  peer.stat_naks_sent - naks_before, peer.message_count - gaps_before));
        peer.ignore_acks = 1'b0;
        peer.size_max    = 8;
        wait_cycles(600);

        // A corrupt header whose acknowledgement covers every engine message
        // must free nothing: the peer misses a message and stays silent, and
        // the engine must replay it
        peer.nak_enable = 1'b0;
        faults_before = peer.faults_from_engine;
        peer.from_engine_fault.push_back(FAULT_DROP_MESSAGE);
        while (peer.faults_from_engine == faults_before)
            @(posedge clk);
        missing = peer.rx_expected;
        faults_before = peer.faults_to_engine;
        peer.to_engine_fault.push_back(FAULT_ACK_AHEAD);
        peer.to_engine_target.push_back(TARGET_ANY);
        while (peer.faults_to_engine == faults_before)
            @(posedge clk);
        waited = 0;
        while (seq_diff(peer.rx_expected, missing) <= 0 && waited < 1500) begin
            @(posedge clk);
            waited++;
        end
        if (seq_diff(peer.rx_expected, missing) <= 0)
            bench_error($sformatf("engine message %04h never replayed after a corrupt header acknowledged it", missing));
        peer.nak_enable = 1'b1;

        // Timeout replay with no NAK at all
        flow.event_mode = EVENTS_IDLE;
        peer.send_enable = 1'b0;
        wait_cycles(400);
        flow.directed_events.push_back(event_of(OP_CREATE, 24'h11_2233));
        peer.nak_enable = 1'b0;
        peer.from_engine_fault.push_back(FAULT_DROP_MESSAGE);
        replays_before = peer.stat_replay_starts;
        $display("bench: timeout check from cycle %0d, %0d new engine messages so far", cycle, peer.stat_new_messages);
        wait_cycles(1000);
        peer.nak_enable = 1'b1;
        if (peer.stat_replay_starts == replays_before)
            bench_error("no timeout replay of a lost message");
        drain_check("link faults", 6000);

        // Window full of full messages with acknowledgements held
        reg_write(REG_AGE_PERIOD, 32'd16);
        reg_write(REG_RETX_TIMEOUT, 32'd1024);
        peer.hold_ack    = 1'b1;
        peer.held_ack    = peer.rx_expected - 16'h1;
        peer.send_enable = 1'b0;
        peer.max_outstanding = 0;
        flow.event_mode     = EVENTS_RANDOM;
        flow.offer_percent  = 100;
        flow.event_sid_span = 16384;
        begin
            int waited;
            waited = 0;
            while (peer.max_outstanding < 64 && waited < 8000) begin
                @(posedge clk);
                waited++;
            end
            if (peer.max_outstanding < 64)
                bench_error($sformatf("window never filled with acknowledgements held (%0d outstanding)",
                                      peer.max_outstanding));
        end
        wait_cycles(600);

        // The only acknowledgement, in a message that arrives corrupted
        flow.event_mode = EVENTS_IDLE;
        peer.to_engine_fault.push_back(FAULT_CRC);
        peer.to_engine_target.push_back(TARGET_ACK);
        peer.hold_ack = 1'b0;
        wait_engine_window_empty("full window", 5000);
        drain_check("link_errors", 6000);

        // Counters against the link as the bench saw it
        wait_cycles(200);
        read_counters(counters);
        counter_expect("CRC_ERRORS",      counters.crc_errors,      peer.mirror_crc_errors);
        counter_expect("SEQ_ERRORS",      counters.seq_errors,      peer.mirror_seq_errors);
        counter_expect("DUPLICATES",      counters.duplicates,      peer.mirror_duplicates);
        counter_expect("NAKS_SENT",       counters.naks_sent,       peer.stat_naks_sent);
        counter_expect("MESSAGES_SENT",   counters.messages_sent,   peer.stat_new_messages);
        counter_expect("RECORDS_SENT",    counters.records_sent,    peer.stat_new_records);
        counter_expect("RECORDS_APPLIED", counters.records_applied, flow.records_applied);
        counter_expect("EVENTS_IN",       counters.events_in,       flow.events_accepted);
        counter_expect("DISCARDS",        counters.discards,        0);
        if (counters.replays < 32'(peer.stat_replay_starts) || counters.timeouts == 0
                || counters.timeouts > counters.replays)
            bench_error($sformatf("REPLAYS %0d and TIMEOUTS %0d against %0d replays seen", counters.replays,
                                  counters.timeouts, peer.stat_replay_starts));
        $display("bench: %0d faults to the engine, %0d from it, %0d corrupt, %0d sequence gaps, %0d duplicates, %0d replays",
                 peer.faults_to_engine, peer.faults_from_engine, peer.mirror_crc_errors,
                 peer.mirror_seq_errors, peer.mirror_duplicates, peer.stat_replay_starts);
    endtask

    // =========================================================================
    // Test: restart
    // =========================================================================

    // A header that acknowledges the engine's message 0 from before a core
    // reset arrives while the restarted engine has nothing outstanding
    task automatic restart_stale_ack();
        bit [23:0] old_sid;
        bit [23:0] new_sid;
        header_t   stale;
        int        replays_before;

        old_sid = 24'h21_0001;
        new_sid = 24'h21_0002;
        reg_write(REG_AGE_PERIOD, 32'd16);
        flow.directed_events.push_back(event_of(OP_CREATE, old_sid));
        wait_received(old_sid, 1, 2000, "stale acknowledgement set-up");
        if (!peer.engine_last_data_valid || peer.engine_last_data_seq != 16'h0)
            bench_error($sformatf("stale acknowledgement set-up: engine message %04h, expected 0000",
                                  peer.engine_last_data_seq));

        fork
            pulse_rst_n(16);
            begin
                wait_cycles(4);
                stale      = '0;
                stale.ackv = 1'b1;
                stale.ack  = 16'h0;
                stale.seq  = peer.next_seq;
                peer.directed_headers.push_back(stale);
                stale.nak     = 1'b1;
                stale.nak_seq = 16'h1;
                peer.directed_headers.push_back(stale);
            end
        join
        wait_ev_ready("stale acknowledgement", 2000);
        wait_engine_up("stale acknowledgement");
        if (peer.directed_headers.size() != 0)
            bench_error("stale headers not sent");

        // The new message 0 is lost and only the timeout can replay it
        reg_write(REG_AGE_PERIOD, 32'd16);
        peer.nak_enable = 1'b0;
        peer.from_engine_fault.push_back(FAULT_DROP_MESSAGE);
        replays_before = peer.stat_replay_starts;
        flow.directed_events.push_back(event_of(OP_CREATE, new_sid));
        wait_received(new_sid, 1, 3000, "new message 0 after a stale acknowledgement");
        peer.nak_enable = 1'b1;
        if (peer.stat_replay_starts == replays_before)
            bench_error("lost message 0 after a stale acknowledgement reached the peer without a replay");
        if (!peer.engine_last_data_valid || peer.engine_last_data_seq != 16'h0)
            bench_error($sformatf("first message after the restart is %04h, expected 0000", peer.engine_last_data_seq));
        wait_engine_window_empty("stale acknowledgement", 2000);
    endtask

    // The peer answers both copies of the engine's restart with a replay of
    // its message 0; only the first answer may be taken
    task automatic restart_answer_twice();
        bit [23:0] sid;
        bit [31:0] duplicates;
        int        restarts;
        int        waited;

        sid = 24'h22_0001;
        peer.ignore_acks = 1'b1;
        send_peer_record(make_record(OP_CREATE, MASK_ALL, {$urandom, $urandom, $urandom}, sid));
        if (peer.window.size() != 1 || peer.window[0].seq != 16'h0)
            bench_error($sformatf("answer twice set-up: %0d peer messages outstanding, first %04h", peer.window.size(),
                                  peer.window.size() > 0 ? peer.window[0].seq : 16'h0));
        wait_applied(sid, 1, 300, "answer twice set-up");

        peer.answer_each_restart = 1'b1;
        peer.send_hold = 1'b1;
        restarts = peer.stat_restarts_seen;
        pulse_rst_n(16);
        waited = 0;
        while (peer.stat_restarts_seen < restarts + 2 && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
        if (peer.stat_restarts_seen < restarts + 2)
            bench_error("engine did not repeat its restart while unanswered");
        peer.send_hold = 1'b0;
        wait_ev_ready("answer twice", 2000);
        wait_engine_up("answer twice");
        wait_cycles(300);
        if (peer.answer_again != 0 || peer.answer_due)
            bench_error("peer did not answer the engine's restart twice");
        if (!flow.applied_by_session.exists(sid) || flow.applied_by_session[sid].size() != 2)
            bench_error($sformatf("record of %06h applied %0d times across a restart answered twice, expected 2",
                                  sid, flow.applied_by_session.exists(sid) ? flow.applied_by_session[sid].size() : 0));
        reg_read(REG_DUPLICATES, duplicates);
        if (duplicates == 0)
            bench_error("second answer to a restart not counted as a duplicate");
        peer.answer_each_restart = 1'b0;
        peer.ignore_acks = 1'b0;
        wait_cycles(400);
        if (peer.window.size() != 0)
            bench_error("peer message 0 never acknowledged after the restart");
    endtask

    // Both sides restart. The peer's answers are lost until its message 0 has
    // been committed, so its next answer replays a committed message.
    task automatic restart_both_duplicate();
        bit [23:0] sid;
        bit [31:0] duplicates;
        int        waited;

        sid = 24'h23_0001;
        peer.drop_answers = 1'b1;
        fork
            pulse_rst_n(12);
            begin
                wait_cycles(1);
                peer.restart(cycle);
            end
        join
        waited = 0;
        while (peer.restarting && waited < 3000) begin
            @(posedge clk);
            waited++;
        end
        if (peer.restarting)
            bench_error("both restart: the engine never answered the peer's restart");
        if (peer.engine_answered)
            bench_error("both restart: the engine took an answer that was lost");
        send_peer_record(make_record(OP_CREATE, MASK_ALL, {$urandom, $urandom, $urandom}, sid));
        wait_applied(sid, 1, 600, "both restart, message 0 while the engine restarts");
        if (peer.answers_dropped == 0 || peer.engine_answered)
            bench_error($sformatf("both restart: %0d answers dropped, engine answered %b before message 0",
                                  peer.answers_dropped, peer.engine_answered));
        peer.drop_answers = 1'b0;
        wait_engine_up("both restart, answer after a commit");
        wait_cycles(300);
        if (flow.applied_by_session[sid].size() != 1)
            bench_error($sformatf("record of %06h applied %0d times, the answer replayed a committed message",
                                  sid, flow.applied_by_session[sid].size()));
        reg_read(REG_DUPLICATES, duplicates);
        if (duplicates == 0)
            bench_error("answer replaying a committed message not counted as a duplicate");
        wait_cycles(400);
        if (peer.window.size() != 0)
            bench_error("peer message 0 never acknowledged after both restarted");
    endtask

    task automatic test_restart();
        watchdog_limit = 60000;
        start_up();

        // Directed cases from the link model, on a quiet link
        restart_answer_twice();
        restart_stale_ack();
        restart_both_duplicate();
        restart_stale_answer();

        reg_write(REG_AGE_PERIOD, 32'd48);
        traffic_on(60);
        wait_cycles(1500);

        // Peer restart
        peer.restart(cycle);
        wait_engine_up("peer restart");
        wait_cycles(1500);

        // Local core reset
        pulse_rst_n(20);
        wait_ev_ready("core reset", 2000);
        wait_engine_up("core reset");
        reg_write(REG_AGE_PERIOD, 32'd48);
        wait_cycles(1500);

        // Both at once
        fork
            pulse_rst_n(12);
            begin
                wait_cycles(1);
                peer.restart(cycle);
            end
        join
        wait_ev_ready("both restart", 2000);
        wait_engine_up("both restart");
        reg_write(REG_AGE_PERIOD, 32'd48);
        wait_cycles(1500);
        drain_check("restart", 6000);
        if (peer.stat_restarts_seen < 3)
            bench_error($sformatf("peer saw %0d engine restarts, expected 3", peer.stat_restarts_seen));
    endtask

    // =========================================================================
    // Test: restart_twice
    // =========================================================================

    // The engine restarts twice while a second answer to its first restart,
    // a replay of a message that the peer has freed since, is still in the
    // link. The peer keeps a copy of its answer and delivers it first after
    // the second reset, as a link with a long round trip would.
    task automatic restart_stale_answer();
        bit [23:0] sid;
        record_t   older;
        record_t   newer;
        int        waited;

        sid   = 24'h24_0001;
        older = make_record(OP_CREATE, MASK_ALL, {$urandom, $urandom, $urandom}, sid);
        newer = make_record(OP_UPDATE, MASK_ALL, {$urandom, $urandom, $urandom}, sid);

        // Older record outstanding at the first restart, replayed by the answer
        peer.ignore_acks = 1'b1;
        send_peer_record(older);
        wait_applied(sid, 1, 300, "restart twice, older record");
        peer.keep_answer = 1'b1;
        pulse_rst_n(16);
        wait_ev_ready("first restart", 2000);
        wait_engine_up("first restart");
        wait_applied(sid, 2, 300, "restart twice, older record replayed");
        if (peer.kept_flits.size() == 0)
            bench_error("restart twice: no answer kept from the first restart");

        // Peer frees the older record, then sends and frees the newer one
        peer.ignore_acks = 1'b0;
        waited = 0;
        while (peer.window.size() != 0 && waited < 1000) begin
            @(posedge clk);
            waited++;
        end
        send_peer_record(newer);
        wait_applied(sid, 3, 300, "restart twice, newer record");
        waited = 0;
        while (peer.window.size() != 0 && waited < 1000) begin
            @(posedge clk);
            waited++;
        end
        if (peer.window.size() != 0)
            bench_error("restart twice: peer messages never acknowledged before the second restart");

        // Second restart with the kept answer still in the link
        fork
            pulse_rst_n(16);
            begin
                while (s_rst_n !== 1'b0)
                    @(posedge clk);
                peer.late_answer = 1'b1;
            end
        join
        wait_ev_ready("second restart", 2000);
        wait_engine_up("second restart");
        wait_cycles(300);
        if (peer.late_answers != 1)
            bench_error("restart twice: kept answer not delivered after the second restart");
        if (flow.applied_by_session[sid].size() != 3 || flow.applied_by_session[sid][$] != newer)
            bench_error($sformatf("restart twice: %06h applied %0d times, last %s, expected 3 ending with %s",
                                  sid, flow.applied_by_session[sid].size(),
                                  record_text(flow.applied_by_session[sid][$]), record_text(newer)));
        peer.size_max = 8;
    endtask

    // The case alone, then traffic both ways
    task automatic test_restart_twice();
        watchdog_limit = 30000;
        start_up();
        restart_stale_answer();
        reg_write(REG_AGE_PERIOD, 32'd48);
        traffic_on(60);
        wait_cycles(1500);
        drain_check("restart_twice", 6000);
    endtask

    // =========================================================================
    // Test: ordering
    // =========================================================================

    task automatic send_peer_record(input record_t record);
        int count;
        count = peer.message_count;
        peer.size_min = 1;
        peer.size_max = 1;
        peer.directed_records.push_back(record);
        peer.send_enable = 1'b1;
        while (peer.message_count == count)
            @(posedge clk);
        peer.send_enable = 1'b0;
    endtask

    task automatic wait_offer(input bit [23:0] sid, input int limit, input string label);
        int waited;
        waited = 0;
        while (!(s_upd_valid === 1'b1 && s_upd_data[23:0] == sid) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            bench_error($sformatf("%s: record for %06h not offered within %0d cycles", label, sid, limit));
    endtask

    task automatic wait_applied(input bit [23:0] sid, input int count, input int limit, input string label);
        int waited;
        waited = 0;
        while ((!flow.applied_by_session.exists(sid) || flow.applied_by_session[sid].size() < count)
               && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            bench_error($sformatf("%s: record for %06h not applied within %0d cycles", label, sid, limit));
    endtask

    // A push already scheduled lands first, so wait two cycles before counting
    task automatic pop_all();
        wait_cycles(2);
        flow.directed_pops = flow.live.size();
        while (flow.live.size() > 0)
            @(posedge clk);
    endtask

    task automatic test_ordering();
        bit [23:0] sid;
        int        applied;
        int        waited;
        int        reset_live;
        int        resync_end;
        bit [23:0] held_sids[2];
        bit [31:0] status;
        bit [31:0] ev_low_before;

        watchdog_limit = 60000;
        start_up();
        flow.push_enable = 1'b0;
        flow.pop_enable  = 1'b0;

        // Offered record, upd_ready low, then a matching push
        sid = 24'h61_0001;
        flow.ready_hold = 1'b1;
        send_peer_record(make_record(OP_UPDATE, 6'h05, {$urandom, $urandom, $urandom} & field_bits(6'h05), sid));
        wait_offer(sid, 300, "offer with upd_ready low");
        flow.directed_pushes.push_back(sid);
        wait_cycles(3);
        if (s_upd_valid === 1'b1)
            bench_error("upd_valid still high two cycles after a matching push");
        wait_cycles(40);
        flow.ready_hold = 1'b0;
        wait_cycles(60);
        if (flow.applied_by_session.exists(sid))
            bench_error("record applied while its matching event was live");
        flow.directed_pops = 1;
        wait_applied(sid, 1, 60, "after the pop");

        // Pushes in the cycles around the commit and offer of a record
        for (int offset = 0; offset < 10; offset++) begin
            int message_id;
            sid = 24'h62_0000 + 24'(offset);
            send_peer_record(make_record(OP_DELETE, 6'h0, 96'h0, sid));
            message_id = peer.message_count;
            waited = 0;
            while (!peer.message_crc_cycle.exists(message_id) && waited < 200) begin
                @(posedge clk);
                waited++;
            end
            wait_cycles(offset);
            flow.directed_pushes.push_back(sid);
            wait_cycles(20);
            pop_all();
            wait_applied(sid, 1, 60, $sformatf("push %0d cycles after the CRC flit", offset));
        end

        // Random pushes and pops on the sessions the peer sends
        peer.sid_base      = 24'h60_0000;
        peer.sid_span      = 16;
        peer.size_min      = 1;
        peer.size_max      = 8;
        peer.send_enable   = 1'b1;
        flow.push_sid_base = 24'h60_0000;
        flow.push_sid_span = 16;
        flow.push_enable   = 1'b1;
        flow.pop_enable    = 1'b1;
        flow.push_percent  = 20;
        flow.pop_percent   = 35;
        flow.ready_percent = 70;
        applied = flow.records_applied;
        wait_cycles(3000);
        if (flow.records_applied - applied < 200)
            bench_error($sformatf("only %0d records applied under ordering traffic", flow.records_applied - applied));

        // Window sizes below follow the ORD_DEPTH read from PARAMS
        flow.push_enable   = 1'b0;
        flow.pop_enable    = 1'b0;
        flow.ready_percent = 100;
        pop_all();
        peer.sid_base = 24'h70_0000;
        peer.sid_span = 256;

        // Exactly a full window: no overflow, applies go on
        for (int i = 0; i < ord_depth; i++)
            flow.directed_pushes.push_back(24'h49_0000 + 24'(i));
        while (flow.directed_pushes.size() > 0)
            @(posedge clk);
        wait_cycles(4);
        applied = flow.records_applied;
        wait_cycles(200);
        reg_read(REG_STATUS, status);
        if (status[4] !== 1'b0 || flow.records_applied == applied)
            bench_error($sformatf("full window of %0d: STATUS %08h, %0d records applied", flow.live.size(), status,
                                  flow.records_applied - applied));

        // Push and pop together at a full window: the pop goes first, so the
        // window never overflows
        for (int i = 0; i < 6; i++)
            flow.directed_pushes.push_back(24'h4A_0000 + 24'(i));
        flow.directed_pops = 6;
        wait_cycles(20);
        applied = flow.records_applied;
        wait_cycles(200);
        reg_read(REG_STATUS, status);
        if (status[4] !== 1'b0 || flow.records_applied == applied)
            bench_error($sformatf("pushes and pops together at a full window: %0d live, STATUS %08h, %0d records applied",
                                  flow.live.size(), status, flow.records_applied - applied));

        // One push more than the window holds stops every apply, one pop resumes them
        flow.directed_pushes.push_back(24'h4B_0000);
        wait_cycles(6);
        applied = flow.records_applied;
        wait_cycles(150);
        reg_read(REG_STATUS, status);
        if (status[4] !== 1'b1 || flow.records_applied != applied)
            bench_error($sformatf("one push over a window of %0d: STATUS %08h, %0d records applied", ord_depth, status,
                                  flow.records_applied - applied));
        flow.directed_pops = 1;
        wait_cycles(4);
        waited = 0;
        while (flow.records_applied == applied && waited < 100) begin
            @(posedge clk);
            waited++;
        end
        if (flow.records_applied == applied)
            bench_error($sformatf("applies did not resume after one pop brought the window back to %0d", ord_depth));
        reg_read(REG_STATUS, status);
        if (status[4] !== 1'b0)
            bench_error($sformatf("STATUS %08h with a full window after the overflow ended", status));
        pop_all();

        // Eight pushes over the window: applies resume only after the eighth pop
        for (int i = 0; i < ord_depth + 8; i++)
            flow.directed_pushes.push_back(24'h48_0000 + 24'(i));
        while (flow.directed_pushes.size() > 0)
            @(posedge clk);
        $display("bench: window overflowed in cycle %0d with %0d live events", cycle, flow.live.size());
        wait_cycles(6);
        applied = flow.records_applied;
        wait_cycles(30);
        reg_read(REG_STATUS, status);
        if (status[4] !== 1'b1)
            bench_error($sformatf("STATUS.OVERFLOW clear with %0d live events", flow.live.size()));
        flow.directed_pops = 7;
        wait_cycles(200);
        if (flow.records_applied != applied)
            bench_error($sformatf("%0d records applied with %0d live events in a window of %0d",
                                  flow.records_applied - applied, flow.live.size(), ord_depth));
        flow.directed_pops = 1;
        wait_cycles(300);
        if (flow.records_applied == applied) begin
            reg_read(REG_STATUS, status);
            bench_error($sformatf("applies did not resume once the window no longer overflowed (%0d live, STATUS %08h)",
                                  flow.live.size(), status));
        end

        // The pops went to the overflow count, so the oldest entries still
        // hold records for their sessions
        for (int k = 0; k < 2; k++) begin
            held_sids[k] = flow.live[k];
            send_peer_record(make_record(OP_DELETE, 6'h0, 96'h0, held_sids[k]));
        end
        wait_cycles(100);
        pop_all();
        for (int k = 0; k < 2; k++)
            wait_applied(held_sids[k], 1, 200, "record held by the oldest entry after an overflow");
        peer.size_min    = 1;
        peer.size_max    = 8;
        peer.send_enable = 1'b1;

        // Core reset with live events under steady traffic. Pops stop at a
        // floor, so the live count never reaches zero and the window can
        // leave its resync state only through ord_count.
        peer.sid_base      = 24'h70_0000;
        peer.sid_span      = 256;
        flow.push_sid_base = 24'h60_0000;
        flow.push_sid_span = 16;
        flow.push_enable   = 1'b1;
        flow.pop_enable    = 1'b0;
        flow.push_percent  = 60;
        flow.live_limit    = ord_depth * 5 / 8;
        while (flow.live.size() < ord_depth / 2)
            @(posedge clk);
        flow.pop_enable   = 1'b1;
        flow.push_percent = 40;
        flow.pop_percent  = 40;
        flow.live_floor   = 8;
        wait_cycles(100);
        pulse_rst_n(16);
        reset_live = flow.live.size();
        while (flow.engine_down)
            @(posedge clk);
        resync_end = -1;
        applied    = flow.records_applied;
        waited     = 0;
        while (flow.records_applied == applied && waited < 2000) begin
            if (resync_end < 0 && flow.resync_left == 0)
                resync_end = cycle;
            if (flow.live.size() == 0)
                bench_error("live count reached zero during the steady-traffic reset check");
            @(posedge clk);
            waited++;
        end
        if (flow.records_applied == applied)
            bench_error($sformatf("applies never resumed after the core reset under steady traffic (%0d live at reset)",
                                  reset_live));
        else
            $display("bench: %0d events live at reset, the last of them popped in cycle %0d, applies resumed in cycle %0d",
                     reset_live, resync_end, cycle);
        wait_engine_up("ordering reset");
        wait_cycles(500);
        flow.live_floor = 0;

        // Pops and applies go on while ev_ready is low
        flow.push_percent = 10;
        flow.pop_percent  = 40;
        peer.sid_span     = 256;
        reg_write(REG_CTRL, 32'h0);
        ev_low_before = 32'(flow.events_accepted);
        flow.event_mode    = EVENTS_RANDOM;
        flow.event_sid_base = 24'h00_0000;
        applied = flow.records_applied;
        wait_cycles(800);
        if (32'(flow.events_accepted) != ev_low_before)
            bench_error("events accepted while CTRL.ENABLE was 0");
        if (flow.records_applied == applied)
            bench_error("no record applied while ev_ready was low");
        reg_write(REG_CTRL, 32'h1);
        flow.live_limit = ord_depth * 3 / 4;

        drain_check("ordering", 6000);
    endtask

    // =========================================================================
    // Test: backpressure
    // =========================================================================

    task automatic test_backpressure();
        int        previous_count;
        int        commits_before;
        int        events_before;
        int        records_before;
        int        pops_before;
        bit [23:0] held_sid;

        watchdog_limit = 50000;
        start_up();
        reg_write(REG_AGE_PERIOD, 32'd48);
        traffic_on(60);
        flow.ready_percent    = 50;
        peer.tx_ready_percent = 60;
        peer.gap_percent      = 20;
        peer.sid_base         = 24'h60_0000;
        peer.sid_span         = 256;
        flow.push_sid_base    = 24'h60_0000;
        flow.push_sid_span    = 1024;
        wait_cycles(4000);

        // upd_ready held low: the link keeps running in both directions
        flow.ready_hold = 1'b1;
        commits_before  = peer.stat_peer_commits;
        previous_count          = peer.stat_new_messages;
        wait_cycles(600);
        if (peer.stat_new_messages == previous_count || peer.stat_peer_commits == commits_before)
            bench_error("engine stopped sending while upd_ready was held low");
        flow.ready_hold = 1'b0;
        wait_cycles(400);

        // ha_tx_ready held low
        peer.tx_block = 1'b1;
        wait_cycles(500);
        peer.tx_block = 1'b0;
        wait_cycles(400);

        // ev_ready low through CTRL.ENABLE. Only ingress stops: aged entries
        // are still sent, and pops go on without ev_ready, so a record held
        // by a live event is applied once that event pops.
        held_sid = 24'h6F_0001;
        reg_write(REG_CTRL, 32'h0);
        wait_cycles(20);
        flow.directed_pushes.push_back(held_sid);
        wait_cycles(4);
        peer.directed_records.push_back(make_record(OP_UPDATE, 6'h01, {80'h0, 16'($urandom)}, held_sid));
        previous_count = flow.records_applied;
        events_before  = flow.events_accepted;
        records_before = peer.stat_new_records;
        pops_before    = flow.pops_blocked;
        wait_cycles(600);
        if (flow.records_applied == previous_count)
            bench_error("no record applied while ev_ready was held low");
        if (flow.pops_blocked == pops_before)
            bench_error("flow model made no pop while an event waited on ev_ready");
        if (!flow.applied_by_session.exists(held_sid))
            bench_error($sformatf("record for %06h, held by a live event, not applied while ev_ready was low", held_sid));
        if (flow.events_accepted != events_before)
            bench_error("events accepted while CTRL.ENABLE was 0");
        if (peer.stat_new_records == records_before)
            bench_error("engine stopped sending aged entries while CTRL.ENABLE was 0");
        reg_write(REG_CTRL, 32'h1);
        wait_cycles(1500);
        drain_check("backpressure", 8000);
    endtask

    // =========================================================================
    // Test: resets
    // =========================================================================

    bit background_ahb      = 1'b0;
    bit background_ahb_busy = 1'b0;
    bit background_tap      = 1'b0;
    bit background_tap_busy = 1'b0;

    task automatic ahb_background();
        bit [31:0] data;
        bit        error_reply;
        background_ahb_busy = 1'b1;
        while (background_ahb) begin
            u_ahb.read(REG_ID, data, error_reply);
            if (!error_reply && data != ID_VALUE && background_ahb)
                bench_error($sformatf("ID reads %08h", data));
            u_ahb.write(REG_ACK_PERIOD, 32'h100, error_reply);
        end
        background_ahb_busy = 1'b0;
    endtask

    task automatic tap_background();
        bit [31:0] value;
        int        resets;
        background_tap_busy = 1'b1;
        while (background_tap) begin
            resets = u_tap.resets;
            tap_read_idcode(1'b1, value);
            if (value != IDCODE_VALUE && u_tap.resets == resets && !u_tap.abort)
                bench_error($sformatf("IDCODE reads %08h", value));
        end
        background_tap_busy = 1'b0;
    endtask

    // First access after a reset ends, then retried until it succeeds
    task automatic ahb_after_core_reset(input bit write, input bit [31:0] value, input string label);
        bit [31:0] data;
        bit        error_reply;
        bit [31:0] readback;
        int        tries;
        u_ahb.timing_check = 1'b0;
        if (write)
            u_ahb.write(REG_AGE_PERIOD, value, error_reply);
        else
            u_ahb.read(REG_AGE_PERIOD, data, error_reply);
        u_ahb.timing_check = 1'b1;
        if (!write && !error_reply && data != 32'h100)
            bench_error($sformatf("%s: AGE_PERIOD reads %08h in the first cycle after the reset", label, data));
        tries = 0;
        u_ahb.timing_check = 1'b0;
        do begin
            u_ahb.read(REG_AGE_PERIOD, readback, error_reply);
            tries++;
        end while (error_reply && tries < 20);
        u_ahb.timing_check = 1'b1;
        if (error_reply)
            bench_error($sformatf("%s: register access still ERROR after 20 tries", label));
        else if (write && !error_reply && readback != 32'h100 && readback != value)
            bench_error($sformatf("%s: AGE_PERIOD reads %08h", label, readback));
        reg_expect(REG_ID, ID_VALUE, {label, " ID"});
    endtask

    task automatic test_resets();
        int        cycles;
        int        applied;
        bit [3:0]  captured;
        bit [7:0]  pattern;
        bit [63:0] out;
        bit [31:0] data;
        bit [31:0] value;
        bit [15:0] status;
        bit        error_reply;
        int        restarts;
        int        last;

        watchdog_limit = 60000;
        start_up();
        reg_write(REG_AGE_PERIOD, 32'd48);
        traffic_on(60);
        wait_cycles(800);

        // hresetn alone, mid-traffic and mid-access
        restarts = engine_restarts;
        reg_write(REG_RETX_TIMEOUT, 32'h0345);
        background_ahb = 1'b1;
        u_ahb.timing_check = 1'b0;
        fork
            ahb_background();
        join_none
        repeat (23) @(posedge hclk);
        random_delay_ps(1900);
        background_ahb = 1'b0;
        hresetn = 1'b0;
        repeat (3) @(posedge hclk);
        #(0.5ns);
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
            bench_error($sformatf("in hresetn: hreadyout %b hresp %b", hreadyout, hresp));
        wait (!background_ahb_busy);
        repeat (4) @(posedge hclk);
        random_delay_ps(1900);
        hresetn = 1'b1;
        u_ahb.read(REG_RETX_TIMEOUT, data, error_reply);
        u_ahb.timing_check = 1'b1;
        if (error_reply || data != 32'h0345)
            bench_error($sformatf("first access after hresetn: RETX_TIMEOUT %08h, ERROR %b", data, error_reply));
        reg_expect(REG_ID, ID_VALUE, "ID after hresetn");
        wait_cycles(400);
        if (engine_restarts != restarts)
            bench_error("hresetn restarted the engine");

        // trst_n alone, mid-traffic and mid-scan
        background_tap = 1'b1;
        fork
            tap_background();
        join_none
        #(1337ns);
        random_delay_ps(9000);
        background_tap = 1'b0;
        u_tap.abort    = 1'b1;
        trst_n = 1'b0;
        wait (!background_tap_busy);
        u_tap.abort = 1'b0;
        u_tap.tms   = 1'b1;
        #(45ns);
        trst_n = 1'b1;
        repeat (2) @(posedge tck);
        u_tap.idle(1);
        tap_read_idcode(1'b0, value);
        if (value != IDCODE_VALUE)
            bench_error($sformatf("first scan after trst_n reads %08h, not the IDCODE", value));
        if (engine_restarts != restarts)
            bench_error("trst_n restarted the engine");
        tap_bypass_check(IR_BYPASS);
        tap_bypass_check(4'b0101);
        tap_read_idcode(1'b1, value);
        if (value != IDCODE_VALUE)
            bench_error($sformatf("IDCODE reads %08h after BYPASS", value));

        // rst_n alone, with an access in the first hclk cycle after it
        pulse_rst_n(20);
        fork
            ahb_after_core_reset(1'b1, 32'h0123, "write after rst_n");
            tap_read_idcode(1'b1, value);
        join
        if (value != IDCODE_VALUE)
            bench_error($sformatf("IDCODE reads %08h after rst_n", value));
        wait_ev_ready("core reset", 2000);
        wait_engine_up("core reset");
        reg_write(REG_AGE_PERIOD, 32'd48);
        wait_cycles(800);

        // An access while the core is held in reset
        rst_n = 1'b0;
        repeat (4) @(posedge hclk);
        u_ahb.write(REG_AGE_PERIOD, 32'h0222, error_reply);
        if (!error_reply)
            bench_error("write while the core is in reset answered OKAY");
        u_ahb.read(REG_ID, data, error_reply);
        if (!error_reply)
            bench_error("read while the core is in reset answered OKAY");
        random_delay_ps(1000);
        rst_n = 1'b1;
        ahb_after_core_reset(1'b0, 32'h0, "read after rst_n");

        // rst_n pulses during writes and reads: no phantom write, no stale reply
        for (int trial = 0; trial < 8; trial++) begin
            bit [31:0] written;
            realtime   access_start;
            realtime   access_end;
            realtime   reset_start;
            realtime   reset_end;
            written = 32'h0200 + 32'(trial);
            wait_cycles(300);
            u_ahb.timing_check = 1'b0;
            fork
                begin
                    access_start = $realtime;
                    if (trial % 2 == 0)
                        u_ahb.write(REG_AGE_PERIOD, written, error_reply);
                    else
                        u_ahb.read(REG_ID, data, error_reply);
                    access_end = $realtime;
                end
                begin
                    #($urandom_range(0, 12000) * 1ps);
                    random_delay_ps(1000);
                    reset_start = $realtime;
                    rst_n = 1'b0;
                    wait_cycles(2 + trial);
                    random_delay_ps(1000);
                    rst_n = 1'b1;
                    reset_end = $realtime;
                end
            join
            u_ahb.timing_check = 1'b1;
            if (trial % 2 == 1 && !error_reply && data != ID_VALUE)
                bench_error($sformatf("read of ID returned %08h with OKAY: access from %0.3f to %0.3f ns, rst_n low from %0.3f to %0.3f ns",
                                      data, access_start, access_end, reset_start, reset_end));
            value = 32'h0;
            last  = 0;
            u_ahb.timing_check = 1'b0;
            do begin
                u_ahb.read(REG_AGE_PERIOD, value, error_reply);
                last++;
            end while (error_reply && last < 20);
            u_ahb.timing_check = 1'b1;
            if (trial % 2 == 0 && error_reply == 1'b0 && value != 32'h100
                    && !(value == written))
                bench_error($sformatf("AGE_PERIOD reads %08h after a write across rst_n", value));
            reg_expect(REG_ID, ID_VALUE, "ID after a reset during an access");
            wait_ev_ready("reset during access", 2000);
            wait_engine_up("reset during access");
        end

        // trst_n with TCK stopped: the TAP resets and requests no BIST run
        reg_write(REG_CTRL, 32'h1);
        tap_bist_request(1'b1);
        wait_cycles(20);
        reg_read(REG_BIST_STATUS, data);
        if (data[3] !== 1'b1 || data[0] !== 1'b0)
            bench_error($sformatf("start from the TAP while enabled: BIST_STATUS %08h", data));
        traffic_on(0);
        flow.event_mode = EVENTS_IDLE;
        reg_write(REG_CTRL, 32'h0);
        wait_cycles(20);
        u_tap.tms = 1'b1;
        tck_run = 1'b0;
        #(100ns);
        trst_n = 1'b0;
        #(60ns);
        trst_n = 1'b1;
        wait_cycles(300);
        reg_read(REG_BIST_STATUS, data);
        if (data[0] !== 1'b0 || data[1] !== 1'b0 || s_ha_rx_ready !== 1'b1)
            bench_error($sformatf("trst_n with TCK stopped started BIST: BIST_STATUS %08h", data));
        tck_run = 1'b1;
        repeat (2) @(posedge tck);
        u_tap.idle(1);
        tap_read_idcode(1'b0, value);
        if (value != IDCODE_VALUE)
            bench_error($sformatf("scan after trst_n with TCK stopped reads %08h", value));
        tap_bist_status(status);
        if (status[1:0] !== 2'b00)
            bench_error($sformatf("MBIST_STATUS %04h after trst_n with TCK stopped", status));

        // trst_n cleared the request, so loading 1 again is a new start
        tap_bist_request(1'b1);
        bist_wait_done("TAP start after trst_n", data, cycles);
        tap_bist_request(1'b0);
        wait_engine_up("BIST after trst_n");
        reg_write(REG_CTRL, 32'h1);
        reg_write(REG_AGE_PERIOD, 32'd48);
        traffic_on(40);
        wait_cycles(600);

        // Test mode holds every reset inactive: traffic, registers and the
        // TAP's instruction all survive a pulse on each reset port
        u_tap.shift_ir(IR_BYPASS, captured);
        test_mode = 1'b1;
        wait_cycles(4);
        restarts = engine_restarts;
        applied  = flow.records_applied;
        rst_n = 1'b0;
        hresetn = 1'b0;
        trst_n = 1'b0;
        wait_cycles(40);

        // Test mode ends within a clock after the resets rise, before a
        // synchronizer cleared in test mode could have released again
        rst_n = 1'b1;
        hresetn = 1'b1;
        trst_n = 1'b1;
        #(0.3ns);
        test_mode = 1'b0;
        wait_cycles(40);
        if (engine_restarts != restarts || flow.engine_down || flow.records_applied == applied)
            bench_error($sformatf("rst_n acted in test mode: %0d restarts, %0d records applied",
                                  engine_restarts - restarts, flow.records_applied - applied));
        reg_expect(REG_AGE_PERIOD, 32'd48, "AGE_PERIOD after resets in test mode");
        pattern = 8'($urandom);
        u_tap.shift_dr(8, {56'h0, pattern}, out);
        if (out[7:0] !== {pattern[6:0], 1'b0})
            bench_error($sformatf("trst_n acted in test mode: the data register shifts %08b out for %08b in",
                                  out[7:0], pattern));
        drain_check("resets", 6000);
    endtask

    // =========================================================================
    // Test: bist
    // =========================================================================

    // Every macro has a stuck bit in the fault runs
    bit [11:0] bist_expected_map = 12'h0;

    // Times of the first and last status reads that saw BUSY
    realtime bist_busy_from_ns;
    realtime bist_busy_to_ns;

    // Poll BIST_STATUS until DONE, counting core cycles from the call
    task automatic bist_wait_done(input string label, output bit [31:0] status, output int cycles);
        int      start;
        realtime read_start;
        start = cycle;
        bist_busy_from_ns = 0.0;
        bist_busy_to_ns   = 0.0;
        do begin
            read_start = $realtime;
            reg_read(REG_BIST_STATUS, status);

            // The status is sampled inside the transfer, so the span runs
            // from the end of the first busy read to the start of the last.
            if (status[0] === 1'b1) begin
                if (bist_busy_from_ns == 0.0)
                    bist_busy_from_ns = $realtime;
                bist_busy_to_ns = read_start;
            end
        end while (status[1] !== 1'b1 && cycle - start < 3 * BIST_LIMIT);
        cycles = cycle - start;
        if (status[1] !== 1'b1)
            bench_error($sformatf("%s: BIST not done after %0d core cycles", label, cycles));
        else if (cycles > BIST_LIMIT)
            bench_error($sformatf("%s: BIST took %0d core cycles, limit %0d", label, cycles, BIST_LIMIT));
        if (status[2] !== (bist_expected_map != 12'h0) || status[27:16] !== bist_expected_map)
            bench_error($sformatf("%s: BIST_STATUS %08h, expected fail map %03h", label, status, bist_expected_map));
        if (status[0] !== 1'b0 || status[3] !== 1'b0)
            bench_error($sformatf("%s: BIST_STATUS %08h after the run", label, status));
    endtask

    task automatic test_bist();
        bit [31:0] status;
        bit [15:0] tap_status;
        int        cycles;
        int        restarts;

        watchdog_limit = 60000;
        start_up();
        reg_write(REG_AGE_PERIOD, 32'd32);
        traffic_on(60);
        wait_cycles(1000);

        // Start refused while enabled, from AHB and from the TAP
        restarts = engine_restarts;
        reg_write(REG_BIST_CTRL, 32'h1);
        wait_cycles(40);
        reg_read(REG_BIST_STATUS, status);
        if (status[3:0] !== 4'b1000)
            bench_error($sformatf("start from AHB while enabled: BIST_STATUS %08h", status));
        tap_bist_request(1'b1);
        tap_bist_request(1'b0);
        tap_bist_status(tap_status);
        if (tap_status[3:0] !== 4'b1000)
            bench_error($sformatf("start from the TAP while enabled: MBIST_STATUS %04h", tap_status));
        if (engine_restarts != restarts)
            bench_error("a refused start restarted the engine");

        // BIST from AHB after traffic with messages unacknowledged
        peer.hold_ack = 1'b1;
        peer.held_ack = peer.rx_expected - 16'h1;
        wait_cycles(600);
        flow.event_mode = EVENTS_IDLE;
        reg_write(REG_CTRL, 32'h0);
        wait_cycles(50);
        reg_write(REG_BIST_CTRL, 32'h1);
        bist_wait_done("AHB start", status, cycles);
        $display("bench: BIST from AHB done after %0d core cycles", cycles);

        // Power window of the BIST sign-off run
        $display("FIGURE bist_from_ns %0.3f", bist_busy_from_ns);
        $display("FIGURE bist_to_ns %0.3f", bist_busy_to_ns);
        peer.hold_ack = 1'b0;
        tap_bist_status(tap_status);
        if (tap_status[3:0] !== status[3:0] || tap_status[15:4] !== status[27:16])
            bench_error($sformatf("MBIST_STATUS %04h disagrees with BIST_STATUS %08h", tap_status, status));
        if (engine_restarts != restarts + 1)
            bench_error($sformatf("%0d engine restarts for one BIST run", engine_restarts - restarts));
        wait_engine_up("after BIST");
        reg_write(REG_CTRL, 32'h1);
        traffic_on(60);
        wait_cycles(1500);

        // From the TAP, with a second start during the run ignored
        flow.event_mode = EVENTS_IDLE;
        reg_write(REG_CTRL, 32'h0);
        restarts = engine_restarts;
        tap_bist_request(1'b1);
        wait_cycles(100);
        reg_read(REG_BIST_STATUS, status);
        if (status[0] !== 1'b1)
            bench_error($sformatf("start from the TAP not accepted: BIST_STATUS %08h", status));
        reg_write(REG_BIST_CTRL, 32'h1);
        bist_wait_done("TAP start", status, cycles);
        tap_bist_status(tap_status);
        if (tap_status[3:0] !== 4'b0010 || tap_status[15:4] !== 12'h0)
            bench_error($sformatf("MBIST_STATUS %04h after a good run", tap_status));
        wait_cycles(200);
        if (engine_restarts != restarts + 1)
            bench_error($sformatf("%0d engine restarts for a start during a run", engine_restarts - restarts));
        tap_bist_request(1'b0);
        wait_engine_up("after TAP BIST");

        // Both at once: one run
        restarts = engine_restarts;
        fork
            reg_write(REG_BIST_CTRL, 32'h1);
            tap_bist_request(1'b1);
        join
        bist_wait_done("both starts", status, cycles);
        wait_cycles(300);
        if (engine_restarts != restarts + 1)
            bench_error($sformatf("%0d runs for starts from AHB and TAP together", engine_restarts - restarts));
        tap_bist_request(1'b0);
        wait_engine_up("after both starts");
        reg_write(REG_CTRL, 32'h1);
        reg_write(REG_AGE_PERIOD, 32'd32);
        traffic_on(60);
        wait_cycles(1000);
        drain_check("bist", 6000);
    endtask


    // =========================================================================
    // Test: bist_fault (with +mem_fault=1 or 0, every macro has a stuck bit,
    // or only the one that +mem_fault_macro names)
    // =========================================================================

    // Macro instances in the order of the fail map, bit 0 first
    localparam string BIST_MACROS[12] = '{
        "u_ingress.u_fifo_lo.u_ram", "u_ingress.u_fifo_hi.u_ram",
        "u_coalesce.u_tag0.u_ram",   "u_coalesce.u_tag1.u_ram",
        "u_coalesce.u_tag2.u_ram",   "u_coalesce.u_tag3.u_ram",
        "u_coalesce.u_rec0.u_ram",   "u_coalesce.u_rec1.u_ram",
        "u_coalesce.u_rec2.u_ram",   "u_coalesce.u_rec3.u_ram",
        "u_retx.u_win0.u_ram",       "u_retx.u_win1.u_ram"
    };

    task automatic bist_fault_map(output bit [11:0] map);
        string macro;
        map = 12'hFFF;
        if (!$value$plusargs("mem_fault_macro=%s", macro))
            return;
        map = 12'h0;
        foreach (BIST_MACROS[i])
            if (BIST_MACROS[i] == macro)
                map = 12'h1 << i;
        if (map == 12'h0)
            bench_error($sformatf("+mem_fault_macro=%s names no macro", macro));
    endtask

    task automatic bist_busy_check(input string label);
        bit [31:0] status;
        bit [15:0] tap_status;
        wait_cycles(300);
        reg_read(REG_BIST_STATUS, status);
        if (status !== 32'h0000_0001)
            bench_error($sformatf("%s: BIST_STATUS %08h during a run, expected BUSY alone", label, status));
        tap_bist_status(tap_status);
        if (tap_status !== 16'h0001)
            bench_error($sformatf("%s: MBIST_STATUS %04h during a run, expected BUSY alone", label, tap_status));
    endtask

    task automatic test_bist_fault();
        bit [31:0] status;
        bit [31:0] after;
        bit [15:0] tap_status;
        int        cycles;
        int        restarts;

        watchdog_limit = 40000;
        if (!$test$plusargs("mem_fault="))
            bench_error("the bist_fault run needs +mem_fault=1 or +mem_fault=0");
        bist_fault_map(bist_expected_map);
        $display("bench: stuck bits expected in fail map %03h", bist_expected_map);
        start_up();
        reg_write(REG_CTRL, 32'h0);
        wait_cycles(20);

        // From AHB: every collar reports its own macro
        restarts = engine_restarts;
        reg_write(REG_BIST_CTRL, 32'h1);
        bist_busy_check("AHB start");
        bist_wait_done("AHB start with stuck bits", status, cycles);
        tap_bist_status(tap_status);
        if (tap_status[3:0] !== status[3:0] || tap_status[15:4] !== status[27:16])
            bench_error($sformatf("MBIST_STATUS %04h disagrees with BIST_STATUS %08h", tap_status, status));
        wait_engine_up("after a failing BIST run");
        if (engine_restarts != restarts + 1)
            bench_error($sformatf("%0d engine restarts for one failing BIST run", engine_restarts - restarts));

        // From the TAP: the results of the first run read zero while the second runs
        restarts = engine_restarts;
        tap_bist_request(1'b1);
        bist_busy_check("TAP start");
        bist_wait_done("TAP start with stuck bits", status, cycles);
        tap_bist_status(tap_status);
        if (tap_status[3:0] !== status[3:0] || tap_status[15:4] !== status[27:16])
            bench_error($sformatf("MBIST_STATUS %04h disagrees with BIST_STATUS %08h", tap_status, status));
        wait_engine_up("after a failing TAP run");

        // Update-DR loading 1 over a held 1 requests nothing
        tap_bist_request(1'b1);
        wait_cycles(300);
        reg_read(REG_BIST_STATUS, after);
        if (after !== status || engine_restarts != restarts + 1)
            bench_error($sformatf("MBIST_CTRL loaded with 1 twice: BIST_STATUS %08h after %08h, %0d runs",
                                  after, status, engine_restarts - restarts));
        tap_bist_request(1'b0);
        wait_cycles(100);
    endtask

    // =========================================================================
    // Test: registers
    // =========================================================================

    task automatic test_registers();
        bit [11:0] timer_registers[3] = '{REG_AGE_PERIOD, REG_RETX_TIMEOUT, REG_ACK_PERIOD};
        counters_t counters;
        bit [31:0] data;
        bit        error_reply;
        bit [11:0] read_only[$];
        bit [31:0] previous_value;

        watchdog_limit = 40000;
        start_up();

        // Reset values
        reg_expect(REG_ID,           ID_VALUE,      "ID");
        reg_expect(REG_CTRL,         32'h0000_0001, "CTRL");
        reg_expect(REG_AGE_PERIOD,   32'h0000_0100, "AGE_PERIOD");
        reg_expect(REG_RETX_TIMEOUT, 32'h0000_0400, "RETX_TIMEOUT");
        reg_expect(REG_ACK_PERIOD,   32'h0000_0100, "ACK_PERIOD");
        reg_expect(REG_BIST_STATUS,  32'h0000_0000, "BIST_STATUS");
        read_counters(counters);
        if (counters != '0)
            bench_error($sformatf("counters not zero after reset: %h", counters));
        u_ahb.read_expect(REG_STATUS, 32'h0000_0004, 32'h0000_001F, "STATUS with the link up");

        // Read-write registers, every bit both ways
        foreach (timer_registers[i]) begin
            reg_write(timer_registers[i], 32'hFFFF_FFFF);
            reg_expect(timer_registers[i], 32'h0000_FFFF, $sformatf("register %03h written with ones", timer_registers[i]));
            reg_write(timer_registers[i], 32'hFFFF_A5A5);
            reg_expect(timer_registers[i], 32'h0000_A5A5, $sformatf("register %03h", timer_registers[i]));
            reg_write(timer_registers[i], 32'h1234_5A5A);
            reg_expect(timer_registers[i], 32'h0000_5A5A, $sformatf("register %03h", timer_registers[i]));
        end
        reg_write(REG_CTRL, 32'hFFFF_FEFE);
        reg_expect(REG_CTRL, 32'h0000_0000, "CTRL written with ENABLE 0");
        wait_cycles(10);
        if (s_ev_ready !== 1'b0)
            bench_error("ev_ready high with CTRL.ENABLE 0");
        reg_write(REG_CTRL, 32'h0000_0001);
        reg_expect(REG_CTRL, 32'h0000_0001, "CTRL");
        reg_write(REG_AGE_PERIOD, 32'h0000_0100);
        reg_write(REG_RETX_TIMEOUT, 32'h0000_0400);
        reg_write(REG_ACK_PERIOD, 32'h0000_0100);

        // Read-only registers and unused addresses
        read_only = '{REG_ID, REG_STATUS, REG_BIST_STATUS, REG_EVENTS_IN, REG_RECORDS_SENT,
                      REG_MESSAGES_SENT, REG_REPLAYS, REG_CRC_ERRORS, REG_SEQ_ERRORS, REG_DUPLICATES,
                      REG_RECORDS_APPLIED, REG_NAKS_SENT, REG_TIMEOUTS, REG_EVICTIONS, REG_DISCARDS,
                      REG_PARAMS};
        foreach (read_only[i]) begin
            reg_read(read_only[i], previous_value);
            reg_write(read_only[i], ~previous_value);
            if (read_only[i] != REG_STATUS)
                reg_expect(read_only[i], previous_value, $sformatf("read-only register %03h after a write", read_only[i]));
        end
        reg_expect(REG_PARAMS, 32'(ord_depth), "PARAMS after a write");
        reg_write(12'h054, 32'hDEAD_BEEF);
        reg_expect(12'h054, 32'h0, "unused address 054");
        reg_write(12'hFFC, 32'hDEAD_BEEF);
        reg_expect(12'hFFC, 32'h0, "unused address FFC");
        reg_expect(12'h7F0, 32'h0, "unused address 7F0");
        reg_expect(REG_AGE_PERIOD + 12'h2, 32'h100, "AGE_PERIOD through haddr[1:0] = 2");

        // A transfer narrower than a word is refused
        u_ahb.transfer(1'b1, REG_AGE_PERIOD, 32'h0000_0077, 3'b000, data, error_reply);
        if (!error_reply)
            bench_error("byte write answered OKAY");
        u_ahb.transfer(1'b0, REG_ID, 32'h0, 3'b001, data, error_reply);
        if (!error_reply)
            bench_error("halfword read answered OKAY");
        reg_expect(REG_AGE_PERIOD, 32'h100, "AGE_PERIOD after a byte write");

        // Counters against traffic in both directions
        reg_write(REG_AGE_PERIOD, 32'd32);
        traffic_on(60);
        flow.push_enable = 1'b0;
        wait_cycles(3000);
        drain_check("registers traffic", 6000);
        wait_cycles(100);
        read_counters(counters);
        counter_expect("EVENTS_IN",       counters.events_in,       flow.events_accepted);
        counter_expect("RECORDS_SENT",    counters.records_sent,    peer.stat_new_records);
        counter_expect("MESSAGES_SENT",   counters.messages_sent,   peer.stat_new_messages);
        counter_expect("RECORDS_APPLIED", counters.records_applied, flow.records_applied);
        counter_expect("CRC_ERRORS",      counters.crc_errors,      0);
        counter_expect("SEQ_ERRORS",      counters.seq_errors,      0);
        counter_expect("DUPLICATES",      counters.duplicates,      0);
        counter_expect("DISCARDS",        counters.discards,        0);
        counter_expect("NAKS_SENT",       counters.naks_sent,       peer.stat_naks_sent);
        counter_expect("TIMEOUTS",        counters.timeouts,        0);
        counter_expect("REPLAYS",         counters.replays,         0);

        // An event with op 00 is accepted and dropped
        flow.directed_events.push_back(make_record(OP_NONE, 6'h3F, 96'h1, 24'h12_3456));
        wait_events_taken(100);
        wait_cycles(600);
        if (received_count(24'h12_3456) != 0)
            bench_error("an event with op 00 was sent");
        reg_read(REG_EVENTS_IN, data);
        if (data != 32'(flow.events_accepted))
            bench_error($sformatf("EVENTS_IN %0d after an op 00 event, %0d accepted", data, flow.events_accepted));

        // CLEAR empties every counter and reads 0; counting then resumes
        wait_cycles(200);
        begin
            int events_mark;
            int records_mark;
            int messages_mark;
            int applied_mark;
            int naks_mark;
            events_mark   = flow.events_accepted;
            records_mark  = peer.stat_new_records;
            messages_mark = peer.stat_new_messages;
            applied_mark  = flow.records_applied;
            naks_mark     = peer.stat_naks_sent;
            reg_write(REG_CTRL, 32'h0000_0101);
            reg_expect(REG_CTRL, 32'h0000_0001, "CTRL after CLEAR");
            read_counters(counters);
            counter_expect("EVENTS_IN after CLEAR",       counters.events_in,       flow.events_accepted - events_mark);
            counter_expect("RECORDS_SENT after CLEAR",    counters.records_sent,    peer.stat_new_records - records_mark);
            counter_expect("MESSAGES_SENT after CLEAR",   counters.messages_sent,   peer.stat_new_messages - messages_mark);
            counter_expect("RECORDS_APPLIED after CLEAR", counters.records_applied, flow.records_applied - applied_mark);
            counter_expect("NAKS_SENT after CLEAR",       counters.naks_sent,       peer.stat_naks_sent - naks_mark);
            if (counters.replays != 0 || counters.crc_errors != 0 || counters.seq_errors != 0
                    || counters.duplicates != 0 || counters.timeouts != 0 || counters.evictions != 0
                    || counters.discards != 0)
                bench_error($sformatf("error counters not zero after CLEAR: %h", counters));
        end
    endtask

    // =========================================================================
    // Test: sequences
    // =========================================================================

    // Every way of every set holds a dirty entry, so each event to a new
    // session evicts one record, and events spaced wider than the packer's
    // idle limit close one message each. With AGE_PERIOD at 65,535 no entry
    // ages before about cycle 131,000, after the last event of the stream.
    localparam int SEQUENCE_SPACING = 7;
    localparam int SEQUENCE_TIMEOUT = 256;

    int sequence_sessions = 0;

    task automatic sequence_event();
        flow.directed_events.push_back(event_of(OP_CREATE, {16'(sequence_sessions / 256), 8'(sequence_sessions)}));
        sequence_sessions++;
    endtask

    task automatic sequence_run(input bit [15:0] target);
        int limit;
        int waited;
        limit  = seq_diff(target, peer.engine_new_seq) * SEQUENCE_SPACING * 2 + 2000;
        waited = 0;
        while (seq_diff(peer.engine_new_seq, target) < 0 && waited < limit) begin
            sequence_event();
            wait_cycles(SEQUENCE_SPACING);
            waited += SEQUENCE_SPACING;
        end
        if (seq_diff(peer.engine_new_seq, target) < 0)
            bench_error($sformatf("engine sequence %04h short of %04h after %0d cycles", peer.engine_new_seq,
                                  target, waited));
    endtask

    // The window empties and stays empty for three timeouts, in which no
    // timeout or replay may be counted
    task automatic sequence_idle_check();
        bit [31:0] replays;
        bit [31:0] timeouts;
        bit [31:0] evictions;
        wait_events_taken(100);
        wait_engine_window_empty($sformatf("sequence %04h", peer.engine_new_seq), 2000);
        wait_cycles(3 * SEQUENCE_TIMEOUT);
        reg_read(REG_REPLAYS, replays);
        reg_read(REG_TIMEOUTS, timeouts);
        reg_read(REG_EVICTIONS, evictions);
        $display("bench: engine sequence %04h idle from cycle %0d: REPLAYS %0d, TIMEOUTS %0d, EVICTIONS %0d",
                 peer.engine_new_seq, cycle - 3 * SEQUENCE_TIMEOUT, replays, timeouts, evictions);
        if (replays != 0 || timeouts != 0 || peer.stat_replay_starts != 0)
            bench_error($sformatf("window empty at sequence %04h: REPLAYS %0d, TIMEOUTS %0d, %0d replays on the link",
                                  peer.engine_new_seq, replays, timeouts, peer.stat_replay_starts));
        counter_expect("EVICTIONS", evictions, peer.stat_new_records);
    endtask

    task automatic test_sequences();
        watchdog_limit = 150000;
        start_up();
        reg_write(REG_AGE_PERIOD, 32'hFFFF);
        reg_write(REG_RETX_TIMEOUT, SEQUENCE_TIMEOUT);

        // Four sessions in each set
        for (int k = 0; k < 1024; k++)
            sequence_event();
        wait_events_taken(3000);

        // Idle with bits 13 to 6 of the sequence set, then with bit 14
        sequence_run(16'h3FC0);
        sequence_idle_check();
        sequence_run(16'h4040);
        sequence_idle_check();

        reg_write(REG_AGE_PERIOD, 32'd16);
        drain_check("sequences", 8000);
    endtask

    // =========================================================================
    // Run selection
    // =========================================================================

    initial begin
        int seed;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        void'($value$plusargs("trace_from=%d", trace_from));
        void'($value$plusargs("trace_to=%d", trace_to));
        $display("bench: test %s, core period %0.3f ns", test_name, period_ns);
        case (test_name)
            "workload":     test_workload();
            "coalesce":     test_coalesce();
            "link_errors":  test_link_errors();
            "restart":      test_restart();
            "restart_twice": test_restart_twice();
            "ordering":     test_ordering();
            "backpressure": test_backpressure();
            "resets":       test_resets();
            "bist":         test_bist();
            "bist_fault":   test_bist_fault();
            "registers":    test_registers();
            "sequences":    test_sequences();
            default: begin
                reference = new();
                peer      = new(reference);
                flow      = new(reference, peer);
                bench_error($sformatf("unknown test %s", test_name));
            end
        endcase
        finish_run();
    end

endmodule
