// Block RAM shapes of the image, synthesized alone to check the DP16KD model
module ram_check (
    input  logic         clk,
    input  logic         write_enable,
    input  logic [10:0]  write_address,
    input  logic [71:0]  write_data,
    input  logic         read_enable,
    input  logic [10:0]  read_address,
    output logic [15:0]  column_data,
    output logic [7:0]   symbol_data,
    output logic [7:0]   window_data,
    output logic [31:0]  ring_data,
    output logic [31:0]  log_data,
    output logic [71:0]  frame_data
);

    // fetcher column, 18-bit ports with the output register in fabric
    sdp_ram #(.WIDTH(16), .DEPTH(1024), .OUTPUT_REGISTER(1), .COLLISION_FREE(1)) column (
        .clk, .write_enable, .write_address(write_address[9:0]), .write_data(write_data[15:0]),
        .read_enable, .read_address(read_address[9:0]), .read_data(column_data)
    );

    // decoder symbols, 9-bit ports
    sdp_ram #(.WIDTH(8), .DEPTH(512), .COLLISION_FREE(1)) symbol (
        .clk, .write_enable, .write_address(write_address[8:0]), .write_data(write_data[23:16]),
        .read_enable, .read_address(read_address[8:0]), .read_data(symbol_data)
    );

    // output window byte lane, 2048 x 9
    sdp_ram #(.WIDTH(8), .DEPTH(2048), .OUTPUT_REGISTER(1), .COLLISION_FREE(1)) window (
        .clk, .write_enable, .write_address, .write_data(write_data[31:24]),
        .read_enable, .read_address, .read_data(window_data)
    );

    // eMMC ring, 36-bit pseudo dual port
    sdp_ram #(.WIDTH(32), .DEPTH(512), .COLLISION_FREE(1)) ring (
        .clk, .write_enable, .write_address(write_address[8:0]), .write_data(write_data[63:32]),
        .read_enable, .read_address(read_address[8:0]), .read_data(ring_data)
    );

    // error log, with the bypass that a collision needs
    sdp_ram #(.WIDTH(32), .DEPTH(64)) log (
        .clk, .write_enable, .write_address(write_address[5:0]), .write_data(write_data[39:8]),
        .read_enable, .read_address(read_address[5:0]), .read_data(log_data)
    );

    // frame FIFO width over two blocks
    sdp_ram #(.WIDTH(72), .DEPTH(512), .COLLISION_FREE(1)) frame (
        .clk, .write_enable, .write_address(write_address[8:0]), .write_data,
        .read_enable, .read_address(read_address[8:0]), .read_data(frame_data)
    );

endmodule
