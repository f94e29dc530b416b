// =============================================================================
// fakeram_256x128.v : 256 x 128 single-port SRAM simulation model
// =============================================================================

`timescale 1ns / 1ps

module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] mem [0:255];

    // One stuck bit for the BIST fault runs: +mem_fault=1 makes bit 8 of
    // word 5A read 1, +mem_fault=0 makes bit 3 of word A5 read 0
    integer fault_value;
    reg     fault_one;
    reg     fault_zero;

    initial begin
        fault_one  = 1'b0;
        fault_zero = 1'b0;
        if ($value$plusargs("mem_fault=%d", fault_value)) begin
            fault_one  = fault_value == 1;
            fault_zero = fault_value == 0;
        end
    end

    // A write returns the old word. The output is unknown after a cycle
    // without ce_in, as in the PDK model, so that no design relies on a hold.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            if (fault_one && addr_in == 8'h5A)
                rd_out <= mem[addr_in] | 128'h100;
            else if (fault_zero && addr_in == 8'hA5)
                rd_out <= mem[addr_in] & ~128'h8;
            else
                rd_out <= mem[addr_in];
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
