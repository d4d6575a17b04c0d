// Decode lane
//
// The parser reads a chunk's header and builds its five tables in the
// decoders' shadow banks while the previous chunk decodes. The control then
// takes the chunk with a free window half, swaps the tables in, starts the
// three decoders, the five stream fetches and the match copier, and waits
// until every stream has ended and the copier has finished or stopped. The
// first error of any stream stops the copier and makes every decoder discard,
// so the status is the first failing check in the format's order whatever
// the timing, or TIMEOUT when the cycle budget ran out first.
module decode_lane (
    input  logic         clk,
    input  logic         rst,

    input  logic         slot_write_valid,
    input  logic [1:0]   slot_write_slot,
    input  logic [11:0]  slot_write_address,
    input  logic [31:0]  slot_write_data,

    input  logic         chunk_valid,
    output logic         chunk_ready,
    input  logic [1:0]   chunk_slot,
    input  logic [15:0]  chunk_sequence,
    input  logic [15:0]  chunk_length,
    input  logic [7:0]   chunk_status,

    output logic         slot_free_valid,
    output logic [1:0]   slot_free_slot,

    output logic         done_valid,
    input  logic         done_ready,
    output logic         done_half,
    output logic [15:0]  done_sequence,
    output logic [14:0]  done_size,
    output logic [7:0]   done_status,

    input  logic         window_read_enable,
    input  logic         window_read_half,
    input  logic [10:0]  window_read_address,
    output logic [63:0]  window_read_data,

    input  logic         release_valid,
    input  logic         release_half,

    input  logic [23:0]  budget_cycles
);

    localparam logic [7:0] OK      = 8'h00;
    localparam logic [7:0] TIMEOUT = 8'h12;

    // arrays in header order, and the decoder outputs
    localparam int LITERAL = 0;
    localparam int TOKEN   = 1;
    localparam int OFFSET  = 2;
    localparam int LENGTH  = 3;

    // streams in check order
    localparam int STREAMS        = 5;
    localparam int LITERAL_STREAM = 0;
    localparam int TOKEN_STREAM   = 2;
    localparam int OFFSET_STREAM  = 3;
    localparam int LENGTH_STREAM  = 4;

    // parser
    logic         fetch_start;
    logic [1:0]   fetch_slot;
    logic         fetch_word_valid;
    logic         fetch_word_ready;
    logic [127:0] fetch_word;

    logic [3:0]   build_start;
    logic [3:0]   build_huffman;
    logic [3:0]   build_lengths_valid;
    logic [31:0]  build_lengths;
    logic [3:0]   build_done;
    logic [3:0]   build_error;

    logic         record_valid;
    logic         record_ready;
    logic [1:0]   record_slot;
    logic [15:0]  record_sequence;
    logic [7:0]   record_status;
    logic [14:0]  record_decoded_size;
    logic [14:0]  record_count [4];
    logic [13:0]  record_stream_address [STREAMS];
    logic [14:0]  record_stream_bytes [STREAMS];

    chunk_parser parser (
        .clk, .rst,
        .chunk_valid, .chunk_ready, .chunk_slot, .chunk_sequence, .chunk_length, .chunk_status,
        .fetch_start, .fetch_slot, .fetch_word_valid, .fetch_word_ready, .fetch_word,
        .build_start, .build_huffman, .build_lengths_valid, .build_lengths, .build_done, .build_error,
        .record_valid, .record_ready, .record_slot, .record_sequence, .record_status,
        .record_decoded_size, .record_count, .record_stream_address, .record_stream_bytes
    );

    // chunk being decoded
    typedef enum logic [2:0] {
        IDLE,
        SWAP,
        START,
        DECODE,
        REPORT
    } state_t;

    state_t      state;
    logic [1:0]  chunk_slot_held;
    logic [15:0] sequence_held;
    logic [7:0]  status_held;
    logic [14:0] decoded_size_held;
    logic [14:0] count_held [4];
    logic [13:0] stream_address_held [STREAMS];
    logic [14:0] stream_bytes_held [STREAMS];
    logic        half_held;
    logic [23:0] budget_left;
    logic        timed_out;
    logic [1:0]  settle;
    logic        discard;
    logic        drop;
    logic        swap;
    logic        start;
    logic        streams_start;
    logic        complete;
    logic        flush;

    // window halves
    typedef enum logic [1:0] {
        HALF_FREE,
        HALF_LANE,
        HALF_DISPATCH
    } owner_t;

    owner_t owner [2];
    logic   free_half_found;
    logic   free_half;

    assign free_half_found = owner[0] == HALF_FREE || owner[1] == HALF_FREE;
    assign free_half       = owner[0] != HALF_FREE;

    assign record_ready = !rst && state == IDLE && free_half_found;

    // symbols count only while a chunk decodes
    assign drop = discard || state != DECODE;

    // stream fetch
    logic [STREAMS-1:0] granule_valid;
    logic [STREAMS-1:0] granule_ready;
    logic [15:0]        granule [STREAMS];

    bit_fetcher fetcher (
        .clk, .rst,
        .slot_write_valid, .slot_write_slot, .slot_write_address, .slot_write_data,
        .parser_start         (fetch_start),
        .parser_slot          (fetch_slot),
        .parser_word_valid    (fetch_word_valid),
        .parser_word_ready    (fetch_word_ready),
        .parser_word          (fetch_word),
        .streams_start        (streams_start),
        .streams_abort        (flush),
        .streams_slot         (chunk_slot_held),
        .stream_address       (stream_address_held),
        .stream_bytes         (stream_bytes_held),
        .stream_granule_valid (granule_valid),
        .stream_granule_ready (granule_ready),
        .stream_granule       (granule)
    );

    // decoders
    logic [3:0]         symbol_valid;
    logic [3:0]         symbol_ready;
    logic               literal_two;
    logic [15:0]        literal_symbols;
    logic [7:0]         symbol_data [4];
    logic [2:0]         decoder_done;
    logic [STREAMS-1:0] stream_done;
    logic [7:0]         stream_status [STREAMS];

    function automatic logic [17:0] bits_of(input logic [14:0] bytes);
        return {bytes, 3'd0};
    endfunction

    literal_decoder literal_decoder (
        .clk, .rst,
        .build_start           (build_start[LITERAL]),
        .build_huffman         (build_huffman[LITERAL]),
        .build_lengths_valid   (build_lengths_valid[LITERAL]),
        .build_lengths         (build_lengths),
        .build_done            (build_done[LITERAL]),
        .build_error           (build_error[LITERAL]),
        .swap, .start,
        .symbol_count          (count_held[LITERAL]),
        .stream0_bits          (bits_of(stream_bytes_held[LITERAL_STREAM])),
        .stream1_bits          (bits_of(stream_bytes_held[LITERAL_STREAM + 1])),
        .stream0_granule_valid (granule_valid[LITERAL_STREAM]),
        .stream0_granule_ready (granule_ready[LITERAL_STREAM]),
        .stream0_granule       (granule[LITERAL_STREAM]),
        .stream1_granule_valid (granule_valid[LITERAL_STREAM + 1]),
        .stream1_granule_ready (granule_ready[LITERAL_STREAM + 1]),
        .stream1_granule       (granule[LITERAL_STREAM + 1]),
        .symbol_valid          (symbol_valid[LITERAL]),
        .symbol_ready          (symbol_ready[LITERAL]),
        .symbol_two            (literal_two),
        .symbol_data           (literal_symbols),
        .discard,
        .stream0_done          (stream_done[LITERAL_STREAM]),
        .stream0_status        (stream_status[LITERAL_STREAM]),
        .stream1_done          (stream_done[LITERAL_STREAM + 1]),
        .stream1_status        (stream_status[LITERAL_STREAM + 1]),
        .done                  (decoder_done[0])
    );

    offset_decoder offset_decoder (
        .clk, .rst,
        .build_start          (build_start[OFFSET]),
        .build_huffman        (build_huffman[OFFSET]),
        .build_lengths_valid  (build_lengths_valid[OFFSET]),
        .build_lengths        (build_lengths),
        .build_done           (build_done[OFFSET]),
        .build_error          (build_error[OFFSET]),
        .swap, .start,
        .symbol_count         (count_held[OFFSET]),
        .stream_bits          (bits_of(stream_bytes_held[OFFSET_STREAM])),
        .stream_granule_valid (granule_valid[OFFSET_STREAM]),
        .stream_granule_ready (granule_ready[OFFSET_STREAM]),
        .stream_granule       (granule[OFFSET_STREAM]),
        .symbol_valid         (symbol_valid[OFFSET]),
        .symbol_ready         (symbol_ready[OFFSET]),
        .symbol_data          (symbol_data[OFFSET]),
        .discard,
        .stream_done          (stream_done[OFFSET_STREAM]),
        .stream_status        (stream_status[OFFSET_STREAM]),
        .done                 (decoder_done[1])
    );

    token_length_decoder token_length_decoder (
        .clk, .rst,
        .token_build_start         (build_start[TOKEN]),
        .token_build_huffman       (build_huffman[TOKEN]),
        .token_build_lengths_valid (build_lengths_valid[TOKEN]),
        .length_build_start        (build_start[LENGTH]),
        .length_build_huffman      (build_huffman[LENGTH]),
        .length_build_lengths_valid(build_lengths_valid[LENGTH]),
        .build_lengths             (build_lengths),
        .token_build_done          (build_done[TOKEN]),
        .token_build_error         (build_error[TOKEN]),
        .length_build_done         (build_done[LENGTH]),
        .length_build_error        (build_error[LENGTH]),
        .swap, .start,
        .token_count               (count_held[TOKEN]),
        .length_count              (count_held[LENGTH]),
        .token_bits                (bits_of(stream_bytes_held[TOKEN_STREAM])),
        .length_bits               (bits_of(stream_bytes_held[LENGTH_STREAM])),
        .token_granule_valid       (granule_valid[TOKEN_STREAM]),
        .token_granule_ready       (granule_ready[TOKEN_STREAM]),
        .token_granule             (granule[TOKEN_STREAM]),
        .length_granule_valid      (granule_valid[LENGTH_STREAM]),
        .length_granule_ready      (granule_ready[LENGTH_STREAM]),
        .length_granule            (granule[LENGTH_STREAM]),
        .token_valid               (symbol_valid[TOKEN]),
        .token_ready               (symbol_ready[TOKEN]),
        .token_data                (symbol_data[TOKEN]),
        .length_valid              (symbol_valid[LENGTH]),
        .length_ready              (symbol_ready[LENGTH]),
        .length_data               (symbol_data[LENGTH]),
        .discard,
        .token_done                (stream_done[TOKEN_STREAM]),
        .token_status              (stream_status[TOKEN_STREAM]),
        .length_done               (stream_done[LENGTH_STREAM]),
        .length_status             (stream_status[LENGTH_STREAM]),
        .done                      (decoder_done[2])
    );

    // Every decoder output passes a register slice with a spare entry, so the
    // packers and FIFO enables start from registers. The decoders are placed
    // far from the FIFOs, and the direct path crossed the lane twice.
    logic [3:0]  slice_valid;
    logic [3:0]  slice_ready;
    logic        slice_two;
    logic [15:0] slice_literals;
    logic [7:0]  slice_data [4];

    for (genvar output_index = 0; output_index < 4; output_index++) begin : slices
        localparam int WIDTH = output_index == LITERAL ? 17 : 8;

        logic [WIDTH-1:0] symbol_in;
        logic             output_valid;
        logic [WIDTH-1:0] output_data;
        logic             spare_valid;
        logic [WIDTH-1:0] spare_data;

        if (output_index == LITERAL) begin : literal_slice
            assign symbol_in      = {literal_two, literal_symbols};
            assign slice_two      = output_data[16];
            assign slice_literals = output_data[15:0];
        end else begin : byte_slice
            assign symbol_in = symbol_data[output_index];
        end

        assign symbol_ready[output_index] = !spare_valid;
        assign slice_valid[output_index]  = output_valid;
        assign slice_data[output_index]   = output_data[7:0];

        always_ff @(posedge clk) begin
            if (rst || flush) begin
                output_valid <= 1'b0;
                spare_valid  <= 1'b0;
            end else if (slice_ready[output_index] || !output_valid) begin
                if (spare_valid) begin
                    output_valid <= 1'b1;
                    output_data  <= spare_data;
                    spare_valid  <= 1'b0;
                end else begin
                    output_valid <= symbol_valid[output_index];
                    output_data  <= symbol_in;
                end
            end else if (symbol_valid[output_index] && !spare_valid) begin
                spare_valid <= 1'b1;
                spare_data  <= symbol_in;
            end
        end
    end

    // literal symbols packed into words of four, the last one padded
    logic        literal_write_valid;
    logic        literal_write_ready;
    logic [31:0] literal_write_data;
    logic [23:0] literal_pack;
    logic [1:0]  literal_pack_count;
    logic [14:0] literals_packed;
    logic [2:0]  literal_in_count;
    logic [39:0] literal_joined;
    logic        literal_taken;
    logic        literal_flush;

    assign literal_in_count = slice_two ? 3'd2 : 3'd1;
    assign literal_taken    = slice_valid[LITERAL] && slice_ready[LITERAL] && !drop;
    assign literal_flush    = !literal_taken && literal_pack_count != 2'd0
                              && literals_packed == count_held[LITERAL];

    always_comb begin
        literal_joined = 40'(literal_pack);
        for (int index = 0; index < 2; index++)
            if (index < 32'(literal_in_count))
                literal_joined[8 * (32'(literal_pack_count) + index) +: 8] = slice_literals[8 * index +: 8];
    end

    assign slice_ready[LITERAL] = drop || literal_write_ready;
    assign literal_write_valid   = (literal_taken && 3'(literal_pack_count) + literal_in_count >= 3'd4)
                                   || literal_flush;
    assign literal_write_data    = literal_joined[31:0];

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            literal_pack_count <= '0;
            literals_packed    <= '0;
        end else if (literal_taken) begin
            literals_packed <= literals_packed + 15'(literal_in_count);
            if (3'(literal_pack_count) + literal_in_count >= 3'd4) begin
                literal_pack_count <= 2'(3'(literal_pack_count) + literal_in_count - 3'd4);
                literal_pack       <= {16'd0, literal_joined[39:32]};
            end else begin
                literal_pack_count <= literal_pack_count + 2'(literal_in_count);
                literal_pack       <= literal_joined[23:0];
            end
        end else if (literal_flush && literal_write_ready) begin
            literal_pack_count <= '0;
        end
    end

    // offset bytes paired, low byte first
    logic       offset_write_valid;
    logic       offset_write_ready;
    logic [7:0] offset_low;
    logic       offset_low_held;

    assign slice_ready[OFFSET] = drop || !offset_low_held || offset_write_ready;
    assign offset_write_valid   = slice_valid[OFFSET] && !drop && offset_low_held;

    always_ff @(posedge clk) begin
        if (rst || flush)
            offset_low_held <= 1'b0;
        else if (slice_valid[OFFSET] && slice_ready[OFFSET] && !drop) begin
            offset_low_held <= !offset_low_held;
            offset_low      <= slice_data[OFFSET];
        end
    end

    // FIFOs to the copier
    logic        token_valid;
    logic        token_ready;
    logic [7:0]  token_data;
    logic        literal_valid;
    logic        literal_ready;
    logic [31:0] literal_data;
    logic        offset_valid;
    logic        offset_ready;
    logic [15:0] offset_data;
    logic        length_valid;
    logic        length_ready;
    logic [7:0]  length_data;
    logic        token_write_ready;
    logic        length_write_ready;

    assign slice_ready[TOKEN]  = drop || token_write_ready;
    assign slice_ready[LENGTH] = drop || length_write_ready;

    lane_fifo #(.WIDTH(8), .DEPTH(16)) token_fifo (
        .clk, .rst, .flush,
        .write_valid (slice_valid[TOKEN] && !drop),
        .write_ready (token_write_ready),
        .write_data  (slice_data[TOKEN]),
        .read_valid  (token_valid),
        .read_ready  (token_ready),
        .read_data   (token_data)
    );

    lane_fifo #(.WIDTH(32), .DEPTH(512)) literal_fifo (
        .clk, .rst, .flush,
        .write_valid (literal_write_valid),
        .write_ready (literal_write_ready),
        .write_data  (literal_write_data),
        .read_valid  (literal_valid),
        .read_ready  (literal_ready),
        .read_data   (literal_data)
    );

    lane_fifo #(.WIDTH(16), .DEPTH(1024)) offset_fifo (
        .clk, .rst, .flush,
        .write_valid (offset_write_valid),
        .write_ready (offset_write_ready),
        .write_data  ({slice_data[OFFSET], offset_low}),
        .read_valid  (offset_valid),
        .read_ready  (offset_ready),
        .read_data   (offset_data)
    );

    lane_fifo #(.WIDTH(8), .DEPTH(16)) length_fifo (
        .clk, .rst, .flush,
        .write_valid (slice_valid[LENGTH] && !drop),
        .write_ready (length_write_ready),
        .write_data  (slice_data[LENGTH]),
        .read_valid  (length_valid),
        .read_ready  (length_ready),
        .read_data   (length_data)
    );

    // copier and window
    logic        copier_busy;
    logic [7:0]  copier_status;
    logic        copier_stop;
    logic [7:0]  copier_write_enable;
    logic [10:0] copier_write_address [8];
    logic [63:0] copier_write_data;
    logic [7:0]  copier_read_enable;
    logic [10:0] copier_read_address [8];
    logic [63:0] copier_read_data;

    match_copier copier (
        .clk, .rst,
        .start,
        .decoded_size  (decoded_size_held),
        .literal_count (count_held[LITERAL]),
        .token_count   (count_held[TOKEN]),
        .offset_count  (count_held[OFFSET]),
        .length_count  (count_held[LENGTH]),
        .stop          (copier_stop),
        .busy          (copier_busy),
        .status        (copier_status),
        .token_valid, .token_ready, .token_data,
        .literal_valid, .literal_ready, .literal_data,
        .offset_valid, .offset_ready, .offset_data,
        .length_valid, .length_ready, .length_data,
        .window_write_enable  (copier_write_enable),
        .window_write_address (copier_write_address),
        .window_write_data    (copier_write_data),
        .window_read_enable   (copier_read_enable),
        .window_read_address  (copier_read_address),
        .window_read_data     (copier_read_data)
    );

    output_window window (
        .clk,
        .copier_half           (half_held),
        .copier_owns  (owner[half_held] == HALF_LANE),
        .copier_write_enable,
        .copier_write_address,
        .copier_write_data,
        .copier_read_enable,
        .copier_read_address,
        .copier_read_data,
        .dispatch_read_enable  (window_read_enable),
        .dispatch_half         (window_read_half),
        .dispatch_read_address (window_read_address),
        .dispatch_read_data    (window_read_data)
    );

    // First error of any stream. The copier stops and the decoders discard
    // from the next cycle, and every other stream still runs to its own end,
    // so the status below does not depend on which stream failed first.
    logic [STREAMS-1:0] stream_error;
    logic               stream_failed;
    logic [7:0]         first_stream_status;
    logic               decoders_settled;
    logic               all_finished;

    for (genvar stream = 0; stream < STREAMS; stream++) begin : errors
        assign stream_error[stream] = stream_done[stream] && stream_status[stream] != OK;
    end

    assign decoders_settled = state == DECODE && settle == 2'd3;

    always_ff @(posedge clk)
        copier_stop <= decoders_settled && (|stream_error || timed_out) && !complete;

    // Statuses are final once their stream is done, and completion comes a
    // cycle after the last done at the earliest, so both may be registered.
    always_ff @(posedge clk) begin
        stream_failed       <= |stream_error;
        first_stream_status <= OK;
        for (int stream = STREAMS - 1; stream >= 0; stream--)
            if (stream_error[stream])
                first_stream_status <= stream_status[stream];
        all_finished <= &decoder_done && !copier_busy;
    end

    assign complete = decoders_settled && all_finished;

    // the flush and the fetch abort fan out widely, so they follow completion by a cycle
    always_ff @(posedge clk)
        flush <= complete;

    // control
    always_ff @(posedge clk) begin
        swap            <= 1'b0;
        start           <= 1'b0;
        streams_start   <= 1'b0;
        slot_free_valid <= 1'b0;

        if (rst) begin
            state      <= IDLE;
            owner[0]   <= HALF_FREE;
            owner[1]   <= HALF_FREE;
            done_valid <= 1'b0;
            discard    <= 1'b0;
        end else begin
            case (state)
                IDLE:
                    if (record_valid && record_ready) begin
                        chunk_slot_held     <= record_slot;
                        sequence_held       <= record_sequence;
                        status_held         <= record_status;
                        decoded_size_held   <= record_decoded_size;
                        for (int array = 0; array < 4; array++)
                            count_held[array] <= record_count[array];
                        for (int stream = 0; stream < STREAMS; stream++) begin
                            stream_address_held[stream] <= record_stream_address[stream];
                            stream_bytes_held[stream]   <= record_stream_bytes[stream];
                        end
                        half_held           <= free_half;
                        owner[free_half]    <= HALF_LANE;
                        budget_left         <= budget_cycles;
                        timed_out           <= 1'b0;
                        settle              <= '0;
                        if (record_status == OK) begin
                            swap  <= 1'b1;
                            state <= SWAP;
                        end else begin
                            slot_free_valid <= 1'b1;
                            slot_free_slot  <= record_slot;
                            state           <= REPORT;
                        end
                    end

                SWAP: begin
                    discard       <= 1'b0;
                    start         <= 1'b1;
                    streams_start <= 1'b1;
                    state         <= START;
                end

                START:
                    state <= DECODE;

                // done and busy may still show the last chunk for a cycle after start
                DECODE: begin
                    if (settle != 2'd3)
                        settle <= settle + 2'd1;
                    // held until the next chunk starts, so no late symbol reaches a flushed FIFO
                    if (decoders_settled && (|stream_error || timed_out || !copier_busy))
                        discard <= 1'b1;
                    if (complete) begin
                        status_held     <= timed_out ? TIMEOUT
                                         : stream_failed ? first_stream_status
                                         : copier_status;
                        slot_free_valid <= 1'b1;
                        slot_free_slot  <= chunk_slot_held;
                        state           <= REPORT;
                    end
                end

                REPORT:
                    if (!done_valid) begin
                        done_valid      <= 1'b1;
                        done_half       <= half_held;
                        done_sequence   <= sequence_held;
                        done_size       <= decoded_size_held;
                        done_status     <= status_held;
                        state           <= IDLE;
                    end

                default:
                    state <= IDLE;
            endcase

            // cycle budget, counted down from the take of the half
            if (state == SWAP || state == START || (state == DECODE && !complete)) begin
                if (budget_left == 24'd0)
                    timed_out <= 1'b1;
                else
                    budget_left <= budget_left - 24'd1;
            end

            if (done_valid && done_ready) begin
                done_valid        <= 1'b0;
                owner[done_half]  <= HALF_DISPATCH;
            end
            if (release_valid && owner[release_half] == HALF_DISPATCH)
                owner[release_half] <= HALF_FREE;
        end
    end

endmodule
