// =============================================================================
// fakeram7_256x32.v : 256 x 32 single-port SRAM simulation model
// =============================================================================

`timescale 1ns / 1ps

module fakeram7_256x32 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in,
    output reg  [31:0] rd_out
);

    reg [31:0] mem [0:255];

    // One stuck bit for the BIST fault runs: +mem_fault=1 makes bit 8 of
    // word 5A read 1, +mem_fault=0 makes bit 3 of word A5 read 0. With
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

    // A write returns the old word. The output is unknown after a cycle
    // without ce_in, as in the PDK model, so that no design relies on a hold.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            if (fault_one && addr_in == 8'h5A)
                rd_out <= mem[addr_in] | 32'h0000_0100;
            else if (fault_zero && addr_in == 8'hA5)
                rd_out <= mem[addr_in] & ~32'h0000_0008;
            else
                rd_out <= mem[addr_in];
        end else begin
            rd_out <= {32{1'bx}};
        end
    end

endmodule
