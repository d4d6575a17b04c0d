// Huffman array decoder with its table builder
//
// The lookup loop compares the next 11 bits of a stream with the 11 active
// limits, held in registers, and shifts the stream's bit buffer by the code
// length it finds. The rank stage turns the code into a symbol RAM address and
// checks the stream's bit count, and the symbol is read one stage later, so no
// block RAM sits inside the loop. With DUAL set each stream has its own loop
// and RAM copy. Otherwise one loop alternates between the streams, comparing
// one while the other shifts. Raw arrays skip the lookup and take 16-bit
// granules of stream 0 directly.
module array_decoder #(
    parameter bit DUAL = 0
) (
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

    input  logic         stream0_word_valid,
    output logic         stream0_word_ready,
    input  logic [127:0] stream0_word,
    input  logic         stream1_word_valid,
    output logic         stream1_word_ready,
    input  logic [127:0] stream1_word,

    output logic         symbol_valid,
    input  logic         symbol_ready,
    output logic         symbol_two,
    output logic [15:0]  symbol_data,

    input  logic         discard,
    output logic         done,
    output logic [7:0]   stream0_status,
    output logic [7:0]   stream1_status
);

    localparam int LANES = DUAL ? 2 : 1;
    localparam int FIFO_DEPTH = 16;

    localparam logic [7:0] OK = 8'h00;
    localparam logic [7:0] BAD_CODE = 8'h04;
    localparam logic [7:0] STREAM_OVERRUN = 8'h05;
    localparam logic [7:0] STREAM_LEFTOVER = 8'h06;

    // table builder and active table
    logic                   huffman;
    logic [11:1][11:0]      limit;
    logic [11:1][7:0]       base;
    logic                   bank;
    logic                   symbol_write_enable;
    logic [8:0]             symbol_write_address;
    logic [7:0]             symbol_write_symbol;

    table_builder builder (
        .clk, .rst,
        .build_start, .build_huffman, .build_lengths_valid, .build_lengths,
        .swap, .build_done, .build_error,
        .table_huffman(huffman),
        .table_limit(limit),
        .table_base(base),
        .table_bank(bank),
        .symbol_write_enable, .symbol_write_address, .symbol_write_symbol
    );

    // array state
    logic            busy;
    logic            discarding;
    logic            dropping;
    logic [1:0][14:0] remaining;
    logic [1:0]      has_symbols;
    logic [1:0]      finished;
    logic [1:0][7:0] status;
    logic [1:0][18:0] bits_left;
    logic [1:0]      bits_few;

    assign dropping = discarding || status[0] != OK || status[1] != OK;
    assign stream0_status = status[0];
    assign stream1_status = status[1];

    // stream bit buffers
    logic [1:0]        words_done;
    logic [1:0][10:0]  head;
    logic [1:0]        head_ready;
    logic [1:0][11:1]  consume_below;
    logic [15:0]       granule;
    logic              granule_ready;
    logic [1:0]        granule_take;

    // Raw arrays use stream 0 only, so the granule port of stream 1 is idle
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0]       stream1_granule;
    logic              stream1_granule_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    array_word_buffer stream0_buffer (
        .clk, .rst, .start, .stream_bits(stream0_bits), .raw(!huffman),
        .flush(finished[0]), .words_done(words_done[0]),
        .word_valid(stream0_word_valid), .word_ready(stream0_word_ready), .word(stream0_word),
        .head(head[0]), .head_ready(head_ready[0]), .consume_below(consume_below[0]),
        .granule(granule), .granule_ready(granule_ready), .granule_take(granule_take[0])
    );

    array_word_buffer stream1_buffer (
        .clk, .rst, .start, .stream_bits(stream1_bits), .raw(!huffman),
        .flush(finished[1]), .words_done(words_done[1]),
        .word_valid(stream1_word_valid), .word_ready(stream1_word_ready), .word(stream1_word),
        .head(head[1]), .head_ready(head_ready[1]), .consume_below(consume_below[1]),
        .granule(stream1_granule), .granule_ready(stream1_granule_ready), .granule_take(granule_take[1])
    );

    assign granule_take[1] = 1'b0;

    // lookup stage registers, one set per lane
    logic [LANES-1:0]           lookup_valid;
    logic [LANES-1:0]           lookup_stream;
    logic [LANES-1:0]           lookup_raw;
    logic [LANES-1:0]           lookup_check;
    logic [LANES-1:0]           lookup_pair;
    logic [LANES-1:0]           lookup_bad;
    logic [LANES-1:0][3:0]      lookup_length;
    logic [LANES-1:0][10:0]     lookup_head;
    logic [LANES-1:0]           lookup_last;
    logic [LANES-1:0][7:0]      lookup_byte;

    // output FIFO credits
    logic [LANES-1:0][5:0]      outstanding;
    logic [LANES-1:0][5:0]      outstanding_next;
    logic [LANES-1:0]           credit;
    logic [LANES-1:0]           issued;
    logic [LANES-1:0]           popped;

    // Limit compare, the head of the loop. A limit of length l is a multiple
    // of 2^(11-l), so only its top l+1 bits are kept and only the top l bits
    // of the head take part in its compare.
    logic [LANES-1:0][10:0] compared;
    logic [LANES-1:0][11:1] below;

    for (genvar length = 1; length <= 11; length++) begin : limits
        logic [length:0] prefix;

        assign prefix = limit[length][length:0];

        for (genvar lane = 0; lane < LANES; lane++) begin : compare
            assign below[lane][length] = {1'b0, compared[lane][10 -: length]} < prefix;
        end
    end

    // Binary code length straight from the thermometer, each bit from as few
    // compares as possible. An unassigned codeword gives zero.
    function automatic logic [3:0] code_length_of(input logic [11:1] under);
        code_length_of[3] = !under[7];
        code_length_of[2] = !under[3] && under[7];
        code_length_of[1] = (!under[1] && under[3]) || (!under[5] && under[7]) || (!under[9] && under[11]);
        code_length_of[0] = under[1] || (!under[2] && under[3]) || (!under[4] && under[5])
                            || (!under[6] && under[7]) || (!under[8] && under[9]) || (!under[10] && under[11]);
        if (!under[11])
            code_length_of = '0;
    endfunction

    // symbols issued from each stream this cycle
    logic [1:0][1:0] issue_count;
    logic [1:0]      last_issue;

    if (DUAL) begin : dual_loops

        logic [1:0][3:0]  length;
        logic [1:0]       issue;
        logic             raw_issue;
        logic             raw_pair;

        // one loop per stream
        for (genvar s = 0; s < 2; s++) begin : loop
            assign compared[s] = head[s];
            assign length[s] = code_length_of(below[s]);
            assign issue[s] = busy && huffman && !finished[s] && has_symbols[s] && head_ready[s] && credit[s];
            assign consume_below[s] = below[s] & {11{issue[s]}};
        end

        // raw, two bytes of stream 0 a cycle, the second one through lane 1
        assign raw_pair = remaining[0] >= 15'd2;
        assign raw_issue = busy && !huffman && !finished[0] && has_symbols[0] && granule_ready
                           && credit[0] && (credit[1] || !raw_pair);
        assign granule_take[0] = raw_issue;

        assign issued[0] = issue[0] || raw_issue;
        assign issued[1] = issue[1] || (raw_issue && raw_pair);
        assign issue_count[0] = raw_issue ? (raw_pair ? 2'd2 : 2'd1) : {1'b0, issue[0]};
        assign issue_count[1] = {1'b0, issue[1]};
        assign last_issue[0] = remaining[0] == 15'd1 || (raw_pair && !huffman && remaining[0] == 15'd2);
        assign last_issue[1] = remaining[1] == 15'd1;

        always_ff @(posedge clk) begin
            if (rst || start)
                lookup_valid <= '0;
            else
                lookup_valid <= issued;
            lookup_stream <= {huffman, 1'b0};
            lookup_raw <= {2{!huffman}};
            lookup_check <= {huffman, 1'b1};
            lookup_pair <= {1'b0, raw_pair};
            lookup_bad <= {!below[1][11], !below[0][11]};
            lookup_length <= length;
            lookup_head <= head;
            lookup_last <= last_issue;
            lookup_byte <= {granule[7:0], granule[15:8]};
        end

    end else begin : shared_loop

        logic [3:0]  length;
        logic [1:0]  eligible;
        logic        choice;
        logic        issue;
        logic        raw_issue;
        logic        turn;
        logic        raw_half;
        logic [11:1] lookup_below;
        logic        unordered;

        // Each stream is compared in one cycle and shifted in the next, so a
        // stream that was just compared sits out the following cycle. The
        // stream to compare comes from registers only, to keep the eligibility
        // logic out of the compare path. Once the output is dropped the order
        // no longer matters and the streams simply take turns.
        assign choice = turn;

        for (genvar s = 0; s < 2; s++) begin : eligibility
            assign eligible[s] = busy && huffman && !finished[s] && has_symbols[s] && head_ready[s]
                                 && !(lookup_valid[0] && lookup_stream[0] == 1'(s)) && choice == 1'(s)
                                 && (unordered || credit[0]);
        end

        assign compared[0] = head[choice];
        assign length = code_length_of(below[0]);
        assign issue = eligible[0] || eligible[1];

        for (genvar s = 0; s < 2; s++) begin : shift
            logic shifting;
            assign shifting = lookup_valid[0] && !lookup_raw[0] && lookup_stream[0] == 1'(s);
            assign consume_below[s] = lookup_below & {11{shifting}};
        end

        // raw, one byte of stream 0 a cycle
        assign raw_issue = busy && !huffman && !finished[0] && has_symbols[0] && granule_ready
                           && credit[0];
        assign granule_take[0] = raw_issue && (raw_half || remaining[0] == 15'd1);

        assign issued[0] = issue || raw_issue;
        assign issue_count[0] = {1'b0, (issue && !choice) || raw_issue};
        assign issue_count[1] = {1'b0, issue && choice};
        assign last_issue[0] = remaining[0] == 15'd1;
        assign last_issue[1] = remaining[1] == 15'd1;

        always_ff @(posedge clk) begin
            if (rst || start) begin
                lookup_valid <= '0;
                turn <= 1'b0;
                raw_half <= 1'b0;
                unordered <= 1'b0;
            end else begin
                lookup_valid[0] <= issued[0];
                if (issue || unordered)
                    turn <= !choice;
                if (raw_issue)
                    raw_half <= !raw_half;
                unordered <= dropping;
            end
            lookup_stream[0] <= !raw_issue && choice;
            lookup_raw[0] <= !huffman;
            lookup_check[0] <= 1'b1;
            lookup_pair[0] <= 1'b0;
            lookup_bad[0] <= !below[0][11];
            lookup_length[0] <= length;
            lookup_below <= below[0];
            lookup_head[0] <= head[choice];
            lookup_last[0] <= last_issue[choice && !raw_issue];
            lookup_byte[0] <= raw_half ? granule[7:0] : granule[15:8];
        end

    end

    // Rank stage: symbol address. The stream checks run a stage later,
    // beside the symbol read, from their own copy of the lookup registers,
    // because the stream counts sit far from the loop in the lane and the
    // route from the loop's registers to them used most of the cycle.
    logic [LANES-1:0]        rank_valid;
    logic [LANES-1:0]        check_stream;
    logic [LANES-1:0]        check_raw;
    logic [LANES-1:0]        check_check;
    logic [LANES-1:0]        check_pair;
    logic [LANES-1:0]        check_bad;
    logic [LANES-1:0]        check_last;
    logic [LANES-1:0][3:0]   check_length;
    logic [LANES-1:0]        passed;
    logic [LANES-1:0]        rank_raw;
    logic [LANES-1:0][7:0]   rank_address;
    logic [LANES-1:0][7:0]   rank_byte;
    logic [LANES-1:0][4:0]   code_length;
    logic [LANES-1:0][18:0]  bits_after;
    logic [LANES-1:0][18:0]  left_before;
    logic [LANES-1:0]        few_before;
    logic [LANES-1:0]        few_after;
    logic [LANES-1:0][4:0]   low_after;
    logic [LANES-1:0]        overrun;
    logic [LANES-1:0]        leftover;
    logic [LANES-1:0]        lane_stopped;
    logic [LANES-1:0][7:0]   rank;

    for (genvar lane = 0; lane < LANES; lane++) begin : rank_stage
        logic [7:0] selected_base;
        logic [7:0] code_offset;

        always_comb begin
            selected_base = '0;
            code_offset = '0;
            for (int length = 1; length <= 11; length++)
                if (lookup_length[lane] == 4'(length)) begin
                    selected_base = base[length];
                    code_offset = 8'(lookup_head[lane] >> (11 - length));
                end
            if (check_raw[lane])
                code_length[lane] = check_pair[lane] ? 5'd16 : 5'd8;
            else
                code_length[lane] = {1'b0, check_length[lane]};
        end

        assign rank[lane] = selected_base + code_offset;
        assign left_before[lane] = bits_left[check_stream[lane]];
        assign few_before[lane] = bits_few[check_stream[lane]];
        assign bits_after[lane] = left_before[lane] - {14'b0, code_length[lane]};
        assign lane_stopped[lane] = finished[check_stream[lane]];
        // The checks use only the low five bits and a registered flag for
        // fewer than 32 bits left, to keep the 19-bit subtraction off the
        // status and enable paths. A code is at most 16 bits.
        assign low_after[lane] = left_before[lane][4:0] - code_length[lane];
        assign overrun[lane] = few_before[lane] && {1'b0, left_before[lane][4:0]} < {1'b0, code_length[lane]};
        assign leftover[lane] = !few_before[lane] || low_after[lane] >= 5'd8;
        // fewer than 32 bits after the code, from the bits above bit 4 and a
        // borrow out of the low five, so no subtraction comes before it
        assign few_after[lane] = left_before[lane][4:0] >= code_length[lane] ? left_before[lane][18:5] == 14'd0
                                                                            : left_before[lane][18:6] == 13'd0;

        assign passed[lane] = !lane_stopped[lane]
                              && !(check_check[lane] && !check_raw[lane] && check_bad[lane])
                              && !(check_check[lane] && overrun[lane]);

        always_ff @(posedge clk) begin
            if (rst || start)
                rank_valid[lane] <= 1'b0;
            else
                rank_valid[lane] <= lookup_valid[lane];
            rank_raw[lane] <= lookup_raw[lane];
            rank_address[lane] <= rank[lane];
            rank_byte[lane] <= lookup_byte[lane];
            check_stream[lane] <= lookup_stream[lane];
            check_raw[lane] <= lookup_raw[lane];
            check_check[lane] <= lookup_check[lane];
            check_pair[lane] <= lookup_pair[lane];
            check_bad[lane] <= lookup_bad[lane];
            check_last[lane] <= lookup_last[lane];
            check_length[lane] <= lookup_length[lane];
        end
    end

    // per-stream counts and statuses
    logic                  pipeline_empty;
    logic [LANES-1:0]      read_valid;
    logic [LANES-1:0]      fifo_not_empty;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
            discarding <= 1'b0;
            finished <= '0;
            status <= '0;
            remaining <= '0;
            has_symbols <= '0;
            bits_left <= '0;
            bits_few <= '1;
        end else if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
            discarding <= discard;
            remaining[0] <= huffman ? (symbol_count + 15'd1) >> 1 : symbol_count;
            remaining[1] <= huffman ? symbol_count >> 1 : 15'd0;
            has_symbols[0] <= symbol_count != '0;
            has_symbols[1] <= huffman && symbol_count >= 15'd2;
            bits_left[0] <= {1'b0, stream0_bits};
            bits_left[1] <= {1'b0, stream1_bits};
            bits_few[0] <= stream0_bits < 18'd32;
            bits_few[1] <= stream1_bits < 18'd32;
            finished[0] <= symbol_count == '0;
            finished[1] <= !huffman || symbol_count < 15'd2;
            status[0] <= symbol_count == '0 && stream0_bits >= 18'd8 ? STREAM_LEFTOVER : OK;
            status[1] <= (!huffman || symbol_count < 15'd2) && stream1_bits >= 18'd8 ? STREAM_LEFTOVER : OK;
        end else begin
            if (discard)
                discarding <= 1'b1;

            for (int s = 0; s < 2; s++) begin
                remaining[s] <= remaining[s] - 15'(issue_count[s]);
                if (issue_count[s] != '0 && last_issue[s])
                    has_symbols[s] <= 1'b0;
            end

            for (int lane = 0; lane < LANES; lane++)
                if (rank_valid[lane] && check_check[lane] && !lane_stopped[lane]) begin
                    if (!check_raw[lane] && check_bad[lane]) begin
                        finished[check_stream[lane]] <= 1'b1;
                        status[check_stream[lane]] <= BAD_CODE;
                    end else if (overrun[lane]) begin
                        finished[check_stream[lane]] <= 1'b1;
                        status[check_stream[lane]] <= STREAM_OVERRUN;
                    end else begin
                        bits_left[check_stream[lane]] <= bits_after[lane];
                        bits_few[check_stream[lane]] <= few_after[lane];
                        if (check_last[lane]) begin
                            finished[check_stream[lane]] <= 1'b1;
                            status[check_stream[lane]] <= leftover[lane] ? STREAM_LEFTOVER : OK;
                        end
                    end
                end

            if (done)
                busy <= 1'b0;
            done <= done || (busy && finished == 2'b11 && words_done == 2'b11 && pipeline_empty);
        end
    end

    // symbol read
    logic [LANES-1:0]      read_raw;
    logic [LANES-1:0][7:0] read_byte;
    logic [LANES-1:0][7:0] read_symbol;
    logic [LANES-1:0][7:0] fifo_data;

    for (genvar lane = 0; lane < LANES; lane++) begin : symbol_read
        sdp_ram #(.WIDTH(8), .DEPTH(512), .COLLISION_FREE(1)) symbols (
            .clk,
            .write_enable(symbol_write_enable),
            .write_address(symbol_write_address),
            .write_data(symbol_write_symbol),
            .read_enable(rank_valid[lane]),
            .read_address({bank, rank_address[lane]}),
            .read_data(read_symbol[lane])
        );

        always_ff @(posedge clk) begin
            if (rst || start)
                read_valid[lane] <= 1'b0;
            else
                read_valid[lane] <= rank_valid[lane] && passed[lane];
            read_raw[lane] <= rank_raw[lane];
            read_byte[lane] <= rank_byte[lane];
        end

        array_fifo #(.WIDTH(8), .DEPTH(FIFO_DEPTH)) output_fifo (
            .clk, .rst,
            .clear(start || dropping),
            .write_enable(read_valid[lane] && !dropping),
            .write_data(read_raw[lane] ? read_byte[lane] : read_symbol[lane]),
            .read_enable(popped[lane]),
            .read_data(fifo_data[lane]),
            .not_empty(fifo_not_empty[lane])
        );

        assign outstanding_next[lane] = outstanding[lane] + 6'(issued[lane]) - 6'(popped[lane]);

        always_ff @(posedge clk) begin
            if (rst || start || dropping)
                outstanding[lane] <= '0;
            else
                outstanding[lane] <= outstanding_next[lane];
            credit[lane] <= !rst && !start && (dropping || outstanding_next[lane] < 6'(FIFO_DEPTH));
        end
    end

    assign pipeline_empty = lookup_valid == '0 && rank_valid == '0 && read_valid == '0 && fifo_not_empty == '0;

    // output in array order
    if (DUAL) begin : pair_output
        logic turn;
        logic first_ready;
        logic both_ready;

        assign first_ready = fifo_not_empty[turn];
        assign both_ready = fifo_not_empty == 2'b11;

        assign symbol_valid = first_ready && !dropping;
        assign symbol_two = both_ready;
        assign symbol_data = turn ? {fifo_data[0], fifo_data[1]} : {fifo_data[1], fifo_data[0]};
        assign popped[0] = fifo_not_empty[0] && (turn == 1'b0 || both_ready) && (symbol_ready || dropping);
        assign popped[1] = fifo_not_empty[1] && (turn == 1'b1 || both_ready) && (symbol_ready || dropping);

        always_ff @(posedge clk)
            if (rst || start)
                turn <= 1'b0;
            else if (symbol_valid && symbol_ready && !both_ready)
                turn <= !turn;
    end else begin : single_output
        assign symbol_valid = fifo_not_empty[0] && !dropping;
        assign symbol_two = 1'b0;
        assign symbol_data = {8'h00, fifo_data[0]};
        assign popped[0] = fifo_not_empty[0] && (symbol_ready || dropping);
    end

endmodule

// Bit buffer of one stream fed with 128-bit words, used by array_decoder only
/* verilator lint_off DECLFILENAME */
//
// Granules of 16 bits enter a 48-bit register at the bottom, and the fill
// count marks how many bits are still unread. The next 11 bits are kept in
// their own register, so the loop compares a register and shifts only those
// 11 bits by the code length. A granule is added whenever fewer than 33 bits
// are held, which leaves at least 22 bits after any code, so the next head
// always comes from the register alone. Past the last word zero granules are
// added, so the head reads zeros beyond the end of the stream and never waits.
module array_word_buffer (
    input  logic         clk,
    input  logic         rst,

    input  logic         start,
    input  logic [17:0]  stream_bits,
    input  logic         raw,
    input  logic         flush,
    output logic         words_done,

    input  logic         word_valid,
    output logic         word_ready,
    input  logic [127:0] word,

    output logic [10:0]  head,
    output logic         head_ready,
    input  logic [11:1]  consume_below,

    output logic [15:0]  granule,
    output logic         granule_ready,
    input  logic         granule_take
);

    localparam int BUFFER_BITS = 48;
    localparam int HEAD_BELOW = 22;
    localparam int REFILL_BELOW = 33;

    // Word side. A staging register sits in front of the current word, so
    // the port's ready comes from registers only. Granules are sent against
    // credits into a small queue at the loop, and every signal between the two
    // sides is a register, because the word registers are placed near the
    // fetcher and the loop near the decoder, often far apart.
    localparam int QUEUE_DEPTH = 4;

    logic [127:0] staged_word;
    logic [127:0] current_word;
    logic         staged_full;
    logic         current_full;
    logic [2:0]   granule_index;
    logic [10:0]  words_left;
    logic         no_words_left;
    logic         exhausted;
    logic         send;
    logic         take;
    logic         last_take;
    logic         move;
    logic         word_fire;
    logic [2:0]   credits;
    logic         credit_return;
    logic         sent_valid;
    logic [15:0]  sent_granule;

    assign exhausted = !current_full && !staged_full && no_words_left;
    assign words_done = no_words_left;

    // past the last word the queue is fed zero granules
    assign send = !flush && (credits != 3'd0 || credit_return) && (current_full || exhausted);
    assign take = send && current_full;
    assign last_take = take && granule_index == 3'd7;
    assign move = staged_full && (!current_full || last_take);

    assign word_ready = !rst && !no_words_left && !staged_full;
    assign word_fire = word_valid && word_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            staged_full <= 1'b0;
            current_full <= 1'b0;
            words_left <= '0;
            no_words_left <= 1'b1;
        end else if (start) begin
            staged_full <= 1'b0;
            current_full <= 1'b0;
            words_left <= 11'((stream_bits + 18'd127) >> 7);
            no_words_left <= stream_bits == '0;
        end else begin
            if (word_fire) begin
                words_left <= words_left - 11'd1;
                no_words_left <= words_left == 11'd1;
            end
            if (flush) begin
                staged_full <= 1'b0;
                current_full <= 1'b0;
            end else begin
                staged_full <= word_fire || (staged_full && !move);
                if (move)
                    current_full <= 1'b1;
                else if (last_take)
                    current_full <= 1'b0;
            end
        end
    end

    // The staging register loads whenever it is empty, so the fetcher's
    // valid drives only the flags and not 128 enables.
    always_ff @(posedge clk) begin
        if (!staged_full)
            staged_word <= word;
        if (move)
            current_word <= staged_word;
        if (send)
            sent_granule <= current_full ? current_word[127 - 16 * granule_index -: 16] : 16'h0000;
        if (rst || start) begin
            granule_index <= '0;
            credits <= 3'(QUEUE_DEPTH);
            sent_valid <= 1'b0;
        end else begin
            if (move)
                granule_index <= '0;
            else if (take)
                granule_index <= granule_index + 3'd1;
            credits <= credits - 3'(send) + 3'(credit_return);
            sent_valid <= send;
        end
    end

    // granule queue at the loop
    logic [QUEUE_DEPTH-1:0][15:0] queue;
    logic [1:0]                   queue_write;
    logic [1:0]                   queue_read;
    logic [2:0]                   queued;
    logic                         pop;

    logic [BUFFER_BITS-1:0] buffer;
    logic [5:0]             fill;
    logic                   code_held;
    logic                   head_valid;
    logic                   refill_due;
    logic [4:0]             window_index;
    logic                   insert;

    assign granule = queue[queue_read];
    assign granule_ready = queued != 3'd0;
    assign insert = !raw && !flush && granule_ready && refill_due;
    assign pop = insert || (raw && granule_take);

    always_ff @(posedge clk) begin
        if (sent_valid)
            queue[queue_write] <= sent_granule;
        if (rst || start) begin
            queue_write <= '0;
            queue_read <= '0;
            queued <= '0;
            credit_return <= 1'b0;
        end else begin
            if (sent_valid)
                queue_write <= queue_write + 2'd1;
            if (pop)
                queue_read <= queue_read + 2'd1;
            queued <= queued + 3'(sent_valid) - 3'(pop);
            credit_return <= pop;
        end
    end

    // The 22 bits from the next stream bit on, picked by the registered fill
    // count, so the wide select runs beside the limit compare instead of after
    // it. The granule queue stays out of this path. The window index is the
    // fill count less 22, kept in its own register, which saves a select
    // level. It is wrong while fewer than 22 bits are held, so the head counts
    // as valid only once the fill has been 22 or more for two cycles.
    logic [21:0] ahead;

    assign ahead = 22'(buffer >> window_index);

    // Next head and fill. The compare thermometer drives trees of 2:1
    // selects directly, so neither a binary length nor a subtraction sits in
    // the loop. An all-zero thermometer (no code taken, or an unassigned one)
    // keeps the head where it is.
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

    // The fill compares for the next cycle are made for every code length
    // and both refill cases against the present fill, and picked the same
    // way, so the refill decision and head_ready come straight from
    // registers. A refill adds 16, which touches fill bits 5 and 4 only after
    // the pick.
    logic [11:0][10:0] head_after;
    logic [11:0][10:0] fill_after;
    logic [11:0][10:0] index_after;
    logic [11:0][10:0] flags_after;
    logic [10:0]       next_head;
    logic [5:0]        next_fill;
    logic [5:0]        next_index;
    logic [3:0]        next_flags;

    always_comb
        for (int length = 0; length <= 11; length++) begin
            head_after[length] = ahead[21 - length -: 11];
            fill_after[length] = {5'b0, fill - 6'(length)};
            index_after[length] = {5'b0, fill - 6'(HEAD_BELOW + length)};
            flags_after[length] = {7'b0,
                                   7'(fill) >= 7'(HEAD_BELOW + length), 7'(fill) >= 7'(REFILL_BELOW + length),
                                   7'(fill) + 7'd16 >= 7'(HEAD_BELOW + length),
                                   7'(fill) + 7'd16 >= 7'(REFILL_BELOW + length)};
        end

    assign next_head = pick(head_after, consume_below);
    assign next_fill = 6'(pick(fill_after, consume_below));
    assign next_index = 6'(pick(index_after, consume_below));
    assign next_flags = 4'(pick(flags_after, consume_below));

    assign head_ready = head_valid && (!refill_due || granule_ready);

    always_ff @(posedge clk) begin
        if (rst || start) begin
            buffer <= '0;
            fill <= '0;
            code_held <= 1'b0;
            head_valid <= 1'b0;
            refill_due <= 1'b1;
            window_index <= '0;
            head <= '0;
        end else begin
            if (insert)
                buffer <= {buffer[BUFFER_BITS-17:0], granule};
            fill <= {next_fill[5] ^ (insert && next_fill[4]), next_fill[4] ^ insert, next_fill[3:0]};
            code_held <= insert ? next_flags[1] : next_flags[3];
            head_valid <= code_held && (insert ? next_flags[1] : next_flags[3]);
            window_index <= 5'({next_index[5] ^ (insert && next_index[4]), next_index[4] ^ insert, next_index[3:0]});
            refill_due <= insert ? !next_flags[0] : !next_flags[2];
            head <= next_head;
        end
    end

endmodule
/* verilator lint_on DECLFILENAME */
