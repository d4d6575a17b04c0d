// Canonical code table builder for one array, with its active table
//
// The 32 length words go into a small distributed RAM, and a count pass reads
// them back one byte (two symbols) a cycle, even and odd symbols into separate
// counter RAMs so that the two increments of a byte never meet. Eleven steps
// turn the counts into the limits and the rank bases, and a last pass writes
// every used symbol into the shadow bank of the symbol RAM at its rank. Bad
// lengths leave all limits at zero, so every codeword of that table decodes as
// unassigned. A raw array gets a table of 8-bit codes that rank as their own
// value, so the lookup loop handles it like any other.
module table_builder (
    input  logic              clk,
    input  logic              rst,

    input  logic              build_start,
    input  logic              build_huffman,
    input  logic              build_lengths_valid,
    input  logic [31:0]       build_lengths,
    input  logic              swap,
    output logic              build_done,
    output logic              build_error,

    output logic              table_huffman,
    output logic [11:1][11:0] table_limit,
    output logic [11:1][7:0]  table_base,
    output logic              table_bank,

    output logic              symbol_write_enable,
    output logic [8:0]        symbol_write_address,
    output logic [7:0]        symbol_write_symbol
);

    // The limit of length l is a multiple of 2^(11-l), so only its top l+1
    // bits are kept, in bits l to 0. Raw codes are all eight bits long, and
    // their table is set on swap, where it costs only the registers' resets.
    function automatic logic [11:1][11:0] raw_limits();
        for (int length = 1; length <= 11; length++)
            raw_limits[length] = length >= 8 ? 12'(1) << length : 12'd0;
    endfunction

    logic              shadow_huffman;
    logic [11:1][11:0] shadow_limit;
    logic [11:1][7:0]  shadow_base;

    // The active limits and bases have no reset, so the raw table can use
    // the registers' set and reset. Nothing reads them before the first swap.
    always_ff @(posedge clk) begin
        if (rst) begin
            table_huffman <= 1'b0;
            table_bank <= 1'b0;
        end else if (swap) begin
            table_huffman <= shadow_huffman;
            table_bank <= !table_bank;
        end
        if (swap) begin
            table_limit <= shadow_huffman ? shadow_limit : raw_limits();
            table_base <= shadow_huffman ? shadow_base : '0;
        end
    end

    typedef enum logic [2:0] {
        IDLE,
        CLEAR,
        COUNT,
        COMPUTE,
        FINISH,
        WRITE
    } phase_t;

    phase_t phase;

    // length store, one 32-bit word per transfer
    logic [31:0] length_store [32];
    logic [5:0]  words_stored;
    logic        loading;
    logic        storing;
    logic [4:0]  store_address;
    logic [31:0] store_word;

    assign storing = build_start ? build_huffman : loading && !words_stored[5];

    always_ff @(posedge clk)
        if (build_lengths_valid && storing)
            length_store[build_start ? 5'd0 : words_stored[4:0]] <= build_lengths;

    assign store_word = length_store[store_address];

    // Counters per code length in two RAMs. They are cleared after every
    // build, and after a reset, so a count pass always starts from zero.
    logic [8:0]  even_count [16];
    logic [8:0]  odd_count [16];
    logic [3:0]  count_address_even;
    logic [3:0]  count_address_odd;
    logic [8:0]  even_value;
    logic [8:0]  odd_value;
    logic        even_write;
    logic        odd_write;
    logic [8:0]  even_data;
    logic [8:0]  odd_data;

    assign even_value = even_count[count_address_even];
    assign odd_value = odd_count[count_address_odd];

    always_ff @(posedge clk) begin
        if (even_write)
            even_count[count_address_even] <= even_data;
        if (odd_write)
            odd_count[count_address_odd] <= odd_data;
    end

    logic        clean;
    logic        count_next;
    logic [3:0]  clear_index;

    // count pass, one byte a cycle, read then counted a cycle later
    logic [6:0]  count_byte;
    logic        count_read;
    logic        count_valid;
    logic        count_last;
    logic [7:0]  count_lengths;
    logic        length_bad;

    assign count_read = phase == COUNT && !count_last && {1'b0, count_byte[6:2]} < words_stored;

    always_ff @(posedge clk) begin
        count_lengths <= store_word[8 * count_byte[1:0] +: 8];
        if (rst || build_start)
            count_valid <= 1'b0;
        else
            count_valid <= count_read;
    end

    // compute steps, each one cycle to read the counts and one to use them
    logic        step_ready;
    logic [3:0]  step;
    logic [12:0] first_code;
    logic [8:0]  rank_total;
    logic [12:0] span;
    logic        oversubscribed;
    logic [8:0]  length_count;
    logic [12:0] code_end;

    always_ff @(posedge clk)
        length_count <= even_value + odd_value;

    assign code_end = first_code + {4'b0, length_count};

    // write pass, one symbol a cycle
    logic [7:0]  symbol;
    logic        symbol_pending;
    logic [7:0]  pending_symbol;
    logic [3:0]  pending_length;

    assign symbol_write_enable = symbol_pending && pending_length != '0;
    assign symbol_write_address = {!table_bank, even_value[7:0]};
    assign symbol_write_symbol = pending_symbol;

    // one address per counter RAM, chosen by phase
    always_comb begin
        store_address = count_byte[6:2];
        count_address_even = pending_length;
        count_address_odd = count_lengths[7:4];
        even_write = 1'b0;
        odd_write = 1'b0;
        even_data = even_value + 9'd1;
        odd_data = odd_value + 9'd1;
        case (phase)
            CLEAR: if (symbol_pending) begin
                even_write = symbol_write_enable;
            end else begin
                count_address_even = clear_index;
                count_address_odd = clear_index;
                even_write = 1'b1;
                odd_write = 1'b1;
                even_data = '0;
                odd_data = '0;
            end
            COUNT: begin
                count_address_even = count_lengths[3:0];
                even_write = count_valid;
                odd_write = count_valid;
            end
            COMPUTE: begin
                count_address_even = step;
                count_address_odd = step;
                even_write = step_ready;
                even_data = rank_total;
            end
            WRITE: begin
                store_address = symbol[7:3];
                even_write = symbol_write_enable;
            end
            default: ;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= CLEAR;
            clean <= 1'b0;
            count_next <= 1'b0;
            clear_index <= '0;
            build_done <= 1'b0;
            build_error <= 1'b0;
            shadow_huffman <= 1'b0;
            shadow_limit <= '0;
            shadow_base <= '0;
            symbol_pending <= 1'b0;
            words_stored <= '0;
            loading <= 1'b0;
        end else if (build_start) begin
            if (!build_huffman)
                phase <= IDLE;
            else if (clean)
                phase <= COUNT;
            else
                phase <= CLEAR;
            count_next <= build_huffman;
            clean <= clean && !build_huffman;
            clear_index <= '0;
            build_done <= !build_huffman;
            build_error <= 1'b0;
            shadow_huffman <= build_huffman;
            words_stored <= {5'b0, build_lengths_valid && build_huffman};
            loading <= build_huffman;
            count_byte <= '0;
            count_last <= 1'b0;
            step_ready <= 1'b0;
            length_bad <= 1'b0;
            oversubscribed <= 1'b0;
            first_code <= '0;
            rank_total <= '0;
            step <= 4'd1;
            span <= 13'd2;
            symbol <= '0;
            symbol_pending <= 1'b0;
        end else begin
            if (swap)
                build_done <= 1'b0;
            if (build_lengths_valid && storing)
                words_stored <= words_stored + 6'd1;

            case (phase)
                CLEAR: if (!symbol_pending) begin
                    clear_index <= clear_index + 4'd1;
                    if (clear_index == 4'd15) begin
                        clean <= !count_next;
                        if (count_next)
                            phase <= COUNT;
                        else
                            phase <= IDLE;
                        if (!count_next && shadow_huffman)
                            build_done <= 1'b1;
                    end
                end

                COUNT: begin
                    if (count_read) begin
                        count_byte <= count_byte + 7'd1;
                        if (count_byte == 7'd127)
                            count_last <= 1'b1;
                    end
                    if (count_valid && (count_lengths[3:2] == 2'b11 || count_lengths[7:6] == 2'b11))
                        length_bad <= 1'b1;
                    if (count_last && !count_valid)
                        phase <= COMPUTE;
                end

                // each length's first rank replaces its even count, ready for
                // the write pass
                COMPUTE: if (!step_ready) begin
                    step_ready <= 1'b1;
                end else begin
                    step_ready <= 1'b0;
                    for (int length = 1; length <= 11; length++)
                        if (step == 4'(length)) begin
                            shadow_limit[length] <= 12'(code_end) & 12'((13'd2 << length) - 13'd1);
                            shadow_base[length] <= rank_total[7:0] - first_code[7:0];
                        end
                    if (code_end > span)
                        oversubscribed <= 1'b1;
                    first_code <= code_end << 1;
                    rank_total <= rank_total + length_count;
                    step <= step + 4'd1;
                    span <= span << 1;
                    if (step == 4'd11)
                        phase <= FINISH;
                end

                FINISH: begin
                    count_next <= 1'b0;
                    clear_index <= '0;
                    if (length_bad || oversubscribed) begin
                        shadow_limit <= '0;
                        build_error <= 1'b1;
                        phase <= CLEAR;
                    end else begin
                        phase <= WRITE;
                    end
                end

                // the last symbol is written before the clear starts
                WRITE: begin
                    symbol <= symbol + 8'd1;
                    if (symbol == 8'd255)
                        phase <= CLEAR;
                end

                default: ;
            endcase

            symbol_pending <= phase == WRITE;
            pending_symbol <= symbol;
            pending_length <= store_word[4 * symbol[2:0] +: 4];
        end
    end

endmodule
