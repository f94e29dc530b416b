// =============================================================================
// sre_bist_march_monitor.sv : March C- order and length at one macro
// =============================================================================

`timescale 1ns / 1ps

module sre_bist_march_monitor #(
    parameter int WORDS        = 256,
    parameter int WIDTH        = 128,
    parameter int ADDRESS_BITS = 8
) (
    input logic                    clk,
    input logic                    read,
    input logic                    write,
    input logic [ADDRESS_BITS-1:0] read_address,
    input logic [ADDRESS_BITS-1:0] write_address,
    input logic [WIDTH-1:0]        write_data
);

    import sre_bist_trace_pkg::*;

    localparam int LAST_ELEMENT = 5;

    // =========================================================================
    // Registration
    // =========================================================================

    // Keyed by the macro's own path, the bound instance's parent
    string path;
    string own_name = ".u_march";

    initial begin
        path = $sformatf("%m");
        path = path.substr(0, path.len() - own_name.len() - 1);
        finished[path] = 1'b0;
    end

    // =========================================================================
    // Expected operation
    // =========================================================================

    // Elements: up (w0); up (r0, w1); up (r1, w0); down (r0, w1);
    // down (r1, w0); up (r0)
    int     element     = 0;
    int     index       = 0;
    bit     phase       = 1'b0;
    bit     tracking    = 1'b0;
    bit     complete    = 1'b0;
    bit     broken      = 1'b0;
    int     run_seen    = 0;
    int     reads       = 0;
    int     writes      = 0;
    longint first_cycle = 0;
    longint last_cycle  = 0;

    function automatic bit two_operations();
        return element != 0 && element != LAST_ELEMENT;
    endfunction

    function automatic int expected_address();
        return (element == 3 || element == 4) ? WORDS - 1 - index : index;
    endfunction

    function automatic bit expected_write();
        return element == 0 || (two_operations() && phase);
    endfunction

    // Data written, or background read
    function automatic bit expected_value();
        return expected_write() ? (element == 1 || element == 3) : (element == 2 || element == 4);
    endfunction

    function automatic string seen_text();
        if (write === 1'b1 && read !== 1'b1)
            return $sformatf("write at %0h of %s", write_address,
                             write_data === '0 ? "zeros" : write_data === '1 ? "ones" : "mixed data");
        if (read === 1'b1 && write !== 1'b1)
            return $sformatf("read at %0h", read_address);
        return $sformatf("read %b, write %b", read, write);
    endfunction

    function automatic string expected_text();
        return $sformatf("%s%0d at %0h", expected_write() ? "w" : "r", expected_value(), expected_address());
    endfunction

    // =========================================================================
    // Pins
    // =========================================================================

    // Pins are sampled at the falling edge, half a cycle before the macro
    // takes them, because the port monitor advances the cycle count at the
    // rising edge and the two would race there in a zero-delay run.
    longint op_cycle;
    bit     as_expected;

    always @(negedge clk) begin
        op_cycle = cycle + 1 - start;

        if (!armed || run != run_seen) begin
            tracking = 1'b0;
            complete = 1'b0;
            broken   = 1'b0;
            run_seen = armed ? run : run_seen;
        end

        // A run opens with w0 at address 0
        if (armed && !tracking && !complete && !broken &&
            write === 1'b1 && read !== 1'b1 && write_address == '0 && write_data === '0) begin
            tracking    = 1'b1;
            element     = 0;
            index       = 0;
            phase       = 1'b0;
            reads       = 0;
            writes      = 0;
            first_cycle = op_cycle;
        end

        if (tracking && (read !== 1'b0 || write !== 1'b0)) begin
            if (expected_write())
                as_expected = write === 1'b1 && read !== 1'b1 && write_address == expected_address() &&
                          write_data === {WIDTH{expected_value()}};
            else
                as_expected = read === 1'b1 && write !== 1'b1 && read_address == expected_address();

            if (!as_expected) begin
                trace_error($sformatf("run %0d, %s: March C- element %0d expected %s, saw %s",
                                      run, local_name(path), element, expected_text(), seen_text()));
                tracking = 1'b0;
                broken   = 1'b1;
            end else begin
                if (expected_write())
                    writes++;
                else
                    reads++;
                last_cycle = op_cycle;
                if (two_operations() && !phase) begin
                    phase = 1'b1;
                end else begin
                    phase = 1'b0;
                    index++;
                    if (index == WORDS) begin
                        index = 0;
                        element++;
                    end
                end
                if (element > LAST_ELEMENT) begin
                    tracking       = 1'b0;
                    complete       = 1'b1;
                    finished[path] = 1'b1;
                    $display("bist march: run %0d, %s: %0d words, %0d writes and %0d reads in order, cycles %0d to %0d of the run",
                             run, local_name(path), WORDS, writes, reads, first_cycle, last_cycle);
                end
            end
        end
    end

endmodule

// =============================================================================
// Macro models
// =============================================================================

bind fakeram_256x128 sre_bist_march_monitor #(.WORDS(256), .WIDTH(128), .ADDRESS_BITS(8)) u_march (
    .clk           (clk),
    .read          (ce_in & ~we_in),
    .write         (ce_in & we_in),
    .read_address  (addr_in),
    .write_address (addr_in),
    .write_data    (wd_in)
);

bind fakeram7_256x32 sre_bist_march_monitor #(.WORDS(256), .WIDTH(32), .ADDRESS_BITS(8)) u_march (
    .clk           (clk),
    .read          (ce_in & ~we_in),
    .write         (ce_in & we_in),
    .read_address  (addr_in),
    .write_address (addr_in),
    .write_data    (wd_in)
);

bind fakeregfile_128x64 sre_bist_march_monitor #(.WORDS(128), .WIDTH(64), .ADDRESS_BITS(7)) u_march (
    .clk           (wclk),
    .read          (ren_in),
    .write         (wen_in),
    .read_address  (raddr_in),
    .write_address (waddr_in),
    .write_data    (wdata_in)
);
