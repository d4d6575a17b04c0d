// Small first-word fall-through FIFO in distributed RAM
module array_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 16
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             clear,
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    input  logic             read_enable,
    output logic [WIDTH-1:0] read_data,
    output logic             not_empty
);

    localparam int AW = $clog2(DEPTH);

    logic [WIDTH-1:0] memory [DEPTH];
    logic [AW:0]      write_pointer;
    logic [AW:0]      read_pointer;

    always_ff @(posedge clk)
        if (write_enable)
            memory[write_pointer[AW-1:0]] <= write_data;

    assign read_data = memory[read_pointer[AW-1:0]];
    assign not_empty = write_pointer != read_pointer;

    // the pointers carry a wrap bit, so no level count is needed
    always_ff @(posedge clk) begin
        if (rst || clear) begin
            write_pointer <= '0;
            read_pointer <= '0;
        end else begin
            if (write_enable)
                write_pointer <= write_pointer + 1'b1;
            if (read_enable)
                read_pointer <= read_pointer + 1'b1;
        end
    end

endmodule
