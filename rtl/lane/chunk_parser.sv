// Chunk parser
//
// Walks the header once from byte 0, through aligned words from the fetcher,
// and reads it four bytes at a time at any byte offset. The bytes read are
// only latched, and the SIZE and HEADER checks run on the latched fields in
// header order. Each array's table build starts as soon as its descriptor
// has passed, and a Huffman array's code lengths follow right behind it, 32
// transfers of four bytes. The stream addresses and the total check come
// after the last descriptor. The result waits as one record until the lane
// control takes it, which is also when the shadow tables are swapped in.
module chunk_parser (
    input  logic         clk,
    input  logic         rst,

    input  logic         chunk_valid,
    output logic         chunk_ready,
    input  logic [1:0]   chunk_slot,
    input  logic [15:0]  chunk_sequence,
    input  logic [15:0]  chunk_length,
    input  logic [7:0]   chunk_status,

    output logic         fetch_start,
    output logic [1:0]   fetch_slot,
    input  logic         fetch_word_valid,
    output logic         fetch_word_ready,
    input  logic [127:0] fetch_word,

    output logic [3:0]   build_start,
    output logic [3:0]   build_huffman,
    output logic [3:0]   build_lengths_valid,
    output logic [31:0]  build_lengths,
    input  logic [3:0]   build_done,
    input  logic [3:0]   build_error,

    output logic         record_valid,
    input  logic         record_ready,
    output logic [1:0]   record_slot,
    output logic [15:0]  record_sequence,
    output logic [7:0]   record_status,
    output logic [14:0]  record_decoded_size,
    output logic [14:0]  record_count [4],
    output logic [13:0]  record_stream_address [5],
    output logic [14:0]  record_stream_bytes [5]
);

    localparam logic [7:0] SIZE        = 8'h01;
    localparam logic [7:0] HEADER      = 8'h02;
    localparam logic [7:0] TABLE       = 8'h03;
    localparam logic [7:0] BAD_REQUEST = 8'h11;

    typedef enum logic [3:0] {
        IDLE,
        FIRST,
        FIXED_SIZES,
        FIXED_FLAGS,
        FIXED_CRC,
        FIXED_CHECK,
        DESCRIPTOR_HEAD,
        DESCRIPTOR_TAIL,
        DESCRIPTOR_CHECK,
        DESCRIPTOR_END,
        LENGTHS,
        STARTS,
        TOTAL,
        BUILD_WAIT,
        RECORD
    } state_t;

    state_t state;

    // Compares with a constant are made bit by bit from the top, which Yosys
    // keeps as a LUT tree where the relational operators give a carry chain.
    function automatic logic at_least(input logic [15:0] value, input logic [15:0] limit);
        logic decided;
        logic result;

        decided = 1'b0;
        result  = 1'b1;
        for (int position = 15; position >= 0; position--)
            if (!decided && value[position] != limit[position]) begin
                decided = 1'b1;
                result  = value[position];
            end
        return result;
    endfunction

    function automatic logic above_16384(input logic [15:0] value);
        return at_least(value, 16'd16385);
    endfunction

    // Header bytes from the cursor to compressed_size. The count is loaded
    // when the fixed header has passed and then follows the cursor.
    logic [15:0] remaining;
    logic        loading;

    // Header window: the aligned word at the cursor is held, the next one is
    // picked from the fetcher's word, and four bytes are read from the cursor.
    logic [3:0][7:0] held;
    logic [3:0][7:0] next_word;
    logic [6:0][7:0] window;
    logic [3:0][7:0] field;
    logic [7:0]      word_index;
    logic [1:0]      offset;
    // next_index follows word_index + 1 in a register of its own, so the
    // word select needs no adder behind the word index
    logic [1:0]      next_index;
    logic [3:0]      step;
    logic            stepping;
    logic [2:0]      advanced;

    always_comb begin
        case (next_index)
            2'd0:    next_word = {fetch_word[103:96], fetch_word[111:104], fetch_word[119:112], fetch_word[127:120]};
            2'd1:    next_word = {fetch_word[71:64], fetch_word[79:72], fetch_word[87:80], fetch_word[95:88]};
            2'd2:    next_word = {fetch_word[39:32], fetch_word[47:40], fetch_word[55:48], fetch_word[63:56]};
            default: next_word = {fetch_word[7:0], fetch_word[15:8], fetch_word[23:16], fetch_word[31:24]};
        endcase
        window = {next_word[2:0], held};
        case (offset)
            2'd0:    field = window[3:0];
            2'd1:    field = window[4:1];
            2'd2:    field = window[5:2];
            default: field = window[6:3];
        endcase
    end

    always_comb begin
        case (state)
            FIXED_SIZES, FIXED_FLAGS, FIXED_CRC, DESCRIPTOR_HEAD, DESCRIPTOR_TAIL, LENGTHS:
                stepping = fetch_word_valid;
            default:
                stepping = 1'b0;
        endcase
    end

    // bytes moved past in this cycle
    always_comb begin
        case (state)
            FIXED_CHECK:     step = 4'd10;
            FIXED_CRC:       step = 4'd2;
            DESCRIPTOR_TAIL: step = 4'd3;
            default:         step = 4'd4;
        endcase
    end

    assign advanced         = 3'(offset) + step[2:0];
    assign fetch_word_ready = stepping && advanced[2] && word_index[1:0] == 2'd2;

    assign loading = state == FIXED_CHECK;

    // fixed header
    logic [15:0] chunk_length_held;
    logic [15:0] decoded_size;
    logic [15:0] compressed_size;
    logic [7:0]  flags;
    logic [7:0]  reserved;
    logic [15:0] crc_low;
    logic [15:0] crc_high;

    // descriptors
    logic [1:0]  array_index;
    logic [7:0]  mode;
    logic [15:0] count;
    logic [7:0]  length0_low;
    logic [15:0] length0;
    logic [15:0] length1;
    logic        table_fits;
    logic        descriptor_bad;
    logic        descriptor_failed;
    logic [3:0]  huffman;
    logic [3:0]  started;
    logic [15:0] stream_length [5];
    logic [4:0]  transfer;
    logic        header_bad;

    assign descriptor_bad = mode[7:1] != 7'd0 || above_16384(count)
                            || (mode == 8'd0 && (length0 != count || length1 != 16'd0))
                            || (array_index != 2'd0 && length1 != 16'd0)
                            || length0[15:14] != 2'd0 || length1[15:14] != 2'd0
                            || (mode == 8'd1 && !table_fits);

    // stream addresses and the total check
    logic [2:0]  stream_index;
    logic [16:0] stream_end;
    logic [16:0] stream_base;

    assign stream_base = stream_index == 3'd0 ? 17'({word_index, offset}) : stream_end;

    // any Huffman array whose build failed
    logic table_failed;

    always_comb begin
        table_failed = 1'b0;
        for (int index = 0; index < 4; index++)
            if (huffman[index] && build_error[index])
                table_failed = 1'b1;
    end

    logic [1:0] settle;

    assign chunk_ready  = !rst && state == IDLE;
    assign record_valid = state == RECORD;
    assign fetch_slot   = record_slot;

    always_ff @(posedge clk) begin
        fetch_start         <= 1'b0;
        build_start         <= '0;
        build_lengths_valid <= '0;

        if (stepping) begin
            offset <= advanced[1:0];
            if (advanced[2]) begin
                word_index <= word_index + 8'd1;
                next_index <= next_index + 2'd1;
                held       <= next_word;
            end
        end
        if (stepping || loading)
            remaining <= (loading ? compressed_size : remaining) - 16'(step);

        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:
                    if (chunk_valid) begin
                        record_slot       <= chunk_slot;
                        record_sequence   <= chunk_sequence;
                        chunk_length_held <= chunk_length;
                        record_status     <= 8'h00;
                        if (chunk_status != 8'h00) begin
                            record_status <= chunk_status;
                            state         <= RECORD;
                        end else if (!at_least(chunk_length, 16'd38) || above_16384(chunk_length)) begin
                            record_status <= BAD_REQUEST;
                            state         <= RECORD;
                        end else begin
                            fetch_start <= 1'b1;
                            state       <= FIRST;
                        end
                    end

                // the fetcher still shows the last chunk's word while fetch_start is high
                FIRST:
                    if (fetch_word_valid && !fetch_start) begin
                        held        <= {fetch_word[103:96], fetch_word[111:104], fetch_word[119:112], fetch_word[127:120]};
                        word_index  <= '0;
                        next_index  <= 2'd1;
                        offset      <= '0;
                        array_index <= '0;
                        started     <= '0;
                        huffman     <= '0;
                        header_bad  <= 1'b0;
                        state       <= FIXED_SIZES;
                    end

                FIXED_SIZES:
                    if (stepping) begin
                        decoded_size    <= {field[1], field[0]};
                        compressed_size <= {field[3], field[2]};
                        state           <= FIXED_FLAGS;
                    end

                FIXED_FLAGS:
                    if (stepping) begin
                        flags    <= field[0];
                        reserved <= field[1];
                        crc_low  <= {field[3], field[2]};
                        state    <= FIXED_CRC;
                    end

                FIXED_CRC:
                    if (stepping) begin
                        crc_high <= {field[1], field[0]};
                        state    <= FIXED_CHECK;
                    end

                // remaining is loaded here, less the ten bytes of the fixed header
                FIXED_CHECK: begin
                    record_decoded_size <= decoded_size[14:0];
                    if (decoded_size == 16'd0 || above_16384(decoded_size)) begin
                        record_status <= SIZE;
                        state         <= RECORD;
                    end else if (compressed_size != chunk_length_held || above_16384(compressed_size)
                                 || flags[7:1] != 7'd0 || reserved != 8'd0
                                 || (!flags[0] && {crc_high, crc_low} != 32'd0)) begin
                        record_status <= HEADER;
                        state         <= RECORD;
                    end else begin
                        state <= DESCRIPTOR_HEAD;
                    end
                end

                // A descriptor that does not fit still moves the cursor,
                // which keeps its check off the fetcher's ready.
                DESCRIPTOR_HEAD:
                    if (!at_least(remaining, 16'd7)) begin
                        header_bad <= 1'b1;
                        settle     <= '0;
                        state      <= BUILD_WAIT;
                    end else if (stepping) begin
                        mode        <= field[0];
                        count       <= {field[2], field[1]};
                        length0_low <= field[3];
                        table_fits  <= at_least(remaining, 16'd135);
                        state       <= DESCRIPTOR_TAIL;
                    end

                DESCRIPTOR_TAIL:
                    if (stepping) begin
                        length0 <= {field[0], length0_low};
                        length1 <= {field[2], field[1]};
                        state   <= DESCRIPTOR_CHECK;
                    end

                // the checks are deep, so their result is registered before it is used
                DESCRIPTOR_CHECK: begin
                    descriptor_failed <= descriptor_bad;
                    state             <= DESCRIPTOR_END;
                end

                DESCRIPTOR_END:
                    if (descriptor_failed) begin
                        header_bad <= 1'b1;
                        settle     <= '0;
                        state      <= BUILD_WAIT;
                    end else begin
                        build_start[array_index]   <= 1'b1;
                        build_huffman[array_index] <= mode[0];
                        started[array_index]       <= 1'b1;
                        huffman[array_index]       <= mode[0];
                        record_count[array_index]  <= count[14:0];
                        stream_length[array_index == 2'd0 ? 0 : 32'(array_index) + 1] <= length0;
                        if (array_index == 2'd0)
                            stream_length[1] <= length1;
                        transfer <= '0;
                        if (mode[0])
                            state <= LENGTHS;
                        else if (array_index == 2'd3) begin
                            stream_index <= '0;
                            state        <= STARTS;
                        end else begin
                            array_index <= array_index + 2'd1;
                            state       <= DESCRIPTOR_HEAD;
                        end
                    end

                LENGTHS:
                    if (stepping) begin
                        build_lengths_valid[array_index] <= 1'b1;
                        build_lengths <= {field[3], field[2], field[1], field[0]};
                        transfer      <= transfer + 5'd1;
                        if (transfer == 5'd31) begin
                            if (array_index == 2'd3) begin
                                stream_index <= '0;
                                state        <= STARTS;
                            end else begin
                                array_index <= array_index + 2'd1;
                                state       <= DESCRIPTOR_HEAD;
                            end
                        end
                    end

                // The streams start at the cursor, which is the header size.
                // Every length is below 16,384 here, so 17 bits hold the sum.
                STARTS: begin
                    record_stream_address[stream_index] <= stream_base[13:0];
                    record_stream_bytes[stream_index]   <= stream_length[stream_index][14:0];
                    stream_end   <= stream_base + 17'(stream_length[stream_index]);
                    stream_index <= stream_index + 3'd1;
                    if (stream_index == 3'd4)
                        state <= TOTAL;
                end

                TOTAL: begin
                    header_bad <= stream_end != 17'(compressed_size);
                    settle     <= '0;
                    state      <= BUILD_WAIT;
                end

                // build_done may still show the last table for a cycle after a start
                BUILD_WAIT:
                    if (settle != 2'd3)
                        settle <= settle + 2'd1;
                    else if (&(build_done | ~started)) begin
                        if (header_bad)
                            record_status <= HEADER;
                        else if (table_failed)
                            record_status <= TABLE;
                        state <= RECORD;
                    end

                RECORD:
                    if (record_ready)
                        state <= IDLE;

                default:
                    state <= IDLE;
            endcase
        end
    end

endmodule
