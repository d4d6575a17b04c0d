// Two-flop synchronizer for levels and gray-coded buses
module cdc_sync #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0,
    parameter bit RESET = 1'b1
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out
);

    (* async_reg = "true" *) logic [WIDTH-1:0] meta;

    // A value that its source keeps through its own domain's reset is
    // synchronized with RESET off. A reset value would stand for the
    // source's value for two cycles after the reset, and the reader would
    // act on it.
    if (RESET) begin : reset_flops
        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                meta     <= RESET_VALUE;
                sync_out <= RESET_VALUE;
            end else begin
                meta     <= async_in;
                sync_out <= meta;
            end
        end
    end else begin : free_flops
        initial begin
            meta     = RESET_VALUE;
            sync_out = RESET_VALUE;
        end

        always_ff @(posedge clk) begin
            meta     <= async_in;
            sync_out <= meta;
        end

        /* verilator lint_off UNUSEDSIGNAL */
        logic unused_reset;
        assign unused_reset = rst;
        /* verilator lint_on UNUSEDSIGNAL */
    end

endmodule
