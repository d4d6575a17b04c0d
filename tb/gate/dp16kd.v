// ECP5 DP16KD block RAM, simulation model for the gate-level bench
//
// Yosys ships the DP16KD as a black box only. This model covers what its
// block RAM mapping writes: 9- and 18-bit ports on either side, or the 36-bit
// pseudo dual port that writes on A and reads on B, without output registers
// and with zero initial contents. Any other setting, and any output reset,
// stops the run. A read that meets a write to the same word on the other
// port returns the old data.
module DP16KD (
    input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input CEA, OCEA, CLKA, WEA, RSTA,
    input CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input CEB, OCEB, CLKB, WEB, RSTB,
    input CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter WID = 0;

    parameter INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    localparam PSEUDO = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

    // chip select against the "0bxyz" decode string
    function [2:0] decode(input [39:0] text);
        decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
    endfunction

    wire selected_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
    wire selected_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);
    wire clock_a = (CLKAMUX == "INV") ? !CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? !CLKB : CLKB;

    // 1024 words of 18 bits. A 9-bit port takes the low half at even
    // addresses, which is how Yosys lays out the INITVAL fields.
    reg [17:0] words [0:1023];
    reg [17:0] out_a, out_b;
    reg [35:0] out_wide;
    integer index;

    initial begin
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "DP16KD %m: output registers are not modelled");
        if (PSEUDO ? !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)
                   : !((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) && (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18)))
            $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if ({INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
             INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
             INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
             INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
             INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
             INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
             INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
             INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F} != 0)
            $fatal(1, "DP16KD %m: initial contents are not modelled");
        for (index = 0; index < 1024; index = index + 1)
            words[index] = 18'd0;
        out_a = 18'd0;
        out_b = 18'd0;
        out_wide = 36'd0;
    end

    always @(posedge RSTA or posedge RSTB)
        $fatal(1, "DP16KD %m: output reset is not modelled");

    // read and write of one 9- or 18-bit port, the read before the write
    function [17:0] read_port(input integer width, input [13:0] address);
        read_port = width == 18 ? words[address[13:4]]
                                : {9'd0, address[3] ? words[address[13:4]][17:9] : words[address[13:4]][8:0]};
    endfunction

    function [17:0] merge_port(input integer width, input [13:0] address, input [17:0] data);
        reg [17:0] word;
        begin
            word = words[address[13:4]];
            if (width == 18) begin
                if (address[0]) word[8:0] = data[8:0];
                if (address[1]) word[17:9] = data[17:9];
            end else if (address[3])
                word[17:9] = data[8:0];
            else
                word[8:0] = data[8:0];
            merge_port = word;
        end
    endfunction

    function [17:0] after_write(input [8*15:1] mode, input [17:0] old, input [17:0] merged, input integer width,
                                input [13:0] address, input [17:0] held);
        if (mode == "READBEFOREWRITE")
            after_write = old;
        else if (mode == "WRITETHROUGH")
            after_write = width == 18 ? merged : {9'd0, address[3] ? merged[17:9] : merged[8:0]};
        else
            after_write = held;
    endfunction

    always @(posedge clock_a)
        if (!PSEUDO && CEA && selected_a) begin
            if (WEA) begin
                out_a <= after_write(WRITEMODE_A, read_port(DATA_WIDTH_A, address_a),
                                     merge_port(DATA_WIDTH_A, address_a, data_a), DATA_WIDTH_A, address_a, out_a);
                words[address_a[13:4]] <= merge_port(DATA_WIDTH_A, address_a, data_a);
            end else
                out_a <= read_port(DATA_WIDTH_A, address_a);
        end

    always @(posedge clock_b)
        if (!PSEUDO && CEB && selected_b) begin
            if (WEB) begin
                out_b <= after_write(WRITEMODE_B, read_port(DATA_WIDTH_B, address_b),
                                     merge_port(DATA_WIDTH_B, address_b, data_b), DATA_WIDTH_B, address_b, out_b);
                words[address_b[13:4]] <= merge_port(DATA_WIDTH_B, address_b, data_b);
            end else
                out_b <= read_port(DATA_WIDTH_B, address_b);
        end

    // pseudo dual port: A writes 36 bits with byte enables on ADA[3:0], B
    // reads 36 bits, both at address bits [13:5]
    always @(posedge clock_a)
        if (PSEUDO && CEA && WEA && selected_a) begin
            if (address_a[0]) words[{address_a[13:5], 1'b0}][8:0] <= data_a[8:0];
            if (address_a[1]) words[{address_a[13:5], 1'b0}][17:9] <= data_a[17:9];
            if (address_a[2]) words[{address_a[13:5], 1'b1}][8:0] <= data_b[8:0];
            if (address_a[3]) words[{address_a[13:5], 1'b1}][17:9] <= data_b[17:9];
        end

    always @(posedge clock_b)
        if (PSEUDO && CEB && selected_b)
            out_wide <= {words[{address_b[13:5], 1'b1}], words[{address_b[13:5], 1'b0}]};

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = PSEUDO ? out_wide[17:0] : out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = PSEUDO ? out_wide[35:18] : out_b;

endmodule
