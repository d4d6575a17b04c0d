// Bit buffer of one or two streams, fed with 16-bit granules
//
// The stream position is a bit offset into the current granule. The 22 bits
// from the position on are taken from the current granule, the next one and
// the front of a two-entry granule queue, so the window select has only 16
// cases. The next 11 bits sit in the head register, and the loop's compare
// thermometer picks the following head from the window directly, so neither
// a binary code length nor an adder sits between the compare and the head.
// A code that runs past the current granule shifts the granules by one and
// pops the queue. With two streams only the selected one shifts in a cycle,
// so both share the window and the head select. Raw bytes of stream 0 can
// bypass the granules and be taken from the queue directly.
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

    // Window of the selected stream. The offset is at most 15 and a code at
    // most 11 bits, so the front granule is needed only from offset 5 on.
    logic [1:0][36:0] granules_of;
    logic [1:0][3:0]  offset_of;
    logic             chosen;
    logic [36:0]      granules;
    logic [3:0]       offset;
    logic [21:0]      ahead;

    assign chosen = STREAMS > 1 && select;
    assign granules = granules_of[chosen];
    assign offset = offset_of[chosen];

    // window select in two steps of four cases, the form that maps to the
    // fewest LUTs
    logic [24:0]      window_coarse;
    logic [3:0][21:0] window_fine;

    always_comb begin
        case (offset[3:2])
            2'd0: window_coarse = granules[36:12];
            2'd1: window_coarse = granules[32:8];
            2'd2: window_coarse = granules[28:4];
            default: window_coarse = granules[24:0];
        endcase
        for (int step = 0; step < 4; step++)
            window_fine[step] = window_coarse[24 - step -: 22];
    end

    assign ahead = window_fine[offset[1:0]];

    // Next head. The thermometer is turned into a shift by 0, 4 or 8 and a
    // shift by the length modulo 4, which together are also the binary code
    // length. An all-zero thermometer (an unassigned code) keeps the head
    // where it is. consume comes from registers, so it gates the results
    // last instead of the thermometer first.
    logic [1:0]       length_high;
    logic [1:0]       length_low;
    logic [13:0]      head_coarse;
    logic [3:0][10:0] head_fine;
    logic [10:0]      next_head;

    always_comb begin
        if (consume_below[3] || !consume_below[11]) begin
            length_high = 2'd0;
            head_coarse = ahead[21:8];
        end else if (consume_below[7]) begin
            length_high = 2'd1;
            head_coarse = ahead[17:4];
        end else begin
            length_high = 2'd2;
            head_coarse = ahead[13:0];
        end
        length_low[0] = consume_below[1] || (consume_below[3] && !consume_below[2])
                        || (consume_below[5] && !consume_below[4]) || (consume_below[7] && !consume_below[6])
                        || (consume_below[9] && !consume_below[8]) || (consume_below[11] && !consume_below[10]);
        length_low[1] = (consume_below[3] && !consume_below[1]) || (consume_below[7] && !consume_below[5])
                        || (consume_below[11] && !consume_below[9]);
        for (int step = 0; step < 4; step++)
            head_fine[step] = head_coarse[13 - step -: 11];
    end

    assign next_head = consume ? head_fine[length_low] : ahead[21:11];

    // The code crosses into the next granule when its length is at least 16
    // less the offset, which is one thermometer bit picked by the offset, so
    // the shift comes as early as the head.
    logic [15:0] longer;
    logic [3:0]  next_offset;

    always_comb
        for (int at = 0; at < 16; at++)
            longer[at] = at >= 5 && consume_below[11] && (at == 15 || !consume_below[at >= 5 && at < 15 ? 15 - at : 1]);

    assign next_offset = offset + {length_high, length_low};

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
            logic [15:0] front_granule;
            logic        front_full;
            logic [15:0] back;
            logic        back_valid;
            logic        back_free;
            logic        back_valid_next;
            logic        push;
            logic        pop;
            logic        shift;
            logic [15:0] current;
            logic [15:0] following;
            logic [3:0]  position;
            logic [1:0]  primed;
            logic        head_valid;
            logic [10:0] head_bits;

            assign selected = chosen == 1'(stream);
            assign granule_ready[stream] = back_free && !rst;
            assign push = granule_valid[stream] && granule_ready[stream];
            assign pop = front_full && (shift || stop[stream] || (stream == 0 && front_take));
            assign back_valid_next = !start && !pop && (back_valid || (front_full && push));

            // The back entry loads whenever it is empty, so its enable does
            // not wait for the shift decision.

            // A granule taken in the cycle of start belongs to the previous
            // stream.
            always_ff @(posedge clk) begin
                if (rst || start) begin
                    front_full <= 1'b0;
                    back_valid <= 1'b0;
                end else begin
                    if (pop || !front_full)
                        front_full <= back_valid || push;
                    back_valid <= back_valid_next;
                end
                back_free <= rst || !back_valid_next;

                if (pop)
                    front_granule <= back_valid ? back : granule[stream];
                else if (!front_full)
                    front_granule <= granule[stream];
                if (!back_valid)
                    back <= granule[stream];
            end

            assign shift = !(stream == 0 && direct) && (primed[1] ? selected && consume && longer[position] : 1'b1);

            // After a start two granules are shifted in, and the head is
            // loaded the next time the stream is selected.
            always_ff @(posedge clk) begin
                if (shift && front_full) begin
                    current <= following;
                    following <= front_granule;
                end
                if (selected)
                    head_bits <= next_head;
                if (rst || start) begin
                    primed <= '0;
                    head_valid <= 1'b0;
                    position <= '0;
                end else begin
                    if (!primed[1] && shift && front_full)
                        primed <= {primed[0], 1'b1};
                    if (selected && primed[1])
                        head_valid <= 1'b1;
                    if (selected && primed[1] && consume)
                        position <= next_offset;
                end
            end

            assign front_of[stream] = front_granule;
            assign front_valid_of[stream] = front_full;
            assign granules_of[stream] = {current, following, front_granule[15:11]};
            assign offset_of[stream] = position;
            assign head[stream] = head_bits;
            assign head_ready[stream] = head_valid && (position < 4'd5 || front_full);
        end else begin : unused
            assign granules_of[stream] = '0;
            assign offset_of[stream] = '0;
            assign front_of[stream] = '0;
            assign front_valid_of[stream] = 1'b0;
        end
    end

endmodule
