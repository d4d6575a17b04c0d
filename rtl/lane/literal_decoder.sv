// Literal decoder: two lookup loops, one per literal stream
//
// Each loop compares its stream's head with the active limits and shifts its
// bit buffer by the code it finds in the same cycle, so each stream gives a
// symbol a cycle. Both loops share one table and each has its own copy of the
// symbol RAM. The two FIFOs are merged in array order, two symbols a transfer
// when both are ready. A raw array takes two bytes of stream 0 a cycle
// straight from its granule queue, one through each lookup pipeline.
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
    output logic         stream0_done,
    output logic [7:0]   stream0_status,
    output logic         stream1_done,
    output logic [7:0]   stream1_status,
    output logic         done
);

    localparam logic [11:1] RAW_BELOW = 11'b111_1000_0000;

    // table
    logic              huffman;
    logic [11:1][11:0] limit;
    logic [11:1][7:0]  base;
    logic              bank;
    logic              symbol_write_enable;
    logic [8:0]        symbol_write_address;
    logic [7:0]        symbol_write_symbol;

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
    logic       busy;
    logic       dropping;
    logic [1:0] has_symbols;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0] one_left;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0] credit;
    logic [1:0] finished;
    logic [1:0] error;
    logic [1:0] idle;

    decoder_state state (
        .clk, .rst, .start, .discard,
        .error(error != '0),
        .finished(finished == 2'b11),
        .idle(idle == 2'b11),
        .busy, .dropping, .done
    );

    // stream bit buffers
    logic [1:0][10:0] head;
    logic [1:0]       head_ready;
    logic [1:0][11:1] below;
    logic [1:0]       issue;
    logic [15:0]      raw_granule;
    logic             raw_ready;
    logic             raw_issue;

    // only stream 0 carries raw bytes
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0]      stream1_front;
    logic             stream1_front_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    array_bit_buffer stream0_buffer (
        .clk, .rst, .start,
        .direct(!huffman), .stop(finished[0]),
        .granule_valid(stream0_granule_valid), .granule_ready(stream0_granule_ready), .granule(stream0_granule),
        .head(head[0]), .head_ready(head_ready[0]), .select(1'b0), .consume(issue[0]), .consume_below(below[0]),
        .front(raw_granule), .front_valid(raw_ready), .front_take(raw_issue)
    );

    array_bit_buffer stream1_buffer (
        .clk, .rst, .start,
        .direct(1'b0), .stop(finished[1]),
        .granule_valid(stream1_granule_valid), .granule_ready(stream1_granule_ready), .granule(stream1_granule),
        .head(head[1]), .head_ready(head_ready[1]), .select(1'b0), .consume(issue[1]), .consume_below(below[1]),
        .front(stream1_front), .front_valid(stream1_front_valid), .front_take(1'b0)
    );

    // loops
    // Each loop compares with its own copy of the limits, so the two loops
    // and the builder do not pull one another apart. The copy lags by a
    // cycle, which is harmless because a swap comes only while the decoder
    // is idle.
    for (genvar s = 0; s < 2; s++) begin : loops
        logic [11:1][11:0] staged_limit;
        logic [11:1][11:0] compare_limit;

        always_ff @(posedge clk) begin
            staged_limit <= limit;
            compare_limit <= staged_limit;
        end

        limit_compare compare (.head(head[s]), .limit(compare_limit), .below(below[s]));

        assign issue[s] = busy && huffman && has_symbols[s] && !finished[s] && head_ready[s] && credit[s];
    end

    // raw, two bytes of stream 0 a cycle, the second one through lookup 1
    logic raw_pair;

    assign raw_pair = !one_left[0];
    assign raw_issue = busy && !huffman && has_symbols[0] && !finished[0] && raw_ready
                       && credit[0] && (credit[1] || !raw_pair);

    // lookup pipelines, stream s through lookup s
    logic [1:0]       fifo_valid;
    logic [1:0][7:0]  fifo_data;
    logic [1:0]       fifo_pop;
    logic [1:0][14:0] stream_symbols;
    logic [1:0][17:0] stream_bits;
    logic [1:0][7:0]  status;

    assign stream_symbols[0] = huffman ? (symbol_count + 15'd1) >> 1 : symbol_count;
    assign stream_symbols[1] = huffman ? symbol_count >> 1 : 15'd0;
    assign stream_bits = {stream1_bits, stream0_bits};

    // Icarus 13 does not build a genvar compare inside a port expression,
    // so the lookup's own flags are made from a constant beforehand.
    for (genvar s = 0; s < 2; s++) begin : lookups
        localparam bit FIRST = s == 0;

        logic        lookup_issue;
        logic [10:0] lookup_head;
        logic        lookup_pair;
        logic        lookup_check;

        assign lookup_issue = huffman ? issue[s] : raw_issue && (FIRST || raw_pair);
        assign lookup_head = huffman ? head[s] : {FIRST ? raw_granule[15:8] : raw_granule[7:0], 3'b000};
        assign lookup_pair = FIRST && !huffman && raw_pair;
        assign lookup_check = FIRST || huffman;

        array_lookup #(.STREAMS(1)) lookup (
            .clk, .rst, .start, .dropping,
            .stream_symbols(stream_symbols[s]),
            .stream_bits(stream_bits[s]),
            .table_huffman(huffman),
            .table_base(base),
            .table_bank(bank),
            .symbol_write_enable, .symbol_write_address, .symbol_write_symbol,
            .issue(lookup_issue),
            .issue_stream(1'b0),
            .issue_below(huffman ? below[s] : RAW_BELOW),
            .issue_head(lookup_head),
            .issue_pair(lookup_pair),
            .issue_check(lookup_check),
            .has_symbols(has_symbols[s]),
            .one_left(one_left[s]),
            .credit(credit[s]),
            .finished(finished[s]),
            .error(error[s]),
            .status(status[s]),
            .fifo_valid(fifo_valid[s]),
            .fifo_data(fifo_data[s]),
            .fifo_pop(fifo_pop[s]),
            .idle(idle[s])
        );
    end

    assign stream0_done = finished[0];
    assign stream1_done = finished[1];
    assign stream0_status = status[0];
    assign stream1_status = status[1];

    // output in array order, even symbols from FIFO 0
    logic turn;
    logic both_ready;

    assign both_ready = fifo_valid == 2'b11;
    assign symbol_valid = fifo_valid[turn] && !dropping;
    assign symbol_two = both_ready;
    assign symbol_data = turn ? {fifo_data[0], fifo_data[1]} : {fifo_data[1], fifo_data[0]};
    assign fifo_pop[0] = symbol_valid && symbol_ready && (!turn || both_ready);
    assign fifo_pop[1] = symbol_valid && symbol_ready && (turn || both_ready);

    always_ff @(posedge clk)
        if (rst || start)
            turn <= 1'b0;
        else if (symbol_valid && symbol_ready && !both_ready)
            turn <= !turn;

endmodule
