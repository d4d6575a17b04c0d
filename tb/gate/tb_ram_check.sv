// RTL and synthesized block RAMs side by side on random traffic
`timescale 1ps / 1ps

module tb_ram_check;
    import tb_util::*;

    logic        clk = 0;
    logic        write_enable = 0, read_enable = 0;
    logic [10:0] write_address = 0, read_address = 0;
    logic [71:0] write_data = 0;
    always #5000 clk = ~clk;

    logic [15:0] column_rtl, column_gates;
    logic [7:0]  symbol_rtl, symbol_gates, window_rtl, window_gates;
    logic [31:0] ring_rtl, ring_gates, log_rtl, log_gates;
    logic [71:0] frame_rtl, frame_gates;

    ram_check rtl (
        .clk, .write_enable, .write_address, .write_data, .read_enable, .read_address,
        .column_data(column_rtl), .symbol_data(symbol_rtl), .window_data(window_rtl),
        .ring_data(ring_rtl), .log_data(log_rtl), .frame_data(frame_rtl)
    );

    ram_check_gates gates (
        .clk, .write_enable, .write_address, .write_data, .read_enable, .read_address,
        .column_data(column_gates), .symbol_data(symbol_gates), .window_data(window_gates),
        .ring_data(ring_gates), .log_data(log_gates), .frame_data(frame_gates)
    );

    // Every word is written first, because the RTL memories start random and
    // the block RAMs at zero. Addresses then stay in a small range for a
    // while, so that reads often meet recent writes.
    initial begin
        int unsigned seed_value = 1;
        int unsigned cycles = 20000;
        void'($value$plusargs("seed=%d", seed_value));
        void'($value$plusargs("cycles=%d", cycles));
        seed(seed_value);
        repeat (4) @(posedge clk);
        for (int address = 0; address < 2048; address++) begin
            @(negedge clk);
            write_enable = 1;
            write_address = 11'(address);
            read_enable = 1;
            read_address = 11'(address - 1);
            write_data = {8'(random32()), random32(), random32()};
        end
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            if (cycle > 4) begin
                check(column_rtl === column_gates, $sformatf("column %h, gates %h", column_rtl, column_gates));
                check(symbol_rtl === symbol_gates, $sformatf("symbol %h, gates %h", symbol_rtl, symbol_gates));
                check(window_rtl === window_gates, $sformatf("window %h, gates %h", window_rtl, window_gates));
                check(ring_rtl === ring_gates, $sformatf("ring %h, gates %h", ring_rtl, ring_gates));
                check(log_rtl === log_gates, $sformatf("log %h, gates %h", log_rtl, log_gates));
                check(frame_rtl === frame_gates, $sformatf("frame %h, gates %h", frame_rtl, frame_gates));
            end
            write_enable = chance(50);
            read_enable = chance(70);
            write_address = 11'(random_below(cycle < cycles / 2 ? 64 : 2048));
            read_address = 11'(random_below(cycle < cycles / 2 ? 64 : 2048));
            // only the error log may read a word in the cycle it is written
            if (write_address[5:0] == read_address[5:0])
                read_address[6] = !write_address[6];
            write_data = {8'(random32()), random32(), random32()};
        end
        finish();
    end
endmodule
