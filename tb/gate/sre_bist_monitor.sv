// =============================================================================
// sre_bist_monitor.sv : BIST run length seen at the ports
// =============================================================================

`timescale 1ns / 1ps

module sre_bist_monitor (
    input logic        clk,
    input logic        rst_n,
    input logic        hclk,
    input logic        hsel,
    input logic [11:0] haddr,
    input logic [1:0]  htrans,
    input logic        hwrite,
    input logic [31:0] hwdata,
    input logic        hready,
    input logic        hreadyout,
    input logic        hresp,
    input logic [31:0] hrdata,
    input logic        tck,
    input logic        trst_n,
    input logic        tms,
    input logic        tdi,
    input logic        tdo
);

    import sre_bist_trace_pkg::*;

    localparam bit [9:0] WORD_BIST_CTRL   = 10'h006;
    localparam bit [9:0] WORD_BIST_STATUS = 10'h007;
    localparam bit [3:0] IR_IDCODE        = 4'b0001;
    localparam bit [3:0] IR_MBIST_CTRL    = 4'b1000;
    localparam bit [3:0] IR_MBIST_STATUS  = 4'b1001;

    typedef enum int {
        TEST_LOGIC_RESET, RUN_TEST_IDLE,
        SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    typedef enum int {SOURCE_NONE, SOURCE_AHB, SOURCE_TAP} source_t;

    // =========================================================================
    // Settings
    // =========================================================================

    int limit = 5000;
    int expected_runs = 2;
    int expected_macros = 12;

    string own_name = "u_bist_monitor";

    initial begin
        void'($value$plusargs("bist_limit=%d", limit));
        void'($value$plusargs("bist_runs=%d", expected_runs));
        scope = $sformatf("%m");
        scope = scope.substr(0, scope.len() - own_name.len() - 1);
    end

    // =========================================================================
    // Core cycle count
    // =========================================================================

    always @(posedge clk)
        cycle++;

    // =========================================================================
    // Runs
    // =========================================================================

    // A run begins at the earliest start request still pending when a status
    // read first shows BUSY, and ends at the first read that shows DONE.
    // A read that shows REFUSED with BUSY low drops the pending requests. An
    // AHB start counts from its address phase and a TAP start from Update-DR.
    bit      pending       = 1'b0;
    longint  pending_cycle = 0;
    source_t pending_from  = SOURCE_NONE;
    bit      running       = 1'b0;
    longint  run_cycle     = 0;
    source_t run_from      = SOURCE_NONE;

    int      runs          = 0;
    int      runs_ahb      = 0;
    int      runs_tap      = 0;
    longint  longest       = 0;

    function automatic string source_name(source_t source);
        return source == SOURCE_AHB ? "AHB" : source == SOURCE_TAP ? "the TAP" : "nowhere";
    endfunction

    function automatic void monitor_error(input string text);
        trace_error(text);
    endfunction

    // The macro monitors follow the march from the first sign of a request,
    // which for AHB is the address phase of a BIST_CTRL write
    function automatic void arm(input longint when);
        if (armed)
            return;
        armed = 1'b1;
        run   = runs + 1;
        start = when;
        foreach (finished[name])
            finished[name] = 1'b0;
    endfunction

    function automatic void disarm();
        if (!pending && !running)
            armed = 1'b0;
    endfunction

    task automatic start_request(input source_t source, input longint when);
        if (running || pending)
            return;
        arm(when);
        pending       = 1'b1;
        pending_cycle = when;
        pending_from  = source;
    endtask

    // Every macro must have finished its march by the DONE read
    function automatic void march_check();
        int complete = 0;
        foreach (finished[name]) begin
            if (finished[name])
                complete++;
            else
                monitor_error($sformatf("run %0d: no complete March C- seen at %s", runs, local_name(name)));
        end
        $display("bist monitor: run %0d, March C- complete at %0d of %0d macros", runs, complete, finished.num());
    endfunction

    task automatic status_seen(input bit [15:0] status, input string where);
        longint length;
        if (status[0] === 1'b1 && !running) begin
            if (!pending)
                monitor_error($sformatf("BUSY read through %s with no start request seen", where));
            running   = 1'b1;
            run_cycle = pending ? pending_cycle : cycle;
            run_from  = pending ? pending_from : SOURCE_NONE;
            pending   = 1'b0;
        end else if (status[0] === 1'b0 && status[1] === 1'b1 && running) begin
            running = 1'b0;
            length  = cycle - run_cycle;
            runs++;
            if (run_from == SOURCE_AHB)
                runs_ahb++;
            if (run_from == SOURCE_TAP)
                runs_tap++;
            if (length > longest)
                longest = length;
            $display("bist monitor: run %0d started from %s, DONE read through %s after %0d core cycles, fail map %03h",
                     runs, source_name(run_from), where, length, status[15:4]);
            if (length >= limit)
                monitor_error($sformatf("run %0d took %0d core cycles, limit %0d", runs, length, limit));
            march_check();
            disarm();
        end else if (status[0] === 1'b0 && status[3] === 1'b1 && !running) begin
            pending = 1'b0;
            disarm();
        end else if ($isunknown(status[3:0])) begin
            monitor_error($sformatf("BIST status %04h read through %s", status, where));
        end
    endtask

    // A core reset ends any run and drops requests
    always @(negedge rst_n) begin
        pending = 1'b0;
        running = 1'b0;
        disarm();
    end

    // =========================================================================
    // AHB
    // =========================================================================

    bit       data_phase = 1'b0;
    bit       data_write = 1'b0;
    bit [9:0] data_word  = '0;
    longint   data_cycle = 0;

    always @(posedge hclk) begin
        if (data_phase && hreadyout === 1'b1) begin
            data_phase = 1'b0;
            if (hresp === 1'b0) begin
                if (data_write && data_word == WORD_BIST_CTRL && hwdata[0] === 1'b1)
                    start_request(SOURCE_AHB, data_cycle);
                if (!data_write && data_word == WORD_BIST_STATUS)
                    status_seen({hrdata[27:16], hrdata[3:0]}, "AHB");
            end
            if (data_write && data_word == WORD_BIST_CTRL)
                disarm();
        end
        if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1 && hreadyout === 1'b1) begin
            data_phase = 1'b1;
            data_write = hwrite;
            data_word  = haddr[11:2];
            data_cycle = cycle;
            if (hwrite === 1'b1 && haddr[11:2] == WORD_BIST_CTRL)
                arm(cycle);
        end
    end

    // =========================================================================
    // TAP
    // =========================================================================

    tap_state_t state     = TEST_LOGIC_RESET;
    bit [3:0]   ir        = IR_IDCODE;
    bit [3:0]   ir_shift  = '0;
    bit [15:0]  dr_out    = '0;
    bit         dr_in     = 1'b0;
    bit         request   = 1'b0;

    function automatic tap_state_t next_state(tap_state_t current, bit mode);
        case (current)
            TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
            default:          return TEST_LOGIC_RESET;
        endcase
    endfunction

    // tdo is launched on the falling edge, so each shifted bit is taken at
    // the rising edge that ends its Shift-DR cycle
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state   <= TEST_LOGIC_RESET;
            ir      <= IR_IDCODE;
            request <= 1'b0;
        end else begin
            case (state)
                TEST_LOGIC_RESET: ir <= IR_IDCODE;
                SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
                UPDATE_IR:        ir <= ir_shift;
                CAPTURE_DR:       dr_out <= '0;
                SHIFT_DR: begin
                    dr_out <= {tdo, dr_out[15:1]};
                    dr_in  <= tdi;
                end
                UPDATE_DR: begin
                    if (ir == IR_MBIST_CTRL) begin
                        if (dr_in && !request)
                            start_request(SOURCE_TAP, cycle);
                        request <= dr_in;
                    end
                    if (ir == IR_MBIST_STATUS)
                        status_seen(dr_out, "the TAP");
                end
                default: ;
            endcase
            state <= next_state(state, tms);
        end
    end

    // =========================================================================
    // Verdict
    // =========================================================================

    final begin
        if (running)
            monitor_error($sformatf("run started from %s at cycle %0d never read DONE", source_name(run_from),
                                    run_cycle));
        if (runs_ahb == 0)
            monitor_error("no run started from AHB");
        if (runs_tap == 0)
            monitor_error("no run started from the TAP");
        if (runs < expected_runs)
            monitor_error($sformatf("%0d runs measured, %0d expected", runs, expected_runs));
        if (finished.num() != expected_macros)
            monitor_error($sformatf("%0d macro monitors bound, %0d expected", finished.num(), expected_macros));
        $display("bist monitor: %0d runs, %0d from AHB, %0d from the TAP, longest %0d core cycles, limit %0d",
                 runs, runs_ahb, runs_tap, longest, limit);
        if (errors == 0)
            $display("BIST MONITOR PASS");
        else
            $display("BIST MONITOR FAIL");
    end

endmodule

bind sre_top sre_bist_monitor u_bist_monitor (.*);
