// Transmitter aborts: epoch changes and drops placed on exact cycles of a frame
`timescale 1ps / 1ps
module transmitter_abort_tb;
    import link_pkg::*;
    import tb_util::*;

    logic clk = 0, rst = 1;
    always #3333 clk = !clk;

    logic        fifo_valid, fifo_ready;
    logic [71:0] fifo_data;
    logic [3:0]  dispatcher_epoch = 0;
    logic        epoch_request = 0, epoch_acknowledge;
    logic        link_training = 0, link_running = 0, drop = 0;
    logic [15:0] frame_limit = 16'h4000;
    logic        train_agreed, underrun, frame_sent, frame_sent_again;
    logic [31:0] tx_data;

    link_transmitter dut (
        .clk, .rst, .fifo_valid, .fifo_ready, .fifo_data,
        .dispatcher_epoch, .epoch_request, .epoch_acknowledge,
        .link_training, .link_running, .drop, .rx_ready(1'b1), .session(4'd1), .frame_limit,
        .train_agreed, .underrun, .frame_sent, .frame_sent_again, .tx_data
    );

    // Frame FIFO, shown ahead. Entries are added on falling edges only.
    logic [71:0] entries [$];
    initial begin
        fifo_valid = 0;
        fifo_data  = '0;
    end

    function automatic void show_head();
        fifo_valid = entries.size() != 0;
        fifo_data  = fifo_valid ? entries[0] : 72'h0_DEAD_BEEF_DEAD_BEEF;
    endfunction

    always @(posedge clk)
        if (fifo_valid && fifo_ready) begin
            void'(entries.pop_front());
            fifo_valid <= entries.size() != 0;
            fifo_data  <= entries.size() != 0 ? entries[0] : 72'h0_DEAD_BEEF_DEAD_BEEF;
        end

    // Chunk words, never zero, so that a zero word is always an aborted one
    function automatic logic [31:0] chunk_word(logic [15:0] chunk, int unsigned index);
        return 32'hA500_0000 | (32'(chunk[7:0]) << 12) | 32'(index);
    endfunction

    localparam int FULL_WORDS = 64;

    task automatic push_data(logic [15:0] chunk, int unsigned words);
        push_descriptor(chunk, FRAME_DATA, 8'(4 * words - 1));
        for (int i = 0; i < words; i += 2)
            entries.push_back({2'b00, ENTRY_PAYLOAD, dispatcher_epoch, chunk_word(chunk, i + 1), chunk_word(chunk, i)});
        show_head();
    endtask

    task automatic push_descriptor(logic [15:0] chunk, logic [3:0] kind, logic [7:0] length_or_status);
        entries.push_back({2'b00, ENTRY_DESCRIPTOR, dispatcher_epoch, 28'd0, kind, length_or_status, 1'b0, 1'b1, 6'd0, chunk});
        show_head();
    endtask

    localparam logic [2:0] TX_HEADER0 = 3'd1, TX_HEADER1 = 3'd2, TX_HEADER2 = 3'd3, TX_PAYLOAD = 3'd4;

    // Points of a frame where a change reaches the transmitter
    localparam int AT_START = 0, AT_HEADER0 = 1, AT_HEADER1 = 2, AT_HEADER2 = 3, AT_PAYLOAD = 4;
    function automatic string kind_name(logic [3:0] kind);
        if (kind == FRAME_STATUS)
            return "STATUS";
        return "DATA";
    endfunction

    function automatic string point_name(int point);
        case (point)
            AT_START:   return "the start cycle";
            AT_HEADER0: return "H0";
            AT_HEADER1: return "H1";
            AT_HEADER2: return "H2";
            default:    return "payload word 5";
        endcase
    endfunction

    // Point of the transmitter's frame in this cycle, -1 elsewhere
    function automatic int point_now(logic [15:0] chunk);
        if (dut.start_data && dut.entry_data[15:0] == chunk)
            return AT_START;
        if (dut.payload_from_fifo && dut.sent_chunk == chunk)
            case (dut.send_state)
                TX_HEADER0: return AT_HEADER0;
                TX_HEADER1: return AT_HEADER1;
                TX_HEADER2: return AT_HEADER2;
                TX_PAYLOAD: if (dut.words_left == 6'(FULL_WORDS - 1 - 5)) return AT_PAYLOAD;
                default: ;
            endcase
        return -1;
    endfunction

    // Case under way
    int          case_point = -1;
    logic [3:0]  case_kind;
    logic [15:0] case_chunk;
    logic [3:0]  case_epoch;
    string       case_name;
    int unsigned window_hits = 0, payload_hits = 0;
    int unsigned frames_before;

    // The change is driven on the falling edge, so the transmitter sees it
    // at the next rising edge together with the frame's state of that cycle.
    task automatic change_at(int point, bit by_drop, logic [15:0] chunk);
        int unsigned waited = 0;
        int point_seen;
        @(negedge clk);
        while (point_now(chunk) != point && waited < 2000) begin
            @(negedge clk);
            waited++;
        end
        point_seen = point_now(chunk);
        if (point_seen != point) begin
            fail($sformatf("%s: frame never reached %s", case_name, point_name(point)));
            return;
        end
        if (by_drop) begin
            drop <= 1;
            link_running <= 0;
            @(negedge clk);
            drop <= 0;
        end else begin
            check(!dut.purging && epoch_request == epoch_acknowledge,
                  $sformatf("%s: transmitter not ready for an epoch change", case_name));
            dispatcher_epoch <= dispatcher_epoch + 1'b1;
            epoch_request <= !epoch_request;
        end
    endtask

    // The dispatcher's change for a drop, or the end of its own change
    task automatic finish_change(bit by_drop);
        int unsigned waited = 0;
        if (by_drop) begin
            repeat (8) @(negedge clk);
            dispatcher_epoch <= dispatcher_epoch + 1'b1;
            epoch_request <= !epoch_request;
        end
        @(negedge clk);
        while (epoch_acknowledge != epoch_request && waited < 5000) begin
            @(negedge clk);
            waited++;
        end
        check(epoch_acknowledge == epoch_request, $sformatf("%s: epoch change not acknowledged", case_name));
        link_running <= 1;
    endtask

    // Hits: the transmitter's state in the cycle in which a purge or a drop begins
    always @(posedge clk)
        if (!rst && case_point >= 0
                && ((epoch_request != epoch_acknowledge && !dut.purging) || drop)) begin
            if (point_now(case_chunk) == case_point && case_point != AT_PAYLOAD)
                window_hits++;
            else if (point_now(case_chunk) == case_point)
                payload_hits++;
        end

    // frame watched by the request-in-purge case
    logic [15:0] probe_chunk = 16'hFFFF;
    int unsigned probe_frames = 0;
    bit          probe_whole = 0;
    logic [3:0]  probe_epoch = 0;

    // Line parser
    logic [31:0] window [3];
    int unsigned window_fill = 0;
    logic [31:0] frame_words [$];
    int unsigned payload_left = 0;
    bit          in_frame = 0;
    int unsigned frames_whole = 0, frames_aborted = 0, target_frames = 0, target_checked = 0;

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

    function automatic bit header_good(logic [31:0] h0, logic [31:0] h1, logic [31:0] h2);
        logic [15:0] crc;
        logic [79:0] bytes;
        bytes = {h2[15:0], h1, h0};
        crc = 16'hFFFF;
        for (int j = 0; j < 10; j++)
            crc = crc16_byte(crc, bytes[8*j +: 8]);
        return h0[7:0] == FRAME_SYNC && crc == h2[31:16];
    endfunction

    always @(posedge clk)
        if (!rst)
            take_word(tx_data);

    // epoch of the latest IDLE header on the line
    int line_idle_epoch = -1;

    function automatic void take_word(logic [31:0] value);
        if (in_frame) begin
            frame_words.push_back(value);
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
        if (window_fill == 3 && header_good(window[0], window[1], window[2])) begin
            if (window[0][11:8] == FRAME_IDLE)
                line_idle_epoch = window[0][15:12];
            frame_words = {window[0], window[1], window[2]};
            payload_left = (window[0][11:8] == FRAME_DATA || window[0][11:8] == FRAME_TRAIN) ? (window[1][15:8] + 4) / 4 : 0;
            in_frame = 1;
        end
    endfunction

    // Whole frames carry the chunk's words. An aborted frame carries the
    // chunk's words up to the change, then zero words, then the inverted
    // CRC-32, and a frame hit in its start cycle or header carries no word
    // at all.
    function automatic void frame_done();
        logic [31:0] crc, h0;
        logic [15:0] chunk;
        int unsigned words, first_zero;
        bit aborted, target;
        h0 = frame_words[0];
        if (h0[11:8] != FRAME_DATA && h0[11:8] != FRAME_STATUS)
            return;
        chunk = h0[31:16];
        words = frame_words.size() - 4;
        crc = 32'hFFFF_FFFF;
        for (int w = 0; w < frame_words.size() - 1; w++)
            for (int b = 0; b < 4; b++)
                crc = crc32_byte(crc, frame_words[w][8*b +: 8]);
        if (frame_words[$] == ~crc) begin
            aborted = 0;
            frames_whole++;
        end else if (frame_words[$] == crc) begin
            aborted = 1;
            frames_aborted++;
        end else begin
            fail($sformatf("chunk %0d: CRC-32 word %08h is neither good (%08h) nor inverted", chunk, frame_words[$], ~crc));
            return;
        end
        target = case_point >= 0 && chunk == case_chunk && h0[15:12] == case_epoch;
        if (target)
            target_frames++;
        if (chunk == probe_chunk) begin
            probe_frames++;
            probe_whole = !aborted;
            probe_epoch = h0[15:12];
        end

        first_zero = words;
        for (int i = 0; i < words; i++)
            if (frame_words[3 + i] != chunk_word(chunk, i)) begin
                first_zero = i;
                break;
            end
        if (!aborted)
            check(first_zero == words, $sformatf("chunk %0d: whole frame with payload word %0d %08h, chunk word %08h",
                                                 chunk, first_zero, frame_words[3 + first_zero], chunk_word(chunk, first_zero)));
        for (int i = first_zero; i < words; i++)
            if (frame_words[3 + i] != 0) begin
                fail($sformatf("%s: aborted frame of chunk %0d carries %08h in payload word %0d, where the chunk has %08h; an aborted frame carries the words read before the change, then zero words, then the inverted CRC-32 (link specification, Aborted frames)",
                               target ? case_name : "outside the case", chunk, frame_words[3 + i], i, chunk_word(chunk, i)));
                break;
            end

        if (target) begin
            target_checked++;
            check(aborted, $sformatf("%s: %s frame of chunk %0d went out whole with a good CRC-32 after the change; a frame on the line when the epoch changes or the link drops must end with the inverted CRC-32 (link specification, Aborted frames)",
                                     case_name, kind_name(case_kind), chunk));
            if (case_point != AT_PAYLOAD)
                check(first_zero == 0 || words == 0,
                      $sformatf("%s: aborted frame of chunk %0d carries %0d chunk words, none of them read before the change; nothing read after the change may appear in an aborted frame (link specification, Aborted frames)",
                                case_name, chunk, first_zero));
            else
                check(aborted && first_zero > 0 && first_zero <= 8,
                      $sformatf("%s: aborted frame of chunk %0d carries %0d chunk words, 6 to 8 expected", case_name, chunk, first_zero));
        end else if (case_point >= 0 && chunk == case_chunk) begin
            check(!aborted && first_zero == words, $sformatf("%s: frame of chunk %0d sent again in epoch %0d aborted", case_name, chunk, h0[15:12]));
        end
    endfunction

    // One case: a short DATA frame ahead, the frame hit by the change, and a
    // full DATA frame behind it, so the purge finds later words to discard.
    // The frame is then sent again in the new epoch.
    int unsigned cases = 0, window_cases = 0;
    task automatic run_case(int point, bit by_drop, logic [3:0] kind);
        logic [15:0] chunk;
        int unsigned waited;
        chunk = 16'(16 * cases + 16);
        case_name = {"epoch change at ", point_name(point), " of a ", kind_name(kind), " frame"};
        if (by_drop)
            case_name = {"drop at ", point_name(point), " of a ", kind_name(kind), " frame"};
        case_point = point;
        case_kind = kind;
        case_chunk = chunk;
        case_epoch = dispatcher_epoch;
        frames_before = target_frames;
        push_data(chunk - 1, 2);
        if (kind == FRAME_STATUS)
            push_descriptor(chunk, FRAME_STATUS, 8'h11);
        else
            push_data(chunk, FULL_WORDS);
        push_data(chunk + 1, FULL_WORDS);
        change_at(point, by_drop, chunk);
        finish_change(by_drop);
        // the dispatcher's replay in the new epoch
        if (kind == FRAME_STATUS)
            push_descriptor(chunk, FRAME_STATUS, 8'h11);
        else
            push_data(chunk, FULL_WORDS);
        waited = 0;
        while ((entries.size() != 0 || dut.send_state != TX_HEADER0 || dut.payload_from_fifo) && waited < 5000) begin
            @(negedge clk);
            waited++;
        end
        repeat (8) @(negedge clk);
        check(target_frames == frames_before + 1, $sformatf("%s: %0d frames of chunk %0d in its first epoch on the line",
                                                            case_name, target_frames - frames_before, chunk));
        $display("%s: %0d hits in the window so far", case_name, window_hits);
        cases++;
        if (point != AT_PAYLOAD)
            window_cases++;
        case_point = -1;
    endtask

    // Acknowledge toggles, with the transmitter's epoch at each
    int unsigned acknowledge_toggles = 0;
    logic [3:0]  epoch_at_toggle [$];
    always @(epoch_acknowledge)
        if (!rst) begin
            acknowledge_toggles++;
            epoch_at_toggle.push_back(dut.epoch);
        end

    // A second request while the transmitter purges for the first. As
    // every request toggles, the acknowledge must toggle once at the end of
    // the first purge and once more only when the transmitter has purged
    // again and taken the second request's epoch, after which a frame of
    // that epoch goes out whole.
    task automatic request_in_purge();
        logic [3:0] first_epoch, second_epoch;
        int unsigned toggles, waited;
        bit still_purging;
        case_name = "second epoch request in the purge";
        toggles = acknowledge_toggles;
        @(negedge clk);
        for (int i = 0; i < 3; i++)
            push_data(16'(200 + i), FULL_WORDS);
        first_epoch = dispatcher_epoch + 1'b1;
        second_epoch = dispatcher_epoch + 2'd2;
        check(!dut.purging && epoch_request == epoch_acknowledge,
              $sformatf("%s: transmitter not ready for an epoch change", case_name));
        dispatcher_epoch <= first_epoch;
        epoch_request <= !epoch_request;
        waited = 0;
        @(negedge clk);
        while (!dut.purging && waited < 100) begin
            @(negedge clk);
            waited++;
        end
        repeat (20) @(negedge clk);
        still_purging = dut.purging && entries.size() != 0;
        check(still_purging, $sformatf("%s: the first purge ended before the second request (%0d entries left), so the case was not met",
                                     case_name, entries.size()));
        dispatcher_epoch <= second_epoch;
        epoch_request <= !epoch_request;

        waited = 0;
        while (acknowledge_toggles < toggles + 2 && waited < 5000) begin
            @(negedge clk);
            waited++;
        end
        $display("%s: epochs %0d and %0d requested, acknowledge toggled %0d times in %0d cycles, transmitter epoch %0d, last IDLE epoch %0d",
                 case_name, first_epoch, second_epoch, acknowledge_toggles - toggles, waited, dut.epoch, line_idle_epoch);
        check(acknowledge_toggles == toggles + 2,
              $sformatf("%s: acknowledge toggled %0d times for two requests, with the transmitter at epoch %0d; each request is acknowledged by a toggle once its own purge has ended (link specification, Epochs and Drop procedure)",
                        case_name, acknowledge_toggles - toggles, dut.epoch));
        if (acknowledge_toggles >= toggles + 2)
            check(epoch_at_toggle[toggles] == first_epoch && epoch_at_toggle[toggles + 1] == second_epoch,
                  $sformatf("%s: acknowledge toggles at epochs %0d and %0d, expected %0d and %0d", case_name,
                            epoch_at_toggle[toggles], epoch_at_toggle[toggles + 1], first_epoch, second_epoch));

        // the dispatcher writes the second epoch's frames once it has the acknowledge
        probe_chunk = 16'd300;
        push_data(probe_chunk, FULL_WORDS);
        waited = 0;
        while (probe_frames == 0 && waited < 2000) begin
            @(negedge clk);
            waited++;
        end
        check(probe_frames == 1 && probe_whole && probe_epoch == second_epoch,
              $sformatf("%s: %0d frames of chunk %0d written in epoch %0d went out (whole %0b, epoch %0d), last IDLE epoch %0d; entries of the acknowledged epoch must be sent (link specification, Epochs)",
                        case_name, probe_frames, probe_chunk, second_epoch, probe_whole, probe_epoch, line_idle_epoch));
        check(line_idle_epoch == int'(second_epoch),
              $sformatf("%s: IDLE frames carry epoch %0d after the second acknowledge, expected %0d", case_name, line_idle_epoch, second_epoch));
    endtask

    initial begin
        repeat (4) @(posedge clk);
        rst <= 0;
        repeat (4) @(negedge clk);
        dispatcher_epoch <= 1;
        epoch_request <= 1;
        wait (epoch_acknowledge == 1);
        @(negedge clk);
        link_running <= 1;
        repeat (20) @(negedge clk);

        if ($test$plusargs("request_in_purge"))
            request_in_purge();
        else begin
            for (int point = AT_START; point <= AT_PAYLOAD; point++)
                for (int by_drop = 0; by_drop < 2; by_drop++)
                    for (int status = 0; status < 2; status++) begin
                        // a drop takes the link down, so no frame starts with it
                        if (by_drop && point == AT_START)
                            continue;
                        if (status && point == AT_PAYLOAD)
                            continue;
                        run_case(point, by_drop, status ? FRAME_STATUS : FRAME_DATA);
                    end

            check(window_hits == window_cases, $sformatf("%0d changes met the start cycle or the header, %0d placed there", window_hits, window_cases));
            check(payload_hits == cases - window_cases, $sformatf("%0d changes met the payload, %0d placed there", payload_hits, cases - window_cases));
            check(target_checked == cases, $sformatf("%0d frames hit by a change checked on the line, %0d cases", target_checked, cases));
            $display("%0d cases, %0d changes in the start cycle or header, %0d in the payload, %0d whole and %0d aborted DATA or STATUS frames",
                     cases, window_hits, payload_hits, frames_whole, frames_aborted);
        end
        finish();
    end

    initial begin
        #20ms;
        fail("time limit");
        finish();
    end
endmodule
