// Simple dual-port RAM with registered read, one clock
//
// COLLISION_FREE tells synthesis that no read in the cycle of a write to the
// same address ever happens, which saves the bypass logic Yosys otherwise
// builds around the block RAM. In simulation such a read stops the run.
module sdp_ram #(
    parameter int WIDTH = 36,
    parameter int DEPTH = 512,
    parameter int ADDRESS_WIDTH = $clog2(DEPTH),
    parameter bit OUTPUT_REGISTER = 0,
    parameter bit COLLISION_FREE = 0
) (
    input  logic                     clk,
    input  logic                     write_enable,
    input  logic [ADDRESS_WIDTH-1:0] write_address,
    input  logic [WIDTH-1:0]         write_data,
    input  logic                     read_enable,
    input  logic [ADDRESS_WIDTH-1:0] read_address,
    output logic [WIDTH-1:0]         read_data
);

    logic [WIDTH-1:0] read_word;

    if (COLLISION_FREE) begin : unchecked_memory
        (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

        always_ff @(posedge clk) begin
            if (write_enable)
                memory[write_address] <= write_data;
            if (read_enable)
                read_word <= memory[read_address];
        end

`ifndef SYNTHESIS
        // read-during-write check
        // The block RAM returns undefined data here, so the read is an error.
        // A testbench that plants one on purpose gives +count_collisions and
        // checks the count instead of stopping.
        int  collisions;
        bit  count_only;

        initial begin
            collisions = 0;
            count_only = $test$plusargs("count_collisions");
        end

        always @(posedge clk)
            if (read_enable && write_enable && read_address == write_address) begin
                collisions <= collisions + 1;
                if (count_only) begin
                    $display("%m: read of address %0d in the cycle of its write, counted", read_address);
                end else begin
                    $error("read of address %0d in the cycle of its write (COLLISION_FREE)", read_address);
                    $fatal(1, "read during write in a COLLISION_FREE memory");
                end
            end
`endif
    end else begin : checked_memory
        logic [WIDTH-1:0] memory [DEPTH];

        always_ff @(posedge clk) begin
            if (write_enable)
                memory[write_address] <= write_data;
            if (read_enable)
                read_word <= memory[read_address];
        end
    end

    // optional second stage, the DP16KD output register
    if (OUTPUT_REGISTER) begin : output_stage
        always_ff @(posedge clk)
            read_data <= read_word;
    end else begin : no_output_stage
        assign read_data = read_word;
    end

endmodule
