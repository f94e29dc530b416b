// =============================================================================
// fakeregfile_128x64.v : 128 x 64 two-port register file simulation model
// =============================================================================

`timescale 1ns / 1ps

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire        wen_in,
    input  wire [6:0]  raddr_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] mem [0:127];

    // One stuck bit for the BIST fault runs: +mem_fault=1 makes bit 8 of
    // word 5A read 1, +mem_fault=0 makes bit 3 of word 25 read 0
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

    // Write port, bit-wise mask
    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    // Read port. A read of the word being written on a shared clock returns
    // the old word. The output is unknown after a cycle without ren_in.
    always @(posedge rclk) begin
        if (ren_in && fault_one && raddr_in == 7'h5A)
            rdata_out <= mem[raddr_in] | 64'h100;
        else if (ren_in && fault_zero && raddr_in == 7'h25)
            rdata_out <= mem[raddr_in] & ~64'h8;
        else if (ren_in)
            rdata_out <= mem[raddr_in];
        else
            rdata_out <= {64{1'bx}};
    end

endmodule
