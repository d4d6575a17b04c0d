// Busy, drop and done flags of one decoder
module decoder_state (
    input  logic clk,
    input  logic rst,
    input  logic start,
    input  logic discard,
    input  logic error,
    input  logic finished,
    input  logic idle,
    output logic busy,
    output logic dropping,
    output logic done
);

    logic discarding;

    // discard is held until the next start, so the lane may lower it early
    assign dropping = discarding || error;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
            discarding <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
            discarding <= discard;
        end else begin
            discarding <= discarding || discard;
            if (done)
                busy <= 1'b0;
            done <= done || (busy && finished && idle);
        end
    end

endmodule
