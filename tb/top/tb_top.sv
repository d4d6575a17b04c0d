// Whole image at its pins against the board, eMMC, flash and SoC models
`timescale 1ps / 1ps

module tb_top #(
    // one device with a long access time, set with -G by the slow-storage bench
    parameter int SLOW_DEVICE = -1,
    parameter int SLOW_ACCESS_CLOCKS = 16_000
);
    import tb_util::*;

    // Board
    logic osc_25m = 0;
    logic board_reset_n = 0;
    always #20000 osc_25m = ~osc_25m;

    wire        board_irq_n;
    wire [3:0]  led;
    wire [3:0]  emmc_power_enable;
    wire [3:0]  spare;
    wire        qspi_sck, qspi_cs_n;
    wire [3:0]  qspi_io;
    wire        flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;
    wire [3:0]  emmc_clk, emmc_cmd, emmc_rst_n;
    wire [7:0]  emmc_dat [4];
    wire [7:0]  tx_data_p;
    wire        tx_clock_p;
    wire  [1:0] rx_data_p;
    wire        rx_clock_p;

    pullup qspi_pull [3:0] (qspi_io);
    pullup cmd_pull [3:0] (emmc_cmd);
    pullup spare_pull [3:0] (spare);

    asset_decompressor_top dut (
        .osc_25m(osc_25m), .board_reset_n(board_reset_n), .board_irq_n(board_irq_n), .led(led),
        .emmc_power_enable(emmc_power_enable), .spare(spare),
        .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n),
        .emmc0_clk(emmc_clk[0]), .emmc0_cmd(emmc_cmd[0]), .emmc0_dat(emmc_dat[0]), .emmc0_rst_n(emmc_rst_n[0]),
        .emmc1_clk(emmc_clk[1]), .emmc1_cmd(emmc_cmd[1]), .emmc1_dat(emmc_dat[1]), .emmc1_rst_n(emmc_rst_n[1]),
        .emmc2_clk(emmc_clk[2]), .emmc2_cmd(emmc_cmd[2]), .emmc2_dat(emmc_dat[2]), .emmc2_rst_n(emmc_rst_n[2]),
        .emmc3_clk(emmc_clk[3]), .emmc3_cmd(emmc_cmd[3]), .emmc3_dat(emmc_dat[3]), .emmc3_rst_n(emmc_rst_n[3]),
        .tx_data_p(tx_data_p), .tx_clock_p(tx_clock_p), .rx_data_p(rx_data_p), .rx_clock_p(rx_clock_p)
    );

    // Quad-SPI controller of the board
    logic [3:0] controller_io;
    logic       controller_io_enable;
    logic       sck_drive, cs_drive;

    assign qspi_sck = sck_drive;
    assign qspi_cs_n = cs_drive;
    assign qspi_io = controller_io_enable ? controller_io : 4'bzzzz;

    qspi_controller controller (
        .sck(sck_drive), .cs_n(cs_drive), .io_out(controller_io), .io_enable(controller_io_enable),
        .io_in(qspi_io), .target_enable(dut.qspi_io_enable)
    );

    // Configuration flash on the MCLK net
    wire flash_sck = dut.control_unit.flash_clock_driver.mclk;
    spi_flash flash (.sck(flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

    // eMMC devices, the CMD line resolved on the board
    logic [3:0] cmd_device, cmd_device_oe;

    for (genvar d = 0; d < 4; d++) begin : device
        emmc_device #(
            .INDEX(d), .BOARD_DELAY(800 + 300 * d), .ACCESS_CLOCKS((d == SLOW_DEVICE) ? SLOW_ACCESS_CLOCKS : 1696)
        ) model (
            .clock(emmc_clk[d]), .reset_n(emmc_rst_n[d]),
            .cmd_host(emmc_cmd[d]), .cmd_host_oe(1'b1),
            .cmd_device(cmd_device[d]), .cmd_device_oe(cmd_device_oe[d]),
            .dat(emmc_dat[d])
        );
        assign emmc_cmd[d] = cmd_device_oe[d] ? cmd_device[d] : 1'bz;
    end

    // SoC end of the link
    soc_link soc (.tx_data(tx_data_p), .tx_clock(tx_clock_p), .rx_data(rx_data_p), .rx_clock(rx_clock_p));

    // shortest and longest period seen once the clock runs
    realtime tx_clock_last = 0;
    realtime tx_clock_period = 0;
    realtime tx_clock_shortest = 1.0e9;
    realtime tx_clock_longest = 0;
    int unsigned tx_clock_edges = 0;
    // Zero-width pulses from the DDR output models are not edges, so an edge
    // counts only if the level still holds 1 ps later.
    int unsigned tx_clock_glitches = 0;
    always @(posedge tx_clock_p) begin
        #1;
        if (!tx_clock_p)
            tx_clock_glitches++;
        else if (tx_clock_last > 0) begin
            tx_clock_period = $realtime - tx_clock_last;
            if (tx_clock_edges > 16) begin
                if (tx_clock_period < tx_clock_shortest)
                    tx_clock_shortest = tx_clock_period;
                if (tx_clock_period > tx_clock_longest)
                    tx_clock_longest = tx_clock_period;
            end
        end
        if (tx_clock_p) begin
            tx_clock_last = $realtime;
            tx_clock_edges++;
        end
    end

    // Unknown outputs
    // From 2 us after the board reset ends, every output that is not a data
    // bus must be 0, 1 or released. A bus in reset that floats to z is fine,
    // an x is not.
    bit watch_unknown = 0;
    int unsigned unknown_samples = 0;
    int unsigned samples = 0;

    function automatic bit has_x(logic [63:0] value);
        for (int i = 0; i < 64; i++)
            if (value[i] === 1'bx)
                return 1;
        return 0;
    endfunction

    always #100000 begin
        if (watch_unknown) begin
            logic [63:0] controls;
            controls = {board_irq_n, led, emmc_power_enable, flash_cs_n, flash_wp_n, flash_hold_n,
                        emmc_clk, emmc_rst_n, emmc_cmd, tx_clock_p, tx_data_p, qspi_io, spare, flash_sck};
            samples++;
            if (has_x(controls)) begin
                unknown_samples++;
                if (unknown_samples <= 5)
                    fail($sformatf("unknown control output %b at %0t", controls, $time));
            end
        end
    end

    // Register access
    logic [7:0] read_status;
    logic [31:0] read_data;

    task automatic expect_read(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
        controller.read(address, read_status, read_data);
        check(read_status == 8'h00 && (read_data & mask) == value,
              $sformatf("%s: status %02h data %08h, expected %08h under %08h", what, read_status, read_data, value, mask));
    endtask

    // Bounded polling
    // A polling loop that runs out of its bound ends the test at once, with
    // the loop's name, instead of hanging until the runner's time limit.
    localparam int unsigned POLL_READS = 1000;
    localparam int unsigned CONTROL_RESET_LIMIT_PS = 1_000_000_000;

    // The calling thread stops here, because $finish lets it run on to the
    // end of the time step.
    task automatic loop_stuck(string loop, string detail);
        fail($sformatf("%s ran out: %s", loop, detail));
        finish();
        wait (1'b0);
    endtask

    task automatic wait_control_running(string loop);
        fork
            begin
                fork
                    wait (!dut.ctrl_rst);
                    #(CONTROL_RESET_LIMIT_PS);
                join_any
                disable fork;
            end
        join
        if (dut.ctrl_rst)
            loop_stuck(loop, "ctrl still in reset 1 ms after the board reset ended");
    endtask

    // Link events inside the image
    int unsigned protocol_errors = 0;
    int unsigned refused_writes = 0;
    int unsigned requests_accepted = 0;
    always @(posedge dut.dec_clk) begin
        if (dut.link_unit.protocol_error)
            protocol_errors++;
        if (dut.link_unit.internal_error)
            refused_writes++;
        if (dut.link_unit.request_valid && dut.link_unit.request_ready)
            requests_accepted++;
    end

    // sys cycles in which a frame waits for frame credit
    int unsigned credit_stalls = 0;
    always @(posedge dut.sys_clk)
        if (dut.link_unit.transmitter.link_running && dut.link_unit.transmitter.head_is_frame
                && !dut.link_unit.transmitter.credit_ok)
            credit_stalls++;

    // The transmitter's sent-again compare runs in two register stages ahead
    // of the CRC word, on inputs that hold from the frame start. A frame's
    // sent-again flag must equal the compare of the values present at its
    // CRC word, sampled on the falling edge before.
    int unsigned sent_again_frames = 0, sent_frames = 0;
    logic        sent_again_expected = 0;
    always @(negedge dut.sys_clk) begin
        if (dut.link_unit.transmitter.frame_sent === 1'b1) begin
            sent_frames++;
            if (dut.link_unit.transmitter.frame_sent_again === 1'b1)
                sent_again_frames++;
            check(dut.link_unit.transmitter.frame_sent_again === sent_again_expected,
                  $sformatf("frame %0d of chunk %0d: sent-again flag %b, the compare at its CRC word gives %b",
                            dut.link_unit.transmitter.sent_frame, dut.link_unit.transmitter.sent_chunk,
                            dut.link_unit.transmitter.frame_sent_again, sent_again_expected));
        end
        sent_again_expected = dut.link_unit.transmitter.high_valid
            && (dut.link_unit.transmitter.chunk_behind == 16'd0
                ? dut.link_unit.transmitter.sent_frame <= dut.link_unit.transmitter.high_frame
                : !dut.link_unit.transmitter.chunk_behind[15]);
    end

    // Receiver training retries, from the state in its status word. A pair
    // with no passing tap sends the centring step back to the sweep, and a
    // marker that breaks sends the confirmation back. A reset is no retry.
    // The SoC model's fault that caused a retry is cleared at once, so the
    // new sweep sees a clean pattern.
    localparam logic [2:0] RX_SWEEP = 3'd0, RX_CENTER = 3'd1, RX_CONFIRM = 3'd4;
    logic [2:0]  rx_state_seen = RX_SWEEP;
    int unsigned no_tap_retries = 0, marker_retries = 0;
    always @(negedge dut.link_unit.rx_clk) begin
        if (!dut.link_unit.rx_rst && dut.link_unit.rx_status[26:24] == RX_SWEEP) begin
            if (rx_state_seen == RX_CENTER) begin
                no_tap_retries++;
                soc.no_tap_pair = -1;
            end
            if (rx_state_seen == RX_CONFIRM) begin
                marker_retries++;
                soc.double_marker = 0;
            end
        end
        rx_state_seen = dut.link_unit.rx_rst ? RX_SWEEP : dut.link_unit.rx_status[26:24];
    end

    // Marker searches, with the status word at their start. Two pairs whose
    // bit-phase shifts differ were left a whole cycle apart by their delays.
    localparam logic [2:0] RX_MARKER = 3'd3;
    logic [2:0]  rx_step_before = RX_SWEEP;
    logic [31:0] first_marker_status = 0;
    int unsigned marker_searches = 0;
    realtime     marker_search_since = 0;
    always @(negedge dut.link_unit.rx_clk) begin
        if (!dut.link_unit.rx_rst && dut.link_unit.rx_status[26:24] == RX_MARKER && rx_step_before != RX_MARKER) begin
            if (marker_searches == 0)
                first_marker_status = dut.link_unit.rx_status;
            marker_searches++;
            marker_search_since = $realtime;
        end
        rx_step_before = dut.link_unit.rx_rst ? RX_SWEEP : dut.link_unit.rx_status[26:24];
    end

    // Payload entries of each frame
    // A DATA frame sent whole must have taken its own payload entries, two
    // words each and the last low word included, before its CRC word. An
    // entry left behind would only be discarded after the frame.
    localparam logic [2:0] TX_CRC = 3'd5;
    int unsigned frame_entries = 0, frame_entries_expected = 0, entry_frames = 0;
    always @(negedge dut.sys_clk) begin
        if (dut.link_unit.transmitter.send_state === TX_CRC && dut.link_unit.transmitter.payload_from_fifo === 1'b1
                && dut.link_unit.transmitter.aborting === 1'b0) begin
            entry_frames++;
            check(frame_entries == frame_entries_expected,
                  $sformatf("frame %0d of chunk %0d took %0d payload entries, its length needs %0d",
                            dut.link_unit.transmitter.sent_frame, dut.link_unit.transmitter.sent_chunk,
                            frame_entries, frame_entries_expected));
        end
        if (dut.link_unit.transmitter.start_data === 1'b1) begin
            frame_entries = 0;
            frame_entries_expected = 0;
            if (dut.link_unit.transmitter.entry_data[35:32] == 4'd1)
                frame_entries_expected = ((int'(dut.link_unit.transmitter.entry_data[31:24]) + 4) / 4 + 1) / 2;
        end
        if (dut.link_unit.transmitter.fifo_valid === 1'b1 && dut.link_unit.transmitter.payload_ready === 1'b1)
            frame_entries++;
    end

    // Epoch changes and drops that reach the transmitter in the start cycle
    // or a header word of a DATA or STATUS frame. The frame's first two
    // header words go to the SoC model, which checks that it is aborted.
    localparam logic [2:0] TX_HEADER0 = 3'd1, TX_HEADER2 = 3'd3;
    int unsigned window_hits = 0, window_status_hits = 0;
    bit          watch_window = 0;
    always @(posedge dut.sys_clk)
        if (watch_window && !dut.link_unit.transmitter_rst
                && ((!dut.link_unit.transmitter.purging
                     && dut.link_unit.transmitter.epoch_request != dut.link_unit.transmitter.epoch_acknowledge)
                    || dut.link_unit.transmitter.drop)) begin
            logic [63:0] header;
            bit hit;
            string cause, place, kind;
            hit = 0;
            if (dut.link_unit.transmitter.start_data) begin
                hit = 1;
                header = dut.link_unit.transmitter.next_header[63:0];
            end else if (dut.link_unit.transmitter.payload_from_fifo && dut.link_unit.transmitter.send_state >= TX_HEADER0
                         && dut.link_unit.transmitter.send_state <= TX_HEADER2) begin
                hit = 1;
                header = {dut.link_unit.transmitter.header1, dut.link_unit.transmitter.header0};
            end
            if (hit) begin
                window_hits++;
                if (header[11:8] == 4'd2)
                    window_status_hits++;
                soc.window_frames.push_back(header);
                cause = "epoch change";
                if (dut.link_unit.transmitter.drop)
                    cause = "drop";
                place = "header";
                if (dut.link_unit.transmitter.start_data)
                    place = "start cycle";
                kind = "DATA";
                if (header[11:8] == 4'd2)
                    kind = "STATUS";
                $display("top: %0.3f us %s in the %s of the %s frame %0d of chunk %0d", $realtime / 1.0e6,
                         cause, place, kind, header[37:32], header[31:16]);
            end
        end

    // Requests written by the receiver, with their session, for the dec
    // reset case
    int          late_request = -1;
    realtime     late_request_time = 0;
    logic [3:0]  late_request_session = 0;
    always @(posedge rx_clock_p)
        if (dut.link_unit.request_write_valid && late_request >= 0
                && dut.link_unit.request_write_data[15:0] == 16'(late_request)) begin
            late_request = -1;
            late_request_time = $realtime;
            late_request_session = dut.link_unit.request_write_data[74:71];
        end

    realtime     dec_reset_rise = 0, dec_reset_fall = 0;
    int unsigned accepted_after_reset = 0;
    always @(posedge dut.dec_rst) dec_reset_rise = $realtime;
    always @(negedge dut.dec_rst) begin
        dec_reset_fall = $realtime;
        accepted_after_reset = requests_accepted;
    end

    // Dispatcher trace, +link_trace
    bit trace_dispatcher = 0;
    initial trace_dispatcher = $test$plusargs("link_trace");
    always @(posedge dut.dec_clk)
        if (trace_dispatcher && !dut.dec_rst) begin
            if (dut.link_unit.dispatcher.message_take)
                $display("dsp: %0.3f us message kind %0d ack %0d session %0d/%0d copy %0d agreed %0b lost %0b, base %0d replay %0d distance %0d",
                         $realtime / 1.0e6, dut.link_unit.dispatcher.message_kind, dut.link_unit.dispatcher.message_ack,
                         dut.link_unit.dispatcher.message_session, dut.link_unit.dispatcher.current_session,
                         dut.link_unit.dispatcher.message_copy, dut.link_unit.dispatcher.agreed,
                         dut.link_unit.dispatcher.message_lost, dut.link_unit.dispatcher.base,
                         dut.link_unit.dispatcher.replay_count, dut.link_unit.dispatcher.ack_distance);
            if (dut.link_unit.dispatcher.frame_write_valid && dut.link_unit.dispatcher.frame_write_data[69:68] == 2'd0
                    && dut.link_unit.dispatcher.write_state == 3'd4)
                $display("dsp: %0.3f us TRAIN payload %016h", $realtime / 1.0e6, dut.link_unit.dispatcher.frame_write_data[63:0]);
            if (dut.link_unit.dispatcher.drop_seen && !dut.link_unit.dispatcher.drop_in_progress
                    && dut.link_unit.dispatcher.epoch_state == 0)
                $display("dsp: %0.3f us drop seen", $realtime / 1.0e6);
        end

    function automatic int unsigned slow_reads();
        case (SLOW_DEVICE)
            0: return device[0].model.reads_started;
            1: return device[1].model.reads_started;
            2: return device[2].model.reads_started;
            3: return device[3].model.reads_started;
            default: return 0;
        endcase
    endfunction

    // Test sets
    task automatic load_devices(string directory);
        device[0].model.load_image({directory, "/dev0.memh"});
        device[1].model.load_image({directory, "/dev1.memh"});
        device[2].model.load_image({directory, "/dev2.memh"});
        device[3].model.load_image({directory, "/dev3.memh"});
    endtask

    task automatic use_set(string directory);
        load_devices(directory);
        soc.load_set(directory);
    endtask

    // Link scenarios
    // Each scenario adds its chunks to the SoC's plan, disturbs the link at
    // its moment, and is checked once every planned chunk has arrived and
    // been compared. A scenario runs after the previous one has finished, so
    // one eMMC bring-up serves several of them.
    localparam int SOC_PATTERN = 0, SOC_TRAINING = 1, SOC_UP = 3;

    int unsigned phase_chunks_before, phase_plan_before, phase_agreements_before, phase_naks_before;
    int unsigned phase_errors_before, phase_spoiled_before, phase_flushed_before, phase_drops_before;
    int unsigned phase_own_drops_before, phase_seen_drops_before, phase_requests_before, phase_waits_before;
    int unsigned phase_holds_before, phase_blocks_before, phase_replayed_before;
    int unsigned phase_orphans_before, phase_orphans_expected_before;
    int unsigned phase_refused_before, phase_damaged_before, phase_stalls_before;
    int unsigned phase_window_hits_before, phase_status_hits_before, phase_window_checked_before;
    int unsigned phase_planted_before, phase_aborted_before, phase_aborted_checked_before, phase_headers_before;
    bit          disturbance_done;
    realtime     reset_lead_ps = 3_800_000;
    int          expect_orphans = -1;

    function automatic int unsigned image_drops();
        return dut.link_unit.drop_count;
    endfunction

    task automatic soft_reset(int unsigned domain);
        controller.write(16'h0020, 32'(1 << domain));
    endtask

    task automatic wait_chunks(int unsigned count);
        wait (soc.chunks_done >= phase_chunks_before + count);
    endtask

    task automatic wait_agreement(int unsigned count);
        wait (soc.agreements >= phase_agreements_before + count && soc.state == SOC_UP);
    endtask

    task automatic wait_slots(int unsigned count);
        int unsigned target;
        target = soc.slots_sent + count;
        wait (soc.slots_sent >= target);
    endtask

    // settings of the whole run, from plusargs
    int unsigned base_hold_percent = 0;
    int unsigned base_hold_slots = 150;
    int unsigned base_requests_ahead = 200;
    int unsigned base_nak_percent = 4;
    int unsigned base_header_percent = 0;
    int unsigned base_ack_step_slots = 0;

    function automatic void default_knobs();
        soc.hold_percent = base_hold_percent;
        soc.hold_slots = base_hold_slots;
        soc.limit_hold_until = 0;
        soc.requests_ahead = base_requests_ahead;
        soc.hold_requests = 0;
        soc.request_stop = -1;
        soc.freeze_ack = 0;
        soc.pattern_extra_slots = 0;
        soc.agree_delay_slots = 0;
        soc.spoil_next_message = 0;
        soc.spoil_request = -1;
        soc.spoil_next_nak = 0;
        soc.spoil_next_credit = 0;
        soc.damage_chunk = -1;
        soc.damage_frame = -1;
        soc.damage_hold_slots = 0;
        soc.stop_after_nak = 0;
        soc.stop_after_credit = 0;
        soc.nak_percent = 0;
        soc.header_damage_percent = 0;
        watch_window = 0;
    endfunction

    // found through the testbench include path, tb/common
    `include "../top/scenarios_control.svh"
    `include "../top/scenarios_settings.svh"

    // chunk plan of a scenario
    function automatic int find_entry(int unsigned smallest, int unsigned largest, int skip);
        for (int i = 0; i < soc.chunk_count; i++)
            if (i != skip && soc.index_status[i] == 0 && soc.index_decoded[i] >= smallest && soc.index_decoded[i] <= largest)
                return i;
        return -1;
    endfunction

    function automatic void plan_scenario(string scenario);
        case (scenario)
            "bad_request_length": begin
                soc.plan_add(0);
                soc.plan_add(-1, 37);
                soc.plan_add(1);
                soc.plan_add(-1, 16385);
                soc.plan_add(2);
            end
            "nak_short_chunk_queued": begin
                int long_entry, byte_entry;
                long_entry = find_entry(4097, 16384, -1);
                byte_entry = find_entry(1, 1, long_entry);
                if (long_entry < 0 || byte_entry < 0) begin
                    fail("nak_short_chunk_queued needs a set with a chunk over 4 KB and one of a single byte");
                    return;
                end
                soc.plan_add(long_entry);
                soc.plan_add(byte_entry);
                soc.plan_add(-1, 37);
                soc.plan_add(find_entry(1, 16384, long_entry));
            end
            "nak_abort_window": begin
                // the set's chunks of 8 to 16 KB six times over, with a bad
                // length after every other one in the last three rounds
                int unsigned found = 0;
                for (int round = 0; round < 6; round++)
                    for (int i = 0; i < soc.chunk_count; i++)
                        if (soc.index_status[i] == 0 && soc.index_decoded[i] >= 8192 && soc.index_decoded[i] <= 16384) begin
                            soc.plan_add(i);
                            found++;
                            if (round >= 3 && found % 2 == 0)
                                soc.plan_add(-1, 37);
                        end
                if (found == 0)
                    fail("nak_abort_window needs a set with chunks of 8 to 16 KB");
            end
            "requests_over_queue":
                // twice the queue depth, mostly answered by STATUS frames so
                // that no eMMC time is spent
                for (int i = 0; i < 128; i++)
                    if (i % 16 == 5)
                        soc.plan_add(i / 16 % soc.chunk_count);
                    else
                        soc.plan_add(-1, 37);
            default:
                if (!plan_control(scenario) && !plan_storage(scenario))
                    soc.plan_whole_set();
        endcase
    endfunction

    // disturbance of a scenario, in its own thread
    task automatic disturb(string scenario);
        int unsigned first;
        first = phase_plan_before;
        case (scenario)
            "plain", "bad_request_length", "bad_request_limits": ;

            "nak_abort_window": begin
                soc.nak_percent = base_nak_percent;
                watch_window = 1;
            end

            "dec_reset_read", "sys_reset_read", "sys_reset_idle", "board_reset_purge", "rx_reset_read", "emmc_reset_read",
            "ctrl_reset_mid_traffic", "board_reset_mid_traffic", "storage_states", "storage_retries",
            "device_fails_mid_traffic", "storage_data_timeout", "shared_block_fails", "shared_block_fails_always":
                reset_disturb(scenario);

            "credit_starvation": begin
                soc.hold_percent = 50;
                soc.hold_slots = 200;
                soc.limit_hold_until = soc.slots_sent + 200;
            end

            "requests_over_queue": begin
                soc.requests_ahead = 1000;
                soc.limit_hold_until = soc.slots_sent + 600;
            end

            "nak_short_chunk_queued": begin
                soc.damage_chunk = soc.sequence_of(first);
                soc.damage_frame = -1;
                soc.damage_hold_slots = 40;
            end

            "last_frame_lost": begin
                soc.damage_chunk = soc.sequence_of(soc.plan_count - 1);
                soc.damage_frame = -1;
            end

            "drop_mid_chunk": begin
                wait_chunks(2);
                wait (soc.chunk_fill > 0);
                soc.drop_link(2_000_000);
            end

            "drop_before_ack": begin
                wait_chunks(2);
                soc.drop_link(2_000_000);
            end

            "clock_stop_after_nak": begin
                wait_chunks(1);
                soc.damage_chunk = soc.expected_chunk + 16'd1;
                soc.damage_frame = -1;
                soc.stop_after_nak = 1;
                wait (soc.own_drops > phase_own_drops_before);
            end

            "clock_stop_after_credit": begin
                wait_chunks(2);
                soc.stop_after_credit = 1;
                wait (soc.own_drops > phase_own_drops_before);
            end

            "clock_stop_minimum": begin
                wait_chunks(2);
                soc.drop_link(1_000_000);
                wait (soc.state == SOC_TRAINING);
                soc.drop_link(1_000_000);
                wait_agreement(1);
                wait_chunks(5);
                soc.spoil_next_message = 1;
                wait (soc.state == SOC_PATTERN);
                soc.drop_link(1_000_000);
            end

            "soc_up_during_retrain": begin
                soc.hold_requests = 1;
                wait_slots(4);
                soc.spoil_next_message = 1;
                wait_agreement(1);
                soc.hold_requests = 0;
            end

            "training_message_repeat": begin
                soc.hold_requests = 1;
                soc.pattern_extra_slots = 2000 / 32;
                soc.drop_link(2_000_000);
                wait_agreement(1);
                soc.hold_requests = 0;
            end

            "blocks_after_agreement": begin
                soc.hold_requests = 1;
                soc.agree_delay_slots = 500 * 2 / 32;
                soc.drop_link(2_000_000);
                wait_agreement(1);
                soc.hold_requests = 0;
            end

            "request_before_link_up": begin
                soc.hold_requests = 1;
                soc.drop_link(2_000_000);
                wait (soc.agreements > phase_agreements_before);
                soc.hold_requests = 0;
            end

            "sys_reset_mid_frame": begin
                wait_chunks(2);
                wait (soc.chunk_fill > 0);
                soft_reset(2);
            end

            "dec_reset", "flush_mid_frame": begin
                realtime started;
                // Requests wait in the image behind withheld frame credits.
                // The last request and a newer acknowledgement are held back
                // and sent just before the reset takes effect.
                soc.request_stop = soc.plan_count - 1;
                wait_chunks(1);
                soc.frozen_ack = soc.expected_chunk;
                soc.freeze_ack = 1;
                wait_chunks(2);
                if (scenario == "flush_mid_frame")
                    wait (soc.chunk_fill > 0);
                else
                    soc.limit_hold_until = soc.slots_sent + 1_000_000;
                wait (soc.requests_sent >= phase_requests_before + soc.plan_count - first - 1);
                late_request = int'(soc.sequence_of(soc.plan_count - 1));
                late_request_time = 0;
                fork
                    soft_reset(0);
                    begin
                        started = $realtime;
                        #(reset_lead_ps);
                        soc.request_stop = -1;
                        soc.freeze_ack = 0;
                    end
                join
                soc.limit_hold_until = 0;
                wait (soc.agreements > phase_agreements_before);
                late_request = -1;
                // The held request must reach the receiver around the reset,
                // or be cut off by the drop that the reset causes.
                if (late_request_time > 0)
                    $display("top: %s: dec reset from %0.3f to %0.3f us, held request written at %0.3f us in session %0d",
                             scenario, dec_reset_rise / 1.0e6, dec_reset_fall / 1.0e6, late_request_time / 1.0e6,
                             late_request_session);
                else
                    $display("top: %s: dec reset from %0.3f to %0.3f us, held request never written before the retrain",
                             scenario, dec_reset_rise / 1.0e6, dec_reset_fall / 1.0e6);
                check(late_request_time == 0 || (late_request_time > dec_reset_rise - 500000.0
                                                 && late_request_time < dec_reset_fall + 500000.0),
                      $sformatf("%s: held request written %0.3f us from the reset, not in flight (adjust +reset_lead_ns)",
                                scenario, (late_request_time - dec_reset_rise) / 1.0e6));
            end

            "emmc_reset_mid_traffic": begin
                wait_chunks(2);
                soft_reset(1);
            end

            "rx_reset_mid_traffic": begin
                wait_chunks(2);
                soft_reset(3);
            end

            "stale_agreed_train": begin
                // the first message after the SoC has read the AGREED TRAIN
                // frame is damaged, and the SoC goes on answering the old
                // session for a while
                soc.hold_requests = 1;
                soc.agree_delay_slots = 30;
                soc.drop_link(1_000_000);
                wait (soc.agreements > phase_agreements_before);
                soc.spoil_next_message = 1;
                wait_agreement(2);
                soc.hold_requests = 0;
            end

            "state_lost_exchange_cut": begin
                wait_chunks(3);
                soc.drop_link(2_000_000, 1);
                wait (soc.agreements > phase_agreements_before);
                soc.drop_link(1_000_000);
            end

            "console_reset": begin
                // after the fourth chunk has been acknowledged, with every
                // later request sent
                wait_chunks(4);
                wait_slots(3);
                soc.drop_link(2_000_000, 1);
            end

            "inbound_corrupt": begin
                soc.spoil_request = int'(soc.sequence_of(first + 7));
                wait_agreement(1);
                wait_chunks(3);
                soc.damage_chunk = soc.expected_chunk + 16'd1;
                soc.damage_frame = -1;
                soc.spoil_next_nak = 1;
                wait_agreement(2);
                wait_chunks(6);
                soc.spoil_next_credit = 1;
                wait_agreement(3);
            end

            default: begin
                bit known = 0;
                disturb_control(scenario, known);
                if (!known)
                    disturb_settings(scenario, known);
                if (!known)
                    fail({"unknown scenario ", scenario});
            end
        endcase
    endtask

    // checks of a scenario, on top of the compare of every chunk
    function automatic void check_scenario(string scenario);
        int unsigned agreements, naks, errors, spoiled, flushed, drops, own, seen, waits, holds, blocks;
        int unsigned orphans, orphans_expected, hits;
        agreements = soc.agreements - phase_agreements_before;
        naks = soc.naks_sent - phase_naks_before;
        errors = protocol_errors - phase_errors_before;
        spoiled = soc.messages_spoiled - phase_spoiled_before;
        flushed = soc.flushed_agreements - phase_flushed_before;
        drops = image_drops() - phase_drops_before;
        own = soc.own_drops - phase_own_drops_before;
        seen = soc.drops_seen - phase_seen_drops_before;
        waits = soc.request_waits - phase_waits_before;
        holds = soc.credit_holds - phase_holds_before;
        blocks = soc.blocks_after_agreed - phase_blocks_before;
        orphans = soc.orphans - phase_orphans_before;
        orphans_expected = soc.orphans_expected - phase_orphans_expected_before;

        check(orphans == orphans_expected, $sformatf("%s: %0d chunks of the former state, %0d expected", scenario, orphans, orphans_expected));
        case (scenario)
            "plain", "bad_request_length", "emmc_reset_mid_traffic":
                check(agreements == 0 && naks == 0 && errors == 0,
                      $sformatf("%s: %0d retrains, %0d NAKs, %0d protocol errors", scenario, agreements, naks, errors));
            "credit_starvation":
                check(agreements == 0 && errors == 0 && holds > 0 && credit_stalls > phase_stalls_before,
                      $sformatf("%s: %0d retrains, %0d protocol errors, credit held in %0d slots, %0d sys cycles waiting for credit",
                                scenario, agreements, errors, holds, credit_stalls - phase_stalls_before));
            "requests_over_queue":
                check(agreements == 0 && errors == 0 && waits > 0,
                      $sformatf("%s: %0d retrains, %0d protocol errors, %0d slots waiting for request credit", scenario, agreements, errors, waits));
            "nak_short_chunk_queued", "last_frame_lost":
                check(agreements == 0 && naks == 1 && errors == 0,
                      $sformatf("%s: %0d NAKs for one damaged frame, %0d retrains, %0d protocol errors", scenario, naks, agreements, errors));
            default: ;
        endcase
        if (scenario == "nak_short_chunk_queued")
            check(holds > 0 && credit_stalls > phase_stalls_before,
                  $sformatf("%s: credit held in %0d slots, %0d sys cycles waiting for credit, so nothing was queued behind the damaged frame",
                            scenario, holds, credit_stalls - phase_stalls_before));
        case (scenario)
            "stale_agreed_train", "state_lost_exchange_cut":
                check(agreements == 2 && errors == 0,
                      $sformatf("%s: %0d agreements for two exchanges, %0d protocol errors", scenario, agreements, errors));
            "drop_mid_chunk", "drop_before_ack", "clock_stop_after_nak", "clock_stop_after_credit",
            "training_message_repeat", "blocks_after_agreement", "request_before_link_up":
                check(agreements == 1 && own == 1 && errors == 0,
                      $sformatf("%s: %0d retrains after one drop of the SoC, %0d protocol errors", scenario, agreements, errors));
            "soc_up_during_retrain", "sys_reset_mid_frame", "rx_reset_mid_traffic":
                check(agreements == 1 && seen == 1 && errors == 0,
                      $sformatf("%s: %0d retrains, %0d drops seen by the SoC, %0d protocol errors", scenario, agreements, seen, errors));
            "clock_stop_minimum":
                check(agreements == 2 && drops >= 3 && errors == 0,
                      $sformatf("%s: %0d retrains, %0d drops in the image after three stops and a damaged message, %0d protocol errors",
                                scenario, agreements, drops, errors));
            "console_reset": begin
                check(agreements == 1 && orphans > 0 && errors == 0,
                      $sformatf("%s: %0d retrains, %0d chunks of the former state, %0d protocol errors", scenario, agreements, orphans, errors));
                if (expect_orphans >= 0)
                    check(orphans == expect_orphans, $sformatf("%s: %0d chunks of the former state, %0d planned", scenario, orphans, expect_orphans));
            end
            "dec_reset", "flush_mid_frame": begin
                check(agreements == 1 && flushed == 1 && errors == 0,
                      $sformatf("%s: %0d retrains, %0d with FLUSHED, %0d protocol errors", scenario, agreements, flushed, errors));
                check(soc.agreed_resume == soc.ack_at_agreement && soc.agreed_next == soc.ack_at_agreement,
                      $sformatf("%s: agreed chunk %0d and request %0d after the flush, SoC expected %0d",
                                scenario, soc.agreed_resume, soc.agreed_next, soc.ack_at_agreement));
                check(requests_accepted - accepted_after_reset == soc.requests_since_agreement,
                      $sformatf("%s: %0d requests accepted since the dec reset, %0d sent since the agreement", scenario,
                                requests_accepted - accepted_after_reset, soc.requests_since_agreement));
            end
            "inbound_corrupt":
                check(agreements == 3 && spoiled == 3 && errors == 0,
                      $sformatf("%s: %0d retrains after %0d damaged messages, %0d protocol errors", scenario, agreements, spoiled, errors));
            default: ;
        endcase
        if (scenario != "sys_reset_mid_frame")
            check(refused_writes == phase_refused_before, $sformatf("%s: %0d frame FIFO writes refused", scenario,
                                                                    refused_writes - phase_refused_before));
        if (scenario == "nak_abort_window") begin
            hits = window_hits - phase_window_hits_before;
            $display("top: %s: %0d NAKs planted, %0d aborted frames, %0d of them DATA frames checked word by word, %0d hits in a start cycle or header (%0d STATUS), %0d of them checked on the line",
                     scenario, soc.naks_planted - phase_planted_before, soc.aborted_frames - phase_aborted_before,
                     soc.aborted_checked - phase_aborted_checked_before, hits, window_status_hits - phase_status_hits_before,
                     soc.window_frames_checked - phase_window_checked_before);
            check(naks > 0 && soc.aborted_checked > phase_aborted_checked_before,
                  $sformatf("%s: %0d NAKs and %0d aborted DATA frames checked", scenario, naks, soc.aborted_checked - phase_aborted_checked_before));
            check(hits > 0, $sformatf("%s: no epoch change or drop reached the transmitter in the start cycle or header of a frame, so the case was not hit", scenario));
            check(soc.window_frames_checked - phase_window_checked_before == hits && soc.window_frames.size() == 0,
                  $sformatf("%s: %0d frames hit in the start cycle or header, %0d of them found on the line", scenario, hits,
                            soc.window_frames_checked - phase_window_checked_before));
        end
        if (scenario == "blocks_after_agreement")
            check(blocks == 0, $sformatf("%0d training blocks after the first AGREED TRAIN frame", blocks));
        if (scenario == "requests_over_queue" || scenario == "nak_short_chunk_queued" || scenario == "bad_request_length"
                || scenario == "bad_request_limits")
            check(soc.status_frames > 0, $sformatf("%s: no STATUS frame", scenario));
    endfunction

    task automatic run_scenario(string scenario, int unsigned limit_us);
        int unsigned waited = 0;
        realtime started;
        started = $realtime;
        default_knobs();
        phase_chunks_before = soc.chunks_done;
        phase_plan_before = soc.plan_count;
        phase_agreements_before = soc.agreements;
        phase_naks_before = soc.naks_sent;
        phase_errors_before = protocol_errors;
        phase_spoiled_before = soc.messages_spoiled;
        phase_flushed_before = soc.flushed_agreements;
        phase_drops_before = image_drops();
        phase_own_drops_before = soc.own_drops;
        phase_seen_drops_before = soc.drops_seen;
        phase_requests_before = soc.requests_sent;
        phase_waits_before = soc.request_waits;
        phase_holds_before = soc.credit_holds;
        phase_blocks_before = soc.blocks_after_agreed;
        phase_orphans_before = soc.orphans;
        phase_orphans_expected_before = soc.orphans_expected;
        phase_refused_before = refused_writes;
        phase_damaged_before = soc.frames_damaged;
        phase_stalls_before = credit_stalls;
        phase_replayed_before = soc.frames_replayed;
        phase_window_hits_before = window_hits;
        phase_status_hits_before = window_status_hits;
        phase_window_checked_before = soc.window_frames_checked;
        phase_planted_before = soc.naks_planted;
        phase_headers_before = soc.headers_damaged;
        phase_aborted_before = soc.aborted_frames;
        phase_aborted_checked_before = soc.aborted_checked;
        plan_scenario(scenario);
        disturbance_done = 0;
        fork
            begin
                disturb(scenario);
                disturbance_done = 1;
            end
        join_none
        fork
            reset_watch(scenario);
        join_none
        while (!(disturbance_done && soc.chunks_done == soc.plan_count && soc.state == SOC_UP) && waited < limit_us) begin
            #1000000;
            waited++;
        end
        // the last acknowledgement goes out in the next slot
        #2000000;
        check(disturbance_done, $sformatf("%s: the disturbance did not complete", scenario));
        check(soc.chunks_done == soc.plan_count,
              $sformatf("%s: %0d of %0d chunks in %0d us, SoC state %0d, %0d good frames, %0d TRAIN frames, %0d agreements",
                        scenario, soc.chunks_done - phase_chunks_before, soc.plan_count - phase_plan_before, waited,
                        soc.state, soc.frames_good, soc.train_frames, soc.agreements));
        check_scenario(scenario);
        reset_check(scenario);
        if (!disturbance_done || soc.chunks_done != soc.plan_count)
            loop_stuck({"scenario loop of ", scenario}, $sformatf("not finished after %0d us", limit_us));
        // a sys reset clears the drop count, so the difference can be negative
        $display("top: %s: %0d chunks in %0.1f us, %0d retrains, %0d NAKs, %0d drops in the image, %0d protocol errors, %0d damaged frames, %0d replayed, %0d orphans",
                 scenario, soc.chunks_done - phase_chunks_before, ($realtime - started) / 1.0e6,
                 soc.agreements - phase_agreements_before, soc.naks_sent - phase_naks_before,
                 int'(image_drops()) - int'(phase_drops_before), protocol_errors - phase_errors_before,
                 soc.frames_damaged - phase_damaged_before, soc.frames_replayed - phase_replayed_before,
                 soc.orphans - phase_orphans_before);
        disable fork;
        soc.clock_running = 1;
        default_knobs();
    endtask

    // found through the testbench include path, tb/common
    `include "../top/scenarios_resets.svh"
    `include "../top/rate_window.svh"

    initial begin
        string set_directory;
        int unsigned seed_value = 1;
        int unsigned watch_time = 200;
        int unsigned bringup_limit_us = 0;
        bit emmc_ready;

        void'($value$plusargs("seed=%d", seed_value));
        void'($value$plusargs("watch_us=%d", watch_time));
        void'($value$plusargs("bringup_us=%d", bringup_limit_us));
        seed(seed_value);
        reset_setup();
        rate_setup();
        flash.fill(8'hFF);
        if ($value$plusargs("set=%s", set_directory))
            load_devices(set_directory);

        // Power-up
        #1000000;
        board_reset_n = 1;
        soc.clock_running = 1;
        #2000000;
        watch_unknown = 1;

        // Registers at the pins
        expect_read(16'h0000, 32'hFFFF_FFFF, 32'h4144_4543, "ID");
        expect_read(16'h0021, 32'h0000_0003, 32'h0000_0003, "PLLs locked");
        controller.write(16'h0002, 32'hC0DE_F00D);
        expect_read(16'h0002, 32'hFFFF_FFFF, 32'hC0DE_F00D, "scratch");

        // Configuration flash through MCLK
        controller.write(16'h0301, 32'h0);
        controller.write(16'h0300, 32'h1);
        begin : read_id_poll
            int unsigned reads = 0;
            do begin
                controller.read(16'h0300, read_status, read_data);
                reads++;
            end while (read_data[16] && reads < POLL_READS);
            if (read_data[16])
                loop_stuck("flash READ_ID poll", $sformatf("FLASH_COMMAND still busy after %0d reads", reads));
        end
        check(read_data[2:0] == 0, $sformatf("flash READ_ID result %0d", read_data[2:0]));
        expect_read(16'h0302, 32'hFFFF_FFFF, 32'h00EF_4018, "flash identification");
        flash_tests();

        // Outbound clock
        check(tx_clock_edges > 100, $sformatf("outbound clock pair toggled %0d times", tx_clock_edges));
        if (tx_clock_edges > 100)
            check(tx_clock_shortest > 6600 && tx_clock_longest < 6733,
                  $sformatf("outbound clock periods %0.0f to %0.0f ps, expected 6667", tx_clock_shortest, tx_clock_longest));

        // eMMC bring-up seen through the status registers
        if (bringup_limit_us > 0) begin
            int unsigned waited = 0;
            do begin
                #100000000;
                waited += 100;
                emmc_ready = 1;
                for (int d = 0; d < 4; d++) begin
                    controller.read(16'h0130 + 16'(d), read_status, read_data);
                    if (read_status != 0 || read_data[3:0] != 4'h6)
                        emmc_ready = 0;
                end
            end while (!emmc_ready && waited < bringup_limit_us);
            if (!emmc_ready)
                loop_stuck("eMMC bring-up poll", $sformatf("devices not ready after %0d us, last state word %08h status %02h",
                                                           bringup_limit_us, read_data, read_status));
        end

        // Chunks end to end, one scenario after another
        if ($test$plusargs("chunks")) begin
            string scenarios = "plain";
            string name, set_name;
            int unsigned first_limit = 20000;
            int unsigned link_up_limit;
            int unsigned later_limit = 3000;
            int unsigned reset_lead_ns;
            int unsigned flip_byte;
            void'($value$plusargs("chunks_us=%d", first_limit));
            void'($value$plusargs("scenario_us=%d", later_limit));
            void'($value$plusargs("frame_buffer=%d", soc.buffer_frames));
            void'($value$plusargs("credit_hold=%d", base_hold_percent));
            void'($value$plusargs("credit_hold_slots=%d", base_hold_slots));
            void'($value$plusargs("requests_ahead=%d", base_requests_ahead));
            void'($value$plusargs("nak_percent=%d", base_nak_percent));
            void'($value$plusargs("header_damage_percent=%d", base_header_percent));
            void'($value$plusargs("ack_step_slots=%d", base_ack_step_slots));
            void'($value$plusargs("first_sequence=%d", soc.first_sequence));
            void'($value$plusargs("scenarios=%s", scenarios));
            link_up_limit = first_limit;
            void'($value$plusargs("expect_orphans=%d", expect_orphans));
            if ($value$plusargs("reset_lead_ns=%d", reset_lead_ns))
                reset_lead_ps = reset_lead_ns * 1000.0;
            soc.expected_chunk = 16'(soc.first_sequence);
            soc.next_request = 16'(soc.first_sequence);
            soc.base_sequence = 16'(soc.first_sequence);
            soc.load_set(set_directory);
            if ($value$plusargs("flip_byte=%d", flip_byte)) begin
                soc.expect_bytes[flip_byte] = ~soc.expect_bytes[flip_byte];
                $display("top: expect byte %0d inverted", flip_byte);
            end
            void'($value$plusargs("link_up_us=%d", link_up_limit));
            fork
                wait (soc.state == SOC_UP);
                #(64'(link_up_limit) * 1000000);
            join_any
            disable fork;
            // A marker search that cannot succeed must send training back
            // to step 1, since the SoC only repeats its training message.
            if (soc.state != SOC_UP && dut.link_unit.rx_status[26:24] == RX_MARKER)
                fail($sformatf("link not up after %0d us with the SoC sending only training messages: RX_STATUS %08h, in the marker search (step 3) since %0.1f us with taps %0d and %0d and phase shifts %02b; a failed alignment must restart training from step 1 (link specification, Training patterns)",
                               link_up_limit, dut.link_unit.rx_status, marker_search_since / 1.0e6,
                               dut.link_unit.rx_status[6:0], dut.link_unit.rx_status[14:8], dut.link_unit.rx_status[21:20]));
            if (soc.state != SOC_UP)
                loop_stuck("link-up wait", $sformatf("link not up after %0d us, SoC state %0d, %0d TRAIN frames, %0d words",
                                                     link_up_limit, soc.state, soc.train_frames, soc.words_received));
            $display("top: link up at %0.1f us after %0d training retries for a pair with no tap and %0d for a broken marker",
                     $realtime / 1.0e6, no_tap_retries, marker_retries);
            // A retry must lead straight to the link, with no drop on the way.
            begin : training_retries
                int expected;
                bit retries_expected = 0;
                if ($value$plusargs("expect_no_tap_retries=%d", expected)) begin
                    retries_expected = 1;
                    check(no_tap_retries == expected, $sformatf("%0d training retries for a pair with no passing tap, expected %0d",
                                                                no_tap_retries, expected));
                end
                if ($value$plusargs("expect_marker_retries=%d", expected)) begin
                    retries_expected = 1;
                    check(marker_retries == expected, $sformatf("%0d training retries for a broken marker, expected %0d",
                                                                marker_retries, expected));
                end
                // The noise case holds only if the first sweep left the
                // pairs a cycle apart.
                if ($test$plusargs("expect_pairs_apart")) begin
                    retries_expected = 1;
                    check(marker_searches > 0 && first_marker_status[21] != first_marker_status[20],
                          $sformatf("first marker search with RX_STATUS %08h (%0d searches): the pairs were not a cycle apart, so the noise window missed the case",
                                    first_marker_status, marker_searches));
                    check(soc.noisy_bits > 0, "no noisy bit sent on the inbound pair");
                    $display("top: first marker search with RX_STATUS %08h, %0d marker searches, %0d noisy bits",
                             first_marker_status, marker_searches, soc.noisy_bits);
                end
                if (retries_expected)
                    check(image_drops() == 0, $sformatf("%0d link drops before the link came up", image_drops()));
            end
            // no chunks after link-up for the training cases
            if ($test$plusargs("link_up_only"))
                scenarios = "";
            // Comma-separated names. A name @NAME loads the set given by the
            // plusarg +NAME= into the devices and the SoC model.
            name = "";
            set_name = "";
            for (int i = 0; i <= scenarios.len(); i++) begin
                if (i < scenarios.len() && scenarios[i] != ",") begin
                    if (name.len() > 0)
                        set_name = $sformatf("%s%c", set_name, scenarios[i]);
                    name = $sformatf("%s%c", name, scenarios[i]);
                    continue;
                end
                if (name.len() > 1 && name[0] == "@") begin
                    string directory;
                    if ($value$plusargs({set_name, "=%s"}, directory))
                        use_set(directory);
                    else
                        fail({"no plusarg for the set ", name});
                end else if (name.len() > 0) begin
                    run_scenario(name, first_limit);
                    first_limit = later_limit;
                end
                name = "";
                set_name = "";
            end
            $display("top: %0d chunks, %0d bytes compared, %0d NAKs, %0d retrains, %0d damaged frames, %0d orphans",
                     soc.chunks_done, soc.bytes_compared, soc.naks_sent, soc.agreements, soc.frames_damaged, soc.orphans);
            $display("top: reads per device %0d %0d %0d %0d, device %0d slow with %0d clocks of access",
                     device[0].model.reads_started, device[1].model.reads_started, device[2].model.reads_started,
                     device[3].model.reads_started, SLOW_DEVICE, SLOW_ACCESS_CLOCKS);
            if (SLOW_DEVICE >= 0)
                check(slow_reads() > 0, "the slow device served no read");
            if (rate_run)
                rate_report(set_directory);
        end

        #(watch_time * 1000000);
        check(samples > 0, "no output samples taken");
        $display("top: %0d output samples, %0d with an unknown, outbound clock periods %0.0f to %0.0f ps, %0d zero-width pulses, drift now %0d ppm",
                 samples, unknown_samples, tx_clock_shortest, tx_clock_longest, tx_clock_glitches, soc.drift_ppm);
        $display("top: %0d frames sent, %0d of them sent again, %0d frames with their payload entries counted",
                 sent_frames, sent_again_frames, entry_frames);
        finish();
    end

endmodule
