// SoC end of the link, checking every chunk against the model
`timescale 1ps / 1ps

module soc_link #(
    parameter int MAX_CHUNKS = 4096,
    parameter int EXPECT_BYTES = 1 << 21
) (
    input  logic [7:0] tx_data,
    input  logic       tx_clock,
    output logic [1:0] rx_data,
    output logic       rx_clock
);
    import tb_util::*;

    // Settings, changed by the testbench
    int unsigned buffer_frames = 8;
    int unsigned hold_percent = 0;
    int unsigned hold_slots = 2000;
    int drift_limit_ppm = 300;
    bit clock_running = 0;
    int unsigned requests_ahead = 200;
    bit check_credit = 1;
    bit hold_requests = 0;
    int request_stop = -1;
    bit freeze_ack = 0;
    logic [15:0] frozen_ack = 0;
    int unsigned first_sequence = 0;

    // Scenario knobs
    int unsigned pattern_extra_slots = 0;
    int unsigned agree_delay_slots = 0;
    bit          spoil_next_message = 0;
    int          spoil_request = -1;
    bit          spoil_next_nak = 0;
    bit          spoil_next_credit = 0;
    int          damage_chunk = -1;
    int          damage_frame = -1;
    int unsigned damage_hold_slots = 0;
    bit          hold_after_next = 0;
    bit          stop_after_nak = 0;
    bit          stop_after_credit = 0;
    int unsigned stop_after_ps = 2_000_000;
    // share of the expected DATA and STATUS frames taken as damaged, so that
    // NAKs and epoch changes come often
    int unsigned nak_percent = 0;
    // share of the expected DATA and STATUS frames whose header is taken as
    // damaged, so that the frame is never found and the gap raises the NAK
    int unsigned header_damage_percent = 0;
    // When set, the credit of each DATA or STATUS frame received comes back
    // only this long after the frame, so that frames queue in the image.
    realtime     credit_return_ps = 0;
    logic [15:0] held_numbers [$];
    realtime     held_until [$];
    // When 0 to 15, the first good header of another epoch is timed
    int          epoch_watch = -1;
    realtime     other_epoch_time = 0;
    logic [3:0]  other_epoch = 0;

    // Faults from plusargs
    // +soc_mute_after_us=N: from N us on the SoC answers nothing and sends
    // only the training pattern, as a hung console would.
    // +soc_no_tap_pair=P: the falling bits of pair P are random in the
    // training pattern, so no delay tap of that pair passes.
    // +soc_double_marker: the training pattern carries a second marker in
    // cycles 16 to 19, which the receiver's confirmation rejects.
    // The two training faults run from the start until the testbench
    // clears them.
    // +soc_noise_pair=P +soc_noise_from_us=A +soc_noise_until_us=B: the
    // falling bits of pair P are random from A to B us after the SoC first
    // starts its clock, on every slot, and clean otherwise.
    bit          mute = 0;
    int          no_tap_pair = -1;
    bit          double_marker = 0;
    int          noise_pair = -1;
    realtime     noise_from = 0, noise_until = 0;

    initial begin
        int unsigned mute_us;
        int unsigned noise_from_us = 0, noise_until_us = 0;
        void'($value$plusargs("soc_no_tap_pair=%d", no_tap_pair));
        double_marker = $test$plusargs("soc_double_marker");
        if ($value$plusargs("soc_noise_pair=%d", noise_pair)) begin
            void'($value$plusargs("soc_noise_from_us=%d", noise_from_us));
            void'($value$plusargs("soc_noise_until_us=%d", noise_until_us));
            noise_from = noise_from_us * 1.0e6;
            noise_until = noise_until_us * 1.0e6;
            if (noise_pair < 0 || noise_pair > 1 || noise_until <= noise_from)
                fail($sformatf("soc: noise on pair %0d from %0d to %0d us is no window", noise_pair, noise_from_us, noise_until_us));
        end
        if ($value$plusargs("soc_mute_after_us=%d", mute_us)) begin
            #(64'(mute_us) * 1_000_000);
            mute = 1;
            $display("soc: muted at %0.3f us", $realtime / 1.0e6);
        end
    end

    function automatic logic [3:0] pattern_nibble(int unsigned cycle);
        logic [3:0] nibble;
        nibble = (cycle < 4 || (double_marker && cycle >= 16 && cycle < 20)) ? 4'hF : 4'h5;
        if (no_tap_pair >= 0 && no_tap_pair < 2)
            nibble[2 * no_tap_pair + 1] = random32() & 1;
        return nibble;
    endfunction

    // Line noise, timed from the first clock edge
    realtime     clock_first_edge = -1;
    int unsigned noisy_bits = 0;

    always @(posedge rx_clock)
        if (clock_first_edge < 0)
            clock_first_edge = $realtime;

    function automatic logic [3:0] line_noise(logic [3:0] nibble);
        realtime since;
        since = $realtime - clock_first_edge;
        if (noise_pair >= 0 && clock_first_edge >= 0 && since >= noise_from && since < noise_until) begin
            nibble[2 * noise_pair + 1] = random32() & 1;
            noisy_bits++;
        end
        return nibble;
    endfunction

    // Test set
    int unsigned chunk_count = 0;
    int unsigned index_device [MAX_CHUNKS];
    int unsigned index_block [MAX_CHUNKS];
    int unsigned index_word [MAX_CHUNKS];
    int unsigned index_length [MAX_CHUNKS];
    int unsigned index_decoded [MAX_CHUNKS];
    int unsigned index_status [MAX_CHUNKS];
    int unsigned index_offset [MAX_CHUNKS];
    logic [7:0] expect_bytes [EXPECT_BYTES];

    task automatic load_set(string directory);
        int file;
        string header;
        int unsigned sequence_number, device, block, word, length, decoded, status, offset;
        chunk_count = 0;
        file = $fopen({directory, "/index.txt"}, "r");
        if (file == 0) begin
            fail({"soc: cannot open ", directory, "/index.txt"});
            return;
        end
        void'($fgets(header, file));
        if (header != "# sequence device start_block start_word compressed_length decoded_length status expect_offset\n")
            fail({"soc: unexpected columns in ", directory, "/index.txt"});
        while ($fscanf(file, "%d %d %d %d %d %d %h %d\n", sequence_number, device, block, word, length, decoded, status, offset) == 8) begin
            index_device[chunk_count] = device;
            index_block[chunk_count] = block;
            index_word[chunk_count] = word;
            index_length[chunk_count] = length;
            index_decoded[chunk_count] = decoded;
            index_status[chunk_count] = status;
            index_offset[chunk_count] = offset;
            chunk_count++;
        end
        $fclose(file);
        if (chunk_count == 0)
            fail({"soc: no entries in ", directory, "/index.txt"});
        $readmemh({directory, "/expect.memh"}, expect_bytes);
    endtask

    // Request plan of the host: set entries, or a request with a bad length
    // that must come back as BAD_REQUEST
    int          plan_entry [MAX_CHUNKS];
    int unsigned plan_bad_length [MAX_CHUNKS];
    int unsigned plan_count = 0;

    function automatic void plan_add(int entry, int unsigned bad_length = 0);
        if (plan_count >= MAX_CHUNKS) begin
            fail("soc: plan full");
            return;
        end
        plan_entry[plan_count] = entry;
        plan_bad_length[plan_count] = bad_length;
        plan_count++;
    endfunction

    function automatic void plan_whole_set();
        for (int i = 0; i < chunk_count; i++)
            plan_add(i);
    endfunction

    // CRCs
    function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
        crc ^= {data, 8'h00};
        for (int i = 0; i < 8; i++)
            crc = crc[15] ? (crc << 1) ^ 16'h1021 : crc << 1;
        return crc;
    endfunction

    function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
        crc ^= {24'h0, data};
        for (int i = 0; i < 8; i++)
            crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        return crc;
    endfunction

    initial begin
        logic [15:0] crc16;
        logic [31:0] crc32;
        crc16 = 16'hFFFF;
        crc32 = 32'hFFFF_FFFF;
        for (int i = 0; i < 9; i++) begin
            crc16 = crc16_byte(crc16, 8'h31 + 8'(i));
            crc32 = crc32_byte(crc32, 8'h31 + 8'(i));
        end
        if (crc16 != 16'h29B1 || ~crc32 != 32'hCBF4_3926)
            fail($sformatf("soc: CRC self-test gives %04h and %08h", crc16, ~crc32));
    end

    // SoC state
    localparam int PATTERN = 0, TRAINING = 1, AGREEING = 2, UP = 3;
    int          state = PATTERN;
    bit          state_lost = 0;
    logic [15:0] expected_chunk = 0;
    int unsigned expected_frame = 0;
    logic [15:0] next_request = 0;
    logic [3:0]  session_copy = 0;
    bit          nak_pending = 0;
    bit          nak_due = 0;
    logic [3:0]  nak_epoch;
    logic [15:0] frame_limit = 0;
    logic [15:0] granted_limit = 0;
    logic [15:0] next_number = 0;
    logic [15:0] request_limit = 0;
    int unsigned limit_hold_until = 0;
    int unsigned slots_sent = 0;
    int unsigned pattern_until = 0;
    int unsigned agree_at = 0;
    logic [7:0]  chunk_bytes [16384];
    int unsigned chunk_fill = 0;
    // After a drop of its own the SoC waits for a training block, since TRAIN
    // frames of the former session go on until the image sees the stop.
    bit          await_block = 0;

    // Host view: plan position of a chunk number, and the chunks of a former
    // state that come back after a console reset
    logic [15:0] base_sequence = 0;
    int unsigned base_index = 0;
    logic [15:0] orphan_end = 0;
    bit          orphans_active = 0;

    initial begin
        #1;
        expected_chunk = 16'(first_sequence);
        next_request = 16'(first_sequence);
        base_sequence = 16'(first_sequence);
    end

    function automatic int unsigned position(logic [15:0] sequence_number);
        return base_index + int'(16'(sequence_number - base_sequence));
    endfunction

    function automatic logic [15:0] sequence_of(int unsigned place);
        return base_sequence + 16'(place - base_index);
    endfunction

    // Counters
    int unsigned chunks_done = 0;
    int unsigned orphans = 0;
    int unsigned orphans_expected = 0;
    int unsigned frames_good = 0;
    int unsigned frames_damaged = 0;
    int unsigned frames_replayed = 0;
    int unsigned naks_sent = 0;
    int unsigned agreements = 0;
    int unsigned flushed_agreements = 0;
    int unsigned drops_seen = 0;
    int unsigned own_drops = 0;
    int unsigned bytes_compared = 0;
    int unsigned blocks_after_agreed = 0;
    bit          agreed_frame_seen = 0;
    int unsigned messages_spoiled = 0;
    int unsigned requests_sent = 0;
    int unsigned requests_since_agreement = 0;
    int unsigned request_waits = 0;
    int unsigned credit_holds = 0;
    int unsigned train_frames = 0;
    int unsigned status_frames = 0;
    int unsigned training_blocks = 0;
    int unsigned naks_planted = 0;
    int unsigned headers_damaged = 0;
    int unsigned aborted_frames = 0;
    int unsigned aborted_checked = 0;
    int unsigned window_frames_checked = 0;
    // frames that the testbench saw hit in their start cycle or header, by
    // their first two header words
    logic [63:0] window_frames [$];
    logic [15:0] agreed_resume = 0;
    logic [15:0] agreed_next = 0;
    logic [15:0] ack_at_agreement = 0;

    // Arrival of each planned chunk and the DATA payload taken up to then,
    // for the rate runs
    realtime         arrival_time [MAX_CHUNKS];
    longint unsigned payload_taken = 0;
    longint unsigned payload_at_arrival [MAX_CHUNKS];

    function automatic void arrived(int unsigned place);
        arrival_time[place] = $realtime;
        payload_at_arrival[place] = payload_taken;
    endfunction

    // Forwarded clock, 150 MHz with a drifting offset
    int drift_ppm = 0;
    int drift_step = 10;
    // Edge times are kept in real arithmetic, so an offset well below one
    // picosecond a half period still adds up.
    initial begin
        realtime next_edge;
        rx_clock = 0;
        next_edge = 0;
        forever begin
            if (clock_running) begin
                next_edge = next_edge + 3333.333 * (1.0 + drift_ppm * 1.0e-6);
                if (next_edge > $realtime)
                    #(next_edge - $realtime);
                rx_clock = ~rx_clock;
            end else begin
                #3333;
                next_edge = $realtime;
            end
        end
    end

    always @(posedge rx_clock)
        if (chance(1)) begin
            drift_ppm += drift_step;
            if (drift_ppm > drift_limit_ppm || drift_ppm < -drift_limit_ppm)
                drift_step = -drift_step;
        end

    // Link drops of the SoC
    // The SoC drops the link by stopping its clock, which must stay stopped
    // for at least 1 us. It then starts again with the training message.
    task automatic drop_link(int unsigned duration_ps, bit lose_state = 0);
        check(duration_ps >= 1_000_000, $sformatf("soc: clock stop of %0d ps, 1 us needed", duration_ps));
        clock_running = 0;
        note($sformatf("clock stopped for %0d ns%s", duration_ps / 1000, lose_state ? ", state lost" : ""));
        own_drops++;
        forget_link();
        await_block = 1;
        if (lose_state) begin
            // console reset: nothing of the former numbers survives
            state_lost = 1;
            expected_chunk = 16'(random32());
            next_request = expected_chunk;
            base_sequence = expected_chunk;
            base_index = chunks_done;
            orphans_active = 0;
        end
        #(duration_ps);
        clock_running = 1;
    endtask

    function automatic void forget_link();
        held_numbers.delete();
        held_until.delete();
        state = PATTERN;
        expected_frame = 0;
        chunk_fill = 0;
        nak_pending = 0;
        nak_due = 0;
        next_number = 0;
        limit_hold_until = 0;
    endfunction

    // Inbound slots
    // Bit 4k+i of a message is rx_data[i] in cycle k, rising-edge sample on
    // bits 0 and 2. Each bit is driven half a UI before the edge that samples it.
    logic [127:0] slot_message;
    bit           slot_is_pattern = 1;
    int unsigned  slot_cycle = 0;
    int           slot_kind = -1;
    bit           slot_raises_limit = 0;

    always @(posedge rx_clock) begin
        logic [3:0] nibble;
        nibble = line_noise(slot_is_pattern ? pattern_nibble(slot_cycle) : slot_message[4 * slot_cycle +: 4]);
        #1666;
        rx_data = {nibble[3], nibble[1]};
        @(negedge rx_clock);
        #1666;
        slot_cycle = (slot_cycle + 1) % 32;
        if (slot_cycle == 0) begin
            message_sent();
            next_message();
        end
        nibble = slot_is_pattern ? pattern_nibble(slot_cycle) : slot_message[4 * slot_cycle +: 4];
        rx_data = {nibble[2], nibble[0]};
    end

    initial rx_data = 2'b11;

    // A stop right after a message leaves it in the receiver pipeline, as a
    // console that sleeps at that moment would.
    bit stop_now = 0;
    function automatic void message_sent();
        if (state != UP)
            return;
        if ((stop_after_nak && slot_kind == 2) || (stop_after_credit && slot_raises_limit)) begin
            stop_after_nak = 0;
            stop_after_credit = 0;
            stop_now = 1;
        end
    endfunction

    always @(posedge stop_now) begin
        drop_link(stop_after_ps);
        stop_now = 0;
    end

    function automatic logic [127:0] message(logic [3:0] kind, logic [3:0] flags, logic [71:0] body);
        logic [127:0] value;
        logic [15:0] crc;
        value = 0;
        value[3:0] = kind;
        value[7:4] = flags;
        value[23:8] = freeze_ack ? frozen_ack : expected_chunk;
        value[39:24] = frame_limit;
        value[111:40] = body;
        crc = 16'hFFFF;
        for (int j = 0; j < 14; j++)
            crc = crc16_byte(crc, value[8*j +: 8]);
        value[127:112] = crc;
        return value;
    endfunction

    function automatic bit sequence_before(logic [15:0] a, logic [15:0] b);
        return 16'(b - a) != 0 && 16'(b - a) < 16'd32768;
    endfunction

    function automatic logic [71:0] train_body();
        logic [71:0] body;
        body = 0;
        body[15:0] = next_request;
        body[19:16] = session_copy;
        return body;
    endfunction

    function automatic bit request_ready();
        int unsigned place;
        place = position(next_request);
        if (hold_requests || place >= plan_count || place >= position(expected_chunk) + requests_ahead
                || (request_stop >= 0 && place >= request_stop))
            return 0;
        if (16'(request_limit - next_request) == 0 || 16'(request_limit - next_request) >= 16'd32768) begin
            request_waits++;
            return 0;
        end
        return 1;
    endfunction

    // The limit counts from the oldest frame still held, or from the next
    // number when none is.
    function automatic logic [15:0] credit_base();
        while (held_until.size() != 0 && held_until[0] <= $realtime) begin
            void'(held_numbers.pop_front());
            void'(held_until.pop_front());
        end
        if (held_numbers.size() != 0)
            return held_numbers[0];
        return next_number;
    endfunction

    function automatic void next_message();
        logic [15:0] previous_limit;
        slots_sent++;
        slot_kind = -1;
        slot_raises_limit = 0;
        slot_is_pattern = mute || state == PATTERN || (state == TRAINING && slots_sent < pattern_until);
        if (slot_is_pattern)
            return;
        previous_limit = frame_limit;
        if (state == TRAINING || (state == AGREEING && slots_sent < agree_at)) begin
            frame_limit = 16'(buffer_frames);
            slot_message = message(4'd3, {3'b000, state_lost}, train_body());
            slot_kind = 3;
        end else if (state == AGREEING) begin
            slot_message = message(4'd3, {2'b00, 1'b1, state_lost}, train_body());
            slot_kind = 3;
            note($sformatf("AGREED message, session %0d", session_copy));
            granted_limit = frame_limit;
            state = UP;
        end else begin
            if (slots_sent >= limit_hold_until)
                frame_limit = credit_base() + 16'(buffer_frames);
            else
                credit_holds++;
            if (hold_after_next) begin
                limit_hold_until = slots_sent + damage_hold_slots;
                hold_after_next = 0;
            end
            if (sequence_before(granted_limit, frame_limit))
                granted_limit = frame_limit;
            slot_raises_limit = frame_limit != previous_limit;
            if (nak_due) begin
                slot_message = message(4'd2, 4'h0, {56'h0, expected_chunk} | (72'(expected_frame) << 16));
                slot_kind = 2;
                nak_due = 0;
                naks_sent++;
            end else if (request_ready()) begin
                logic [71:0] body;
                int unsigned place;
                place = position(next_request);
                body = 0;
                body[15:0] = next_request;
                if (plan_entry[place] >= 0) begin
                    body[17:16] = 2'(index_device[plan_entry[place]]);
                    body[49:18] = 32'(index_block[plan_entry[place]]);
                    body[65:50] = 16'(index_length[plan_entry[place]]);
                    body[70:66] = 5'(index_word[plan_entry[place]]);
                end else
                    body[65:50] = 16'(plan_bad_length[place]);
                slot_message = message(4'd1, 4'h0, body);
                slot_kind = 1;
                requests_sent++;
                requests_since_agreement++;
                next_request++;
            end else begin
                slot_message = message(4'd0, 4'h0, 72'h0);
                slot_kind = 0;
            end
        end
        if (spoil_next_message
                || (spoil_request >= 0 && slot_kind == 1 && 16'(spoil_request) == slot_message[55:40])
                || (spoil_next_nak && slot_kind == 2)
                || (spoil_next_credit && slot_kind == 0 && slot_raises_limit)) begin
            slot_message[127:112] = ~slot_message[127:112];
            spoil_next_message = 0;
            spoil_next_nak = 0;
            spoil_next_credit = 0;
            if (slot_kind == 1)
                spoil_request = -1;
            messages_spoiled++;
        end
    endfunction

    // Outbound sampling
    // A word starts at each rising edge of the forwarded clock (1100 over its
    // four UIs), and each UI is sampled in its middle.
    realtime clock_rise = 0;
    realtime clock_period = 6667;
    logic [31:0] word;
    int unsigned words_received = 0;

    // A zero-width pulse from the DDR output models is not an edge.
    always @(posedge tx_clock) begin
        #1;
        if (tx_clock)
            sample_word();
    end

    task automatic sample_word();
        realtime ui;
        if (clock_rise > 0 && $realtime - clock_rise < 20000)
            clock_period = $realtime - clock_rise;
        clock_rise = $realtime;
        ui = clock_period / 4;
        #(ui / 2 - 1);
        word[7:0] = tx_data;
        for (int t = 1; t < 4; t++) begin
            #(ui);
            word[8*t +: 8] = tx_data;
        end
        take_word(word);
    endtask

    // Frame parser
    // A header is found by its sync byte and header CRC, so training blocks
    // and damaged frames are skipped without any other framing.
    logic [31:0] window [3];
    int unsigned window_fill = 0;
    int unsigned payload_left = 0;
    bit          in_frame = 0;
    logic [31:0] frame_words [68];
    int unsigned frame_length = 0;

    function automatic bit header_good(logic [31:0] h0, logic [31:0] h1, logic [31:0] h2);
        logic [15:0] crc;
        logic [79:0] bytes;
        if (h0[7:0] != 8'hB5)
            return 0;
        bytes = {h2[15:0], h1, h0};
        crc = 16'hFFFF;
        for (int j = 0; j < 10; j++)
            crc = crc16_byte(crc, bytes[8*j +: 8]);
        return crc == h2[31:16];
    endfunction

    function automatic int unsigned payload_words(logic [31:0] h0, logic [31:0] h1);
        case (h0[11:8])
            4'd1, 4'd3: return (h1[15:8] + 1 + 3) / 4;
            default: return 0;
        endcase
    endfunction

    int unsigned trace_words = 0;
    bit          trace_link = 0;
    initial begin
        void'($value$plusargs("soc_trace=%d", trace_words));
        trace_link = $test$plusargs("soc_link_trace");
    end

    function automatic void note(string what);
        if (trace_link)
            $display("soc: %0.3f us %s", $realtime / 1.0e6, what);
    endfunction

    function automatic void take_word(logic [31:0] value);
        words_received++;
        if (words_received <= trace_words)
            $display("soc: word %0d %08h at %0t", words_received, value, $time);
        if (in_frame) begin
            frame_words[frame_length] = value;
            frame_length++;
            if (payload_left == 0) begin
                in_frame = 0;
                window_fill = 0;
                frame_done();
            end else
                payload_left--;
            return;
        end
        window[0] = window[1];
        window[1] = window[2];
        window[2] = value;
        if (window_fill < 3)
            window_fill++;
        if (window_fill == 3 && window[0] == 32'hFFFF_FFFF && window[1] == 32'hFFFF_FFFF && window[2] == 32'h00FF_00FF)
            block_seen();
        if (window_fill == 3 && header_good(window[0], window[1], window[2])) begin
            if (epoch_watch >= 0 && window[0][15:12] != 4'(epoch_watch)) begin
                other_epoch_time = $realtime;
                other_epoch = window[0][15:12];
                epoch_watch = -1;
            end
            frame_words[0] = window[0];
            frame_words[1] = window[1];
            frame_words[2] = window[2];
            frame_length = 3;
            payload_left = payload_words(window[0], window[1]);
            in_frame = 1;
        end
    endfunction

    // A training block means the image has dropped the link, once the SoC is up
    function automatic void block_seen();
        training_blocks++;
        await_block = 0;
        if (state == AGREEING && agreed_frame_seen)
            blocks_after_agreed++;
        if (state == UP) begin
            note("training block while up");
            drops_seen++;
            forget_link();
        end
    endfunction

    // Frame handling
    function automatic void frame_done();
        logic [31:0] h0, h1, h2, crc;
        logic [3:0] kind, epoch;
        logic [15:0] chunk, number;
        int unsigned frame, length;
        bit last, crc_good, plantable;
        logic [63:0] window_front;
        h0 = frame_words[0];
        h1 = frame_words[1];
        h2 = frame_words[2];
        kind = h0[11:8];
        epoch = h0[15:12];
        chunk = h0[31:16];
        frame = h1[5:0];
        last = h1[6];
        length = h1[15:8] + 1;
        number = h1[31:16];
        crc = 32'hFFFF_FFFF;
        for (int w = 0; w < frame_length - 1; w++)
            for (int b = 0; b < 4; b++)
                crc = crc32_byte(crc, frame_words[w][8*b +: 8]);
        crc_good = ~crc == frame_words[frame_length - 1];
        if ((kind == 4'd1 || kind == 4'd2) && crc == frame_words[frame_length - 1])
            aborted_frame(kind, chunk, frame, length);
        if (window_frames.size() != 0)
            window_front = window_frames[0];
        if (window_frames.size() != 0 && {h1, h0} == window_front) begin
            void'(window_frames.pop_front());
            window_frames_checked++;
            check(crc == frame_words[frame_length - 1],
                  $sformatf("soc: %s frame %0d of chunk %0d, number %0d, hit by an epoch change or drop in its start cycle or header, ends with CRC-32 word %08h and not the inverted %08h; a frame on the line when the epoch changes must be aborted (link specification, Aborted frames)",
                            frame_kind_name(kind), frame, chunk, number, frame_words[frame_length - 1], crc));
            for (int w = 3; w < frame_length - 1; w++)
                if (frame_words[w] != 0) begin
                    fail($sformatf("soc: DATA frame %0d of chunk %0d, hit by an epoch change or drop in its start cycle or header, carries %08h in payload word %0d; nothing read after the change may appear (link specification, Aborted frames)",
                                   frame, chunk, frame_words[w], w - 3));
                    break;
                end
        end
        // planted header damage and planted damage, on the expected frame only
        plantable = crc_good && state == UP && (kind == 4'd1 || kind == 4'd2) && !(nak_pending && epoch == nak_epoch)
                 && chunk == expected_chunk && frame == expected_frame;
        if (plantable && header_damage_percent != 0 && chance(header_damage_percent)) begin
            headers_damaged++;
            return;
        end
        if (plantable && nak_percent != 0 && chance(nak_percent)) begin
            crc_good = 0;
            naks_planted++;
        end
        // line damage on a chosen frame, once
        if (crc_good && state == UP && (kind == 4'd1 || kind == 4'd2) && damage_chunk >= 0
                && chunk == 16'(damage_chunk) && chunk == expected_chunk
                && (damage_frame < 0 ? last : frame == damage_frame)) begin
            crc_good = 0;
            damage_chunk = -1;
        end
        if (!crc_good)
            frames_damaged++;

        if (kind == 4'd3) begin
            if (crc_good)
                train_frame(number, h2[15:0]);
            return;
        end
        if (state != UP)
            return;

        // receiver rules, in order
        request_limit = h2[15:0];
        if (kind == 4'd0 || kind == 4'd1 || kind == 4'd2)
            state_lost = 0;
        next_number = (kind == 4'd1 || kind == 4'd2) ? number + 16'd1 : number;
        if (credit_return_ps > 0 && crc_good && (kind == 4'd1 || kind == 4'd2)) begin
            held_numbers.push_back(number);
            held_until.push_back($realtime + credit_return_ps);
        end
        if ((kind == 4'd1 || kind == 4'd2) && check_credit)
            check(16'(granted_limit - number) != 0 && 16'(granted_limit - number) < 16'd32768,
                  $sformatf("soc: frame %0d sent with the limit at %0d", number, granted_limit));
        if (nak_pending && epoch == nak_epoch)
            return;
        nak_pending = 0;
        if (!crc_good)
            return;
        frames_good++;

        if (kind == 4'd1 || kind == 4'd2) begin
            if (chunk == expected_chunk && frame == expected_frame)
                accept(kind, chunk, frame, last, length, h1[15:8]);
            else if (sequence_before(chunk, expected_chunk) || (chunk == expected_chunk && frame < expected_frame))
                frames_replayed++;
            else
                raise_nak(epoch);
        end else if (kind == 4'd0 && h1[7]) begin
            if (!sequence_before(chunk, expected_chunk) && !(chunk == expected_chunk && frame < expected_frame))
                raise_nak(epoch);
        end
    endfunction

    // Training exchange
    function automatic void train_frame(logic [15:0] number, logic [15:0] limit);
        bit flushed, agreed, ready;
        train_frames++;
        if (await_block || mute)
            return;
        flushed = frame_words[4][0];
        agreed = frame_words[4][1];
        ready = frame_words[4][2];
        if (state == UP)
            return;
        session_copy = frame_words[4][7:4];
        if (state == TRAINING || state == AGREEING || ready)
            note($sformatf("TRAIN frame in state %0d: session %0d flags %03b chunk %0d request %0d",
                           state, session_copy, frame_words[4][2:0], frame_words[3][15:0], frame_words[3][31:16]));
        if (!ready) begin
            state = PATTERN;
            return;
        end
        if (state == PATTERN) begin
            state = TRAINING;
            pattern_until = slots_sent + pattern_extra_slots;
        end
        if (agreed)
            agreed_frame_seen = 1;
        else if (state == AGREEING)
            state = TRAINING;
        if (state == TRAINING && agreed) begin
            // adopt the image's numbers and drop any partial chunk
            ack_at_agreement = expected_chunk;
            agreed_resume = frame_words[3][15:0];
            agreed_next = frame_words[3][31:16];
            if (state_lost) begin
                // an exchange cut short replaces the range of the one before
                if (orphans_active)
                    orphans_expected -= int'(16'(orphan_end - expected_chunk));
                base_sequence = agreed_next;
                base_index = chunks_done;
                orphan_end = agreed_next;
                orphans_active = agreed_next != agreed_resume;
                orphans_expected += int'(16'(agreed_next - agreed_resume));
            end
            expected_chunk = agreed_resume;
            expected_frame = 0;
            next_request = agreed_next;
            request_limit = limit;
            next_number = number;
            chunk_fill = 0;
            nak_pending = 0;
            nak_due = 0;
            limit_hold_until = 0;
            agreements++;
            requests_since_agreement = 0;
            if (flushed)
                flushed_agreements++;
            state = AGREEING;
            agree_at = slots_sent + agree_delay_slots;
        end
    endfunction

    function automatic string frame_kind_name(logic [3:0] kind);
        if (kind == 4'd2)
            return "STATUS";
        return "DATA";
    endfunction

    // An aborted DATA frame carries the chunk's own words up to the change
    // and zero words after it. A word is checked against the chunk of its
    // plan position, and a chunk of a former state is skipped.
    function automatic void aborted_frame(logic [3:0] kind, logic [15:0] chunk, int unsigned frame, int unsigned length);
        int unsigned place, words, first_wrong;
        int entry, stray;
        aborted_frames++;
        if (kind != 4'd1 || (orphans_active && sequence_before(chunk, orphan_end)))
            return;
        place = position(chunk);
        if (place >= plan_count || plan_entry[place] < 0)
            return;
        entry = plan_entry[place];
        words = (length + 3) / 4;
        first_wrong = words;
        for (int w = 0; w < words && first_wrong == words; w++)
            for (int b = 0; b < 4; b++) begin
                int unsigned offset;
                logic [7:0] expected;
                offset = 256 * frame + 4 * w + b;
                expected = (4 * w + b < length && offset < index_decoded[entry]) ? expect_bytes[index_offset[entry] + offset] : 8'h00;
                if (frame_words[3 + w][8*b +: 8] != expected)
                    first_wrong = w;
            end
        stray = -1;
        for (int w = first_wrong; w < words && stray < 0; w++)
            if (frame_words[3 + w] != 0)
                stray = w;
        check(stray < 0, $sformatf("soc: aborted DATA frame %0d of chunk %0d carries %08h in payload word %0d after %0d of the chunk's words; an aborted frame carries the words read before the change, then zero words, then the inverted CRC-32 (link specification, Aborted frames)",
                                   frame, chunk, frame_words[3 + stray], stray, first_wrong));
        aborted_checked++;
    endfunction

    function automatic void raise_nak(logic [3:0] epoch);
        nak_pending = 1;
        nak_epoch = epoch;
        nak_due = 1;
    endfunction

    function automatic void accept(logic [3:0] kind, logic [15:0] chunk, int unsigned frame, bit last,
                                   int unsigned length, logic [7:0] status_or_length);
        int unsigned place;
        int entry;
        bit orphan;
        if (kind == 4'd2)
            status_frames++;
        orphan = orphans_active && sequence_before(chunk, orphan_end);
        if (orphan) begin
            // a chunk of the former state is acknowledged and dropped
            if (last) begin
                orphans++;
                chunk_complete();
            end else
                expected_frame++;
            return;
        end
        place = position(chunk);
        if (place >= plan_count) begin
            fail($sformatf("soc: chunk %0d is plan position %0d of %0d", chunk, place, plan_count));
            return;
        end
        if (place != chunks_done)
            fail($sformatf("soc: chunk %0d is plan position %0d, host expects %0d", chunk, place, chunks_done));
        entry = plan_entry[place];
        if (kind == 4'd2) begin
            check(frame == 0 && last, $sformatf("soc: STATUS frame of chunk %0d is frame %0d last %0b", chunk, frame, last));
            check(status_or_length == ((entry < 0) ? 8'h11 : 8'(index_status[entry])),
                  $sformatf("soc: chunk %0d status %02h, model %02h", chunk, status_or_length,
                            (entry < 0) ? 8'h11 : 8'(index_status[entry])));
            arrived(place);
            chunks_done++;
            chunk_complete();
            return;
        end
        if (entry < 0) begin
            fail($sformatf("soc: chunk %0d of a bad length sent as data", chunk));
            return;
        end
        check(index_status[entry] == 0, $sformatf("soc: chunk %0d sent as data, model status %02h", chunk, index_status[entry]));
        for (int i = 0; i < length; i++) begin
            logic [7:0] value;
            value = frame_words[3 + i / 4][8 * (i % 4) +: 8];
            if (chunk_fill < 16384)
                chunk_bytes[chunk_fill] = value;
            chunk_fill++;
        end
        payload_taken += length;
        if (!last) begin
            check(length == 256, $sformatf("soc: chunk %0d frame %0d of %0d bytes is not last", chunk, frame, length));
            // With damage_hold_slots the credit stops right after the damaged
            // frame, so the chunks behind it wait in the frame FIFO when the
            // NAK arrives.
            if (damage_hold_slots != 0 && damage_chunk >= 0 && chunk == 16'(damage_chunk)
                    && frame + buffer_frames == ((damage_frame < 0) ? (index_decoded[entry] - 1) / 256 : damage_frame))
                hold_after_next = 1;
            expected_frame++;
            return;
        end
        check(chunk_fill == index_decoded[entry], $sformatf("soc: chunk %0d has %0d bytes, model %0d", chunk, chunk_fill, index_decoded[entry]));
        for (int i = 0; i < chunk_fill && i < index_decoded[entry]; i++) begin
            check(chunk_bytes[i] == expect_bytes[index_offset[entry] + i],
                  $sformatf("soc: chunk %0d byte %0d is %02h, model %02h", chunk, i, chunk_bytes[i], expect_bytes[index_offset[entry] + i]));
            bytes_compared++;
        end
        arrived(place);
        chunks_done++;
        chunk_complete();
    endfunction

    function automatic void chunk_complete();
        expected_chunk++;
        expected_frame = 0;
        chunk_fill = 0;
        if (orphans_active && expected_chunk == orphan_end)
            orphans_active = 0;
        if (hold_percent != 0 && chance(hold_percent))
            limit_hold_until = slots_sent + hold_slots;
    endfunction

endmodule
