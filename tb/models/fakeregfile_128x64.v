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

    // Write port, bit-wise mask
    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    // Read port. A read of the word being written on a shared clock returns
    // the old word. The output is unknown after a cycle without ren_in.
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
        else
            rdata_out <= {64{1'bx}};
    end

endmodule
