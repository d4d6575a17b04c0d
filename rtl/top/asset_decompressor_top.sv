// Decompressor image of the asset-storage board, LFE5U-85F in CABGA381
module asset_decompressor_top (
    // oscillator and board
    input  logic       osc_25m,
    input  logic       board_reset_n,
    output logic       board_irq_n,
    output logic [3:0] led,
    output logic [3:0] emmc_power_enable,
    inout  wire  [3:0] spare,

    // quad-SPI target
    input  logic       qspi_sck,
    input  logic       qspi_cs_n,
    inout  wire  [3:0] qspi_io,

    // configuration flash, MCLK through USRMCLK
    output logic       flash_cs_n,
    output logic       flash_mosi,
    input  logic       flash_miso,
    output logic       flash_wp_n,
    output logic       flash_hold_n,

    // eMMC devices
    output logic       emmc0_clk,
    inout  wire        emmc0_cmd,
    input  logic [7:0] emmc0_dat,
    output logic       emmc0_rst_n,
    output logic       emmc1_clk,
    inout  wire        emmc1_cmd,
    input  logic [7:0] emmc1_dat,
    output logic       emmc1_rst_n,
    output logic       emmc2_clk,
    inout  wire        emmc2_cmd,
    input  logic [7:0] emmc2_dat,
    output logic       emmc2_rst_n,
    output logic       emmc3_clk,
    inout  wire        emmc3_cmd,
    input  logic [7:0] emmc3_dat,
    output logic       emmc3_rst_n,

    // link, LVDS, true side of each pair
    output logic [7:0] tx_data_p,
    output logic       tx_clock_p,
    input  logic [1:0] rx_data_p,
    input  logic       rx_clock_p
);

    // clocks and resets
    logic dec_clk, emmc_clk, ctrl_clk, capture_clk, sys_clk, eclk;
    logic emmc_rst, storage_reset, ctrl_rst, rx_rst;
    logic scheduler_rst, scheduler_hard_rst;

    // The lanes, the scheduler and the link take dec_rst and sys_rst through
    // registers as synchronous resets, and the control unit uses them as
    // asynchronous ones. Both are safe because every domain reset is
    // released synchronously to its clock.
    /* verilator lint_off SYNCASYNCNET */
    logic dec_rst, sys_rst;
    /* verilator lint_on SYNCASYNCNET */
    logic core_locked, link_locked;
    logic soft_reset_dec, soft_reset_emmc, soft_reset_sys, soft_reset_rx;
    logic capture_phase_step, capture_phase_direction;

    // dec_hard_rst is used only inside clock_reset, for the scheduler's copy
    /* verilator lint_off PINCONNECTEMPTY */
    clock_reset clocks (
        .oscillator(osc_25m), .rx_clock(rx_clock_p), .board_reset_n(board_reset_n),
        .soft_reset_dec(soft_reset_dec), .soft_reset_emmc(soft_reset_emmc),
        .soft_reset_sys(soft_reset_sys), .soft_reset_rx(soft_reset_rx),
        .capture_phase_step(capture_phase_step), .capture_phase_direction(capture_phase_direction),
        .dec_clk(dec_clk), .emmc_clk(emmc_clk), .ctrl_clk(ctrl_clk),
        .capture_clk(capture_clk), .sys_clk(sys_clk), .eclk(eclk),
        .dec_rst(dec_rst), .dec_hard_rst(), .emmc_rst(emmc_rst),
        .storage_reset(storage_reset), .scheduler_rst(scheduler_rst), .scheduler_hard_rst(scheduler_hard_rst),
        .ctrl_rst(ctrl_rst),
        .sys_rst(sys_rst), .rx_rst(rx_rst),
        .core_locked(core_locked), .link_locked(link_locked)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // reset copies
    // The storage's dec side, the link and each lane take the dec and sys
    // resets one cycle late from registers of their own, which are placed
    // among the flip-flops they reset. The synchronizers' nets crossed the die
    // and missed 90 and 150 MHz. Keep stops synthesis from merging the copies.
    // The scheduler's resets come two cycles late from clock_reset.
    logic storage_dec_rst, link_dec_rst, link_sys_rst;
    (* keep *) always_ff @(posedge dec_clk) storage_dec_rst <= dec_rst;
    (* keep *) always_ff @(posedge dec_clk) link_dec_rst    <= dec_rst;
    (* keep *) always_ff @(posedge sys_clk) link_sys_rst    <= sys_rst;

    // Link transmit pins, UI 0 of a sys cycle first. The geared outputs are
    // reset with the divider, from the PLL lock, because a sys reset routed
    // from the fabric to nine I/O cells missed 150 MHz on its own.
    logic [31:0] tx_data;
    logic        gearing_reset;

    assign gearing_reset = !link_locked;

    for (genvar pair = 0; pair < 8; pair++) begin : tx_pairs
        ddr_out_x2 data_out (
            .sclk(sys_clk), .eclk(eclk), .rst(gearing_reset),
            .d({tx_data[24 + pair], tx_data[16 + pair], tx_data[8 + pair], tx_data[pair]}),
            .pad(tx_data_p[pair])
        );
    end

    // forwarded clock, 150 MHz, high in UIs 0 and 1 of every sys cycle
    ddr_out_x2 tx_clock_out (
        .sclk(sys_clk), .eclk(eclk), .rst(gearing_reset), .d(4'b0011), .pad(tx_clock_p)
    );

    // link receive pins, rising and falling samples of pairs 0 and 1
    logic [3:0] rx_data;
    logic [1:0] delay_load, delay_move, delay_direction, delay_limit;

    for (genvar pair = 0; pair < 2; pair++) begin : rx_pairs
        ddr_in_delay data_in (
            .clk(rx_clock_p), .pad(rx_data_p[pair]),
            .delay_load_n(!delay_load[pair]), .delay_move(delay_move[pair]),
            .delay_direction(delay_direction[pair]), .delay_limit(delay_limit[pair]),
            .q_rise(rx_data[2 * pair]), .q_fall(rx_data[2 * pair + 1])
        );
    end

    // request scheduler
    logic              request_valid, request_ready, request_credit;
    logic [15:0]       request_sequence, request_length;
    logic [1:0]        request_device;
    logic [31:0]       request_start_block;
    logic [4:0]        request_start_word;
    logic              order_valid, order_ready;
    logic [1:0]        order_lane;
    logic [15:0]       order_sequence;
    logic [3:0]        load_valid, load_ready, read_valid, read_ready, read_last, read_error, host_idle;
    logic [3:0][3:0]   load_number, read_number;
    logic [3:0][31:0]  load_block, read_data;
    logic [3:0][4:0]   load_start;
    logic [3:0][10:0]  load_words;
    logic [2:0]        slot_write_valid, chunk_valid, chunk_ready, slot_free_valid;
    logic [2:0][1:0]   slot_write_slot, chunk_slot, slot_free_slot;
    logic [2:0][11:0]  slot_write_address;
    logic [2:0][31:0]  slot_write_data;
    logic [2:0][15:0]  chunk_sequence, chunk_length;
    logic [2:0][7:0]   chunk_status;
    logic              entry_dropped;

    request_scheduler scheduler (
        .clk(dec_clk), .rst(scheduler_rst), .hard_rst(scheduler_hard_rst), .storage_reset(storage_reset),
        .request_valid(request_valid), .request_ready(request_ready),
        .request_sequence(request_sequence), .request_device(request_device),
        .request_start_block(request_start_block), .request_start_word(request_start_word),
        .request_length(request_length), .request_credit(request_credit),
        .order_valid(order_valid), .order_ready(order_ready),
        .order_lane(order_lane), .order_sequence(order_sequence),
        .load_valid(load_valid), .load_ready(load_ready), .load_number(load_number),
        .load_block(load_block), .load_start(load_start), .load_words(load_words),
        .read_valid(read_valid), .read_ready(read_ready), .read_number(read_number),
        .read_last(read_last), .read_error(read_error), .read_data(read_data),
        .host_idle(host_idle),
        .slot_write_valid(slot_write_valid), .slot_write_slot(slot_write_slot),
        .slot_write_address(slot_write_address), .slot_write_data(slot_write_data),
        .chunk_valid(chunk_valid), .chunk_ready(chunk_ready), .chunk_slot(chunk_slot),
        .chunk_sequence(chunk_sequence), .chunk_length(chunk_length), .chunk_status(chunk_status),
        .slot_free_valid(slot_free_valid), .slot_free_slot(slot_free_slot),
        .entry_dropped(entry_dropped)
    );

    // storage side
    logic [3:0]        emmc_clock, emmc_cmd_out, emmc_cmd_oe, emmc_cmd_in, emmc_reset_n;
    logic [3:0][7:0]   emmc_dat;
    logic [3:0][3:0]   status_init_state, status_last_error;
    logic [3:0][15:0]  status_retry_count, status_crc_errors;
    logic              status_phase_valid;
    logic [6:0]        status_phase, status_window, status_phase_position;
    logic [3:0]        status_phase_devices;
    logic [7:0]        status_calibrations;
    logic [3:0]        event_block_delivered, event_load_failed;
    logic [2:0]        emmc_retry_limit;
    logic [31:0]       emmc_probe_block;
    logic              emmc_calibrate;

    storage storage_side (
        .dec_clk(dec_clk), .dec_rst(storage_dec_rst), .emmc_clk(emmc_clk), .emmc_rst(emmc_rst),
        .capture_clk(capture_clk), .phase_rst(!core_locked),
        .load_valid(load_valid), .load_ready(load_ready), .load_number(load_number),
        .load_block(load_block), .load_start(load_start), .load_words(load_words),
        .read_valid(read_valid), .read_ready(read_ready), .read_number(read_number),
        .read_last(read_last), .read_error(read_error), .read_data(read_data),
        .host_idle(host_idle),
        .emmc_clock(emmc_clock), .emmc_cmd_out(emmc_cmd_out), .emmc_cmd_oe(emmc_cmd_oe),
        .emmc_cmd_in(emmc_cmd_in), .emmc_dat(emmc_dat), .emmc_rst_n(emmc_reset_n),
        .capture_phase_direction(capture_phase_direction), .capture_phase_step(capture_phase_step),
        .setting_retry_limit(emmc_retry_limit), .setting_probe_block(emmc_probe_block),
        .setting_calibrate(emmc_calibrate),
        .status_init_state(status_init_state), .status_last_error(status_last_error),
        .status_retry_count(status_retry_count), .status_crc_errors(status_crc_errors),
        .status_phase_valid(status_phase_valid), .status_phase(status_phase),
        .status_window(status_window), .status_phase_position(status_phase_position),
        .status_phase_devices(status_phase_devices), .status_calibrations(status_calibrations),
        .event_block_delivered(event_block_delivered), .event_load_failed(event_load_failed)
    );

    assign {emmc3_clk, emmc2_clk, emmc1_clk, emmc0_clk}         = emmc_clock;
    assign {emmc3_rst_n, emmc2_rst_n, emmc1_rst_n, emmc0_rst_n} = emmc_reset_n;
    assign emmc_dat    = {emmc3_dat, emmc2_dat, emmc1_dat, emmc0_dat};
    assign emmc_cmd_in = {emmc3_cmd, emmc2_cmd, emmc1_cmd, emmc0_cmd};
    assign emmc0_cmd   = emmc_cmd_oe[0] ? emmc_cmd_out[0] : 1'bz;
    assign emmc1_cmd   = emmc_cmd_oe[1] ? emmc_cmd_out[1] : 1'bz;
    assign emmc2_cmd   = emmc_cmd_oe[2] ? emmc_cmd_out[2] : 1'bz;
    assign emmc3_cmd   = emmc_cmd_oe[3] ? emmc_cmd_out[3] : 1'bz;

    // decode lanes
    logic [2:0]        lane_done_valid, lane_done_ready;
    logic [2:0]        done_valid, done_ready, done_half;
    logic [2:0][15:0]  done_sequence;
    logic [2:0][14:0]  done_size;
    logic [2:0][7:0]   done_status;
    logic [2:0]        window_read_enable, window_read_half;
    logic [2:0][10:0]  window_read_address;
    logic [2:0][63:0]  window_read_data;
    logic [2:0]        release_valid, release_half;
    logic [23:0]       budget_cycles;

    for (genvar lane = 0; lane < 3; lane++) begin : lanes
        logic lane_rst;
        (* keep *) always_ff @(posedge dec_clk) lane_rst <= dec_rst;

        decode_lane decoder (
            .clk(dec_clk), .rst(lane_rst),
            .slot_write_valid(slot_write_valid[lane]), .slot_write_slot(slot_write_slot[lane]),
            .slot_write_address(slot_write_address[lane]), .slot_write_data(slot_write_data[lane]),
            .chunk_valid(chunk_valid[lane]), .chunk_ready(chunk_ready[lane]),
            .chunk_slot(chunk_slot[lane]), .chunk_sequence(chunk_sequence[lane]),
            .chunk_length(chunk_length[lane]), .chunk_status(chunk_status[lane]),
            .slot_free_valid(slot_free_valid[lane]), .slot_free_slot(slot_free_slot[lane]),
            .done_valid(lane_done_valid[lane]), .done_ready(lane_done_ready[lane]),
            .done_half(done_half[lane]), .done_sequence(done_sequence[lane]),
            .done_size(done_size[lane]), .done_status(done_status[lane]),
            .window_read_enable(window_read_enable[lane]), .window_read_half(window_read_half[lane]),
            .window_read_address(window_read_address[lane]), .window_read_data(window_read_data[lane]),
            .release_valid(release_valid[lane]), .release_half(release_half[lane]),
            .budget_cycles(budget_cycles)
        );
    end

    // link
    logic        link_up;
    logic        protocol_error, internal_error, underrun;
    logic [15:0] drop_count;
    logic [3:0]  link_dec_events;
    logic [7:0]  sys_events;
    logic        rx_clock_active;
    logic [31:0] rx_status;
    logic [23:0] loss_interval;

    link link_unit (
        .dec_clk(dec_clk), .dec_rst(link_dec_rst), .sys_clk(sys_clk), .sys_rst(link_sys_rst),
        .rx_clk(rx_clock_p), .rx_rst_in(rx_rst), .loss_interval(loss_interval),
        .done_valid(done_valid), .done_ready(done_ready), .done_half(done_half),
        .done_sequence(done_sequence), .done_size(done_size), .done_status(done_status),
        .window_read_enable(window_read_enable), .window_read_half(window_read_half),
        .window_read_address(window_read_address), .window_read_data(window_read_data),
        .release_valid(release_valid), .release_half(release_half),
        .order_valid(order_valid), .order_ready(order_ready),
        .order_lane(order_lane), .order_sequence(order_sequence),
        .request_valid(request_valid), .request_ready(request_ready),
        .request_sequence(request_sequence), .request_device(request_device),
        .request_start_block(request_start_block), .request_start_word(request_start_word),
        .request_length(request_length), .request_credit(request_credit),
        .link_up(link_up),
        .protocol_error(protocol_error), .internal_error(internal_error),
        .tx_data(tx_data), .rx_data(rx_data),
        .delay_load(delay_load), .delay_move(delay_move), .delay_direction(delay_direction),
        .drop_count(drop_count), .underrun(underrun),
        .dec_events(link_dec_events), .sys_events(sys_events),
        .rx_clock_active(rx_clock_active), .rx_status(rx_status)
    );

    // dec counters and error records
    // Lanes may hand over chunks in the same cycle, and a lane can hand over
    // its next chunk a few cycles after the last. Each report waits in its own
    // lane's register, and the lane numbers wait in a queue in the order of
    // the hand-overs, the lowest lane first among those of one cycle. One
    // report is passed on a cycle, from the head of the queue. A lane's next
    // hand-over waits while its last report does, so no report is
    // overwritten, the queue never holds more than the three lanes, and a
    // hand-over waits at most three cycles.
    localparam logic [7:0] STATUS_OK          = 8'h00;
    localparam logic [7:0] STATUS_STORAGE     = 8'h10;
    localparam logic [7:0] STATUS_BAD_REQUEST = 8'h11;
    localparam logic [7:0] STATUS_TIMEOUT     = 8'h12;

    logic [2:0]       report_pending;
    logic [2:0][7:0]  report_status;
    logic [2:0][15:0] report_sequence;
    logic [2:0][1:0]  report_queue, report_queue_next;
    logic [1:0]       report_count, report_count_next;
    logic [1:0]       report_lane;
    logic             report_any;
    logic [2:0]       hand_over;
    logic [14:0]      dec_events;
    logic             error_valid;
    logic [7:0]       error_status;
    logic [15:0]      error_sequence;
    logic [1:0]       error_lane;

    assign done_valid      = lane_done_valid & ~report_pending;
    assign lane_done_ready = done_ready & ~report_pending;
    assign hand_over       = done_valid & done_ready;
    assign report_any      = report_count != 2'd0;
    assign report_lane     = report_queue[0];

    // The head leaves when it is reported, and the lanes that hand over join
    // at the tail in lane order. A lane is in the queue exactly while its
    // report is pending, so an index below three is always free for it.
    always_comb begin
        report_queue_next = report_queue;
        report_count_next = report_count;
        if (report_any) begin
            report_queue_next = {2'd0, report_queue[2:1]};
            report_count_next = report_count - 2'd1;
        end
        for (int lane = 0; lane < 3; lane++)
            if (hand_over[lane]) begin
                report_queue_next[report_count_next] = 2'(lane);
                report_count_next = report_count_next + 2'd1;
            end
    end

    always_ff @(posedge dec_clk) begin
        if (dec_rst) begin
            report_pending <= '0;
            report_queue   <= '0;
            report_count   <= 2'd0;
            dec_events     <= '0;
            error_valid    <= 1'b0;
        end else begin
            dec_events    <= '0;
            error_valid   <= 1'b0;
            dec_events[6] <= request_valid && request_ready;
            dec_events[12:10] <= link_dec_events[2:0];
            dec_events[13]    <= entry_dropped;
            dec_events[14]    <= link_dec_events[3];
            report_queue  <= report_queue_next;
            report_count  <= report_count_next;

            if (report_any) begin
                dec_events[4'(report_lane)]     <= 1'b1;
                dec_events[4'(report_lane) + 4'd3] <= report_status[report_lane] != STATUS_OK;
                dec_events[7]  <= report_status[report_lane] == STATUS_BAD_REQUEST;
                dec_events[8]  <= report_status[report_lane] == STATUS_TIMEOUT;
                dec_events[9]  <= report_status[report_lane] == STATUS_STORAGE;
                error_valid    <= report_status[report_lane] != STATUS_OK;
                error_status   <= report_status[report_lane];
                error_sequence <= report_sequence[report_lane];
                error_lane     <= report_lane;
                report_pending[report_lane] <= 1'b0;
            end

            for (int lane = 0; lane < 3; lane++)
                if (hand_over[lane]) begin
                    report_pending[lane]  <= 1'b1;
                    report_status[lane]   <= done_status[lane];
                    report_sequence[lane] <= done_sequence[lane];
                end
        end
    end

`ifndef SYNTHESIS
    // the queue holds each pending lane once, in its first report_count entries
    always @(posedge dec_clk)
        if (!dec_rst) begin
            logic [2:0] queued;
            queued = '0;
            for (int i = 0; i < 3; i++)
                if (2'(i) < report_count) begin
                    if (report_queue[i] > 2'd2 || queued[report_queue[i]])
                        $fatal(1, "%m: report queue entry %0d names lane %0d twice or out of range", i, report_queue[i]);
                    queued[report_queue[i]] = 1'b1;
                end
            if (queued != report_pending)
                $fatal(1, "%m: report queue lanes %b differ from the pending reports %b", queued, report_pending);
        end
`endif

    // control
    logic [3:0]  qspi_io_out;
    logic        qspi_io_enable;

    control control_unit (
        .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst),
        .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io_in(qspi_io),
        .qspi_io_out(qspi_io_out), .qspi_io_enable(qspi_io_enable),
        .core_pll_locked(core_locked), .link_pll_locked(link_locked),
        .soft_reset_dec(soft_reset_dec), .soft_reset_emmc(soft_reset_emmc),
        .soft_reset_sys(soft_reset_sys), .soft_reset_rx(soft_reset_rx),
        .dec_clk(dec_clk), .dec_rst(dec_rst), .dec_events(dec_events),
        .error_valid(error_valid), .error_status(error_status),
        .error_sequence(error_sequence), .error_lane(error_lane),
        .budget_cycles(budget_cycles),
        .emmc_clk(emmc_clk), .emmc_rst(emmc_rst), .emmc_events({event_load_failed, event_block_delivered}),
        .emmc_init_state(status_init_state), .emmc_last_error(status_last_error),
        .emmc_retry_count(status_retry_count), .emmc_crc_errors(status_crc_errors),
        .emmc_phase_valid(status_phase_valid), .emmc_phase(status_phase),
        .emmc_window(status_window), .emmc_phase_position(status_phase_position),
        .emmc_phase_devices(status_phase_devices), .emmc_calibrations(status_calibrations),
        .emmc_retry_limit(emmc_retry_limit), .emmc_probe_block(emmc_probe_block),
        .emmc_calibrate(emmc_calibrate),
        .sys_clk(sys_clk), .sys_rst(sys_rst), .sys_events(sys_events),
        .link_up(link_up), .rx_clock_active(rx_clock_active),
        .loss_interval(loss_interval),
        .rx_clk(rx_clock_p), .rx_rst(rx_rst), .rx_status(rx_status),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso)
    );

    assign qspi_io = qspi_io_enable ? qspi_io_out : 4'bzzzz;

    // flash write protect and hold stay inactive, block protection is set in the flash itself
    assign flash_wp_n   = 1'b1;
    assign flash_hold_n = 1'b1;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_outputs;
    assign unused_outputs = ^{delay_limit, protocol_error, internal_error, underrun, drop_count};
    /* verilator lint_on UNUSEDSIGNAL */

    // board
    assign emmc_power_enable = 4'b1111;
    assign board_irq_n       = 1'b1;
    assign led               = {1'b0, link_up, !dec_rst, core_locked && link_locked};
    assign spare             = 4'bzzzz;

endmodule
