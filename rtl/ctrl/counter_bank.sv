// Wrapping event counters in LUT RAM, with a snapshot read from the ctrl domain
//
// Each event has a small pending count. A pointer visits one counter per
// cycle and adds its pending count into the counter RAM one cycle later, so
// every counter is brought up to date once every COUNT cycles. A snapshot request copies
// the COUNT written-back values into the shadow RAM over the next COUNT
// cycles and then toggles the acknowledge. The ctrl domain reads the shadow
// through its own read address while no request is outstanding.
module counter_bank #(
    parameter int COUNT = 16,
    parameter int WIDTH = 32,
    localparam int INDEX_BITS = $clog2(COUNT)
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic [COUNT-1:0]      event_pulse,
    input  logic                  request_toggle,
    output logic                  acknowledge_toggle,
    input  logic [INDEX_BITS-1:0] read_index,
    output logic [WIDTH-1:0]      read_word
);

    localparam int PENDING_BITS = $clog2(COUNT + 1);

    logic [INDEX_BITS-1:0]   pointer, write_pointer;
    logic [PENDING_BITS-1:0] pending [COUNT];
    logic [PENDING_BITS-1:0] taken;
    logic                    clearing, write_clearing;
    logic [WIDTH-1:0]        counts [COUNT];
    logic [WIDTH-1:0]        shadow [COUNT];
    logic [WIDTH-1:0]        stored, sum;

    // Round robin in two stages, read then add and write back. The entry
    // written in a cycle is the one read in the cycle before, so with two or
    // more counters a read never meets the write of its own entry.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pointer        <= '0;
            write_pointer  <= '0;
            clearing       <= 1'b1;
            write_clearing <= 1'b1;
            taken          <= '0;
        end else begin
            pointer        <= pointer == INDEX_BITS'(COUNT - 1) ? '0 : pointer + 1'b1;
            write_pointer  <= pointer;
            write_clearing <= clearing;
            taken          <= pending[pointer];
            if (pointer == INDEX_BITS'(COUNT - 1))
                clearing <= 1'b0;
        end
    end

    always_ff @(posedge clk)
        stored <= counts[pointer];

    // the first pass after reset writes the pending counts alone
    assign sum = (write_clearing ? '0 : stored) + WIDTH'(taken);

    always_ff @(posedge clk)
        counts[write_pointer] <= sum;

    // The pending counts step through XOR and AND terms, which map to a few
    // LUTs each, because at five bits an adder would be a carry chain with
    // its two feed cells.
    function automatic logic [PENDING_BITS-1:0] plus_one(input logic [PENDING_BITS-1:0] value);
        logic carry;
        carry = 1'b1;
        for (int bit_index = 0; bit_index < PENDING_BITS; bit_index++) begin
            plus_one[bit_index] = value[bit_index] ^ carry;
            carry = carry && value[bit_index];
        end
    endfunction

    // an event in the cycle of its visit starts the next pending count
    for (genvar i = 0; i < COUNT; i++) begin : event_count
        always_ff @(posedge clk or posedge rst) begin
            if (rst)
                pending[i] <= '0;
            else if (pointer == INDEX_BITS'(i))
                pending[i] <= PENDING_BITS'(event_pulse[i]);
            else if (event_pulse[i])
                pending[i] <= plus_one(pending[i]);
        end
    end

    // snapshot: one full round of write-backs into the shadow
    logic                  request_synced;
    logic [INDEX_BITS:0]   capture_left;

    cdc_sync request_sync (
        .clk(clk), .rst(rst),
        .async_in(request_toggle), .sync_out(request_synced)
    );

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            capture_left       <= '0;
            acknowledge_toggle <= 1'b0;
        end else if (capture_left != '0) begin
            capture_left <= capture_left - 1'b1;
            if (capture_left == 1)
                acknowledge_toggle <= request_synced;
        end else if (request_synced != acknowledge_toggle) begin
            capture_left <= (INDEX_BITS + 1)'(COUNT);
        end
    end

    always_ff @(posedge clk)
        if (capture_left != '0)
            shadow[write_pointer] <= sum;

    assign read_word = shadow[read_index];

endmodule
