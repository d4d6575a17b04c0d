// Bit buffer of one stream, fed with 16-bit granules
//
// Granules pass a two-entry queue and enter a 48-bit register at the bottom
// whenever fewer than 33 unread bits are held, so at least 22 remain after any
// code. The next 11 bits sit in the head register, and the loop's compare
// thermometer picks the following head straight from the 22 bits after the
// stream position, so neither a binary code length nor an adder sits between
// the compare and the head. Raw bytes can bypass the register and be taken
// from the queue directly.
module array_bit_buffer (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic        direct,
    input  logic        stop,

    input  logic        granule_valid,
    output logic        granule_ready,
    input  logic [15:0] granule,

    output logic [10:0] head,
    output logic        head_ready,
    input  logic [11:1] consume_below,

    output logic [15:0] front,
    output logic        front_valid,
    input  logic        front_take
);

    localparam int HEAD_BELOW = 22;
    localparam int REFILL_BELOW = 33;

    // granule queue
    logic [15:0] back;
    logic        back_valid;
    logic        back_valid_next;
    logic        push;
    logic        pop;
    logic        insert;
    logic        refill_due;

    assign push = granule_valid && granule_ready;
    assign insert = !direct && refill_due && front_valid;
    assign pop = front_valid && (insert || front_take || stop);
    assign back_valid_next = !start && !pop && (back_valid || (front_valid && push));

    // A granule taken in the cycle of start belongs to the previous stream.
    always_ff @(posedge clk) begin
        if (rst || start) begin
            front_valid <= 1'b0;
            back_valid <= 1'b0;
        end else begin
            if (pop || !front_valid)
                front_valid <= back_valid || push;
            back_valid <= back_valid_next;
        end
        granule_ready <= !rst && !back_valid_next;

        if (pop)
            front <= back_valid ? back : granule;
        else if (!front_valid)
            front <= granule;
        if (push && front_valid && !pop)
            back <= granule;
    end

    // Bit register and window. The window index is the fill count less 22,
    // so the 22 bits after the stream position start at the index.
    logic [47:0] buffer;
    logic [4:0]  window_index;
    logic [21:0] ahead;
    logic [1:0]  primed;
    logic        head_valid;

    assign ahead = buffer[{1'b0, window_index} +: 22];

    // Pick one of twelve values by a thermometer, lengths 1 to 11 and none.
    // The tree has the same depth for every length.
    function automatic logic [10:0] pick(input logic [11:0][10:0] by_length, input logic [11:1] thermometer);
        logic [10:0] first_three;
        logic [10:0] second_three;
        logic [10:0] third_three;
        logic [10:0] last_three;
        first_three = thermometer[1] ? by_length[1] : thermometer[2] ? by_length[2] : by_length[3];
        second_three = thermometer[4] ? by_length[4] : thermometer[5] ? by_length[5] : by_length[6];
        third_three = thermometer[7] ? by_length[7] : thermometer[8] ? by_length[8] : by_length[9];
        last_three = thermometer[10] ? by_length[10] : thermometer[11] ? by_length[11] : by_length[0];
        pick = thermometer[6] ? (thermometer[3] ? first_three : second_three) : (thermometer[9] ? third_three : last_three);
    endfunction

    // binary code length, zero for an all-zero thermometer
    function automatic logic [3:0] length_of(input logic [11:1] under);
        length_of[3] = !under[7];
        length_of[2] = !under[3] && under[7];
        length_of[1] = (!under[1] && under[3]) || (!under[5] && under[7]) || (!under[9] && under[11]);
        length_of[0] = under[1] || (!under[2] && under[3]) || (!under[4] && under[5])
                       || (!under[6] && under[7]) || (!under[8] && under[9]) || (!under[10] && under[11]);
        if (!under[11])
            length_of = '0;
    endfunction

    // window indices at which a refill is due after a code of each length
    function automatic logic [11:0][31:0] due_table(input int offset);
        for (int length = 0; length <= 11; length++)
            for (int index = 0; index < 32; index++)
                due_table[length][index] = index < offset + length;
    endfunction

    localparam logic [11:0][31:0] DUE = due_table(REFILL_BELOW - HEAD_BELOW);
    localparam logic [11:0][31:0] DUE_INSERT = due_table(REFILL_BELOW - HEAD_BELOW - 16);

    // Next head, window index and refill flag. The refill flag for every
    // code length is looked up from the present index and then picked by the
    // thermometer like the head, so it comes no later than the head. The
    // index itself only feeds the window of the next cycle, so it can take the
    // binary length and a subtraction. A refill adds 16, which flips bit 4.
    logic [11:0][10:0] head_after;
    logic [11:0][10:0] due_after;
    logic [10:0]       next_head;
    logic [4:0]        next_index;
    logic              next_due;

    // only the two low bits of the flag pick carry anything
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0]       due_picked;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb
        for (int length = 0; length <= 11; length++) begin
            head_after[length] = ahead[21 - length -: 11];
            due_after[length] = {9'b0, DUE_INSERT[length][window_index], DUE[length][window_index]};
        end

    assign next_head = pick(head_after, consume_below);
    assign due_picked = pick(due_after, consume_below);
    assign next_due = insert ? due_picked[1] : due_picked[0];
    assign next_index = (window_index - 5'(length_of(consume_below))) ^ {insert, 4'b0};

    assign head_ready = head_valid && (!refill_due || front_valid);

    // After a start the register fills with two granules before the index
    // means anything, and the head is loaded in the cycle after that.
    always_ff @(posedge clk) begin
        if (insert)
            buffer <= {buffer[31:0], front};
        head <= next_head;
        if (rst || start) begin
            primed <= '0;
            head_valid <= 1'b0;
            refill_due <= 1'b1;
            window_index <= 5'(REFILL_BELOW - 1 - HEAD_BELOW);
        end else begin
            if (insert && !primed[1])
                primed <= {primed[0], 1'b1};
            head_valid <= primed[1];
            if (primed[1]) begin
                window_index <= next_index;
                refill_due <= next_due;
            end
        end
    end

endmodule
