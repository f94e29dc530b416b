// =============================================================================
// sre_ahb_master.sv : AHB-Lite master for register access
// =============================================================================

`timescale 1ns / 1ps

module sre_ahb_master (
    input  logic        hclk,
    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    output logic        hready,
    input  logic        hreadyout,
    input  logic        hresp,
    input  logic [31:0] hrdata
);

    localparam bit [1:0] TRANS_IDLE   = 2'b00;
    localparam bit [1:0] TRANS_NONSEQ = 2'b10;
    localparam int       WAIT_LIMIT   = 64;
    localparam realtime  DRIVE_DELAY  = 0.1ns;

    int errors         = 0;
    int accesses       = 0;
    int access_cycles_min = 1000;
    int access_cycles_max = 0;
    // Cleared for accesses that meet a reset, whose length is not specified
    bit timing_check   = 1'b1;

    // Single slave: the bus's ready is the slave's own
    assign hready = hreadyout;

    initial begin
        hsel   = 1'b0;
        haddr  = '0;
        htrans = TRANS_IDLE;
        hwrite = 1'b0;
        hsize  = 3'b010;
        hwdata = '0;
    end

    // -------------------------------------------------------------------------
    // One transfer, started at the next rising edge
    // -------------------------------------------------------------------------

    task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                            input bit [2:0] size, output bit [31:0] read_data,
                            output bit error_reply);
        int        waits;
        int        address_waits;
        bit        ready_sample;
        bit        resp_sample;
        bit [31:0] data_sample;
        bit        previous_error;
        bit        previous_ready;

        // Inputs change just after the rising edge and outputs are sampled at
        // the falling edge, so no flop model can race the bench

        // Address phase
        @(posedge hclk);
        #(DRIVE_DELAY);
        hsel   = 1'b1;
        haddr  = address;
        htrans = TRANS_NONSEQ;
        hwrite = write;
        hsize  = size;
        waits = 0;
        do begin
            @(negedge hclk);
            ready_sample = hreadyout === 1'b1;
            @(posedge hclk);
            waits++;
        end while (!ready_sample && waits < WAIT_LIMIT);
        address_waits = waits - 1;

        // Data phase
        #(DRIVE_DELAY);
        hsel   = 1'b0;
        htrans = TRANS_IDLE;
        hwrite = 1'b0;
        hwdata = write ? data : 32'h0;
        waits = 0;
        previous_error = 1'b0;
        previous_ready = 1'b1;
        resp_sample    = 1'b0;
        ready_sample   = 1'b0;
        forever begin
            previous_error = resp_sample;
            previous_ready = ready_sample;
            @(negedge hclk);
            ready_sample = hreadyout === 1'b1;
            resp_sample  = hresp === 1'b1;
            data_sample  = hrdata;
            @(posedge hclk);
            waits++;
            if (ready_sample || waits >= WAIT_LIMIT)
                break;
        end
        read_data   = data_sample;
        error_reply = resp_sample;
        accesses++;

        if (!ready_sample) begin
            errors++;
            $display("BENCH ERROR ahb: %s of %03h not completed in %0d hclk cycles",
                     write ? "write" : "read", address, WAIT_LIMIT);
        end
        // Cycles counted from the address phase: 6 to 12 for OKAY, 3 for ERROR
        if (error_reply) begin
            if (!(previous_error && !previous_ready)) begin
                errors++;
                $display("BENCH ERROR ahb: ERROR reply to %03h without its first cycle", address);
            end
            if (timing_check && waits + 1 != 3) begin
                errors++;
                $display("BENCH ERROR ahb: ERROR reply to %03h took %0d hclk cycles", address, waits + 1);
            end
        end else begin
            if (waits + 1 < access_cycles_min)
                access_cycles_min = waits + 1;
            if (waits + 1 > access_cycles_max)
                access_cycles_max = waits + 1;
            if (timing_check && (waits + 1 < 6 || waits + 1 > 12)) begin
                errors++;
                $display("BENCH ERROR ahb: access to %03h took %0d hclk cycles", address, waits + 1);
            end
        end
        if (timing_check && address_waits != 0) begin
            errors++;
            $display("BENCH ERROR ahb: address phase to %03h held %0d cycles by hreadyout", address,
                     address_waits);
        end
    endtask

    task automatic write(input bit [11:0] address, input bit [31:0] data, output bit error_reply);
        bit [31:0] unused;
        transfer(1'b1, address, data, 3'b010, unused, error_reply);
    endtask

    task automatic read(input bit [11:0] address, output bit [31:0] data, output bit error_reply);
        transfer(1'b0, address, 32'h0, 3'b010, data, error_reply);
    endtask

    // Access that must succeed
    task automatic write_ok(input bit [11:0] address, input bit [31:0] data);
        bit error_reply;
        write(address, data, error_reply);
        if (error_reply) begin
            errors++;
            $display("BENCH ERROR ahb: write of %08h to %03h answered ERROR", data, address);
        end
    endtask

    task automatic read_ok(input bit [11:0] address, output bit [31:0] data);
        bit error_reply;
        read(address, data, error_reply);
        if (error_reply) begin
            errors++;
            $display("BENCH ERROR ahb: read of %03h answered ERROR", address);
        end
    endtask

    task automatic read_expect(input bit [11:0] address, input bit [31:0] expected,
                               input bit [31:0] mask, input string name);
        bit [31:0] data;
        read_ok(address, data);
        if ((data & mask) !== (expected & mask)) begin
            errors++;
            $display("BENCH ERROR ahb: %s reads %08h, expected %08h (mask %08h)", name, data,
                     expected, mask);
        end
    endtask

endmodule
