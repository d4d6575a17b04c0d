// Symbol lookup behind one compare loop: rank, stream checks, symbol RAM, FIFO
//
// A code issued by the loop gets its binary length one stage later and its
// rank among the used symbols in the next, and the rank reads the symbol RAM
// in the stage after that, beside the stream's bit checks. A code that fails
// its check is read but never written to the FIFO. With two streams (token
// and length) each stream has its own table, symbol RAM and FIFO, and the
// stages carry the stream.
module array_lookup #(
    parameter int STREAMS = 1,
    parameter int FIFO_DEPTH = 16
) (
    input  logic                            clk,
    input  logic                            rst,

    input  logic                            start,
    input  logic                            dropping,
    input  logic [STREAMS-1:0][14:0]        stream_symbols,
    input  logic [STREAMS-1:0][17:0]        stream_bits,

    input  logic [STREAMS-1:0]              table_huffman,
    input  logic [STREAMS-1:0][11:1][7:0]   table_base,
    input  logic [STREAMS-1:0]              table_bank,
    input  logic [STREAMS-1:0]              symbol_write_enable,
    input  logic [STREAMS-1:0][8:0]         symbol_write_address,
    input  logic [STREAMS-1:0][7:0]         symbol_write_symbol,

    input  logic                            issue,
    input  logic                            issue_stream,
    input  logic [11:1]                     issue_below,
    input  logic [10:0]                     issue_head,
    input  logic                            issue_pair,
    input  logic                            issue_check,

    output logic [STREAMS-1:0]              has_symbols,
    output logic [STREAMS-1:0]              one_left,
    output logic [STREAMS-1:0]              credit,
    output logic [STREAMS-1:0]              finished,
    output logic [STREAMS-1:0]              error,
    output logic [STREAMS-1:0][7:0]         status,

    output logic [STREAMS-1:0]              fifo_valid,
    output logic [STREAMS-1:0][7:0]         fifo_data,
    input  logic [STREAMS-1:0]              fifo_pop,
    output logic                            idle
);

    localparam int AW = $clog2(FIFO_DEPTH);

    // per-stream values widened to two streams, so a stream index of one
    // bit can select them in both forms
    logic [1:0]            one_left_of;
    logic [1:0]            two_left_of;
    logic [1:0]            passed_of;
    logic [STREAMS-1:0]    two_left;
    logic [STREAMS-1:0]    passed;

    assign one_left_of = 2'(one_left);
    assign two_left_of = 2'(two_left);
    assign passed_of = 2'(passed);

    // lookup stage
    logic          lookup_valid;
    logic          lookup_stream;
    logic [11:1]   lookup_below;
    logic [10:0]   lookup_head;
    logic          lookup_pair;
    logic          lookup_check;
    logic          lookup_last;

    logic          stream_now;
    logic [STREAMS-1:0][1:0] issued;

    assign stream_now = STREAMS > 1 && issue_stream;

    always_comb
        for (int stream = 0; stream < STREAMS; stream++)
            issued[stream] = issue && issue_check && stream_now == 1'(stream)
                             ? (issue_pair ? 2'd2 : 2'd1) : 2'd0;

    always_ff @(posedge clk) begin
        if (rst || start)
            lookup_valid <= 1'b0;
        else
            lookup_valid <= issue;
        lookup_stream <= stream_now;
        lookup_below <= issue_below;
        lookup_head <= issue_head;
        lookup_pair <= issue_pair;
        lookup_check <= issue_check;
        lookup_last <= issue_pair ? two_left_of[stream_now] : one_left_of[stream_now];
    end

    // Length stage, the binary code length from the thermometer. It keeps
    // the length encoder and the base select apart, because the two in one
    // stage failed in the lane, where the loop and the symbol RAM sit far
    // apart.
    logic [1:0]  length_high;
    logic [1:0]  length_low;
    logic        length_valid;
    logic        length_stream;
    logic        length_bad;
    logic [3:0]  length_code;
    logic [10:0] length_head;
    logic        length_pair;
    logic        length_check;
    logic        length_last;

    always_comb begin
        if (lookup_below[3] || !lookup_below[11])
            length_high = 2'd0;
        else if (lookup_below[7])
            length_high = 2'd1;
        else
            length_high = 2'd2;
        length_low[0] = lookup_below[1] || (lookup_below[3] && !lookup_below[2])
                        || (lookup_below[5] && !lookup_below[4]) || (lookup_below[7] && !lookup_below[6])
                        || (lookup_below[9] && !lookup_below[8]) || (lookup_below[11] && !lookup_below[10]);
        length_low[1] = (lookup_below[3] && !lookup_below[1]) || (lookup_below[7] && !lookup_below[5])
                        || (lookup_below[11] && !lookup_below[9]);
    end

    always_ff @(posedge clk) begin
        if (rst || start)
            length_valid <= 1'b0;
        else
            length_valid <= lookup_valid;
        length_stream <= lookup_stream;
        length_bad <= !lookup_below[11];
        length_code <= {length_high, length_low};
        length_head <= lookup_head;
        length_pair <= lookup_pair;
        length_check <= lookup_check;
        length_last <= lookup_last;
    end

    // Rank stage. The code length selects the base and the code bits. The
    // stream's bases are picked a stage earlier, to keep the stream select
    // out of this stage.
    logic [11:0][7:0] base_by_length;
    logic [7:0]       code_offset;

    always_ff @(posedge clk)
        base_by_length <= {table_base[STREAMS > 1 ? lookup_stream : 1'b0], 8'h00};

    assign code_offset = 8'({length_head, 11'b0} >> (5'd22 - {1'b0, length_code}));

    logic          check_valid;
    logic          check_stream;
    logic          check_bad;
    logic [4:0]    check_length;
    logic          check_last;
    logic          check_check;
    logic [7:0]    rank;

    always_ff @(posedge clk) begin
        if (rst || start)
            check_valid <= 1'b0;
        else
            check_valid <= length_valid;
        check_stream <= length_stream;
        check_bad <= length_bad;
        check_length <= length_pair ? 5'd16 : {1'b0, length_code};
        check_last <= length_last;
        check_check <= length_check;
        rank <= base_by_length[length_code] + code_offset;
    end

    // stream checks, beside the symbol read
    logic check_passed;

    for (genvar stream = 0; stream < STREAMS; stream++) begin : streams
        stream_checker check (
            .clk, .rst, .start,
            .symbols(stream_symbols[stream]),
            .bits(stream_bits[stream]),
            .issued(issued[stream]),
            .has_symbols(has_symbols[stream]),
            .one_left(one_left[stream]),
            .two_left(two_left[stream]),
            .check_valid(check_valid && check_check && check_stream == 1'(stream)),
            .check_bad,
            .check_length,
            .check_last,
            .passed(passed[stream]),
            .finished(finished[stream]),
            .error(error[stream]),
            .status(status[stream])
        );
    end

    assign check_passed = !check_check || passed_of[check_stream];

    // symbol read
    logic          read_valid;
    logic          read_stream;
    logic [7:0]    read_rank;

    always_ff @(posedge clk) begin
        if (rst || start)
            read_valid <= 1'b0;
        else
            read_valid <= check_valid && check_passed;
        read_stream <= check_stream;
        read_rank <= rank;
    end

    // Output FIFOs. A loop issues into a FIFO only while it has room for
    // every symbol in flight, so the FIFO never overflows and nothing stalls
    // inside the pipeline. Once the output is dropped, issue runs free.
    logic [STREAMS-1:0] fifo_write;

    for (genvar stream = 0; stream < STREAMS; stream++) begin : outputs
        logic [7:0] read_symbol;
        logic [AW:0] outstanding;
        logic [AW:0] outstanding_next;

        sdp_ram #(.WIDTH(8), .DEPTH(512), .COLLISION_FREE(1)) symbols (
            .clk,
            .write_enable(symbol_write_enable[stream]),
            .write_address(symbol_write_address[stream]),
            .write_data(symbol_write_symbol[stream]),
            .read_enable(check_valid && check_stream == 1'(stream)),
            .read_address({table_bank[stream], rank}),
            .read_data(read_symbol)
        );

        assign fifo_write[stream] = read_valid && read_stream == 1'(stream) && !dropping;

        array_fifo #(.WIDTH(8), .DEPTH(FIFO_DEPTH)) fifo (
            .clk, .rst,
            .clear(start || dropping),
            .write_enable(fifo_write[stream]),
            .write_data(table_huffman[stream] ? read_symbol : read_rank),
            .read_enable(fifo_pop[stream]),
            .read_data(fifo_data[stream]),
            .not_empty(fifo_valid[stream])
        );

        assign outstanding_next = outstanding + (AW + 1)'(issue && stream_now == 1'(stream))
                                  - (AW + 1)'(fifo_pop[stream]);

        always_ff @(posedge clk) begin
            if (rst || start || dropping)
                outstanding <= '0;
            else
                outstanding <= outstanding_next;
            credit[stream] <= !rst && !start && (dropping || !outstanding_next[AW]);
        end
    end

    assign idle = !lookup_valid && !length_valid && !check_valid && !read_valid && fifo_valid == '0;

endmodule
