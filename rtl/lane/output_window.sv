// Output window, two halves of eight 2048x9 byte lanes
module output_window (
    input  logic         clk,

    input  logic         copier_half,
    input  logic         copier_owns,
    input  logic [7:0]   copier_write_enable,
    input  logic [10:0]  copier_write_address [8],
    input  logic [63:0]  copier_write_data,
    input  logic [7:0]   copier_read_enable,
    input  logic [10:0]  copier_read_address [8],
    output logic [63:0]  copier_read_data,

    input  logic         dispatch_read_enable,
    input  logic         dispatch_half,
    input  logic [10:0]  dispatch_read_address,
    output logic [63:0]  dispatch_read_data
);

    logic [63:0] half_data [2];
    logic [1:0]  copier_half_delay;
    logic [1:0]  dispatch_half_delay;

    for (genvar half = 0; half < 2; half++) begin : halves
        logic copier_here;

        assign copier_here = copier_owns && copier_half == 1'(half);

        for (genvar lane = 0; lane < 8; lane++) begin : lanes
            sdp_ram #(.WIDTH(8), .DEPTH(2048), .OUTPUT_REGISTER(1), .COLLISION_FREE(1)) lane_ram (
                .clk           (clk),
                .write_enable  (copier_here && copier_write_enable[lane]),
                .write_address (copier_write_address[lane]),
                .write_data    (copier_write_data[8 * lane +: 8]),
                .read_enable   (copier_here ? copier_read_enable[lane]
                                            : dispatch_read_enable && dispatch_half == 1'(half)),
                .read_address  (copier_here ? copier_read_address[lane] : dispatch_read_address),
                .read_data     (half_data[half][8 * lane +: 8])
            );
        end
    end

    // both readers see their half two cycles later
    always_ff @(posedge clk) begin
        copier_half_delay   <= {copier_half_delay[0], copier_half};
        dispatch_half_delay <= {dispatch_half_delay[0], dispatch_half};
    end

    assign copier_read_data   = half_data[copier_half_delay[1]];
    assign dispatch_read_data = half_data[dispatch_half_delay[1]];

endmodule
