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

    // A write returns the old word. The output is unknown after a cycle
    // without ce_in, as in the PDK model, so that no design relies on a hold.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
