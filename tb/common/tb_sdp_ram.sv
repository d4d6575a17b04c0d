// Simple dual-port RAM: read data, latency and the read-during-write check
`timescale 1ns / 1ps

module tb_sdp_ram;
    import tb_util::*;

    localparam int WIDTH = 16;
    localparam int DEPTH = 64;

    logic clk = 0;

    always #5 clk = ~clk;

    logic                     write_enable = 0;
    logic [5:0]               write_address = 0;
    logic [WIDTH-1:0]         write_data = 0;
    logic                     read_enable = 0;
    logic [5:0]               read_address = 0;
    logic [2:0][WIDTH-1:0]    read_data;

    // collision-free, with and without the output register, and checked
    sdp_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH), .COLLISION_FREE(1)) free_ram (
        .clk, .write_enable, .write_address, .write_data, .read_enable, .read_address,
        .read_data(read_data[0])
    );

    sdp_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REGISTER(1), .COLLISION_FREE(1)) registered_ram (
        .clk, .write_enable, .write_address, .write_data, .read_enable, .read_address,
        .read_data(read_data[1])
    );

    sdp_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) checked_ram (
        .clk, .write_enable, .write_address, .write_data, .read_enable, .read_address,
        .read_data(read_data[2])
    );

    // reference contents and the expected reads of the last two cycles
    logic [WIDTH-1:0] model [DEPTH];
    logic [WIDTH-1:0] expected [2];
    bit               expect_valid [2] = '{0, 0};

    int unsigned reads_checked = 0;

    // One clock cycle. Outputs are compared 1 ns after the edge, so no
    // process races the memories' own registers.
    task automatic cycle(bit write, int unsigned write_at, bit read, int unsigned read_at);
        logic [WIDTH-1:0] value;

        value = WIDTH'(random32());
        write_enable = write;
        write_address = 6'(write_at);
        write_data = value;
        read_enable = read;
        read_address = 6'(read_at);
        expected[1] = expected[0];
        expect_valid[1] = expect_valid[0];
        expected[0] = model[read_at];
        expect_valid[0] = read;
        @(posedge clk);
        #1;
        if (write)
            model[write_at] = value;
        if (expect_valid[0]) begin
            check(read_data[0] === expected[0],
                  $sformatf("one-stage read %04x, expected %04x", read_data[0], expected[0]));
            check(read_data[2] === expected[0],
                  $sformatf("checked read %04x, expected %04x", read_data[2], expected[0]));
            reads_checked++;
        end
        if (expect_valid[1])
            check(read_data[1] === expected[1],
                  $sformatf("two-stage read %04x, expected %04x", read_data[1], expected[1]));
    endtask

    initial begin
        int unsigned seed_value = 1;
        int unsigned plant_at;
        bit plant;

        void'($value$plusargs("seed=%d", seed_value));
        seed(seed_value);
        plant = $test$plusargs("plant_collision");
        plant_at = 200 + random_below(200);

        // fill every word
        for (int address = 0; address < DEPTH; address++)
            cycle(1, address, 0, 0);

        // random traffic that never reads the word being written, but reads
        // it in the next cycle
        for (int step = 0; step < 2000; step++) begin
            int unsigned write_at;
            int unsigned read_at;
            bit write;
            bit read;

            write = chance(70);
            read = chance(80);
            write_at = random_below(DEPTH);
            read_at = random_below(DEPTH);
            if (chance(20))
                read_at = write_address;
            if (read_at == write_at)
                read_at = (read_at + 1) % DEPTH;
            if (plant && step == plant_at) begin
                read_at = write_at;
                write = 1;
                read = 1;
                $display("planting a read of address %0d in the cycle of its write", read_at);
            end
            cycle(write, write_at, read, read_at);
        end
        cycle(0, 0, 0, 0);
        cycle(0, 0, 0, 0);
        cycle(0, 0, 0, 0);

        // Only the collision-free memories count, so the planted read must
        // have been seen exactly once by each of them.
        if (plant) begin
            check(free_ram.unchecked_memory.collisions == 1,
                  $sformatf("planted read counted %0d times in the one-stage memory", free_ram.unchecked_memory.collisions));
            check(registered_ram.unchecked_memory.collisions == 1,
                  $sformatf("planted read counted %0d times in the two-stage memory",
                            registered_ram.unchecked_memory.collisions));
        end else begin
            check(free_ram.unchecked_memory.collisions == 0, "collision counted without a planted read");
            check(registered_ram.unchecked_memory.collisions == 0, "collision counted without a planted read");
        end
        check(reads_checked > 1000, $sformatf("only %0d reads compared", reads_checked));
        $display("sdp_ram: %0d reads compared, planted %0d", reads_checked, plant);
        finish();
    end

endmodule
