// Match copier
//
// The token stage takes one step a cycle: it reads a token, a length
// extension byte or an offset pair, makes the token checks in the format's
// order against the header counts, and queues literal and match commands.
// The copy stage turns the head command into groups of up to four bytes at
// any alignment. A match reads the window two cycles before its data stage,
// and a match with an offset below 16 takes its bytes from a register of the
// last 15 bytes instead, because the window may not hold them yet.
module match_copier (
    input  logic         clk,
    input  logic         rst,

    input  logic         start,
    input  logic [14:0]  decoded_size,
    input  logic [14:0]  literal_count,
    input  logic [14:0]  token_count,
    input  logic [14:0]  offset_count,
    input  logic [14:0]  length_count,
    input  logic         stop,
    output logic         busy,
    output logic [7:0]   status,

    input  logic         token_valid,
    output logic         token_ready,
    input  logic [7:0]   token_data,

    input  logic         literal_valid,
    output logic         literal_ready,
    input  logic [31:0]  literal_data,

    input  logic         offset_valid,
    output logic         offset_ready,
    input  logic [15:0]  offset_data,

    input  logic         length_valid,
    output logic         length_ready,
    input  logic [7:0]   length_data,

    output logic [7:0]   window_write_enable,
    output logic [10:0]  window_write_address [8],
    output logic [63:0]  window_write_data,
    output logic [7:0]   window_read_enable,
    output logic [10:0]  window_read_address [8],
    input  logic [63:0]  window_read_data
);

    localparam logic [7:0] OK               = 8'h00;
    localparam logic [7:0] LITERAL_UNDERRUN = 8'h07;
    localparam logic [7:0] OFFSET_UNDERRUN  = 8'h08;
    localparam logic [7:0] LENGTH_UNDERRUN  = 8'h09;
    localparam logic [7:0] BAD_OFFSET       = 8'h0A;
    localparam logic [7:0] OUTPUT_OVERRUN   = 8'h0B;
    localparam logic [7:0] TRAILING         = 8'h0C;

    // Narrow and constant compares are made bit by bit from the top, which
    // Yosys keeps as LUT logic where a relational operator gives a carry chain.
    function automatic logic above(input logic [15:0] value, input logic [15:0] limit);
        logic decided;
        logic result;

        decided = 1'b0;
        result  = 1'b0;
        for (int position = 15; position >= 0; position--)
            if (!decided && value[position] != limit[position]) begin
                decided = 1'b1;
                result  = value[position];
            end
        return result;
    endfunction

    typedef enum logic [3:0] {
        IDLE,
        TOKEN_WAIT,
        TOKEN,
        LITERAL_EXTENSION,
        LITERAL_SUM,
        LITERAL_CHECK,
        MATCH,
        MATCH_EXTENSION,
        MATCH_SUM,
        MATCH_CHECK
    } state_t;

    typedef struct packed {
        logic        valid;
        logic        is_match;
        logic        use_window;
        logic [3:0]  offset;
        logic [14:0] length;
        logic [13:0] source;
    } command_t;

    // token stage state
    state_t      state;
    logic [7:0]  token;
    logic        last_token;
    logic [14:0] tokens_left;
    logic [14:0] literals_left;
    logic [14:0] offsets_left;
    logic        offsets_paired;    // offsets_left[14:1] != 0 as a flop, it gates the match issue
    logic [14:0] lengths_left;
    logic [14:0] output_left;
    logic [14:0] position;
    logic [15:0] extension;
    logic [15:0] match_offset;

    logic        queue_space;
    logic        push;
    command_t    pushed;
    logic        pop;
    command_t    staged;
    logic        issue;
    command_t    issued;
    logic        issue_space;

    // commands pass a register on their way to the queue, to keep the checks off the copy stage
    logic cancel;

    assign push        = staged.valid && queue_space && !stop && !cancel;
    assign pushed      = staged;
    assign issue_space = !staged.valid || queue_space;

    // next token, fetched ahead
    logic       token_next_valid;
    logic [7:0] token_next;

    assign token_ready = !token_next_valid && !stop;

    // literal run step, shared by the plain and extended runs
    logic [15:0] run;
    logic        run_underrun;
    logic        run_overrun;
    logic        run_go;
    logic        run_trailing;

    // An extended length is compared a cycle before it is used. Bit 15 sticks
    // once the sum passes 32,767, which fails every check as the full sum would.
    logic [15:0] extension_sum;
    logic [15:0] extension_add;

    assign extension_add = {1'b0, extension[14:0]} + 16'(length_data);
    assign extension_sum = {extension[15] || extension_add[15], extension_add[14:0]};

    logic extension_underrun;
    logic extension_overrun;
    logic extension_exact;

    assign run          = state == LITERAL_CHECK ? extension : 16'(token[7:4]);
    // The plain compares take a nibble against a 15-bit count. They are made
    // as a zero test of the high bits and a narrow compare, so no carry chain
    // sits in front of the token stage's enables.
    logic plain_underrun;
    logic plain_overrun;
    logic plain_match_overrun;

    assign plain_underrun      = literals_left[14:4] == 11'd0 && above(16'(token[7:4]), 16'(literals_left[3:0]));
    assign plain_overrun       = output_left[14:4] == 11'd0 && above(16'(token[7:4]), 16'(output_left[3:0]));
    assign plain_match_overrun = output_left[14:5] == 10'd0 && above(16'(token[3:0]) + 16'd4, 16'(output_left[4:0]));

    assign run_underrun = state == LITERAL_CHECK ? extension_underrun : plain_underrun;
    assign run_overrun  = state == LITERAL_CHECK ? extension_overrun : plain_overrun;
    assign run_go       = !run_underrun && !run_overrun && (run == 16'd0 || issue_space);
    assign run_trailing = token[3:0] != 4'd0 || offsets_left != 15'd0 || lengths_left != 15'd0
                          || (state == LITERAL_CHECK ? !extension_exact
                                                     : output_left != 15'(token[7:4])
                                                       || literals_left != 15'(token[7:4]));

    // match step
    logic [14:0] match_length;
    logic        match_overrun;
    logic        offset_bad;
    logic        bad_offset_taken;

    assign match_length  = state == MATCH_CHECK ? extension[14:0] + 15'd4 : 15'(token[3:0]) + 15'd4;
    assign match_overrun = state == MATCH_CHECK ? extension_overrun : plain_match_overrun;
    assign offset_bad    = offset_data == 16'd0 || offset_data > 16'(position);

    // token stage
    logic        next_token_ready;
    logic [15:0] offset;

    always_comb begin
        issue            = 1'b0;
        issued           = '0;
        offset_ready     = 1'b0;
        length_ready     = 1'b0;
        next_token_ready = 1'b0;

        case (state)
            TOKEN, LITERAL_CHECK:
                if ((state == LITERAL_CHECK || token[7:4] != 4'd15) && run_go && run != 16'd0) begin
                    issue           = 1'b1;
                    issued.valid    = 1'b1;
                    issued.length   = run[14:0];
                end

            LITERAL_EXTENSION, MATCH_EXTENSION:
                length_ready = lengths_left != 15'd0;

            MATCH:
                if (offsets_paired && issue_space) begin
                    offset_ready = 1'b1;
                    if (offset_valid && token[3:0] != 4'd15 && !match_overrun) begin
                        issue            = 1'b1;
                        next_token_ready = 1'b1;
                    end
                end

            MATCH_CHECK:
                if (issue_space && !match_overrun) begin
                    issue            = 1'b1;
                    next_token_ready = 1'b1;
                end

            default: ;
        endcase

        offset = state == MATCH ? offset_data : match_offset;
        if (state == MATCH || state == MATCH_CHECK) begin
            issued.valid      = 1'b1;
            issued.is_match   = 1'b1;
            // offsets of 16 and more are read from the window, shorter ones from the history
            issued.use_window = offset[15:4] != 12'd0;
            issued.offset     = offset[3:0];
            issued.length     = match_length;
            issued.source     = position[13:0] - offset[13:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state  <= IDLE;
            status <= OK;
        end else if (start) begin
            state         <= TOKEN_WAIT;
            status        <= OK;
            tokens_left   <= token_count;
            literals_left <= literal_count;
            offsets_left  <= offset_count;
            offsets_paired <= offset_count[14:1] != 14'd0;
            lengths_left  <= length_count;
            output_left   <= decoded_size;
            position      <= '0;
        end else if (stop) begin
            state <= IDLE;
        end else begin
            case (state)
                TOKEN_WAIT:
                    if (tokens_left == 15'd0) begin
                        status <= TRAILING;
                        state  <= IDLE;
                    end else if (token_next_valid) begin
                        token       <= token_next;
                        last_token  <= tokens_left == 15'd1;
                        tokens_left <= tokens_left - 15'd1;
                        state       <= TOKEN;
                    end

                TOKEN, LITERAL_CHECK:
                    if (state == TOKEN && token[7:4] == 4'd15) begin
                        extension <= 16'd15;
                        state     <= LITERAL_EXTENSION;
                    end else if (run_underrun) begin
                        status <= LITERAL_UNDERRUN;
                        state  <= IDLE;
                    end else if (run_overrun) begin
                        status <= OUTPUT_OVERRUN;
                        state  <= IDLE;
                    end else if (run_go) begin
                        literals_left <= literals_left - run[14:0];
                        output_left   <= output_left - run[14:0];
                        position      <= position + run[14:0];
                        if (last_token) begin
                            status <= run_trailing ? TRAILING : OK;
                            state  <= IDLE;
                        end else begin
                            state <= MATCH;
                        end
                    end

                LITERAL_EXTENSION, MATCH_EXTENSION:
                    if (lengths_left == 15'd0) begin
                        status <= LENGTH_UNDERRUN;
                        state  <= IDLE;
                    end else if (length_valid) begin
                        lengths_left <= lengths_left - 15'd1;
                        extension    <= extension_sum;
                        if (length_data != 8'd255) begin
                            if (state == LITERAL_EXTENSION)
                                state <= LITERAL_SUM;
                            else
                                state <= MATCH_SUM;
                        end
                    end

                MATCH:
                    if (!offsets_paired) begin
                        status <= OFFSET_UNDERRUN;
                        state  <= IDLE;
                    end else if (offset_valid && issue_space) begin
                        offsets_left <= offsets_left - 15'd2;
                        offsets_paired <= offsets_left[14:2] != 13'd0;
                        match_offset <= offset_data;
                        if (offset_bad) begin
                            status <= BAD_OFFSET;
                            state  <= IDLE;
                        end else if (token[3:0] == 4'd15) begin
                            extension <= 16'd15;
                            state     <= MATCH_EXTENSION;
                        end else if (match_overrun) begin
                            status <= OUTPUT_OVERRUN;
                            state  <= IDLE;
                        end
                    end

                LITERAL_SUM: begin
                    extension_underrun <= extension > 16'(literals_left);
                    extension_overrun  <= extension > 16'(output_left);
                    extension_exact    <= extension == 16'(output_left) && extension == 16'(literals_left);
                    state              <= LITERAL_CHECK;
                end

                MATCH_SUM: begin
                    extension_overrun <= 17'(extension) + 17'd4 > 17'(output_left);
                    state             <= MATCH_CHECK;
                end

                MATCH_CHECK:
                    if (match_overrun) begin
                        status <= OUTPUT_OVERRUN;
                        state  <= IDLE;
                    end

                default: ;
            endcase

            // match queued, on to the next token
            if (issue && issued.is_match) begin
                output_left <= output_left - match_length;
                position    <= position + match_length;
                if (token_next_valid) begin
                    token       <= token_next;
                    last_token  <= tokens_left == 15'd1;
                    tokens_left <= tokens_left - 15'd1;
                    state       <= TOKEN;
                end else begin
                    state <= TOKEN_WAIT;
                end
            end

            // A bad offset still lets its match be issued, which keeps the
            // 16-bit compare off the issue and token logic. The stage ends
            // here, and the command is cancelled before it leaves the
            // staging register.
            if (bad_offset_taken)
                state <= IDLE;
        end
    end

    assign bad_offset_taken = state == MATCH && offsets_paired && offset_valid && issue_space
                              && offset_bad;

    always_ff @(posedge clk)
        cancel <= !rst && !start && bad_offset_taken;

    // token prefetch and staged command
    always_ff @(posedge clk) begin
        if (rst || start || stop) begin
            token_next_valid <= 1'b0;
            staged.valid     <= 1'b0;
        end else begin
            if (token_valid && token_ready) begin
                token_next       <= token_data;
                token_next_valid <= 1'b1;
            end else if (token_next_valid && (state == TOKEN_WAIT || next_token_ready)
                         && tokens_left != 15'd0) begin
                token_next_valid <= 1'b0;
            end

            if (issue)
                staged <= issued;
            else if (push || cancel)
                staged.valid <= 1'b0;
        end
    end

    // literal words, two registers and a byte pointer. The last word of a
    // chunk may be padded, and the token checks never let the copy reach the padding.
    logic [63:0] literal_bytes;
    logic [1:0]  word_valid;
    logic [1:0]  pointer;
    logic [2:0]  literal_available;

    assign literal_ready     = !word_valid[1];
    assign literal_available = word_valid[0] && (word_valid[1] || pointer == 2'd0) ? 3'd4
                             : word_valid[0] ? 3'd4 - 3'(pointer) : 3'd0;

    // copy stage
    command_t    head;
    command_t    waiting;
    logic        head_last;
    logic        waiting_last;
    logic        pushed_last;
    logic [2:0]  group_bytes;
    logic        emit;
    logic [14:0] copy_position;

    // four bytes or fewer left, kept as a flag beside each queued command
    assign queue_space = !waiting.valid;
    assign pushed_last = staged.length[14:3] == 12'd0 && (!staged.length[2] || staged.length[1:0] == 2'd0);

    logic [2:0] limit;

    assign limit       = head_last ? head.length[2:0] : 3'd4;
    assign group_bytes = !head.is_match && above(16'(limit), 16'(literal_available)) ? literal_available : limit;

    // a literal group needs only a first word, which always holds at least one byte
    assign emit = head.valid && !stop && (head.is_match || word_valid[0]);
    assign pop  = stop || (emit && head_last && head.length[2:0] == group_bytes);

    // The head after a group is made for all four group sizes beside the
    // group decision, which then only selects, so no adder follows it.
    logic [4:1][14:0] length_after;
    logic [4:1][13:0] source_after;
    logic [4:1]       last_after;
    command_t         advanced;
    logic             advanced_last;

    always_comb begin
        for (int size = 1; size <= 4; size++) begin
            length_after[size] = head.length - 15'(size);
            source_after[size] = head.source + 14'(size);
            last_after[size]   = !above(16'(head.length), 16'(size + 4));
        end

        advanced      = head;
        advanced_last = last_after[4];
        advanced.length = length_after[4];
        advanced.source = source_after[4];
        for (int size = 1; size <= 3; size++)
            if (group_bytes == 3'(size)) begin
                advanced_last   = last_after[size];
                advanced.length = length_after[size];
                advanced.source = source_after[size];
            end
    end

    // The lanes below the first one take the next word. One incrementer and
    // a select per lane replace an adder per lane, which saves carry chains.
    logic [7:0]  read_wrapped;
    logic [10:0] read_word_next;

    // Reads follow the registered head only, to keep the group decision off
    // the RAM enables. Only the four lanes from the source on are read,
    // because the other four may hold bytes written in this very cycle.
    logic [15:0] read_lanes;

    assign read_wrapped   = ~(8'hff << head.source[2:0]);
    assign read_word_next = head.source[13:3] + 11'd1;
    assign read_lanes     = 16'h000f << head.source[2:0];
    for (genvar lane = 0; lane < 8; lane++) begin : read_addresses
        assign window_read_enable[lane]  = head.valid && head.use_window && (read_lanes[lane] || read_lanes[lane + 8]);
        assign window_read_address[lane] = read_wrapped[lane] ? read_word_next : head.source[13:3];
    end

    always_ff @(posedge clk) begin
        if (rst || start) begin
            head.valid    <= 1'b0;
            waiting.valid <= 1'b0;
        end else if (pop) begin
            head         <= waiting.valid ? waiting : pushed;
            head_last    <= waiting.valid ? waiting_last : pushed_last;
            head.valid   <= !stop && (waiting.valid || push);
            waiting.valid <= 1'b0;
        end else begin
            if (head.valid) begin
                if (emit) begin
                    head      <= advanced;
                    head_last <= advanced_last;
                end
            end else if (push) begin
                head      <= pushed;
                head_last <= pushed_last;
            end
            if (head.valid && push) begin
                waiting      <= pushed;
                waiting_last <= pushed_last;
            end
        end
    end

    // literal register refill and consumption
    logic        literal_take;
    logic [2:0]  literal_total;
    logic        literal_shift;
    logic [63:0] bytes_next;
    logic [1:0]  valid_next;

    // The pointer moves by the limit, not by the group size, to keep the
    // availability out of this path. The two differ only when the first
    // word runs out with no second word, and then the pointer restarts at 0.
    always_comb begin
        literal_take  = emit && !head.is_match;
        literal_total = 3'(pointer) + limit;
        literal_shift = literal_take && literal_total[2];
        bytes_next    = literal_bytes;
        valid_next    = word_valid;
        if (literal_shift) begin
            bytes_next = {32'd0, literal_bytes[63:32]};
            valid_next = {1'b0, word_valid[1]};
        end

        if (literal_valid && literal_ready) begin
            if (!valid_next[0]) begin
                bytes_next[31:0] = literal_data;
                valid_next[0]    = 1'b1;
            end else begin
                bytes_next[63:32] = literal_data;
                valid_next[1]     = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        literal_bytes <= bytes_next;
        if (rst || start) begin
            word_valid <= '0;
            pointer    <= '0;
        end else begin
            word_valid <= valid_next;
            if (literal_take)
                pointer <= literal_shift && !word_valid[1] ? 2'd0 : literal_total[1:0];
        end
    end

    // group pipeline up to the data stage
    typedef struct packed {
        logic        valid;
        logic        is_match;
        logic        use_window;
        logic [3:0]  offset;
        logic [2:0]  source_lane;
        logic [2:0]  count;
        logic [13:0] position;
        logic [31:0] literals;
    } group_t;

    typedef struct packed {
        logic        valid;
        logic        is_match;
        logic        use_window;
        logic [2:0]  count;
        logic [13:0] position;
        logic [31:0] literals;
    } data_t;

    group_t read_group;
    data_t  data_group;
    group_t current;

    always_comb begin
        current             = '0;
        current.valid       = emit;
        current.is_match    = head.is_match;
        current.use_window  = head.use_window;
        current.offset      = head.offset;
        current.source_lane = head.source[2:0];
        current.count       = group_bytes;
        current.position    = copy_position[13:0];
        current.literals    = literal_bytes[8 * pointer +: 32];
    end

    always_ff @(posedge clk) begin
        if (rst || start) begin
            copy_position    <= '0;
            read_group.valid <= 1'b0;
            data_group.valid <= 1'b0;
        end else begin
            if (emit)
                copy_position <= copy_position + 15'(group_bytes);
            read_group <= current;
            data_group.valid      <= read_group.valid;
            data_group.is_match   <= read_group.is_match;
            data_group.use_window <= read_group.use_window;
            data_group.count      <= read_group.count;
            data_group.position   <= read_group.position;
            data_group.literals   <= read_group.literals;
        end
    end

    // Selects for the data stage, made a stage ahead. The data stage works in
    // bank order: bank b holds the group's byte whose output position is b
    // modulo 4, which is also the window lane modulo 4, so the write needs no
    // rotation. Matches with an offset below 16 read a 16-byte ring of the
    // last output bytes, four banks of four entries by position.
    logic [3:0] ring_start;
    logic [3:0] bank_valid;
    logic [1:0] group_index [4];
    logic [2:0] window_lane [4];
    logic [1:0] ring_entry  [4];
    logic [1:0] ring_bank   [4];
    logic [1:0] write_entry [4];

    assign ring_start = read_group.position[3:0] - read_group.offset;

    for (genvar bank = 0; bank < 4; bank++) begin : selects
        logic [1:0] index;
        logic [1:0] repeated;

        assign index = 2'(bank) - read_group.position[1:0];

        // offsets 1 to 3 repeat inside the group
        always_comb
            case (read_group.offset)
                4'd1:    repeated = 2'd0;
                4'd2:    repeated = {1'b0, index[0]};
                4'd3:    repeated = index == 2'd3 ? 2'd0 : index;
                default: repeated = index;
            endcase

        always_ff @(posedge clk) begin
            bank_valid[bank]  <= above(16'(read_group.count), 16'(index));
            group_index[bank] <= index;
            window_lane[bank] <= read_group.source_lane + 3'(index);
            ring_bank[bank]   <= ring_start[1:0] + repeated;
            ring_entry[bank]  <= ring_start[3:2] + 2'(above(16'(ring_start[1:0]), 16'(bank)));
            write_entry[bank] <= read_group.position[3:2] + 2'(above(16'(read_group.position[1:0]), 16'(bank)));
        end
    end

    // data stage
    logic [7:0]      ring_out [4];
    logic [3:0][7:0] bank_byte;
    logic [3:0][7:0] data_literals;

    assign data_literals = data_group.literals;

    for (genvar bank = 0; bank < 4; bank++) begin : ring_banks
        logic [7:0] entries [4];

        assign ring_out[bank] = entries[ring_entry[bank]];

        always_ff @(posedge clk)
            if (data_group.valid && bank_valid[bank])
                entries[write_entry[bank]] <= bank_byte[bank];
    end

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            if (!data_group.is_match)
                bank_byte[bank] = data_literals[group_index[bank]];
            else if (data_group.use_window)
                bank_byte[bank] = window_read_data[8 * window_lane[bank] +: 8];
            else
                bank_byte[bank] = ring_out[ring_bank[bank]];
        end
    end

    // write stage
    logic        write_valid;
    logic [13:0] write_position;
    logic [2:0]  write_count;
    logic [3:0][7:0] write_byte;

    always_ff @(posedge clk) begin
        write_position <= data_group.position;
        write_count    <= data_group.count;
        write_byte     <= bank_byte;
        if (rst || start)
            write_valid <= 1'b0;
        else
            write_valid <= data_group.valid;
    end

    logic [7:0]  write_wrapped;
    logic [10:0] write_word_next;

    assign write_wrapped   = ~(8'hff << write_position[2:0]);
    assign write_word_next = write_position[13:3] + 11'd1;

    for (genvar lane = 0; lane < 8; lane++) begin : write_lanes
        logic [2:0] index;

        assign index = 3'(lane) - write_position[2:0];
        assign window_write_enable[lane]      = write_valid && above(16'(write_count), 16'(index));
        assign window_write_address[lane]     = write_wrapped[lane] ? write_word_next : write_position[13:3];
        assign window_write_data[8 * lane +: 8] = write_byte[lane % 4];
    end

    assign busy = state != IDLE || staged.valid || head.valid || waiting.valid || read_group.valid
                  || data_group.valid || write_valid;

endmodule
