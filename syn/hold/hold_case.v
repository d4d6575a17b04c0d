// Planted hold case: one flop pair on a clock and on a copy of it delayed by four LUTs
module hold_case #(
    parameter LATE_LAUNCH = 1
) (
    input  clock,
    input  data,
    output out
);

    // delay chain, LUT4 cells instantiated directly so that synthesis keeps every stage
    wire [4:0] chain;
    wire       late_clock;
    assign chain[0]   = clock;
    assign late_clock = chain[4];

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : delay
            (* keep *) LUT4 #(.INIT(16'hAAAA)) stage (
                .A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i + 1])
            );
        end
    endgenerate

    // two flops in each domain, so that each clock has a path of its own
    reg  start, first, second, last;
    wire launch_clock  = LATE_LAUNCH ? late_clock : clock;
    wire capture_clock = LATE_LAUNCH ? clock : late_clock;

    always @(posedge launch_clock) begin
        start <= data;
        first <= start;
    end

    // the planted path
    always @(posedge capture_clock) begin
        second <= first;
        last   <= second;
    end

    assign out = last;

endmodule
