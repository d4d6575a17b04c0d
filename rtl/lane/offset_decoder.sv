// Offset decoder: one lookup loop on the offset stream
//
// The loop compares the head with the active limits and shifts the bit buffer
// by the code it finds in the same cycle, one symbol a cycle. A raw array
// runs through the same loop, because its table gives every head an 8-bit
// code that ranks as its own value.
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
    output logic         stream_done,
    output logic [7:0]   stream_status,
    output logic         done
);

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
    logic busy;
    logic dropping;
    logic has_symbols;
    logic credit;
    logic error;
    logic idle;

    decoder_state state (
        .clk, .rst, .start, .discard,
        .error, .finished(stream_done), .idle,
        .busy, .dropping, .done
    );

    // bit buffer and loop
    logic [10:0] head;
    logic        head_ready;
    logic [11:1] below;
    logic        issue;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] front;
    logic        front_valid;
    logic        one_left;
    /* verilator lint_on UNUSEDSIGNAL */

    array_bit_buffer stream_buffer (
        .clk, .rst, .start,
        .direct(1'b0), .stop(stream_done),
        .granule_valid(stream_granule_valid), .granule_ready(stream_granule_ready), .granule(stream_granule),
        .head, .head_ready, .select(1'b0), .consume(issue), .consume_below(below),
        .front, .front_valid, .front_take(1'b0)
    );

    // The loop compares with its own copy of the limits, so the builder's
    // registers do not pull it apart. The copy lags by a cycle, which is
    // harmless because a swap comes only while the decoder is idle.
    logic [11:1][11:0] staged_limit;
    logic [11:1][11:0] compare_limit;

    always_ff @(posedge clk) begin
        staged_limit <= limit;
        compare_limit <= staged_limit;
    end

    limit_compare compare (.head, .limit(compare_limit), .below);

    assign issue = busy && has_symbols && !stream_done && head_ready && credit;

    // lookup pipeline
    logic fifo_valid;

    array_lookup #(.STREAMS(1)) lookup (
        .clk, .rst, .start, .dropping,
        .stream_symbols(symbol_count),
        .stream_bits,
        .table_huffman(huffman),
        .table_base(base),
        .table_bank(bank),
        .symbol_write_enable, .symbol_write_address, .symbol_write_symbol,
        .issue,
        .issue_stream(1'b0),
        .issue_below(below),
        .issue_head(head),
        .issue_pair(1'b0),
        .issue_check(1'b1),
        .has_symbols,
        .one_left,
        .credit,
        .finished(stream_done),
        .error,
        .status(stream_status),
        .fifo_valid,
        .fifo_data(symbol_data),
        .fifo_pop(symbol_valid && symbol_ready),
        .idle
    );

    assign symbol_valid = fifo_valid && !dropping;

endmodule
