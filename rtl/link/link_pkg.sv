// Link constants and CRC steps
package link_pkg;

    // frame types
    localparam logic [3:0] FRAME_IDLE   = 4'd0;
    localparam logic [3:0] FRAME_DATA   = 4'd1;
    localparam logic [3:0] FRAME_STATUS = 4'd2;
    localparam logic [3:0] FRAME_TRAIN  = 4'd3;

    localparam logic [7:0] FRAME_SYNC = 8'hB5;

    // frame FIFO entry kinds
    localparam logic [1:0] ENTRY_PAYLOAD    = 2'd0;
    localparam logic [1:0] ENTRY_DESCRIPTOR = 2'd1;
    localparam logic [1:0] ENTRY_LIMIT      = 2'd2;

    // inbound message types
    localparam logic [3:0] MESSAGE_REQUEST = 4'd1;
    localparam logic [3:0] MESSAGE_NAK     = 4'd2;
    localparam logic [3:0] MESSAGE_TRAIN   = 4'd3;

    // acknowledgement FIFO entry kinds
    localparam logic [1:0] NOTICE_ACK   = 2'd0;
    localparam logic [1:0] NOTICE_NAK   = 2'd1;
    localparam logic [1:0] NOTICE_TRAIN = 2'd2;

    localparam logic [31:0] TRAINING_MARKER = 32'hFFFF_FFFF;
    localparam logic [31:0] TRAINING_TOGGLE = 32'h00FF_00FF;

    // value >= limit against a constant limit, built as an AND/OR chain that
    // maps to a few LUTs, where a >= would take a carry chain
    function automatic logic at_least(input logic [31:0] value, input logic [31:0] limit);
        logic reached;
        reached = 1'b1;
        for (int i = 0; i < 32; i++)
            reached = limit[i] ? value[i] && reached : value[i] || reached;
        return reached;
    endfunction

    // Serial definitions. The CRCs used in logic below are the same linear
    // functions written as one parity per output bit, which synthesis turns
    // into balanced XOR trees; the bit-serial form gives a chain too deep
    // for 200 MHz.

    // CRC-32 (IEEE 802.3, reflected) over a word, first byte in bits 7:0
    function automatic logic [31:0] crc32_serial(input logic [31:0] crc, input logic [31:0] data);
        logic [31:0] next;
        next = crc;
        for (int i = 0; i < 32; i++)
            next = (next >> 1) ^ (32'hEDB8_8320 & {32{next[0] ^ data[i]}});
        return next;
    endfunction

    // CRC-16/CCITT-FALSE over bytes, most significant bit of each byte first
    function automatic logic [15:0] crc16_serial(input logic [15:0] crc, input logic [79:0] data,
                                                 input int bytes);
        logic [15:0] next;
        next = crc;
        for (int j = 0; j < bytes; j++)
            for (int i = 7; i >= 0; i--)
                next = {next[14:0], 1'b0} ^ (16'h1021 & {16{next[15] ^ data[8*j + i]}});
        return next;
    endfunction

    // parity masks: bit k of mask j is set when input bit k feeds output j
    function automatic logic [32*64-1:0] crc32_masks();
        logic [32*64-1:0] masks;
        logic [63:0] unit;
        logic [31:0] column;
        masks = '0;
        for (int k = 0; k < 64; k++) begin
            unit = 64'd1 << k;
            column = crc32_serial(unit[63:32], unit[31:0]);
            for (int j = 0; j < 32; j++)
                masks[64*j + k] = column[j];
        end
        return masks;
    endfunction

    function automatic logic [16*80-1:0] header_masks();
        logic [16*80-1:0] masks;
        logic [79:0] unit;
        logic [15:0] column;
        masks = '0;
        for (int k = 0; k < 80; k++) begin
            unit = 80'd1 << k;
            column = crc16_serial(16'h0000, unit, 10);
            for (int j = 0; j < 16; j++)
                masks[80*j + k] = column[j];
        end
        return masks;
    endfunction

    localparam logic [32*64-1:0] CRC32_MASKS = crc32_masks();
    localparam logic [16*80-1:0] HEADER_MASKS = header_masks();
    localparam logic [15:0] HEADER_CONSTANT = crc16_serial(16'hFFFF, 80'd0, 10);

    // CRC-32 step over one word
    function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] data);
        logic [31:0] next;
        for (int j = 0; j < 32; j++)
            next[j] = ^({crc, data} & CRC32_MASKS[64*j +: 64]);
        return next;
    endfunction

    // CRC-16/CCITT-FALSE step over one byte
    function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
        return crc16_serial(crc, {72'd0, data}, 1);
    endfunction

    // header CRC over H0, H1 and the low half of H2
    function automatic logic [15:0] header_crc(input logic [79:0] header);
        logic [15:0] crc;
        for (int j = 0; j < 16; j++)
            crc[j] = ^(header & HEADER_MASKS[80*j +: 80]) ^ HEADER_CONSTANT[j];
        return crc;
    endfunction

endpackage
