// =============================================================================
// sre_tb_pkg.sv : record, flit and CRC helpers for the testbench
// =============================================================================

`timescale 1ns / 1ps

package sre_tb_pkg;

    // -------------------------------------------------------------------------
    // Record format
    // -------------------------------------------------------------------------

    localparam bit [1:0] OP_NONE   = 2'b00;
    localparam bit [1:0] OP_CREATE = 2'b01;
    localparam bit [1:0] OP_UPDATE = 2'b10;
    localparam bit [1:0] OP_DELETE = 2'b11;

    localparam bit [5:0] MASK_ALL  = 6'b111111;

    typedef bit [127:0] record_t;
    typedef bit [127:0] flit_t;

    function automatic bit [1:0] record_op(record_t record);
        return record[127:126];
    endfunction

    function automatic bit [5:0] record_mask(record_t record);
        return record[125:120];
    endfunction

    function automatic bit [95:0] record_fields(record_t record);
        return record[119:24];
    endfunction

    function automatic bit [23:0] record_sid(record_t record);
        return record[23:0];
    endfunction

    function automatic record_t make_record(bit [1:0] op, bit [5:0] mask, bit [95:0] fields,
                                            bit [23:0] sid);
        return {op, mask, fields, sid};
    endfunction

    // Expand a field mask to the 96 field bits it selects
    function automatic bit [95:0] field_bits(bit [5:0] mask);
        bit [95:0] bits;
        bits = '0;
        for (int i = 0; i < 6; i++)
            if (mask[i])
                bits[16*i +: 16] = 16'hFFFF;
        return bits;
    endfunction

    function automatic string record_text(record_t record);
        string op_name;
        case (record_op(record))
            OP_CREATE: op_name = "create";
            OP_UPDATE: op_name = "update";
            OP_DELETE: op_name = "delete";
            default:   op_name = "none";
        endcase
        return $sformatf("%s sid %06h mask %02h fields %024h", op_name, record_sid(record),
                         record_mask(record), record_fields(record));
    endfunction

    // -------------------------------------------------------------------------
    // Port values that the models drive in the next cycle
    // -------------------------------------------------------------------------

    typedef struct packed {
        bit         ev_valid;
        bit [127:0] ev_data;
        bit         ord_push;
        bit [23:0]  ord_sid;
        bit         ord_pop;
        bit [7:0]   ord_count;
        bit         upd_ready;
    } flow_drive_t;

    typedef struct packed {
        bit         tx_ready;
        bit         rx_valid;
        bit [127:0] rx_flit;
        bit         rx_last;
    } link_drive_t;

    // -------------------------------------------------------------------------
    // Session state as the peer holds it
    // -------------------------------------------------------------------------

    // A deleted session keeps its fields, so that an update that follows a
    // delete gives the same state whether or not the delete was sent first.
    typedef struct packed {
        bit        known;
        bit        present;
        bit [95:0] fields;
    } session_t;

    function automatic session_t apply_record(session_t session, record_t record);
        session_t result;
        result = session;
        result.known = 1'b1;
        case (record_op(record))
            OP_CREATE: begin
                result.present = 1'b1;
                result.fields  = record_fields(record);
            end
            OP_UPDATE: begin
                result.present = 1'b1;
                result.fields  = (session.fields & ~field_bits(record_mask(record)))
                               | (record_fields(record) & field_bits(record_mask(record)));
            end
            OP_DELETE: begin
                result.present = 1'b0;
            end
            default: ;
        endcase
        return result;
    endfunction

    // -------------------------------------------------------------------------
    // Link flits
    // -------------------------------------------------------------------------

    localparam bit [7:0] MARKER = 8'hA5;

    typedef struct packed {
        bit        restart;
        bit        sync;
        bit        nak;
        bit        ackv;
        bit [3:0]  count;
        bit [15:0] seq;
        bit [15:0] ack;
        bit [15:0] nak_seq;
        bit [15:0] echo;
    } header_t;

    function automatic flit_t make_header(header_t header);
        return {MARKER, header.restart, header.sync, header.nak, header.ackv, header.count,
                header.seq, header.ack, header.nak_seq, header.echo, 48'h0};
    endfunction

    function automatic header_t read_header(flit_t flit);
        header_t header;
        header.restart = flit[119];
        header.sync    = flit[118];
        header.nak     = flit[117];
        header.ackv    = flit[116];
        header.count   = flit[115:112];
        header.seq     = flit[111:96];
        header.ack     = flit[95:80];
        header.nak_seq = flit[79:64];
        header.echo    = flit[63:48];
        return header;
    endfunction

    function automatic string header_text(header_t header);
        return $sformatf("seq %04h count %0d ack %04h%s%s%s%s echo %04h", header.seq,
                         header.count, header.ack, header.ackv ? " ackv" : "",
                         header.nak ? $sformatf(" nak %04h", header.nak_seq) : "",
                         header.restart ? " restart" : "", header.sync ? " sync" : "",
                         header.echo);
    endfunction

    // One bit of a flit flipped at random within [high:low]
    function automatic flit_t flip_bit(flit_t flit, int low, int high);
        int    position;
        flit_t result;
        position = $urandom_range(low, high);
        result = flit;
        result[position] = ~result[position];
        return result;
    endfunction

    // Sequence compare modulo 2^16: positive when a is newer than b
    function automatic int seq_diff(bit [15:0] a, bit [15:0] b);
        bit [15:0] diff;
        diff = a - b;
        return diff[15] ? int'(diff) - 65536 : int'(diff);
    endfunction

    // -------------------------------------------------------------------------
    // CRC-32, IEEE 802.3, reflected, each flit taken from byte [7:0] upwards
    // -------------------------------------------------------------------------

    function automatic bit [31:0] crc_flit(bit [31:0] crc, flit_t flit);
        bit [31:0] value;
        value = crc;
        for (int byte_index = 0; byte_index < 16; byte_index++) begin
            value ^= {24'h0, flit[8*byte_index +: 8]};
            for (int bit_index = 0; bit_index < 8; bit_index++)
                value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
        end
        return value;
    endfunction

    function automatic bit [31:0] crc_message(flit_t flits[$]);
        bit [31:0] value;
        value = 32'hFFFF_FFFF;
        foreach (flits[i])
            value = crc_flit(value, flits[i]);
        return ~value;
    endfunction

    // Message check as a receiver makes it: marker, length and CRC
    function automatic bit message_good(flit_t flits[$]);
        flit_t   covered[$];
        header_t header;
        if (flits.size() < 2)
            return 1'b0;
        if (flits[0][127:120] != MARKER)
            return 1'b0;
        header = read_header(flits[0]);
        if (header.count > 8 || flits.size() != int'(header.count) + 2)
            return 1'b0;
        covered = flits[0:flits.size()-2];
        return flits[flits.size()-1][31:0] == crc_message(covered);
    endfunction

endpackage
