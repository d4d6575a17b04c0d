// Token-and-length decoder: one lookup loop shared by two streams
//
// The loop compares the token stream and the length stream in turn, each
// with its own table, and shifts a stream's bit buffer in the cycle after its
// compare, so each stream gives a symbol every second cycle. The compare
// registers are loaded with the limits of the stream compared next a cycle
// ahead, so no table select sits in the loop. Tokens and length bytes leave
// through FIFOs and ports of their own, so a token never waits for a length
// byte that the copier has not asked for yet.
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
    output logic         token_done,
    output logic [7:0]   token_status,
    output logic         length_done,
    output logic [7:0]   length_status,
    output logic         done
);

    localparam int TOKEN = 0;
    localparam int LENGTH = 1;

    // tables, token then length
    logic [1:0]             huffman;
    logic [1:0][11:1][11:0] limit;
    logic [1:0][11:1][7:0]  base;
    logic [1:0]             bank;
    logic [1:0]             symbol_write_enable;
    logic [1:0][8:0]        symbol_write_address;
    logic [1:0][7:0]        symbol_write_symbol;

    table_builder token_builder (
        .clk, .rst,
        .build_start(token_build_start), .build_huffman(token_build_huffman),
        .build_lengths_valid(token_build_lengths_valid), .build_lengths,
        .swap, .build_done(token_build_done), .build_error(token_build_error),
        .table_huffman(huffman[TOKEN]),
        .table_limit(limit[TOKEN]),
        .table_base(base[TOKEN]),
        .table_bank(bank[TOKEN]),
        .symbol_write_enable(symbol_write_enable[TOKEN]),
        .symbol_write_address(symbol_write_address[TOKEN]),
        .symbol_write_symbol(symbol_write_symbol[TOKEN])
    );

    table_builder length_builder (
        .clk, .rst,
        .build_start(length_build_start), .build_huffman(length_build_huffman),
        .build_lengths_valid(length_build_lengths_valid), .build_lengths,
        .swap, .build_done(length_build_done), .build_error(length_build_error),
        .table_huffman(huffman[LENGTH]),
        .table_limit(limit[LENGTH]),
        .table_base(base[LENGTH]),
        .table_bank(bank[LENGTH]),
        .symbol_write_enable(symbol_write_enable[LENGTH]),
        .symbol_write_address(symbol_write_address[LENGTH]),
        .symbol_write_symbol(symbol_write_symbol[LENGTH])
    );

    // array state
    logic       busy;
    logic       dropping;
    logic [1:0] has_symbols;
    logic [1:0] credit;
    logic [1:0] finished;
    logic [1:0] error;
    logic       idle;

    decoder_state state (
        .clk, .rst, .start, .discard,
        .error(error != '0),
        .finished(finished == 2'b11),
        .idle,
        .busy, .dropping, .done
    );

    // Turn and compare registers. The turn flips every cycle, and the
    // limits of the stream compared next are loaded beside it.
    logic              turn;
    logic [11:1][11:0] compare_limit;

    always_ff @(posedge clk) begin
        if (rst || start)
            turn <= 1'(TOKEN);
        else
            turn <= !turn;
        compare_limit <= rst || start || turn == 1'(LENGTH) ? limit[TOKEN] : limit[LENGTH];
    end

    // A stream is shifted in the cycle after its compare, from registers,
    // so the stream shifted is always the one not compared. The thermometer
    // of a code that was not issued is cleared by the register's reset,
    // which costs no logic.
    logic [1:0][10:0] head;
    logic [1:0]       head_ready;
    logic [11:1]      below;
    logic             issue;
    logic [11:1]      shift_below;

    always_ff @(posedge clk)
        if (rst || start || !issue)
            shift_below <= '0;
        else
            shift_below <= below;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0]      front;
    logic             front_valid;
    logic [1:0]       one_left;
    /* verilator lint_on UNUSEDSIGNAL */

    array_bit_buffer #(.STREAMS(2)) buffers (
        .clk, .rst, .start,
        .direct(1'b0), .stop(finished),
        .granule_valid({length_granule_valid, token_granule_valid}),
        .granule_ready({length_granule_ready, token_granule_ready}),
        .granule({length_granule, token_granule}),
        .head, .head_ready,
        .select(!turn), .consume(1'b1), .consume_below(shift_below),
        .front, .front_valid, .front_take(1'b0)
    );

    limit_compare compare (.head(head[turn]), .limit(compare_limit), .below);

    assign issue = busy && has_symbols[turn] && !finished[turn] && head_ready[turn] && credit[turn];

    // lookup pipeline with a table, symbol RAM and FIFO per stream
    logic [1:0]      fifo_valid;
    logic [1:0][7:0] fifo_data;
    logic [1:0][7:0] status;

    array_lookup #(.STREAMS(2)) lookup (
        .clk, .rst, .start, .dropping,
        .stream_symbols({length_count, token_count}),
        .stream_bits({length_bits, token_bits}),
        .table_huffman(huffman),
        .table_base(base),
        .table_bank(bank),
        .symbol_write_enable, .symbol_write_address, .symbol_write_symbol,
        .issue,
        .issue_stream(turn),
        .issue_below(below),
        .issue_head(head[turn]),
        .issue_pair(1'b0),
        .issue_check(1'b1),
        .has_symbols,
        .one_left,
        .credit,
        .finished,
        .error,
        .status,
        .fifo_valid,
        .fifo_data,
        .fifo_pop({length_valid && length_ready, token_valid && token_ready}),
        .idle
    );

    assign token_valid = fifo_valid[TOKEN] && !dropping;
    assign token_data = fifo_data[TOKEN];
    assign length_valid = fifo_valid[LENGTH] && !dropping;
    assign length_data = fifo_data[LENGTH];

    assign token_done = finished[TOKEN];
    assign token_status = status[TOKEN];
    assign length_done = finished[LENGTH];
    assign length_status = status[LENGTH];

endmodule
