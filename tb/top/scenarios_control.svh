// Malformed chunks, counters, error log and the flash update, in tb_top

    // Register map
    localparam logic [15:0] CONTROL_ID = 16'h0000, CONTROL_VERSION = 16'h0001, CONTROL_SCRATCH = 16'h0002;
    localparam logic [15:0] CONTROL_TIME = 16'h0003, CONTROL_BUDGET = 16'h0010, CONTROL_LOSS_INTERVAL = 16'h0011;
    localparam logic [15:0] CONTROL_SETTINGS_STATUS = 16'h0012, CONTROL_RETRY_LIMIT = 16'h0013;
    localparam logic [15:0] CONTROL_PROBE_BLOCK = 16'h0014, CONTROL_CALIBRATE = 16'h0015;
    localparam logic [15:0] CONTROL_SOFT_RESET = 16'h0020, CONTROL_STATUS = 16'h0021;
    localparam logic [15:0] CONTROL_DEC_COUNTER = 16'h0100, CONTROL_EMMC_COUNTER = 16'h0110;
    localparam logic [15:0] CONTROL_SYS_COUNTER = 16'h0120, CONTROL_EMMC_STATE = 16'h0130;
    localparam logic [15:0] CONTROL_EMMC_ERRORS = 16'h0134, CONTROL_EMMC_PHASE = 16'h0138;
    localparam logic [15:0] CONTROL_EMMC_CALIBRATIONS = 16'h0139, CONTROL_RX_STATUS = 16'h0140;
    localparam logic [15:0] CONTROL_ERROR_RECORD = 16'h0200, CONTROL_ERROR_TIME = 16'h0201;
    localparam logic [15:0] CONTROL_ERROR_STATUS = 16'h0202, CONTROL_ERROR_CONTROL = 16'h0203;
    localparam logic [15:0] CONTROL_FLASH_COMMAND = 16'h0300, CONTROL_FLASH_ADDRESS = 16'h0301;
    localparam logic [15:0] CONTROL_FLASH_DATA = 16'h0302, CONTROL_FLASH_BUFFER = 16'h0400;

    localparam logic [7:0] RESPONSE_UNMAPPED = 8'h02;
    localparam logic [7:0] CHUNK_STORAGE = 8'h10, CHUNK_BAD_REQUEST = 8'h11, CHUNK_TIMEOUT = 8'h12;
    localparam int unsigned BUDGET_RESET = 262_144;
    localparam int unsigned LOG_RECORDS = 256;

    task automatic read_register(logic [15:0] address, output logic [31:0] data, input string what);
        logic [7:0] status;
        controller.read(address, status, data);
        check(status == 8'h00, $sformatf("%s (%04h): response status %02h", what, address, status));
    endtask

    task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
        logic [7:0] status;
        logic [31:0] data;
        controller.read(address, status, data);
        check(status == 8'h00 && data == expected,
              $sformatf("%s (%04h): status %02h value %0d (%08h), expected %0d (%08h)",
                        what, address, status, data, data, expected, expected));
    endtask

    // Chunk reports
    // Each report at a lane's done port is counted, and an error report goes
    // into a model of the log in the order in which the log takes them: by
    // cycle, then lowest lane first.
    int unsigned lane_reports [3] = '{0, 0, 0};
    int unsigned lane_errors [3] = '{0, 0, 0};
    logic [25:0] log_records [$];
    realtime     log_times [$];
    int unsigned log_dropped = 0;
    realtime     control_release = 0;

    always @(negedge dut.ctrl_rst)
        control_release = $realtime;

    always @(posedge dut.ctrl_rst) begin
        log_records.delete();
        log_times.delete();
        log_dropped = 0;
    end

    always @(posedge dut.dec_clk)
        if (!dut.dec_rst)
            for (int lane = 0; lane < 3; lane++)
                if (dut.done_valid[lane] && dut.done_ready[lane]) begin
                    lane_reports[lane]++;
                    if (dut.done_status[lane] != 8'h00) begin
                        lane_errors[lane]++;
                        if (log_records.size() < LOG_RECORDS) begin
                            log_records.push_back({2'(lane), dut.done_status[lane], dut.done_sequence[lane]});
                            log_times.push_back($realtime);
                        end else if (log_dropped < 65535)
                            log_dropped++;
                    end
                end

    always @(posedge dut.dec_rst) begin
        lane_reports = '{0, 0, 0};
        lane_errors = '{0, 0, 0};
    end

    // Report overlaps
    // Reports leave one a cycle in hand-over order, the lowest lane first
    // within a cycle and none in its own hand-over cycle, so a cycle with two
    // or three hand-overs leaves reports waiting. An overlap is a hand-over
    // by a lane whose previous report had to wait and leaves in the same
    // cycle or left in the one before. A design that holds one report per
    // lane can lose the earlier report there. The image holds such a lane
    // until its report has left, which moves the hand-over one cycle later,
    // so that case counts too.
    int unsigned report_lanes [$];
    int unsigned report_cycles [$];
    bit          report_waiting [3];
    bit          report_waited [3];
    int unsigned report_left [3];
    int unsigned dec_cycle = 0;
    int unsigned crowded_cycles = 0;
    int unsigned report_overlaps = 0;
    bit          trace_handover = 0;

    initial trace_handover = $test$plusargs("handover_trace");

    always @(posedge dut.dec_clk)
        if (dut.dec_rst) begin
            report_lanes.delete();
            report_cycles.delete();
            report_waiting = '{0, 0, 0};
            report_waited = '{0, 0, 0};
        end else begin
            logic [2:0] handed;
            dec_cycle++;
            handed = dut.done_valid & dut.done_ready;

            // oldest report leaves
            if (report_lanes.size() > 0 && report_cycles[0] < dec_cycle) begin
                int unsigned lane;
                lane = report_lanes.pop_front();
                report_waited[lane] = dec_cycle > report_cycles.pop_front() + 1;
                report_waiting[lane] = 0;
                report_left[lane] = dec_cycle;
            end

            // this cycle's hand-overs join
            if (handed == 3'b011 || handed == 3'b101 || handed == 3'b110 || handed == 3'b111)
                crowded_cycles++;
            for (int lane = 0; lane < 3; lane++)
                if (handed[lane]) begin
                    if (report_waiting[lane] || (report_waited[lane] && report_left[lane] + 1 >= dec_cycle)) begin
                        report_overlaps++;
                        if (trace_handover)
                            $display("top: %0.3f us lane %0d hands over chunk %0d, its last report left in dec cycle %0d, now %0d",
                                     $realtime / 1.0e6, lane, dut.done_sequence[lane], report_left[lane], dec_cycle);
                    end
                    report_lanes.push_back(lane);
                    report_cycles.push_back(dec_cycle);
                    report_waiting[lane] = 1;
                    report_waited[lane] = 0;
                end
            if (trace_handover && handed != 0)
                $display("top: %0.3f us dec cycle %0d hand-over %03b, chunks %0d %0d %0d, %0d reports waiting",
                         $realtime / 1.0e6, dec_cycle, handed, dut.done_sequence[0], dut.done_sequence[1],
                         dut.done_sequence[2], report_lanes.size());
        end

    // dec cycles with the frame FIFO full
    int unsigned frame_fifo_full_cycles = 0;
    always @(posedge dut.dec_clk)
        if (dut.dec_rst)
            frame_fifo_full_cycles = 0;
        else if (dut.link_unit.frame_write_level == 512)
            frame_fifo_full_cycles++;

    // Messages of the SoC, every slot that is not training pattern
    int unsigned soc_messages = 0;
    always @(soc.slots_sent)
        if (!soc.slot_is_pattern)
            soc_messages++;

    // Model expectations
    // Each chunk is tallied when it is planned, with the status, blocks and
    // frames that the model gives it.
    int unsigned planned_tallied = 0;
    logic [7:0]  planned_status [4096];
    int unsigned expected_by_status [256];
    int unsigned expected_blocks [4] = '{0, 0, 0, 0};
    int unsigned expected_frames = 0;

    initial
        for (int s = 0; s < 256; s++)
            expected_by_status[s] = 0;

    always @(soc.plan_count)
        while (planned_tallied < soc.plan_count) begin
            int          entry;
            int unsigned length;
            logic [7:0]  status;
            entry = soc.plan_entry[planned_tallied];
            status = (entry < 0) ? CHUNK_BAD_REQUEST : 8'(soc.index_status[entry]);
            length = (entry < 0) ? soc.plan_bad_length[planned_tallied] : soc.index_length[entry];
            planned_status[planned_tallied] = status;
            expected_by_status[status]++;
            // a block counts once for each load that takes words from it
            if (status != CHUNK_BAD_REQUEST)
                expected_blocks[soc.index_device[entry]] += (soc.index_word[entry] + (length + 15) / 16 + 31) / 32;
            expected_frames += (status == 8'h00) ? (soc.index_decoded[entry] + 255) / 256 : 1;
            planned_tallied++;
        end

    function automatic int unsigned expected_errors();
        int unsigned total = 0;
        for (int s = 1; s < 256; s++)
            total += expected_by_status[s];
        return total;
    endfunction

    // Cycle budget
    int          timeout_entry = -1;
    int unsigned timeout_saved_status = 0;

    task automatic set_budget(int unsigned cycles);
        logic [31:0] data;
        int unsigned tries = 0;
        controller.write(CONTROL_BUDGET, cycles);
        expect_register(CONTROL_BUDGET, cycles, "BUDGET");
        do begin
            read_register(CONTROL_SETTINGS_STATUS, data, "SETTINGS_STATUS");
            tries++;
        end while (!data[0] && tries < 20);
        if (!data[0])
            loop_stuck("BUDGET poll", $sformatf("dec did not take BUDGET %0d within %0d reads", cycles, tries));
    endtask

    // Error log
    task automatic expect_log_status(string what);
        expect_register(CONTROL_ERROR_STATUS, {16'(log_dropped), 7'h00, 9'(log_records.size())},
                        {"ERROR_STATUS ", what});
    endtask

    // Reads the oldest record and its time and compares them with the model,
    // then pops it, with a clear of the dropped count if asked.
    task automatic read_oldest_record(bit with_time, bit clear = 0);
        logic [31:0] record, stamp;
        logic [25:0] expected;
        realtime     arrival;
        int unsigned place;
        if (log_records.size() == 0) begin
            fail("error log model is empty");
            return;
        end
        expected = log_records[0];
        arrival = log_times[0];
        read_register(CONTROL_ERROR_RECORD, record, "ERROR_RECORD");
        check(record == {1'b1, 5'h00, expected},
              $sformatf("ERROR_RECORD %08h, expected lane %0d status %02h chunk %0d", record, expected[25:24],
                        expected[23:16], expected[15:0]));
        place = soc.position(record[15:0]);
        check(place < planned_tallied && planned_status[place] == record[23:16],
              $sformatf("ERROR_RECORD of chunk %0d (plan position %0d) has status %02h, model %02h", record[15:0], place,
                        record[23:16], (place < planned_tallied) ? planned_status[place] : 8'hFF));
        if (with_time) begin
            int unsigned microseconds;
            microseconds = int'($floor((arrival - control_release) / 1.0e6));
            read_register(CONTROL_ERROR_TIME, stamp, "ERROR_TIME");
            check(stamp >= microseconds && stamp <= microseconds + 2,
                  $sformatf("ERROR_TIME %0d of chunk %0d, reported %0d us after the ctrl reset", stamp, expected[15:0],
                            microseconds));
        end
        controller.write(CONTROL_ERROR_CONTROL, {30'h0, clear, 1'b1});
        void'(log_records.pop_front());
        void'(log_times.pop_front());
        if (clear)
            log_dropped = 0;
    endtask

    task automatic expect_log_empty(string what);
        expect_log_status(what);
        expect_register(CONTROL_ERROR_RECORD, 32'h0, {"ERROR_RECORD of an empty log ", what});
        expect_register(CONTROL_ERROR_TIME, 32'h0, {"ERROR_TIME of an empty log ", what});
    endtask

    task automatic read_whole_log(bit with_time);
        int unsigned records;
        records = log_records.size();
        expect_log_status("before reading the log");
        for (int i = 0; i < records; i++)
            read_oldest_record(with_time);
        expect_log_empty("after reading every record");
    endtask

    // Frames as the SoC parses them. A DATA or STATUS frame counts as sent
    // again when it is not past the last one seen since the last drop, and
    // a TRAIN frame marks a drop. With +resend_check a frame may be sent again
    // only in a run that starts at the frame named by a NAK.
    bit          trace_frames_again = 0;
    bit          resend_check = 0;
    int unsigned frames_seen = 0;
    int unsigned frames_again = 0;
    bit          frame_seen_since_drop = 0;
    logic [15:0] last_frame_chunk;
    int unsigned last_frame_number;
    logic [15:0] nak_chunks [$];
    int unsigned nak_frames [$];
    bit          resend_run = 0;

    initial begin
        trace_frames_again = $test$plusargs("frames_again_trace");
        resend_check = $test$plusargs("resend_check");
    end

    always @(soc.naks_sent) begin
        nak_chunks.push_back(soc.expected_chunk);
        nak_frames.push_back(soc.expected_frame);
    end

    function automatic bit frame_past(logic [15:0] chunk, int unsigned number, logic [15:0] than_chunk,
                                      int unsigned than_number);
        return soc.sequence_before(than_chunk, chunk) || (chunk == than_chunk && number > than_number);
    endfunction

    always @(negedge soc.in_frame) begin
        logic [3:0]  kind;
        logic [15:0] chunk;
        int unsigned number;
        kind = soc.frame_words[0][11:8];
        chunk = soc.frame_words[0][31:16];
        number = soc.frame_words[1][5:0];
        if (kind == 4'd3) begin
            frame_seen_since_drop = 0;
            resend_run = 0;
            nak_chunks.delete();
            nak_frames.delete();
        end else if (kind == 4'd1 || kind == 4'd2) begin
            frames_seen++;
            if (frame_seen_since_drop && !frame_past(chunk, number, last_frame_chunk, last_frame_number)) begin
                frames_again++;
                if (trace_frames_again)
                    $display("top: %0.3f us frame %0d of chunk %0d sent again, after frame %0d of chunk %0d",
                             $realtime / 1.0e6, number, chunk, last_frame_number, last_frame_chunk);
                if (resend_check && !resend_run) begin
                    check(nak_chunks.size() > 0 && nak_chunks[0] == chunk && nak_frames[0] == number,
                          (nak_chunks.size() == 0)
                          ? $sformatf("frame %0d of chunk %0d sent again without a NAK", number, chunk)
                          : $sformatf("frame %0d of chunk %0d sent again, the NAK named frame %0d of chunk %0d",
                                      number, chunk, nak_frames[0], nak_chunks[0]));
                    if (nak_chunks.size() > 0) begin
                        void'(nak_chunks.pop_front());
                        void'(nak_frames.pop_front());
                    end
                end
                resend_run = 1;
            end else begin
                // a NAK that names a frame never seen whole is answered by a new one
                while (nak_chunks.size() > 0 && nak_chunks[0] == chunk && nak_frames[0] == number) begin
                    void'(nak_chunks.pop_front());
                    void'(nak_frames.pop_front());
                end
                last_frame_chunk = chunk;
                last_frame_number = number;
                frame_seen_since_drop = 1;
                resend_run = 0;
            end
        end
    end

    // Registers, counters and status
    task automatic check_ctrl_registers();
        logic [31:0] data;
        logic [7:0]  status;
        realtime     started;
        expect_register(CONTROL_ID, 32'h4144_4543, "ID");
        expect_register(CONTROL_VERSION, 32'h0000_0100, "VERSION");
        expect_register(CONTROL_SCRATCH, 32'hC0DE_F00D, "SCRATCH");
        started = $realtime;
        read_register(CONTROL_TIME, data, "TIME");
        check(data >= int'($floor((started - control_release) / 1.0e6))
              && data <= int'($ceil(($realtime - control_release) / 1.0e6)),
              $sformatf("TIME %0d us, read from %0.1f to %0.1f us after the ctrl reset", data,
                        (started - control_release) / 1.0e6, ($realtime - control_release) / 1.0e6));
        expect_register(CONTROL_BUDGET, BUDGET_RESET, "BUDGET");
        expect_register(CONTROL_LOSS_INTERVAL, 1024, "LOSS_INTERVAL");
        expect_register(CONTROL_SETTINGS_STATUS, 32'h7, "SETTINGS_STATUS");
        expect_register(CONTROL_RETRY_LIMIT, 3, "RETRY_LIMIT");
        expect_register(CONTROL_PROBE_BLOCK, 0, "PROBE_BLOCK");
        expect_register(CONTROL_CALIBRATE, 0, "CALIBRATE");
        expect_register(CONTROL_SOFT_RESET, 0, "SOFT_RESET");
        expect_register(CONTROL_ERROR_CONTROL, 0, "ERROR_CONTROL, write-only");
        expect_register(CONTROL_FLASH_COMMAND, 32'h0000_0100, "FLASH_COMMAND after READ_ID");
        expect_register(CONTROL_FLASH_ADDRESS, 0, "FLASH_ADDRESS");
        expect_register(CONTROL_FLASH_DATA, 32'h00EF_4018, "FLASH_DATA after READ_ID");
        for (int i = 0; i < 8; i++) begin
            logic [15:0] address;
            address = (i == 0) ? 16'h0004 : (i == 1) ? 16'h0016 : (i == 2) ? 16'h0022 : (i == 3) ? 16'h013A
                    : (i == 4) ? 16'h0141 : (i == 5) ? 16'h0204 : (i == 6) ? 16'h0303 : 16'h0440;
            controller.read(address, status, data);
            check(status == RESPONSE_UNMAPPED && data == 0,
                  $sformatf("unmapped address %04h: status %02h data %08h", address, status, data));
        end
    endtask

    task automatic check_emmc_status();
        logic [31:0] data;
        // A read paused for a following load stays in LOAD for PAUSE_CYCLES
        // (100 us) after its last block, then ends with CMD12.
        #200000000;
        for (int d = 0; d < 4; d++) begin
            expect_register(CONTROL_EMMC_STATE + 16'(d), 32'h0000_0006, $sformatf("EMMC_STATE[%0d], ready, no error", d));
            expect_register(CONTROL_EMMC_ERRORS + 16'(d), 32'h0, $sformatf("EMMC_ERRORS[%0d]", d));
        end
        read_register(CONTROL_EMMC_PHASE, data, "EMMC_PHASE");
        check(data[31] && data[27:24] == 4'hF && data[22:16] == data[6:0] && data[14:8] >= 3 && data[14:8] <= 36
              && data[30:28] == 0 && data[23] == 0 && data[15] == 0 && data[7] == 0,
              $sformatf("EMMC_PHASE %08h: valid, four devices, the PLL at the phase in use, a window of 3 to 36 steps", data));
        expect_register(CONTROL_EMMC_CALIBRATIONS, 1, "EMMC_CALIBRATIONS");
    endtask

    // The dec counters of the chunk path (0 to 9 and 15) and the log status
    task automatic check_dec_counters();
        int unsigned reported = 0, failed = 0;
        for (int lane = 0; lane < 3; lane++) begin
            reported += lane_reports[lane];
            failed += lane_errors[lane];
        end
        check(reported == planned_tallied && failed == expected_errors(),
              $sformatf("lanes reported %0d chunks, %0d with errors; the model has %0d and %0d", reported, failed,
                        planned_tallied, expected_errors()));
        for (int lane = 0; lane < 3; lane++) begin
            expect_register(CONTROL_DEC_COUNTER + 16'(lane), lane_reports[lane], $sformatf("DEC_COUNTER[%0d], lane %0d chunks", lane, lane));
            expect_register(CONTROL_DEC_COUNTER + 16'(lane + 3), lane_errors[lane],
                            $sformatf("DEC_COUNTER[%0d], lane %0d errors", lane + 3, lane));
        end
        expect_register(CONTROL_DEC_COUNTER + 6, planned_tallied, "DEC_COUNTER[6], requests accepted");
        expect_register(CONTROL_DEC_COUNTER + 7, expected_by_status[CHUNK_BAD_REQUEST], "DEC_COUNTER[7], BAD_REQUEST");
        expect_register(CONTROL_DEC_COUNTER + 8, expected_by_status[CHUNK_TIMEOUT], "DEC_COUNTER[8], TIMEOUT");
        expect_register(CONTROL_DEC_COUNTER + 9, expected_by_status[CHUNK_STORAGE], "DEC_COUNTER[9], STORAGE");
        expect_register(CONTROL_DEC_COUNTER + 15, 0, "DEC_COUNTER[15], records dropped before the log");
        expect_log_status("with the counters");
    endtask

    // the same with the status words that the image has wired so far
    task automatic check_dec_registers();
        logic [31:0] data;
        check_dec_counters();
        read_register(CONTROL_STATUS, data, "STATUS");
        check((data & 32'hFFFF_FFF7) == 32'h0000_0007,
              $sformatf("STATUS %08h: PLLs locked, link up, no domain in reset", data));
        check_emmc_status();
    endtask

    // Every counter and status register
    // Every drop of the image in these scenarios is one the SoC caused by
    // stopping its clock or one it saw as a training block, and every NAK
    // leads to one rewind. The power-up start counts as one epoch change,
    // because the dispatcher handles a drop after every sys reset.
    task automatic check_all_registers();
        logic [31:0] data;
        int unsigned lower, upper, naks, drops;
        check_dec_registers();
        check_ctrl_registers();
        expect_register(CONTROL_STATUS, 32'h0000_000F, "STATUS, forwarded clock active");
        naks = soc.naks_sent;
        drops = soc.own_drops + soc.drops_seen;

        // dec counters of the link
        expect_register(CONTROL_DEC_COUNTER + 10, naks, "DEC_COUNTER[10], rewinds on a NAK");
        expect_register(CONTROL_DEC_COUNTER + 11, 1 + naks + drops, "DEC_COUNTER[11], epoch changes");
        read_register(CONTROL_DEC_COUNTER + 12, data, "DEC_COUNTER[12], entries of an older session");
        // Entries of the session before a drop are dropped only if dec reads
        // them after it has taken the new session, which depends on timing.
        check(drops != 0 || data == 0, $sformatf("DEC_COUNTER[12] %0d entries of an older session without any drop", data));
        expect_register(CONTROL_DEC_COUNTER + 13, 0, "DEC_COUNTER[13], storage entries of a load not pending");
        expect_register(CONTROL_DEC_COUNTER + 14, frame_fifo_full_cycles, "DEC_COUNTER[14], frame FIFO full");

        // eMMC counters
        for (int d = 0; d < 4; d++) begin
            expect_register(CONTROL_EMMC_COUNTER + 16'(d), expected_blocks[d], $sformatf("EMMC_COUNTER[%0d], blocks", d));
            expect_register(CONTROL_EMMC_COUNTER + 16'(d + 4), 0, $sformatf("EMMC_COUNTER[%0d], STORAGE loads", d + 4));
        end

        // sys counters
        if (naks == 0 && drops == 0)
            check(frames_seen == expected_frames,
                  $sformatf("the SoC saw %0d DATA and STATUS frames, the model gives %0d", frames_seen, expected_frames));
        expect_register(CONTROL_SYS_COUNTER + 0, frames_seen, "SYS_COUNTER[0], DATA and STATUS frames");
        expect_register(CONTROL_SYS_COUNTER + 1, frames_again, "SYS_COUNTER[1], frames sent again");
        expect_register(CONTROL_SYS_COUNTER + 2, drops, "SYS_COUNTER[2], link drops");
        expect_register(CONTROL_SYS_COUNTER + 3, soc.agreements, "SYS_COUNTER[3], trainings");
        // a message frozen in the receiver by a clock stop is never counted
        lower = soc_messages - soc.messages_spoiled;
        lower = (lower > 2 + 2 * soc.own_drops) ? lower - 2 - 2 * soc.own_drops : 0;
        read_register(CONTROL_SYS_COUNTER + 4, data, "SYS_COUNTER[4], good messages");
        upper = soc_messages - soc.messages_spoiled;
        check(data >= lower && data <= upper,
              $sformatf("SYS_COUNTER[4] %0d good messages, the SoC sent %0d to %0d during the read", data, lower, upper));
        expect_register(CONTROL_SYS_COUNTER + 5, soc.messages_spoiled, "SYS_COUNTER[5], damaged messages");
        expect_register(CONTROL_SYS_COUNTER + 6, naks, "SYS_COUNTER[6], NAKs");
        expect_register(CONTROL_SYS_COUNTER + 7, soc.own_drops, "SYS_COUNTER[7], forwarded-clock losses");

        // receiver status word: running in the SoC's session, aligned and
        // agreed, the unused bits zero
        read_register(CONTROL_RX_STATUS, data, "RX_STATUS");
        check(data[31:28] == soc.session_copy && data[26:24] == 3'd5 && data[17] && data[16]
              && (data & 32'h08CC_8080) == 0,
              $sformatf("RX_STATUS %08h, expected session %0d, step 5 (running), agreed and aligned", data, soc.session_copy));
    endtask

    // Scenarios on the chunk path
    function automatic bit plan_control(string scenario);
        case (scenario)
            "timeout": begin
                int clean_entry;
                timeout_entry = find_entry(2000, 16384, -1);
                clean_entry = find_entry(1, 16384, timeout_entry);
                if (timeout_entry < 0 || clean_entry < 0) begin
                    fail("timeout needs a set with a good chunk of 2,000 bytes or more and another good chunk");
                    return 1;
                end
                // The model never gives TIMEOUT, so the SoC is told to expect
                // it for this chunk alone.
                timeout_saved_status = soc.index_status[timeout_entry];
                soc.index_status[timeout_entry] = CHUNK_TIMEOUT;
                soc.hold_requests = 1;
                soc.plan_add(timeout_entry);
                soc.plan_add(clean_entry);
            end
            "log_overflow": begin
                int unsigned lengths [4] = '{0, 37, 16385, 65535};
                soc.hold_requests = 1;
                soc.request_stop = int'(soc.plan_count) + LOG_RECORDS + 14;
                for (int i = 0; i < LOG_RECORDS + 17; i++)
                    soc.plan_add(-1, lengths[i % 4]);
            end
            "report_overlap", "nak_epoch_count": begin
                // lengths below 38 bytes or above 16,384, answered at once
                int unsigned requests;
                requests = (scenario == "report_overlap") ? 300 : 360;
                soc.hold_requests = 1;
                for (int i = 0; i < requests; i++)
                    soc.plan_add(-1, random_below(2) ? random_below(38) : 16385 + random_below(65536 - 16385));
            end
            "error_log", "registers", "dec_registers": ;
            default: return 0;
        endcase
        return 1;
    endfunction

    task automatic disturb_control(string scenario, inout bit known);
        int unsigned first;
        first = phase_plan_before;
        case (scenario)
            "timeout": begin
                set_budget(64);
                soc.request_stop = int'(first) + 1;
                soc.hold_requests = 0;
                wait_chunks(1);
                set_budget(BUDGET_RESET);
                soc.index_status[timeout_entry] = timeout_saved_status;
                soc.request_stop = -1;
                wait_chunks(2);
            end

            "error_log": begin
                // records reach the log within a microsecond
                #5000000;
                read_whole_log(1);
                controller.write(CONTROL_ERROR_CONTROL, 32'h1);
                expect_log_empty("after a pop of the empty log");
            end

            "log_overflow": begin
                // 270 records into an empty log: the first 256 are kept
                expect_log_empty("before the overflow");
                soc.hold_requests = 0;
                wait_chunks(LOG_RECORDS + 14);
                #5000000;
                check(log_records.size() == LOG_RECORDS && log_dropped == 14,
                      $sformatf("log model holds %0d records with %0d dropped", log_records.size(), log_dropped));
                expect_log_status("full");
                expect_register(CONTROL_DEC_COUNTER + 15, 0, "DEC_COUNTER[15], nothing lost before the log");
                controller.write(CONTROL_ERROR_CONTROL, 32'h2);
                log_dropped = 0;
                expect_log_status("after a clear of the dropped count");
                read_oldest_record(1);
                expect_log_status("after one pop of a full log");

                // one record fills the log again and the next is dropped
                soc.request_stop = int'(first) + LOG_RECORDS + 16;
                wait_chunks(LOG_RECORDS + 16);
                #5000000;
                expect_log_status("full again");
                read_oldest_record(1, 1);
                expect_log_status("after a pop with a clear");
                read_whole_log(0);
                controller.write(CONTROL_ERROR_CONTROL, 32'h3);
                expect_log_empty("after a pop and clear of the empty log");

                // the log goes on after its slots have wrapped
                soc.request_stop = -1;
                wait_chunks(LOG_RECORDS + 17);
                #5000000;
                read_whole_log(1);
            end

            "report_overlap": begin
                int unsigned crowded_before, overlaps_before;
                crowded_before = crowded_cycles;
                overlaps_before = report_overlaps;
                soc.nak_percent = base_nak_percent;
                soc.header_damage_percent = base_header_percent;
                soc.hold_requests = 0;

                // The acknowledgement moves on only every few slots, so the
                // chunks wait in their halves and the lanes restart together.
                while (base_ack_step_slots > 0 && soc.chunks_done < soc.plan_count) begin
                    soc.frozen_ack = soc.expected_chunk;
                    soc.freeze_ack = 1;
                    wait_slots(base_ack_step_slots);
                end
                soc.freeze_ack = 0;
                wait_chunks(soc.plan_count - first);
                #5000000;

                $display("top: %s: %0d dec cycles with two or three hand-overs, %0d overlaps, %0d frames and %0d headers taken as damaged",
                         scenario, crowded_cycles - crowded_before, report_overlaps - overlaps_before,
                         soc.naks_planted - phase_planted_before, soc.headers_damaged - phase_headers_before);
                check(report_overlaps > overlaps_before,
                      $sformatf("%s: no lane handed over again as its waiting report left, so reports never met", scenario));
                check_dec_counters();
                read_whole_log(0);
            end

            "nak_epoch_count": begin
                logic [31:0] rewinds_before, changes_before, drops_before, rewinds, changes, drops;
                int unsigned naks_before;
                read_register(CONTROL_DEC_COUNTER + 10, rewinds_before, "DEC_COUNTER[10], rewinds on a NAK");
                read_register(CONTROL_DEC_COUNTER + 11, changes_before, "DEC_COUNTER[11], epoch changes");
                read_register(CONTROL_SYS_COUNTER + 2, drops_before, "SYS_COUNTER[2], link drops");
                naks_before = soc.naks_sent;
                soc.nak_percent = base_nak_percent;
                soc.header_damage_percent = base_header_percent;
                soc.hold_requests = 0;
                wait_chunks(soc.plan_count - first);
                #2000000;
                read_register(CONTROL_DEC_COUNTER + 10, rewinds, "DEC_COUNTER[10], rewinds on a NAK");
                read_register(CONTROL_DEC_COUNTER + 11, changes, "DEC_COUNTER[11], epoch changes");
                read_register(CONTROL_SYS_COUNTER + 2, drops, "SYS_COUNTER[2], link drops");
                $display("top: %s: DEC_COUNTER[10] %0d to %0d, DEC_COUNTER[11] %0d to %0d, SYS_COUNTER[2] %0d to %0d, %0d NAKs sent, %0d frames and %0d headers taken as damaged",
                         scenario, rewinds_before, rewinds, changes_before, changes, drops_before, drops,
                         soc.naks_sent - naks_before, soc.naks_planted - phase_planted_before,
                         soc.headers_damaged - phase_headers_before);
                check(drops == drops_before, $sformatf("%s: SYS_COUNTER[2] went from %0d to %0d, the link dropped", scenario,
                                                       drops_before, drops));
                check(rewinds - rewinds_before > 0, $sformatf("%s: no rewind, so the epoch count was not tested", scenario));
                check(changes - changes_before == rewinds - rewinds_before,
                      $sformatf("%s: DEC_COUNTER[11] grew by %0d epoch changes and DEC_COUNTER[10] by %0d rewinds; with no drop each NAK is one of each",
                                scenario, changes - changes_before, rewinds - rewinds_before));
                check(rewinds - rewinds_before == soc.naks_sent - naks_before,
                      $sformatf("%s: DEC_COUNTER[10] grew by %0d rewinds for %0d NAKs with no drop", scenario,
                                rewinds - rewinds_before, soc.naks_sent - naks_before));
            end

            "dec_registers": check_dec_registers();
            "registers": check_all_registers();
            default: return;
        endcase
        known = 1;
    endtask

    // Configuration flash
    // Three stand-in images: the primary found at the start, the golden one
    // and the new primary of the update. The golden image, its jump page and
    // everything else in the protected region are kept as written at
    // manufacture and compared after every step.
    localparam logic [23:0] GOLDEN_BASE = 24'hC0_0000;
    localparam logic [23:0] JUMP_PAGE = 24'hFF_FF00;
    localparam int unsigned PROTECTED_BYTES = 1 << 22;
    localparam int FLASH_IDLE = 0, FLASH_ERASING = 1, FLASH_PROGRAMMING = 2, FLASH_WRITING_STATUS = 3;
    localparam int READ_ID = 1, READ_STATUS = 2, ERASE_4K = 3, ERASE_64K = 4, PROGRAM = 5, READ = 6;
    localparam int RESULT_OK = 0, RESULT_PROTECTED = 1, RESULT_MISALIGNED = 2, RESULT_BAD_COMMAND = 3;
    localparam int OLD_PRIMARY = 0, GOLDEN = 1, NEW_PRIMARY = 2;

    logic [7:0]  image_bytes [3][4096];
    int unsigned image_length [3] = '{700, 1000, 900};
    logic [7:0]  protected_copy [PROTECTED_BYTES];
    int unsigned flash_selects = 0;
    bit          power_lost = 0;
    bit          update_done = 0;

    always @(negedge flash_cs_n)
        flash_selects++;

    function automatic void build_image(int index);
        logic [31:0] crc, length;
        length = image_length[index];
        image_bytes[index][0] = 8'hFF;
        image_bytes[index][1] = 8'hFF;
        image_bytes[index][2] = 8'hBD;
        image_bytes[index][3] = 8'hB3;
        for (int i = 0; i < 4; i++)
            image_bytes[index][4 + i] = length[31 - 8 * i -: 8];
        image_bytes[index][8] = 8'(index);
        for (int i = 9; i < length - 4; i++)
            image_bytes[index][i] = 8'(random32());
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < length - 4; i++)
            crc = flash.crc32(crc, image_bytes[index][i]);
        crc = ~crc;
        for (int i = 0; i < 4; i++)
            image_bytes[index][length - 4 + i] = crc[31 - 8 * i -: 8];
    endfunction

    function automatic logic [7:0] page_byte(int index, int unsigned offset);
        return (offset < image_length[index]) ? image_bytes[index][offset] : 8'hFF;
    endfunction

    function automatic void manufacture();
        for (int k = 0; k < 3; k++)
            build_image(k);
        for (int i = 0; i < image_length[OLD_PRIMARY]; i++)
            flash.memory[i] = image_bytes[OLD_PRIMARY][i];
        for (int i = 0; i < image_length[GOLDEN]; i++)
            flash.memory[GOLDEN_BASE + 24'(i)] = image_bytes[GOLDEN][i];
        flash.memory[JUMP_PAGE] = 8'hFF;
        flash.memory[JUMP_PAGE + 1] = 8'hFF;
        flash.memory[JUMP_PAGE + 2] = 8'hBD;
        flash.memory[JUMP_PAGE + 3] = 8'hB3;
        flash.memory[JUMP_PAGE + 4] = GOLDEN_BASE[23:16];
        flash.memory[JUMP_PAGE + 5] = GOLDEN_BASE[15:8];
        flash.memory[JUMP_PAGE + 6] = GOLDEN_BASE[7:0];
        for (int i = 0; i < PROTECTED_BYTES; i++)
            protected_copy[i] = flash.memory[GOLDEN_BASE + 24'(i)];
    endfunction

    function automatic void check_protected(string when);
        int unsigned differ = 0, first = 0;
        for (int i = 0; i < PROTECTED_BYTES; i++)
            if (flash.memory[GOLDEN_BASE + 24'(i)] !== protected_copy[i]) begin
                if (differ == 0)
                    first = i;
                differ++;
            end
        check(differ == 0, $sformatf("%s: %0d bytes of the protected region changed, the first at %06h", when, differ,
                                     GOLDEN_BASE + 24'(first)));
    endfunction

    function automatic void check_boot(int index, string when);
        int address;
        address = flash.boot_address();
        if (index == GOLDEN)
            check(address == int'(GOLDEN_BASE) && flash.memory[GOLDEN_BASE + 8] == 8'(GOLDEN),
                  $sformatf("%s: the device boots from %0h, expected the golden image", when, address));
        else
            check(address == 0 && flash.memory[8] == 8'(index),
                  $sformatf("%s: the device boots from %0h image %0d, expected the %s primary image", when, address,
                            flash.memory[8], (index == OLD_PRIMARY) ? "old" : "new"));
    endfunction

    // Runs one mailbox command and waits for its result. A read during a
    // power failure returns nothing useful, so every caller returns at once
    // when power_lost is set.
    task automatic flash_run(int code, logic [23:0] address, output int result);
        logic [7:0]  status;
        logic [31:0] data;
        controller.write(CONTROL_FLASH_ADDRESS, 32'(address));
        controller.write(CONTROL_FLASH_COMMAND, 32'(code));
        begin : command_poll
            int unsigned reads = 0;
            do begin
                controller.read(CONTROL_FLASH_COMMAND, status, data);
                reads++;
            end while (data[16] && !power_lost && reads < POLL_READS);
            if (data[16] && !power_lost)
                loop_stuck("flash command poll", $sformatf("command %0d at %06h still busy after %0d reads", code, address, reads));
        end
        result = data[2:0];
        if (!power_lost)
            check(status == 0 && data[10:8] == 3'(code),
                  $sformatf("FLASH_COMMAND %08h status %02h after command %0d at %06h", data, status, code, address));
    endtask

    task automatic check_protect_bits(string when);
        int result;
        logic [31:0] data;
        flash_run(READ_STATUS, 0, result);
        if (power_lost)
            return;
        read_register(CONTROL_FLASH_DATA, data, "FLASH_DATA");
        check(result == RESULT_OK && (data[7:0] & 8'h7C) == 8'h14 && !data[14],
              $sformatf("%s: READ_STATUS result %0d, status registers %06h, expected block protect 0x14 under 0x7C and CMP clear",
                        when, result, data));
    endtask

    task automatic program_page(int index, int unsigned page);
        int result;
        for (int w = 0; w < 64; w++) begin
            controller.write(CONTROL_FLASH_BUFFER + 16'(w),
                             {page_byte(index, 256 * page + 4 * w + 3), page_byte(index, 256 * page + 4 * w + 2),
                              page_byte(index, 256 * page + 4 * w + 1), page_byte(index, 256 * page + 4 * w)});
            if (power_lost)
                return;
        end
        flash_run(PROGRAM, 24'(256 * page), result);
        if (!power_lost)
            check(result == RESULT_OK, $sformatf("PROGRAM of page %0d result %0d", page, result));
    endtask

    task automatic verify_page(int index, int unsigned page);
        int result;
        logic [31:0] data;
        flash_run(READ, 24'(256 * page), result);
        if (power_lost)
            return;
        check(result == RESULT_OK, $sformatf("READ of page %0d result %0d", page, result));
        for (int w = 0; w < 64; w++) begin
            logic [31:0] expected;
            expected = {page_byte(index, 256 * page + 4 * w + 3), page_byte(index, 256 * page + 4 * w + 2),
                        page_byte(index, 256 * page + 4 * w + 1), page_byte(index, 256 * page + 4 * w)};
            read_register(CONTROL_FLASH_BUFFER + 16'(w), data, "FLASH_BUFFER");
            if (power_lost)
                return;
            check(data == expected, $sformatf("page %0d word %0d reads %08h, written %08h", page, w, data, expected));
        end
    endtask

    // The update sequence of the specification, from the identification
    // check to the first page programmed last
    task automatic update_primary();
        int result;
        int unsigned pages;
        logic [31:0] data;
        update_done = 0;
        pages = (image_length[NEW_PRIMARY] + 255) / 256;

        flash_run(READ_ID, 0, result);
        if (!power_lost) begin
            read_register(CONTROL_FLASH_DATA, data, "FLASH_DATA");
            check(result == RESULT_OK && data == 32'h00EF_4018, $sformatf("READ_ID result %0d data %08h", result, data));
        end

        for (int block = 0; block < 64 && !power_lost; block++) begin
            flash_run(ERASE_64K, 24'(block << 16), result);
            if (!power_lost)
                check(result == RESULT_OK, $sformatf("ERASE_64K of block %0d result %0d", block, result));
            if (block == 0)
                check_protect_bits("after the first erase of the update");
        end

        for (int page = 1; page < pages && !power_lost; page++)
            program_page(NEW_PRIMARY, page);
        for (int page = 1; page < pages && !power_lost; page++)
            verify_page(NEW_PRIMARY, page);
        if (!power_lost)
            program_page(NEW_PRIMARY, 0);
        if (!power_lost)
            verify_page(NEW_PRIMARY, 0);
        update_done = 1;
    endtask

    // Power failure
    // The board and the flash lose power together in the middle of the named
    // step. The bench then checks what the device boots and that the
    // protected region is untouched.
    task automatic power_failure(string step);
        int unsigned step_time;
        case (step)
            "status_write": begin
                wait (flash.pending == FLASH_WRITING_STATUS || update_done);
                step_time = 10_000;
            end
            "erase": begin
                wait ((flash.pending == FLASH_ERASING && flash.pending_base == 24'h02_0000) || update_done);
                step_time = 150_000;
            end
            "program": begin
                wait ((flash.pending == FLASH_PROGRAMMING && flash.pending_base == 24'h00_0200) || update_done);
                step_time = 20_000;
            end
            "first_page": begin
                wait ((flash.pending == FLASH_PROGRAMMING && flash.pending_base == 24'h00_0000) || update_done);
                step_time = 20_000;
            end
            default: begin
                fail({"unknown power failure step ", step});
                wait (update_done);
                return;
            end
        endcase
        if (update_done) begin
            fail({"the update ended before the power failure in step ", step});
            return;
        end
        #(64'(random_below(step_time * 9 / 10)) * 1000);
        check(flash.busy, {"the flash was no longer busy at the power failure in step ", step});
        board_reset_n = 0;
        // the engine's CS_N rises with the reset, then the flash loses power
        #1;
        flash.power_fail();
        power_lost = 1;
        $display("top: power failure in step %s at %0.3f us", step, $realtime / 1.0e6);
    endtask

    task automatic power_up(string when);
        wait (update_done);
        #2000000;
        board_reset_n = 1;
        power_lost = 0;
        wait_control_running({"ctrl reset wait after a power failure in step ", when});
        #2000000;
    endtask

    task automatic update_with_failure(string step);
        update_done = 0;
        fork
            update_primary();
            power_failure(step);
        join
        power_up(step);
        check_protected({"after a power failure in step ", step});
        check_boot((step == "status_write") ? OLD_PRIMARY : GOLDEN, {"after a power failure in step ", step});
        if (step != "status_write")
            check_protect_bits({"after a power failure in step ", step});
    endtask

    // Commands at the protected boundary
    // Every refused command must finish at once with nothing sent to the
    // flash, and the allowed ones next to the boundary must change exactly
    // their own range.
    task automatic boundary_command(int code, logic [23:0] address, int expected, string what, int alternative = -1);
        logic [7:0]  status;
        logic [31:0] data;
        int unsigned selects, erases, programs, status_writes;
        selects = flash_selects;
        erases = flash.erases;
        programs = flash.programs;
        status_writes = flash.status_writes;
        controller.write(CONTROL_FLASH_ADDRESS, 32'(address));
        controller.write(CONTROL_FLASH_COMMAND, 32'(code));
        controller.read(CONTROL_FLASH_COMMAND, status, data);
        if (expected == RESULT_OK) begin : boundary_poll
            int unsigned reads = 1;
            while (data[16] && reads < POLL_READS) begin
                controller.read(CONTROL_FLASH_COMMAND, status, data);
                reads++;
            end
            if (data[16])
                loop_stuck("flash boundary poll", $sformatf("%s: still busy after %0d reads", what, reads));
            check(status == 0 && data[2:0] == RESULT_OK && data[10:8] == 3'(code),
                  $sformatf("%s: FLASH_COMMAND %08h status %02h, expected result OK", what, data, status));
        end else begin
            check(status == 0 && !data[16] && data[10:8] == 3'(code)
                  && (int'(data[2:0]) == expected || int'(data[2:0]) == alternative),
                  $sformatf("%s: FLASH_COMMAND %08h status %02h, expected result %0d at once", what, data, status, expected));
            check(flash_selects == selects && flash.erases == erases && flash.programs == programs
                  && flash.status_writes == status_writes,
                  $sformatf("%s: %0d flash transactions, %0d erases, %0d programs and %0d status writes for a refused command",
                            what, flash_selects - selects, flash.erases - erases, flash.programs - programs,
                            flash.status_writes - status_writes));
        end
    endtask

    task automatic check_range(logic [23:0] first, logic [23:0] last, logic [7:0] value, string what);
        int unsigned differ = 0;
        for (int a = first; a <= last; a++)
            if (flash.memory[a] !== value)
                differ++;
        check(differ == 0, $sformatf("%s: %0d bytes of %06h to %06h differ from %02h", what, differ, first, last, value));
    endtask

    task automatic flash_boundary();
        int result;
        logic [31:0] data;

        // a pattern below the region shows the extent of each erase
        for (int a = 24'hBE_0000; a < GOLDEN_BASE; a++)
            flash.memory[a] = 8'h5A;

        boundary_command(ERASE_4K, 24'hC0_0000, RESULT_PROTECTED, "ERASE_4K at the region's first byte");
        boundary_command(ERASE_4K, 24'hC0_0FFF, RESULT_PROTECTED, "ERASE_4K at the last byte of the region's first sector");
        boundary_command(ERASE_4K, 24'hFE_FFFF, RESULT_PROTECTED, "ERASE_4K at the golden image's last byte");
        boundary_command(ERASE_4K, 24'hFF_F000, RESULT_PROTECTED, "ERASE_4K of the sector with the jump page");
        boundary_command(ERASE_4K, 24'hFF_FFFF, RESULT_PROTECTED, "ERASE_4K at the last byte of the flash");
        boundary_command(ERASE_64K, 24'hC0_0000, RESULT_PROTECTED, "ERASE_64K at the region's first byte");
        boundary_command(ERASE_64K, 24'hC0_FFFF, RESULT_PROTECTED, "ERASE_64K at the last byte of the region's first block");
        boundary_command(ERASE_64K, 24'hFF_0000, RESULT_PROTECTED, "ERASE_64K of the block with the jump page");
        boundary_command(ERASE_64K, 24'hFF_FFFF, RESULT_PROTECTED, "ERASE_64K at the last byte of the flash");
        boundary_command(PROGRAM, 24'hC0_0000, RESULT_PROTECTED, "PROGRAM of the region's first page");
        boundary_command(PROGRAM, 24'hFE_FF00, RESULT_PROTECTED, "PROGRAM of the golden image's last page");
        boundary_command(PROGRAM, 24'hFF_FF00, RESULT_PROTECTED, "PROGRAM of the jump page");
        boundary_command(PROGRAM, 24'hBF_FF01, RESULT_MISALIGNED, "PROGRAM one byte into the page below the region");
        boundary_command(PROGRAM, 24'hBF_FFFF, RESULT_MISALIGNED, "PROGRAM at the byte below the region");
        // both results hold for this one, and the order of the checks is free
        boundary_command(PROGRAM, 24'hC0_0080, RESULT_MISALIGNED, "PROGRAM inside the region's first page", RESULT_PROTECTED);
        boundary_command(0, 24'h00_0000, RESULT_BAD_COMMAND, "command code 0");
        boundary_command(7, 24'h00_0000, RESULT_BAD_COMMAND, "command code 7");
        check_protected("after the refused commands");

        // allowed next to the boundary
        boundary_command(ERASE_4K, 24'hBF_FFFF, RESULT_OK, "ERASE_4K at the byte below the region");
        check_range(24'hBF_F000, 24'hBF_FFFF, 8'hFF, "sector below the region after ERASE_4K");
        check_range(24'hBF_0000, 24'hBF_EFFF, 8'h5A, "rest of the block below the region after ERASE_4K");
        check_protect_bits("after the first erase");
        boundary_command(ERASE_64K, 24'hBF_FFFF, RESULT_OK, "ERASE_64K at the byte below the region");
        check_range(24'hBF_0000, 24'hBF_FFFF, 8'hFF, "block below the region after ERASE_64K");
        check_range(24'hBE_0000, 24'hBE_FFFF, 8'h5A, "block under it after ERASE_64K");
        for (int w = 0; w < 64; w++)
            controller.write(CONTROL_FLASH_BUFFER + 16'(w), 32'h0302_0100 + 32'h0404_0404 * w);
        boundary_command(PROGRAM, 24'hBF_FF00, RESULT_OK, "PROGRAM of the page below the region");
        for (int i = 0; i < 256; i++)
            check(flash.memory[24'hBF_FF00 + i] == 8'(i), $sformatf("byte %06h after PROGRAM is %02h", 24'hBF_FF00 + i,
                                                                    flash.memory[24'hBF_FF00 + i]));
        check_protected("after the allowed commands below the region");

        // reads are allowed anywhere, across the boundary too
        flash_run(READ, 24'hBF_FF80, result);
        check(result == RESULT_OK, $sformatf("READ across the boundary result %0d", result));
        for (int w = 0; w < 64; w++) begin
            logic [31:0] expected;
            for (int b = 0; b < 4; b++)
                expected[8 * b +: 8] = flash.memory[24'hBF_FF80 + 4 * w + b];
            read_register(CONTROL_FLASH_BUFFER + 16'(w), data, "FLASH_BUFFER");
            check(data == expected, $sformatf("READ across the boundary, word %0d %08h, flash %08h", w, data, expected));
        end
        flash_run(READ, JUMP_PAGE, result);
        for (int w = 0; w < 64; w++) begin
            logic [31:0] expected;
            for (int b = 0; b < 4; b++)
                expected[8 * b +: 8] = protected_copy[JUMP_PAGE - GOLDEN_BASE + 4 * w + b];
            read_register(CONTROL_FLASH_BUFFER + 16'(w), data, "FLASH_BUFFER");
            check(data == expected, $sformatf("jump page word %0d reads %08h, written %08h", w, data, expected));
        end
        check_boot(OLD_PRIMARY, "after the boundary commands");
    endtask

    // +flash=boundary, +flash=update, and +power_fail=STEP,STEP for the
    // update attempts cut short before the one that completes
    task automatic flash_tests();
        string plan, steps, step;
        if (!$value$plusargs("flash=%s", plan))
            return;
        manufacture();
        check_boot(OLD_PRIMARY, "as manufactured");
        if (plan == "boundary") begin
            flash_boundary();
            return;
        end
        if (plan != "update") begin
            fail({"unknown flash plan ", plan});
            return;
        end
        steps = "";
        void'($value$plusargs("power_fail=%s", steps));
        step = "";
        for (int i = 0; i <= steps.len(); i++) begin
            if (i < steps.len() && steps[i] != ",") begin
                step = $sformatf("%s%c", step, steps[i]);
                continue;
            end
            if (step.len() > 0)
                update_with_failure(step);
            step = "";
        end
        update_primary();
        check_protected("after the update");
        check_protect_bits("after the update");
        board_reset_n = 0;
        #2000000;
        board_reset_n = 1;
        wait_control_running("ctrl reset wait after the update");
        check_boot(NEW_PRIMARY, "after the update and a power cycle");
        $display("top: flash update done, %0d erases, %0d programs, %0d status writes, %0d refused by the flash, %0d power losses",
                 flash.erases, flash.programs, flash.status_writes, flash.refused_by_protect, flash.power_losses);
    endtask
