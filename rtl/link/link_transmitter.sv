// Link transmitter. It reads the frame FIFO, builds frames with their header
// CRC and CRC-32, and sends one 32-bit word every sys cycle: training blocks
// and TRAIN frames while the link is down or training, DATA and STATUS frames
// against the frame credit limit once it is up, and IDLE frames whenever
// nothing else can go. It acknowledges the dispatcher's epoch changes after
// discarding every queued entry of an older epoch.
module link_transmitter
    import link_pkg::*;
(
    input  logic        clk,
    input  logic        rst,

    // frame FIFO, read side
    input  logic        fifo_valid,
    output logic        fifo_ready,
    input  logic [71:0] fifo_data,

    // epoch crossing
    input  logic [3:0]  dispatcher_epoch,
    input  logic        epoch_request,
    output logic        epoch_acknowledge,

    // link control
    input  logic        link_training,
    input  logic        link_running,
    input  logic        drop,
    input  logic        rx_ready,
    input  logic [3:0]  session,
    input  logic [15:0] frame_limit,
    output logic        train_agreed,
    output logic        underrun,
    output logic        frame_sent,
    output logic        frame_sent_again,

    output logic [31:0] tx_data
);

    typedef enum logic [2:0] {
        SEND_BLOCK, SEND_HEADER0, SEND_HEADER1, SEND_HEADER2, SEND_PAYLOAD, SEND_CRC
    } send_state_t;

    send_state_t send_state;
    logic [5:0]  word_count;
    logic [6:0]  payload_words;
    logic [5:0]  words_left;
    logic        words_last;      // words_left == 0, kept as a register
    logic        payload_from_fifo;
    logic        high_half;
    logic        aborting;
    logic [31:0] crc;
    logic [31:0] stage_word;
    logic        stage_fold, stage_crc, stage_abort;
    logic [15:0] header_check;

    logic [31:0] header0, header1;
    logic [15:0] header2_low;
    logic [31:0] header2;

    logic [3:0]  epoch;
    logic        await_epoch;
    logic [2:0]  empty_cycles;
    logic        purging;
    logic        purge_request;
    logic [15:0] frame_number;
    logic [15:0] request_limit;
    logic        block_due;

    logic        sent_valid;
    logic [15:0] sent_chunk;
    logic [5:0]  sent_frame;

    logic        train_valid;
    logic [15:0] train_limit;
    logic [63:0] train_payload;
    logic        train_payload_due;

    // FIFO head
    logic [63:0] entry_data;
    logic [3:0]  entry_epoch;
    logic [1:0]  entry_kind;
    logic [3:0]  entry_type;
    assign entry_data  = fifo_data[63:0];
    assign entry_epoch = fifo_data[67:64];
    assign entry_kind  = fifo_data[69:68];
    assign entry_type  = entry_data[35:32];

    // The acknowledge keeps its value through a sys reset, so the dispatcher
    // never sees a reset value as an acknowledge.
    initial epoch_acknowledge = 1'b0;

    logic unused_bits;
    assign unused_bits = &{1'b0, fifo_data[71:70], train_payload[39:36], train_payload[34]};

    logic entry_current;
    assign entry_current = fifo_valid && entry_epoch == epoch && !await_epoch && !purging;

    // The head's type and epoch are decoded into a register. It is cleared
    // in the cycle after any read, when the head may have changed, and a
    // frame starts only at the end of one that is at least four words long.
    logic head_frame_registered, head_frame_ready, head_is_frame;
    assign head_frame_ready = head_frame_registered && !await_epoch && !purging;
    assign head_is_frame    = head_frame_ready && fifo_valid;

    // The FIFO read takes its view of the head from registers of the same
    // kind, so the decode of the FIFO's output register stays off the read
    // enables. An entry is therefore taken at the earliest in the second
    // cycle it is at the head, which the payload, one entry every two
    // cycles, never notices. The one exception is the low word that ends a
    // frame right after a take. That entry can only be this frame's payload
    // or an entry of an older epoch, because the dispatcher writes nothing
    // else until this side has acknowledged its epoch change, so it is taken
    // without a look.
    logic head_known, head_payload, head_limit, head_train, head_stale;

    // Credit is registered. It is one cycle old when a frame starts, and a
    // frame is at least four cycles long, so the number has been counted.
    logic [15:0] credit;
    logic        credit_ok;
    assign credit = frame_limit - frame_number;

    assign train_agreed = train_valid && train_payload[33];

    // choice at the end of every frame or block
    // last word of a frame or block, registered one cycle ahead
    logic last_word;

    logic start_data, start_train, start_idle, start_block;
    always_comb begin
        start_data  = 1'b0;
        start_train = 1'b0;
        start_idle  = 1'b0;
        start_block = 1'b0;
        if (last_word) begin
            if (link_running && head_is_frame && credit_ok)
                start_data = 1'b1;
            else if (link_running)
                start_idle = 1'b1;
            else if (link_training && train_valid && !block_due)
                start_train = 1'b1;
            else
                start_block = 1'b1;
        end
    end

    // A DATA or STATUS frame is on the line from its start to its last
    // payload word. An epoch change or a drop anywhere in that span aborts
    // it, so nothing read after the change goes out.
    logic frame_on_line;
    assign frame_on_line = start_data || (payload_from_fifo && send_state != SEND_BLOCK && send_state != SEND_CRC);

    // side entries are taken between frames, and discarded entries at any time
    logic take_side, side_ready;
    // Payload outside a DATA frame is the rest of a frame that the
    // dispatcher dropped and this transmitter already aborted, and is
    // discarded.
    logic in_data_frame;
    assign in_data_frame = payload_from_fifo && send_state != SEND_CRC && send_state != SEND_BLOCK;

    // A TRAIN frame reads its payload register from its start to its last
    // payload word, so the next TRAIN payload waits until then. Loaded
    // earlier, it tore the frame into the old resume chunk and the new AGREED
    // flag, and the block decision at the start no longer matched the payload.
    // The start cycle is covered by last_word, a register, to keep the frame
    // start decision off the FIFO read.
    logic train_on_line;
    assign train_on_line = last_word || (!payload_from_fifo && send_state != SEND_BLOCK && send_state != SEND_CRC);

    assign side_ready = head_known && (send_state != SEND_PAYLOAD || !payload_from_fifo)
                     && (await_epoch || purging || head_stale || head_limit || head_train
                         || (head_payload && (train_payload_due ? !train_on_line : !in_data_frame)));
    assign take_side  = fifo_valid && side_ready;

    logic payload_ready;
    assign payload_ready = send_state == SEND_PAYLOAD && payload_from_fifo && !aborting
                        && !await_epoch && !purging
                        && (head_known ? !head_stale && head_payload && (high_half || words_last)
                                       : !high_half && words_last);

    // The FIFO's ready leaves out its valid, so the valid's flush gating
    // stays off the FIFO's output register enables. A ready without valid
    // takes nothing. Every transfer here is still taken with fifo_valid.
    logic data_ready, fifo_take;
    assign data_ready = last_word && link_running && head_frame_ready && credit_ok;
    assign fifo_ready = side_ready || payload_ready || data_ready;
    assign fifo_take  = fifo_valid && fifo_ready;

    // headers
    logic [79:0] next_header;
    logic [31:0] next_header0, next_header1;
    logic [31:0] train_word1;
    assign train_word1 = {train_payload[63:40], session, train_payload[35], rx_ready, train_payload[33:32]};

    always_comb begin
        next_header0 = {16'd0, epoch, FRAME_IDLE, FRAME_SYNC};
        next_header1 = {frame_number, 8'd0, sent_valid, 1'b0, 6'd0};
        if (start_data) begin
            next_header0 = {entry_data[15:0], epoch, entry_type, FRAME_SYNC};
            next_header1 = {frame_number, entry_data[31:24], 1'b0, entry_data[22], entry_data[21:16]};
        end else if (start_train) begin
            next_header0 = {16'd0, epoch, FRAME_TRAIN, FRAME_SYNC};
            next_header1 = {frame_number, 8'd7, 1'b0, 1'b1, 6'd0};
        end else if (sent_valid) begin
            next_header0 = {sent_chunk, epoch, FRAME_IDLE, FRAME_SYNC};
            next_header1 = {frame_number, 8'd0, 1'b1, 1'b0, sent_frame};
        end
        next_header = {start_train ? train_limit : request_limit, next_header1, next_header0};
    end

    assign header2 = {header_check, header2_low};

    // word on the line
    logic [31:0] line_word;
    always_comb begin
        case (send_state)
            SEND_BLOCK:   line_word = (word_count[5:1] == 5'd0) ? TRAINING_MARKER : TRAINING_TOGGLE;
            SEND_HEADER0: line_word = header0;
            SEND_HEADER1: line_word = header1;
            SEND_HEADER2: line_word = header2;
            SEND_PAYLOAD:
                if (!payload_from_fifo)
                    line_word = high_half ? train_word1 : train_payload[31:0];
                else if (aborting)
                    line_word = 32'd0;
                else
                    line_word = high_half ? entry_data[63:32] : entry_data[31:0];
            default:      line_word = 32'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            send_state        <= SEND_BLOCK;
            word_count        <= '0;
            payload_words     <= '0;
            words_left        <= '0;
            words_last        <= 1'b1;
            payload_from_fifo <= 1'b0;
            high_half         <= 1'b0;
            aborting          <= 1'b0;
            crc               <= '1;
            stage_word        <= '0;
            head_frame_registered <= 1'b0;
            head_known        <= 1'b0;
            last_word         <= 1'b0;
            stage_fold        <= 1'b0;
            stage_crc         <= 1'b0;
            stage_abort       <= 1'b0;
            credit_ok         <= 1'b0;
            header_check      <= '0;
            header0           <= '0;
            header1           <= '0;
            header2_low       <= '0;
            epoch             <= '0;
            await_epoch       <= 1'b1;
            empty_cycles      <= '0;
            purging           <= 1'b0;
            purge_request     <= 1'b0;
            frame_number      <= '0;
            request_limit     <= '0;
            block_due         <= 1'b1;
            sent_valid        <= 1'b0;
            sent_chunk        <= '0;
            sent_frame        <= '0;
            train_valid       <= 1'b0;
            train_limit       <= '0;
            train_payload     <= '0;
            train_payload_due <= 1'b0;
            underrun          <= 1'b0;
            tx_data           <= '0;
        end else begin
            underrun <= 1'b0;

            // The line word passes one register stage, where the CRC-32
            // folds it in, and the CRC word is put in behind that stage. The
            // header CRC is ready two cycles before H2 goes out. Both keep
            // the XOR trees off the line-word mux.
            last_word <= !last_word && ((send_state == SEND_BLOCK && word_count == 6'd14)
                                        || (send_state == SEND_PAYLOAD && words_last)
                                        || (send_state == SEND_HEADER2 && payload_words == 7'd0));
            head_frame_registered <= entry_current && !fifo_take && entry_kind == ENTRY_DESCRIPTOR
                                     && (entry_type == FRAME_DATA || entry_type == FRAME_STATUS);
            head_known   <= fifo_valid && !fifo_take;
            head_payload <= entry_kind == ENTRY_PAYLOAD;
            head_limit   <= entry_kind == ENTRY_LIMIT;
            head_train   <= entry_kind == ENTRY_DESCRIPTOR && entry_type == FRAME_TRAIN;
            // an epoch change in between also starts the purge, which takes everything
            head_stale   <= entry_epoch != epoch;
            stage_word  <= line_word;
            stage_fold  <= send_state != SEND_CRC && send_state != SEND_BLOCK;
            stage_crc   <= send_state == SEND_CRC;
            stage_abort <= aborting;
            if (stage_fold)
                crc <= crc32_word(crc, stage_word);
            else
                crc <= '1;
            if (stage_crc)
                tx_data <= stage_abort ? crc : ~crc;
            else
                tx_data <= stage_word;
            header_check <= header_crc({header2_low, header1, header0});
            credit_ok    <= credit != 16'd0 && !credit[15] && !start_data;

            // sequencing
            word_count <= word_count + 1'b1;
            case (send_state)
                SEND_HEADER0: send_state <= SEND_HEADER1;
                SEND_HEADER1: send_state <= SEND_HEADER2;
                SEND_HEADER2: begin
                    word_count <= '0;
                    words_left <= 6'(payload_words - 7'd1);
                    words_last <= payload_words == 7'd1;
                    high_half  <= 1'b0;
                    if (payload_words != 0)
                        send_state <= SEND_PAYLOAD;
                    else
                        send_state <= SEND_CRC;
                end
                SEND_PAYLOAD: begin
                    high_half <= !high_half;
                    if (payload_from_fifo && !aborting && !(fifo_valid && entry_current)) begin
                        // The dispatcher leaves a gap only when it drops a
                        // frame for an epoch change or a flush.
                        aborting <= 1'b1;
                        underrun <= 1'b1;
                    end
                    words_left <= words_left - 1'b1;
                    words_last <= words_left == 6'd1;
                    if (words_last)
                        send_state <= SEND_CRC;
                end
                default: ;
            endcase

            if (start_data || start_train || start_idle) begin
                send_state  <= SEND_HEADER0;
                word_count  <= '0;
                aborting    <= 1'b0;
                header0     <= next_header[31:0];
                header1     <= next_header[63:32];
                header2_low <= next_header[79:64];
                payload_from_fifo <= start_data;
                payload_words <= '0;
                if (start_data && entry_type == FRAME_DATA)
                    payload_words <= 7'((entry_data[31:24] + 9'd4) >> 2);
                if (start_train) begin
                    payload_words <= 7'd2;
                    block_due     <= !train_payload[33];
                end
                if (start_data) begin
                    frame_number <= frame_number + 1'b1;
                    sent_valid   <= 1'b1;
                    sent_chunk   <= entry_data[15:0];
                    sent_frame   <= entry_data[21:16];
                end
            end else if (start_block) begin
                send_state <= SEND_BLOCK;
                word_count <= '0;
                block_due  <= 1'b0;
            end

            // Side entries. The TRAIN payload register loads on a plain
            // condition to keep the epoch compare off its 64 enables; only
            // train_valid needs the full one. No new TRAIN frame starts while
            // train_valid is low.
            if (train_payload_due && !train_valid && !train_on_line && fifo_valid && entry_kind == ENTRY_PAYLOAD)
                train_payload <= entry_data;
            if (take_side && !(await_epoch || purging || entry_epoch != epoch)) begin
                if (entry_kind == ENTRY_LIMIT) begin
                    request_limit <= entry_data[15:0];
                end else if (entry_kind == ENTRY_DESCRIPTOR) begin
                    train_limit       <= entry_data[63:48];
                    train_payload_due <= 1'b1;
                    train_valid       <= 1'b0;
                    request_limit     <= entry_data[63:48];
                end else begin
                    train_payload_due <= 1'b0;
                    train_valid       <= 1'b1;
                end
            end

            // Epoch change: abort, discard until the FIFO stays empty, then
            // acknowledge. IDLE frames carry the new epoch from here on, so
            // they must stop reporting frames of the old one. A change in
            // flight across a sys reset is taken the same way, since the
            // acknowledge keeps its value through the reset. The acknowledge
            // names the request whose epoch was taken, so a later request
            // runs a purge of its own.
            if (epoch_request != epoch_acknowledge && !purging) begin
                purging       <= 1'b1;
                purge_request <= epoch_request;
                epoch         <= dispatcher_epoch;
                sent_valid    <= 1'b0;
                empty_cycles  <= '0;
                if (frame_on_line)
                    aborting <= 1'b1;
            end else if (purging) begin
                empty_cycles <= fifo_valid ? 3'd0 : empty_cycles + 1'b1;
                if (empty_cycles == 3'd4) begin
                    purging           <= 1'b0;
                    await_epoch       <= purge_request != epoch_request;
                    sent_valid        <= 1'b0;
                    epoch_acknowledge <= purge_request;
                end
            end

            // link drop: nothing queued before it is used
            if (drop) begin
                await_epoch       <= 1'b1;
                train_valid       <= 1'b0;
                train_payload_due <= 1'b0;
                frame_number      <= '0;
                sent_valid        <= 1'b0;
                block_due         <= 1'b1;
                if (frame_on_line)
                    aborting <= 1'b1;
            end
        end
    end

`ifndef SYNTHESIS
    bit reset_seen;
    initial reset_seen = 1'b0;
    always @(posedge clk) begin
        if (rst)
            reset_seen <= 1'b1;
        else if (reset_seen && words_last != (words_left == 6'd0))
            $fatal(1, "%m: words_last out of step with words_left");
    end
`endif

    // Frames sent whole
    // A DATA or STATUS frame counts when its CRC goes out unaborted. It is
    // sent again when its chunk and frame are not past the furthest frame sent
    // whole since the last drop, which is what a NAK rewind produces. After a
    // drop the high mark is forgotten, so the resumed chunk does not count.
    // The compare runs two cycles ahead of the CRC word, in two register
    // stages. Its inputs hold from the frame start through the three header
    // words, and only a drop can clear high_valid in between, which the
    // second stage follows.
    logic        high_valid;
    logic [15:0] high_chunk;
    logic [5:0]  high_frame;
    logic [15:0] chunk_behind;
    logic        chunk_same, chunk_before, frame_not_after;
    logic        frame_behind;
    assign chunk_behind = high_chunk - sent_chunk;

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_sent       <= 1'b0;
            frame_sent_again <= 1'b0;
            high_valid       <= 1'b0;
            high_chunk       <= '0;
            high_frame       <= '0;
            chunk_same       <= 1'b0;
            chunk_before     <= 1'b0;
            frame_not_after  <= 1'b0;
            frame_behind     <= 1'b0;
        end else begin
            frame_sent       <= 1'b0;
            frame_sent_again <= 1'b0;

            chunk_same      <= chunk_behind == 16'd0;
            chunk_before    <= !chunk_behind[15];
            frame_not_after <= sent_frame <= high_frame;
            frame_behind    <= high_valid && !drop && (chunk_same ? frame_not_after : chunk_before);

            if (send_state == SEND_CRC && payload_from_fifo && !aborting) begin
                frame_sent <= 1'b1;
                if (frame_behind) begin
                    frame_sent_again <= 1'b1;
                end else begin
                    high_valid <= 1'b1;
                    high_chunk <= sent_chunk;
                    high_frame <= sent_frame;
                end
            end
            if (drop)
                high_valid <= 1'b0;
        end
    end

endmodule
