// Symbol and bit counts of one stream, and its status
module stream_checker (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic [14:0] symbols,
    input  logic [17:0] bits,

    input  logic [1:0]  issued,
    output logic        has_symbols,
    output logic        one_left,
    output logic        two_left,

    input  logic        check_valid,
    input  logic        check_bad,
    input  logic [4:0]  check_length,
    input  logic        check_last,
    output logic        passed,

    output logic        finished,
    output logic        error,
    output logic [7:0]  status
);

    localparam logic [7:0] OK = 8'h00;
    localparam logic [7:0] BAD_CODE = 8'h04;
    localparam logic [7:0] STREAM_OVERRUN = 8'h05;
    localparam logic [7:0] STREAM_LEFTOVER = 8'h06;

    // Symbols still to issue. The flags for the next cycle come from the
    // present count, which is small whenever they change.
    logic [14:0] remaining;
    logic        few_remaining;

    assign few_remaining = remaining[14:3] == '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            remaining <= '0;
            has_symbols <= 1'b0;
            one_left <= 1'b0;
            two_left <= 1'b0;
        end else if (start) begin
            remaining <= symbols;
            has_symbols <= symbols != '0;
            one_left <= symbols == 15'd1;
            two_left <= symbols == 15'd2;
        end else if (issued != '0) begin
            remaining <= remaining - 15'(issued);
            has_symbols <= !(few_remaining && remaining[2:0] <= 3'(issued));
            one_left <= few_remaining && remaining[2:0] == 3'(issued) + 3'd1;
            two_left <= few_remaining && remaining[2:0] == 3'(issued) + 3'd2;
        end
    end

    // Bits left, as a count of 32-bit units and a remainder. A code is at
    // most 16 bits, so the checks need only the remainder, a borrow out of it
    // and a flag for fewer than 32 bits left, and the wide count only ever
    // steps down by one.
    logic [12:0] units_left;
    logic [4:0]  low_left;
    logic        few;
    logic [4:0]  low_after;
    logic        borrow;
    logic        overrun;
    logic        leftover;

    assign {borrow, low_after} = {1'b0, low_left} - {1'b0, check_length};
    assign overrun = few && borrow;
    assign leftover = !few || low_after[4:3] != 2'b00;

    assign passed = !finished && !check_bad && !overrun;

    always_ff @(posedge clk) begin
        if (rst) begin
            units_left <= '0;
            low_left <= '0;
            few <= 1'b1;
            finished <= 1'b0;
            error <= 1'b0;
            status <= OK;
        end else if (start) begin
            units_left <= bits[17:5];
            low_left <= bits[4:0];
            few <= bits[17:5] == '0;
            finished <= symbols == '0;
            error <= symbols == '0 && bits[17:3] != '0;
            status <= symbols == '0 && bits[17:3] != '0 ? STREAM_LEFTOVER : OK;
        end else if (check_valid && !finished) begin
            if (check_bad) begin
                finished <= 1'b1;
                error <= 1'b1;
                status <= BAD_CODE;
            end else if (overrun) begin
                finished <= 1'b1;
                error <= 1'b1;
                status <= STREAM_OVERRUN;
            end else begin
                low_left <= low_after;
                units_left <= units_left - 13'(borrow);
                few <= units_left == 13'(borrow);
                if (check_last) begin
                    finished <= 1'b1;
                    error <= leftover;
                    status <= leftover ? STREAM_LEFTOVER : OK;
                end
            end
        end
    end

endmodule
