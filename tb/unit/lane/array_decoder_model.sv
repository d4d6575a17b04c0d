// Behavioural array decoders for the lane's own checks, same ports as the RTL
//
// One model serves the three forms. A table has a builder that takes the 32
// length transfers and reports done BUILD_CYCLES later, and a stream takes
// 16-bit granules into a bit buffer and decodes into a 16-entry queue. The
// literal form splits its one array over two streams and merges them in
// array order, two symbols a cycle. The token-and-length form alternates
// one lookup between its streams, like the shared loop.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
module array_decoder_model #(
    parameter int TABLES = 1,
    parameter int STREAMS = 1,
    parameter bit SPLIT = 0,
    parameter bit SHARED = 0,
    parameter int BUILD_CYCLES = 300
) (
    input  logic                          clk,
    input  logic                          rst,

    input  logic [TABLES-1:0]             build_start,
    input  logic [TABLES-1:0]             build_huffman,
    input  logic [TABLES-1:0]             build_lengths_valid,
    input  logic [31:0]                   build_lengths,
    output logic [TABLES-1:0]             build_done,
    output logic [TABLES-1:0]             build_error,

    input  logic                          swap,
    input  logic                          start,
    input  logic [TABLES-1:0][14:0]       count,
    input  logic [STREAMS-1:0][17:0]      bits,

    input  logic [STREAMS-1:0]            granule_valid,
    output logic [STREAMS-1:0]            granule_ready,
    input  logic [STREAMS-1:0][15:0]      granule,

    output logic [TABLES-1:0]             out_valid,
    input  logic [TABLES-1:0]             out_ready,
    output logic                          out_two,
    output logic [TABLES-1:0][15:0]       out_data,

    input  logic                          discard,
    output logic                          done,
    output logic [STREAMS-1:0]            stream_done,
    output logic [STREAMS-1:0][7:0]       stream_status
);

    localparam logic [7:0] OK = 8'h00;
    localparam logic [7:0] BAD_CODE = 8'h04;
    localparam logic [7:0] STREAM_OVERRUN = 8'h05;
    localparam logic [7:0] STREAM_LEFTOVER = 8'h06;

    function automatic int table_of(input int stream);
        return SPLIT ? 0 : stream;
    endfunction

    // builders
    logic [3:0] shadow_lengths [TABLES][256];
    logic       shadow_huffman [TABLES];
    int         transfers [TABLES];
    int         build_wait [TABLES];
    logic       building [TABLES];

    always_ff @(posedge clk) begin
        if (rst) begin
            build_done <= '0;
            build_error <= '0;
            for (int t = 0; t < TABLES; t++)
                building[t] <= 1'b0;
        end else begin
            for (int t = 0; t < TABLES; t++) begin
                if (build_start[t]) begin
                    shadow_huffman[t] <= build_huffman[t];
                    transfers[t]      <= 0;
                    build_done[t]     <= !build_huffman[t];
                    build_error[t]    <= 1'b0;
                    building[t]       <= build_huffman[t];
                    build_wait[t]     <= BUILD_CYCLES;
                end else if (swap) begin
                    build_done[t] <= 1'b0;
                end else if (building[t]) begin
                    if (build_lengths_valid[t] && transfers[t] < 32) begin
                        for (int index = 0; index < 8; index++)
                            shadow_lengths[t][8 * transfers[t] + index] <= build_lengths[4 * index +: 4];
                        transfers[t] <= transfers[t] + 1;
                    end else if (transfers[t] == 32) begin
                        if (build_wait[t] == 0) begin
                            int sum;

                            sum = 0;
                            build_error[t] <= 1'b0;
                            for (int symbol = 0; symbol < 256; symbol++) begin
                                if (shadow_lengths[t][symbol] > 4'd11)
                                    build_error[t] <= 1'b1;
                                else if (shadow_lengths[t][symbol] != 4'd0)
                                    sum = sum + (1 << (11 - shadow_lengths[t][symbol]));
                            end
                            if (sum > 2048)
                                build_error[t] <= 1'b1;
                            build_done[t] <= 1'b1;
                            building[t]   <= 1'b0;
                        end else begin
                            build_wait[t] <= build_wait[t] - 1;
                        end
                    end
                end
            end
        end
    end

    // active tables
    logic       huffman [TABLES];
    int         kraft [TABLES];
    int         limit [TABLES][12];
    int         first_rank [TABLES][12];
    logic [7:0] ranked [TABLES][256];

    always_ff @(posedge clk) begin
        if (swap) begin
            for (int t = 0; t < TABLES; t++) begin
                int tally [12];
                int rank;

                huffman[t] <= shadow_huffman[t];
                for (int length = 0; length < 12; length++)
                    tally[length] = 0;
                for (int symbol = 0; symbol < 256; symbol++)
                    if (shadow_lengths[t][symbol] >= 4'd1 && shadow_lengths[t][symbol] <= 4'd11)
                        tally[shadow_lengths[t][symbol]] = tally[shadow_lengths[t][symbol]] + 1;
                rank = 0;
                limit[t][0] <= 0;
                for (int length = 1; length < 12; length++) begin
                    int running;

                    running = 0;
                    for (int shorter = 1; shorter <= length; shorter++)
                        running = running + (tally[shorter] << (11 - shorter));
                    limit[t][length]      <= running;
                    first_rank[t][length] <= rank;
                    for (int symbol = 0; symbol < 256; symbol++)
                        if (shadow_lengths[t][symbol] == 4'(length)) begin
                            ranked[t][rank] <= 8'(symbol);
                            rank = rank + 1;
                        end
                    if (length == 11)
                        kraft[t] <= running;
                end
            end
        end
    end

    // streams
    logic [63:0] buffer [STREAMS];
    int          buffered [STREAMS];
    int          position [STREAMS];
    int          total [STREAMS];
    int          symbols_left [STREAMS];
    logic        finished [STREAMS];
    logic [7:0]  status [STREAMS];
    logic [7:0]  queue [STREAMS][16];
    int          queue_head [STREAMS];
    int          queue_size [STREAMS];
    logic        turn;
    logic        started;
    logic        dropping;
    int          emitted;
    int          array_count;

    logic        dropping_now;

    assign dropping_now = dropping || discard;

    always_comb begin
        for (int s = 0; s < STREAMS; s++) begin
            granule_ready[s] = started && buffered[s] <= 48;
            stream_done[s]   = started && finished[s];
            stream_status[s] = status[s];
        end
    end

    // outputs
    function automatic int stream_of(input int index);
        return huffman[0] ? index % 2 : 0;
    endfunction

    logic first_ready;
    logic second_ready;
    int   first_stream;
    int   second_stream;
    logic all_finished;
    logic all_delivered;

    always_comb begin
        out_valid = '0;
        out_two   = 1'b0;
        out_data  = '0;
        first_stream  = 0;
        second_stream = 0;
        first_ready   = 1'b0;
        second_ready  = 1'b0;
        if (SPLIT) begin
            first_stream  = stream_of(emitted);
            second_stream = stream_of(emitted + 1);
            first_ready   = emitted < array_count && queue_size[first_stream] > 0;
            second_ready  = emitted + 1 < array_count
                            && (second_stream != first_stream ? queue_size[second_stream] > 0
                                                              : queue_size[first_stream] > 1);
            out_valid[0] = started && !dropping_now && first_ready;
            out_two      = out_valid[0] && second_ready;
            out_data[0]  = {second_stream != first_stream ? queue[second_stream][queue_head[second_stream]]
                                                          : queue[first_stream][(queue_head[first_stream] + 1) % 16],
                            queue[first_stream][queue_head[first_stream]]};
        end else begin
            for (int t = 0; t < TABLES; t++) begin
                out_valid[t] = started && !dropping_now && queue_size[t] > 0;
                out_data[t]  = {8'h00, queue[t][queue_head[t]]};
            end
        end
        all_finished  = 1'b1;
        all_delivered = 1'b1;
        for (int s = 0; s < STREAMS; s++) begin
            all_finished = all_finished && finished[s];
            all_delivered = all_delivered && queue_size[s] == 0;
        end
        if (SPLIT)
            all_delivered = emitted == array_count;
        done = started && all_finished && (dropping_now || all_delivered);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            started  <= 1'b0;
            dropping <= 1'b0;
            for (int s = 0; s < STREAMS; s++) begin
                status[s]   <= OK;
                finished[s] <= 1'b1;
                buffered[s] <= 0;
            end
        end else if (start) begin
            started  <= 1'b1;
            dropping <= discard;
            emitted  <= 0;
            array_count <= int'(count[0]);
            turn     <= 1'b0;
            for (int s = 0; s < STREAMS; s++) begin
                int symbols;

                if (SPLIT)
                    symbols = !huffman[0] ? (s == 0 ? int'(count[0]) : 0)
                            : s == 0 ? (int'(count[0]) + 1) / 2 : int'(count[0]) / 2;
                else
                    symbols = int'(count[s]);
                buffer[s]       <= '0;
                buffered[s]     <= 0;
                position[s]     <= 0;
                total[s]        <= int'(bits[s]);
                symbols_left[s] <= symbols;
                finished[s]     <= symbols == 0;
                status[s]       <= symbols == 0 && bits[s] >= 18'd8 ? STREAM_LEFTOVER : OK;
                queue_head[s]   <= 0;
                queue_size[s]   <= 0;
            end
        end else if (started) begin
            logic [63:0] next_buffer [STREAMS];
            int          next_buffered [STREAMS];
            int          next_size [STREAMS];
            int          next_head [STREAMS];
            int          next_position [STREAMS];
            int          next_left [STREAMS];
            logic        next_finished [STREAMS];
            logic        next_dropping;
            int          popped;

            next_dropping = dropping || discard;
            for (int s = 0; s < STREAMS; s++) begin
                next_buffer[s]   = buffer[s];
                next_buffered[s] = buffered[s];
                next_size[s]     = queue_size[s];
                next_head[s]     = queue_head[s];
                next_position[s] = position[s];
                next_left[s]     = symbols_left[s];
                next_finished[s] = finished[s];
            end

            // granules in
            for (int s = 0; s < STREAMS; s++)
                if (granule_valid[s] && granule_ready[s]) begin
                    next_buffer[s][63 - buffered[s] -: 16] = granule[s];
                    next_buffered[s] = buffered[s] + 16;
                end

            // symbols out
            if (SPLIT) begin
                popped = 0;
                if (out_valid[0] && out_ready[0])
                    popped = out_two ? 2 : 1;
                for (int step = 0; step < popped; step++) begin
                    int s;

                    s = stream_of(emitted + step);
                    next_head[s] = (next_head[s] + 1) % 16;
                    next_size[s] = next_size[s] - 1;
                end
                emitted <= emitted + popped;
            end else begin
                for (int t = 0; t < TABLES; t++)
                    if (out_valid[t] && out_ready[t]) begin
                        next_head[t] = (next_head[t] + 1) % 16;
                        next_size[t] = next_size[t] - 1;
                    end
            end

            // lookups: both literal streams every cycle, raw literals two at a
            // time, and the shared loop's streams in turn
            turn <= !turn;
            for (int s = 0; s < STREAMS; s++) begin
                int table_index;
                int steps;

                table_index = table_of(s);
                steps = SPLIT && !huffman[table_index] ? 2 : 1;
                for (int step = 0; step < steps; step++)
                    if (!next_finished[s] && (!SHARED || turn == 1'(s))
                        && next_buffered[s] >= (huffman[table_index] ? 11 : 8)
                        && (next_size[s] < 14 || next_dropping)) begin
                        int         window;
                        int         length;
                        logic [7:0] symbol;
                        logic       failed;

                        window = int'(next_buffer[s][63:53]);
                        failed = 1'b0;
                        length = 8;
                        symbol = next_buffer[s][63:56];
                        if (huffman[table_index]) begin
                            if (window >= kraft[table_index]) begin
                                status[s] <= BAD_CODE;
                                failed = 1'b1;
                            end else begin
                                length = 1;
                                while (window >= limit[table_index][length])
                                    length = length + 1;
                                symbol = ranked[table_index][first_rank[table_index][length]
                                         + ((window - limit[table_index][length - 1]) >> (11 - length))];
                            end
                        end
                        if (!failed && next_position[s] + length > total[s]) begin
                            status[s] <= STREAM_OVERRUN;
                            failed = 1'b1;
                        end
                        if (failed) begin
                            next_finished[s] = 1'b1;
                            next_dropping = 1'b1;
                        end else begin
                            next_buffer[s]   = next_buffer[s] << length;
                            next_buffered[s] = next_buffered[s] - length;
                            next_position[s] = next_position[s] + length;
                            next_left[s]     = next_left[s] - 1;
                            if (!next_dropping) begin
                                queue[s][(next_head[s] + next_size[s]) % 16] <= symbol;
                                next_size[s] = next_size[s] + 1;
                            end
                            if (next_left[s] == 0) begin
                                next_finished[s] = 1'b1;
                                if (total[s] - next_position[s] >= 8) begin
                                    status[s] <= STREAM_LEFTOVER;
                                    next_dropping = 1'b1;
                                end
                            end
                        end
                    end
            end

            for (int s = 0; s < STREAMS; s++) begin
                buffer[s]       <= next_buffer[s];
                buffered[s]     <= next_buffered[s];
                queue_size[s]   <= next_dropping ? 0 : next_size[s];
                queue_head[s]   <= next_head[s];
                position[s]     <= next_position[s];
                symbols_left[s] <= next_left[s];
                finished[s]     <= next_finished[s];
            end
            dropping <= next_dropping;
        end
    end

endmodule

module literal_decoder (
    input  logic         clk,
    input  logic         rst,

    input  logic         build_start,
    input  logic         build_huffman,
    input  logic         build_lengths_valid,
    input  logic [31:0]  build_lengths,
    output logic         build_done,
    output logic         build_error,

    input  logic         swap,
    input  logic         start,
    input  logic [14:0]  symbol_count,
    input  logic [17:0]  stream0_bits,
    input  logic [17:0]  stream1_bits,

    input  logic         stream0_granule_valid,
    output logic         stream0_granule_ready,
    input  logic [15:0]  stream0_granule,
    input  logic         stream1_granule_valid,
    output logic         stream1_granule_ready,
    input  logic [15:0]  stream1_granule,

    output logic         symbol_valid,
    input  logic         symbol_ready,
    output logic         symbol_two,
    output logic [15:0]  symbol_data,

    input  logic         discard,
    output logic         done,
    output logic         stream0_done,
    output logic [7:0]   stream0_status,
    output logic         stream1_done,
    output logic [7:0]   stream1_status
);

    logic [1:0]       granule_ready;
    logic [1:0]       stream_done;
    logic [1:0][7:0]  stream_status;

    array_decoder_model #(.TABLES(1), .STREAMS(2), .SPLIT(1)) model (
        .clk, .rst,
        .build_start, .build_huffman, .build_lengths_valid, .build_lengths, .build_done, .build_error,
        .swap, .start, .count(symbol_count), .bits({stream1_bits, stream0_bits}),
        .granule_valid({stream1_granule_valid, stream0_granule_valid}), .granule_ready,
        .granule({stream1_granule, stream0_granule}),
        .out_valid(symbol_valid), .out_ready(symbol_ready), .out_two(symbol_two), .out_data(symbol_data),
        .discard, .done, .stream_done, .stream_status
    );

    assign {stream1_granule_ready, stream0_granule_ready} = granule_ready;
    assign {stream1_done, stream0_done} = stream_done;
    assign {stream1_status, stream0_status} = stream_status;

endmodule

module offset_decoder (
    input  logic         clk,
    input  logic         rst,

    input  logic         build_start,
    input  logic         build_huffman,
    input  logic         build_lengths_valid,
    input  logic [31:0]  build_lengths,
    output logic         build_done,
    output logic         build_error,

    input  logic         swap,
    input  logic         start,
    input  logic [14:0]  symbol_count,
    input  logic [17:0]  stream_bits,

    input  logic         stream_granule_valid,
    output logic         stream_granule_ready,
    input  logic [15:0]  stream_granule,

    output logic         symbol_valid,
    input  logic         symbol_ready,
    output logic [7:0]   symbol_data,

    input  logic         discard,
    output logic         done,
    output logic         stream_done,
    output logic [7:0]   stream_status
);

    logic [15:0] data;
    logic        two;

    array_decoder_model #(.TABLES(1), .STREAMS(1)) model (
        .clk, .rst,
        .build_start, .build_huffman, .build_lengths_valid, .build_lengths, .build_done, .build_error,
        .swap, .start, .count(symbol_count), .bits(stream_bits),
        .granule_valid(stream_granule_valid), .granule_ready(stream_granule_ready), .granule(stream_granule),
        .out_valid(symbol_valid), .out_ready(symbol_ready), .out_two(two), .out_data(data),
        .discard, .done, .stream_done, .stream_status
    );

    assign symbol_data = data[7:0];

endmodule

module token_length_decoder (
    input  logic         clk,
    input  logic         rst,

    input  logic         token_build_start,
    input  logic         token_build_huffman,
    input  logic         token_build_lengths_valid,
    output logic         token_build_done,
    output logic         token_build_error,
    input  logic         length_build_start,
    input  logic         length_build_huffman,
    input  logic         length_build_lengths_valid,
    output logic         length_build_done,
    output logic         length_build_error,
    input  logic [31:0]  build_lengths,

    input  logic         swap,
    input  logic         start,
    input  logic [14:0]  token_count,
    input  logic [14:0]  length_count,
    input  logic [17:0]  token_bits,
    input  logic [17:0]  length_bits,

    input  logic         token_granule_valid,
    output logic         token_granule_ready,
    input  logic [15:0]  token_granule,
    input  logic         length_granule_valid,
    output logic         length_granule_ready,
    input  logic [15:0]  length_granule,

    output logic         token_valid,
    input  logic         token_ready,
    output logic [7:0]   token_data,
    output logic         length_valid,
    input  logic         length_ready,
    output logic [7:0]   length_data,

    input  logic         discard,
    output logic         done,
    output logic         token_done,
    output logic [7:0]   token_status,
    output logic         length_done,
    output logic [7:0]   length_status
);

    logic [1:0]       build_done;
    logic [1:0]       build_error;
    logic [1:0]       granule_ready;
    logic [1:0]       out_valid;
    logic [1:0][15:0] out_data;
    logic             two;
    logic [1:0]       stream_done;
    logic [1:0][7:0]  stream_status;

    array_decoder_model #(.TABLES(2), .STREAMS(2), .SHARED(1)) model (
        .clk, .rst,
        .build_start({length_build_start, token_build_start}),
        .build_huffman({length_build_huffman, token_build_huffman}),
        .build_lengths_valid({length_build_lengths_valid, token_build_lengths_valid}),
        .build_lengths, .build_done, .build_error,
        .swap, .start, .count({length_count, token_count}), .bits({length_bits, token_bits}),
        .granule_valid({length_granule_valid, token_granule_valid}), .granule_ready,
        .granule({length_granule, token_granule}),
        .out_valid, .out_ready({length_ready, token_ready}), .out_two(two), .out_data,
        .discard, .done, .stream_done, .stream_status
    );

    assign {length_build_done, token_build_done} = build_done;
    assign {length_build_error, token_build_error} = build_error;
    assign {length_granule_ready, token_granule_ready} = granule_ready;
    assign {length_valid, token_valid} = out_valid;
    assign token_data = out_data[0][7:0];
    assign length_data = out_data[1][7:0];
    assign {length_done, token_done} = stream_done;
    assign {length_status, token_status} = stream_status;

endmodule
