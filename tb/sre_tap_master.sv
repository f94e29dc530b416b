// =============================================================================
// sre_tap_master.sv : IEEE 1149.1 TAP driver and TDO monitor
// =============================================================================

`timescale 1ns / 1ps

module sre_tap_master (
    input  logic tck,
    input  logic trst_n,
    output logic tms,
    output logic tdi,
    input  logic tdo
);

    typedef enum int {
        TEST_LOGIC_RESET, RUN_TEST_IDLE,
        SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    tap_state_t state        = TEST_LOGIC_RESET;
    bit         state_known  = 1'b0;
    bit         monitor      = 1'b0;
    int         errors       = 0;
    int         resets       = 0;
    bit         abort        = 1'b0;

    initial begin
        tms = 1'b1;
        tdi = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Controller state, as the TAP must follow it
    // -------------------------------------------------------------------------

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

    // TDO is low outside the shift states. It is launched on the falling
    // edge, so it is checked at the rising edge that ends the state.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state       <= TEST_LOGIC_RESET;
            state_known <= 1'b1;
            resets      <= resets + 1;
        end else begin
            if (monitor && state_known && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
                errors <= errors + 1;
                $display("BENCH ERROR tap: tdo is %b in state %s", tdo, state.name());
            end
            state <= next_state(state, tms);
        end
    end

    // -------------------------------------------------------------------------
    // Drive one TCK cycle: TMS and TDI change at the falling edge
    // -------------------------------------------------------------------------

    // An aborted scan stops clocking at once, so that a reset can cut it short
    task automatic clock(input bit mode, input bit data, output bit out);
        out = 1'b0;
        if (abort)
            return;
        @(negedge tck);
        tms = mode;
        tdi = data;
        @(posedge tck);
        out = tdo;
    endtask

    task automatic go_reset();
        bit unused;
        repeat (5)
            clock(1'b1, 1'b0, unused);
        clock(1'b0, 1'b0, unused);
    endtask

    task automatic idle(input int cycles);
        bit unused;
        repeat (cycles)
            clock(1'b0, 1'b0, unused);
    endtask

    // From Run-Test/Idle, back to Run-Test/Idle
    task automatic shift_ir(input bit [3:0] code, output bit [3:0] captured);
        bit out;
        clock(1'b1, 1'b0, out);
        clock(1'b1, 1'b0, out);
        clock(1'b0, 1'b0, out);
        clock(1'b0, 1'b0, out);
        for (int i = 0; i < 4; i++) begin
            clock(i == 3, code[i], out);
            captured[i] = out;
        end
        clock(1'b1, 1'b0, out);
        clock(1'b0, 1'b0, out);
        if (captured !== 4'b0001) begin
            errors++;
            $display("BENCH ERROR tap: instruction register captured %b", captured);
        end
    endtask

    task automatic shift_dr(input int length, input bit [63:0] data, output bit [63:0] captured);
        bit out;
        captured = '0;
        clock(1'b1, 1'b0, out);
        clock(1'b0, 1'b0, out);
        clock(1'b0, 1'b0, out);
        for (int i = 0; i < length; i++) begin
            clock(i == length - 1, data[i], out);
            captured[i] = out;
        end
        clock(1'b1, 1'b0, out);
        clock(1'b0, 1'b0, out);
    endtask

endmodule
