// Reset synchronizer: asserts at once, releases after STAGES clock edges
module reset_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic async_reset,
    output logic sync_reset
);

    (* async_reg = "true" *) logic [STAGES-1:0] chain;

    // The chain powers up asserted, as the ECP5 flip-flops load their init
    // value at configuration. A clock that starts only once the reset input
    // has gone would otherwise release a domain that was never reset.
    initial chain = '1;

    always_ff @(posedge clk or posedge async_reset) begin
        if (async_reset)
            chain <= '1;
        else
            chain <= {chain[STAGES-2:0], 1'b0};
    end

    assign sync_reset = chain[STAGES-1];

endmodule
