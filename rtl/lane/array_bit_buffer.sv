// Bit buffer of one or two streams, fed with 16-bit granules
//
// The stream position is a bit offset into the current granule. The 22 bits
// from the position on are taken from the current granule, the next one and
// the front of a two-entry granule queue, so the window select has only 16
// cases. The next 11 bits sit in the head register, and the loop's compare
// thermometer picks the following head from the window directly, so neither
// a binary code length nor an adder sits between the compare and the head.
// A code that runs past the current granule shifts the granules by one and
// pops the queue. With two streams each one works out its own window and
// next head, and only the selected one loads them, so the stream select sits
// in the load enables and not in front of the shift. Raw bytes of stream 0
// can bypass the granules and be taken from the queue directly.
module array_bit_buffer #(
    parameter int STREAMS = 1
) (
    input  logic                      clk,
    input  logic                      rst,

    input  logic                      start,
    input  logic                      direct,
    input  logic [STREAMS-1:0]        stop,

    input  logic [STREAMS-1:0]        granule_valid,
    output logic [STREAMS-1:0]        granule_ready,
    input  logic [STREAMS-1:0][15:0]  granule,

    output logic [STREAMS-1:0][10:0]  head,
    output logic [STREAMS-1:0]        head_ready,
    input  logic                      select,
    input  logic                      consume,
    input  logic [11:1]               consume_below,

    output logic [15:0]               front,
    output logic                      front_valid,
    input  logic                      front_take
);

    // Offset after each length and the shift. The sum is spelled out in
    // gates, because an adder maps to a short carry chain and a table indexed
    // by the offset is taken for a ROM, whose output register Yosys then
    // moves behind the loop.
    function automatic logic [4:0] offset_step(input logic [3:0] at, input logic [3:0] length);
        logic [3:0] sum;
        logic       carry;

        carry = 1'b0;
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            sum[bit_index] = at[bit_index] ^ length[bit_index] ^ carry;
            carry = (at[bit_index] && length[bit_index]) || (carry && (at[bit_index] ^ length[bit_index]));
        end
        return {sum, carry};
    endfunction

    // per-stream queue, granules and offset, only stream 0 with a raw port
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0][15:0] front_of;
    logic [1:0]       front_valid_of;
    /* verilator lint_on UNUSEDSIGNAL */

    assign front = front_of[0];
    assign front_valid = front_valid_of[0];

    for (genvar stream = 0; stream < 2; stream++) begin : streams
        if (stream < STREAMS) begin : used
            logic        selected;
            logic [1:0][15:0] entry;
            logic        write_at;
            logic        read_at;
            logic [15:0] front_granule;
            logic        front_full;
            logic        back_valid;
            logic        back_free;
            logic        back_valid_next;
            logic        push;
            (* keep *) logic pop;
            logic        shift;
            (* keep *) logic advance;
            logic [15:0] current;
            logic [15:0] following;
            logic [3:0]  position;
            logic        near;
            logic [1:0]  primed;
            logic        head_valid;
            logic [10:0] head_bits;

            // Window from the position on. The offset is at most 15 and a
            // code at most 11 bits, so the front granule is needed only from
            // offset 5 on.
            logic [36:0]      granules;
            logic [24:0]      window_coarse;
            logic [3:0][21:0] window_fine;
            logic [21:0]      ahead;

            assign granules = {current, following, front_granule[15:11]};

            // two steps of four cases, the form that maps to the fewest LUTs
            always_comb begin
                case (position[3:2])
                    2'd0: window_coarse = granules[36:12];
                    2'd1: window_coarse = granules[32:8];
                    2'd2: window_coarse = granules[28:4];
                    default: window_coarse = granules[24:0];
                endcase
                for (int step = 0; step < 4; step++)
                    window_fine[step] = window_coarse[24 - step -: 22];
            end

            assign ahead = window_fine[position[1:0]];

            // Next head, offset and granule shift. Each code length gives its
            // own candidate from registers alone, and the thermometer picks
            // one in two levels of 4:1 selects, so no binary length or adder
            // follows the compare. consume only gates the last select, which
            // leaves an idle stream or an unassigned code (an all-zero
            // thermometer) in place. In the one-stream form the keep
            // attributes hold the candidates and the first select level
            // apart, because ABC otherwise folds the window and both levels
            // into one cone up to twice as deep behind the compare. The
            // two-stream form shifts from a registered thermometer, so there
            // the window is the late input and ABC is left to merge it into
            // the selects.
            (* keep = STREAMS == 1 *) logic [11:0][15:0] after;
            (* keep = STREAMS == 1 *) logic [15:0]       short_code;
            (* keep = STREAMS == 1 *) logic [15:0]       middle_code;
            (* keep = STREAMS == 1 *) logic [15:0]       long_code;
            logic [15:1]                  taken;
            (* keep *) logic              up_to_8;
            (* keep *) logic              up_to_11;

            always_comb
                for (int length = 0; length < 12; length++)
                    after[length] = {ahead[21 - length -: 11], offset_step(position, 4'(length))};

            assign short_code = consume_below[2] ? (consume_below[1] ? after[1] : after[2])
                                                 : (consume_below[3] ? after[3] : after[4]);
            assign middle_code = consume_below[6] ? (consume_below[5] ? after[5] : after[6])
                                                  : (consume_below[7] ? after[7] : after[8]);
            assign long_code = consume_below[9] ? after[9] : consume_below[10] ? after[10] : after[11];
            assign up_to_8 = consume && consume_below[8];
            assign up_to_11 = consume && consume_below[11];
            assign taken = up_to_8 ? (consume_below[4] ? short_code[15:1] : middle_code[15:1])
                                   : (up_to_11 ? long_code[15:1] : after[0][15:1]);

            // The shift gets a kept net of its own, so the queue control
            // behind it is not merged into the select.
            logic [10:0]     next_head;
            logic [3:0]      next_offset;
            (* keep *) logic crossing;

            assign {next_head, next_offset} = taken;
            assign crossing = up_to_8 ? (consume_below[4] ? short_code[0] : middle_code[0])
                                      : up_to_11 && long_code[0];

            assign selected = STREAMS == 1 || select == 1'(stream);
            assign granule_ready[stream] = back_free && !rst;
            assign push = granule_valid[stream] && granule_ready[stream];
            assign pop = front_full && (shift || stop[stream] || (stream == 0 && front_take));
            assign back_valid_next = !start && !pop && (back_valid || (front_full && push));

            // The queue's two entries are read and written through pointers,
            // so a pop moves only the read pointer and no granule register
            // waits for the shift decision.
            assign front_granule = entry[read_at];

            // A granule taken in the cycle of start belongs to the previous
            // stream.
            always_ff @(posedge clk) begin
                if (rst || start) begin
                    front_full <= 1'b0;
                    back_valid <= 1'b0;
                    write_at <= 1'b0;
                    read_at <= 1'b0;
                end else begin
                    if (pop || !front_full)
                        front_full <= back_valid || push;
                    back_valid <= back_valid_next;
                    if (push)
                        write_at <= !write_at;
                    if (pop)
                        read_at <= !read_at;
                end
                back_free <= rst || !back_valid_next;

                if (push)
                    entry[write_at] <= granule[stream];
            end

            assign shift = !(stream == 0 && direct) && (primed[1] ? selected && crossing : 1'b1);
            assign advance = shift && front_full;

            // After a start two granules are shifted in, and the head is
            // loaded the next time the stream is selected.
            always_ff @(posedge clk) begin
                if (advance) begin
                    current <= following;
                    following <= front_granule;
                end
                if (selected)
                    head_bits <= next_head;
                if (rst || start) begin
                    primed <= '0;
                    head_valid <= 1'b0;
                    position <= '0;
                    near <= 1'b1;
                end else begin
                    // same as advance while not primed, without the
                    // compare in its enable
                    if (!primed[1] && !(stream == 0 && direct) && front_full)
                        primed <= {primed[0], 1'b1};
                    if (selected && primed[1])
                        head_valid <= 1'b1;
                    if (selected && primed[1]) begin
                        position <= next_offset;
                        near <= next_offset < 4'd5;
                    end
                end
            end

            assign front_of[stream] = front_granule;
            assign front_valid_of[stream] = front_full;
            assign head[stream] = head_bits;
            // A code from offset 5 on can reach the front granule, so the flag for an
            // offset below 5 is registered with the offset to keep it off the loop.
            assign head_ready[stream] = head_valid && (near || front_full);
        end else begin : unused
            assign front_of[stream] = '0;
            assign front_valid_of[stream] = 1'b0;
        end
    end

endmodule
