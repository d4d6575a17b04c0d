// eMMC host constants and CRC steps
package emmc_pkg;

    // response kinds
    typedef enum logic [2:0] {
        RESPONSE_NONE = 3'd0,
        RESPONSE_R1   = 3'd1,
        RESPONSE_R1B  = 3'd2,
        RESPONSE_R2   = 3'd3,
        RESPONSE_R3   = 3'd4
    } response_kind_t;

    // command results
    typedef enum logic [2:0] {
        RESULT_OK           = 3'd0,
        RESULT_TIMEOUT      = 3'd1,
        RESULT_CRC          = 3'd2,
        RESULT_FRAME        = 3'd3,
        RESULT_BUSY_TIMEOUT = 3'd4
    } command_result_t;

    // last_error codes, as in the storage specification
    localparam logic [3:0] ERROR_NONE             = 4'h0;
    localparam logic [3:0] ERROR_RESPONSE_TIMEOUT = 4'h1;
    localparam logic [3:0] ERROR_RESPONSE_CRC     = 4'h2;
    localparam logic [3:0] ERROR_RESPONSE_FRAME   = 4'h3;
    localparam logic [3:0] ERROR_DEVICE_STATUS    = 4'h4;
    localparam logic [3:0] ERROR_BUSY_TIMEOUT     = 4'h5;
    localparam logic [3:0] ERROR_DATA_TIMEOUT     = 4'h6;
    localparam logic [3:0] ERROR_DATA_CRC         = 4'h7;
    localparam logic [3:0] ERROR_DATA_FRAME       = 4'h8;
    localparam logic [3:0] ERROR_OVERFLOW         = 4'h9;
    localparam logic [3:0] ERROR_READY_TIMEOUT    = 4'hA;
    localparam logic [3:0] ERROR_BYTE_ADDRESSING  = 4'hB;
    localparam logic [3:0] ERROR_SWITCH           = 4'hC;
    localparam logic [3:0] ERROR_CALIBRATION      = 4'hD;
    localparam logic [3:0] ERROR_RECOVERY         = 4'hE;

    // init_state codes
    localparam logic [3:0] INIT_RESET       = 4'h0;
    localparam logic [3:0] INIT_POWER_UP    = 4'h1;
    localparam logic [3:0] INIT_IDENTIFY    = 4'h2;
    localparam logic [3:0] INIT_SELECT      = 4'h3;
    localparam logic [3:0] INIT_SWITCH      = 4'h4;
    localparam logic [3:0] INIT_CALIBRATE   = 4'h5;
    localparam logic [3:0] INIT_READY       = 4'h6;
    localparam logic [3:0] INIT_LOAD        = 4'h7;
    localparam logic [3:0] INIT_RECOVER     = 4'h8;
    localparam logic [3:0] INIT_PARKED      = 4'h9;
    localparam logic [3:0] INIT_FAILED      = 4'hF;

    // device status bits that fail a command (R1 card status)
    localparam logic [31:0] STATUS_ERROR_MASK = 32'hFDF9_8080;
    // ILLEGAL_COMMAND and COM_CRC_ERROR report on the previous command
    localparam logic [31:0] STATUS_PREVIOUS_MASK = 32'h00C0_0000;

    localparam logic [3:0] DEVICE_STATE_TRANSFER = 4'd4;
    localparam logic [3:0] DEVICE_STATE_DATA     = 4'd5;

    // value >= limit against a constant limit, built as an AND/OR chain that
    // maps to a few LUTs, where a >= would take a carry chain
    function automatic logic at_least(input logic [31:0] value, input logic [31:0] limit);
        logic reached;
        reached = 1'b1;
        for (int i = 0; i < 32; i++)
            reached = limit[i] ? value[i] && reached : value[i] || reached;
        return reached;
    endfunction

    // CRC7, x^7 + x^3 + 1, one bit
    function automatic logic [6:0] crc7_step(input logic [6:0] crc, input logic bit_in);
        logic feedback;
        feedback = crc[6] ^ bit_in;
        return {crc[5:3], crc[2] ^ feedback, crc[1:0], feedback};
    endfunction

    // CRC16, x^16 + x^12 + x^5 + 1, one bit
    function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic bit_in);
        logic feedback;
        feedback = crc[15] ^ bit_in;
        return {crc[14:12], crc[11] ^ feedback, crc[10:5], crc[4] ^ feedback, crc[3:0], feedback};
    endfunction

endpackage
