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
    // word 5A read 1, +mem_fault=0 makes bit 3 of word 25 read 0. With
    // +mem_fault_macro=PATH only the instance whose name ends in PATH has it.
    integer         fault_value;
    reg             fault_one;
    reg             fault_zero;
    reg [8*128-1:0] fault_macro;
    reg [8*128-1:0] instance_name;

    // Strings sit right-aligned in the vectors, so a suffix is the low bytes
    function name_ends_with;
        input [8*128-1:0] name;
        input [8*128-1:0] suffix;
        integer           i;
        integer           length;
        begin
            length = 0;
            for (i = 0; i < 128; i = i + 1)
                if (suffix[8*i +: 8] != 8'h00)
                    length = i + 1;
            name_ends_with = length > 0 && length < 128;
            for (i = 0; i < length; i = i + 1)
                if (name[8*i +: 8] != suffix[8*i +: 8])
                    name_ends_with = 1'b0;
            if (length < 128 && name[8*length +: 8] != "." && name[8*length +: 8] != 8'h00)
                name_ends_with = 1'b0;
        end
    endfunction

    initial begin
        fault_one  = 1'b0;
        fault_zero = 1'b0;
        if ($value$plusargs("mem_fault=%d", fault_value)) begin
            fault_one  = fault_value == 1;
            fault_zero = fault_value == 0;
        end
        fault_macro = 0;
        if ($value$plusargs("mem_fault_macro=%s", fault_macro)) begin
            $sformat(instance_name, "%m");
            if (!name_ends_with(instance_name, fault_macro)) begin
                fault_one  = 1'b0;
                fault_zero = 1'b0;
            end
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
