// Link: dispatcher, crossings, transmitter, receiver and link control
// The domain resets are synchronous to their clocks and also reach the
// FIFO reset synchronizers and the sys-side synchronizer as asynchronous
// inputs, which is how those are built.
/* verilator lint_off SYNCASYNCNET */
module link #(
    parameter int LANES = 3,
    parameter int REQUEST_QUEUE_DEPTH = 64,
    parameter int FRAME_FIFO_DEPTH = 512,
    parameter int RX_SETTLE_CYCLES = 16,
    parameter int RX_CHECK_CYCLES = 256,
    parameter int RX_TAPS = 128
) (
    input  logic dec_clk,
    input  logic dec_rst,
    input  logic sys_clk,
    input  logic sys_rst,
    input  logic rx_clk,
    input  logic rx_rst_in,

    // LOSS_INTERVAL setting, in sys
    input  logic [23:0] loss_interval,

    // lanes
    input  logic [LANES-1:0]        done_valid,
    output logic [LANES-1:0]        done_ready,
    input  logic [LANES-1:0]        done_half,
    input  logic [LANES-1:0][15:0]  done_sequence,
    input  logic [LANES-1:0][14:0]  done_size,
    input  logic [LANES-1:0][7:0]   done_status,
    output logic [LANES-1:0]        window_read_enable,
    output logic [LANES-1:0]        window_read_half,
    output logic [LANES-1:0][10:0]  window_read_address,
    input  logic [LANES-1:0][63:0]  window_read_data,
    output logic [LANES-1:0]        release_valid,
    output logic [LANES-1:0]        release_half,

    // scheduler
    input  logic        order_valid,
    output logic        order_ready,
    input  logic [1:0]  order_lane,
    input  logic [15:0] order_sequence,
    output logic        request_valid,
    input  logic        request_ready,
    output logic [15:0] request_sequence,
    output logic [1:0]  request_device,
    output logic [31:0] request_start_block,
    output logic [4:0]  request_start_word,
    output logic [15:0] request_length,
    input  logic        request_credit,

    output logic        link_up,
    output logic        protocol_error,
    output logic        internal_error,

    // pins, as parallel buses
    output logic [31:0] tx_data,
    input  logic [3:0]  rx_data,
    output logic [1:0]  delay_load,
    output logic [1:0]  delay_move,
    output logic [1:0]  delay_direction,

    // sys status
    output logic [15:0] drop_count,
    output logic        underrun,

    // counted events and status, dec counters 10 to 12 and 14 and sys counters 0 to 7
    output logic [3:0]  dec_events,
    output logic [7:0]  sys_events,
    output logic        rx_clock_active,
    output logic [31:0] rx_status
);

    // frame FIFO, dec to sys
    logic        frame_write_valid, frame_write_ready;
    logic [71:0] frame_write_data;
    logic [$clog2(FRAME_FIFO_DEPTH):0] frame_write_level;
    logic        frame_read_valid, frame_read_ready;
    logic [71:0] frame_read_data;

    // The read side takes the sys reset one cycle late from a register of its
    // own, for the same reason as the transmitter below. Its spare output
    // register keeps the transmitter's read off the block RAM fetch.
    logic frame_read_rst;
    (* keep *) always_ff @(posedge sys_clk)
        frame_read_rst <= sys_rst;

    async_fifo #(.WIDTH(72), .DEPTH(FRAME_FIFO_DEPTH), .SPARE(1'b1)) frame_fifo (
        .write_clk(dec_clk), .write_rst(dec_rst),
        .write_valid(frame_write_valid), .write_ready(frame_write_ready),
        .write_data(frame_write_data), .write_level(frame_write_level),
        .read_clk(sys_clk), .read_rst(frame_read_rst),
        .read_valid(frame_read_valid), .read_ready(frame_read_ready), .read_data(frame_read_data)
    );

    // rx reset: asserted at once by sys, released 16 forwarded-clock edges later
    logic rx_reset_request, rx_rst;
    // the rx domain's own reset joins the link control's request
    reset_sync #(.STAGES(16)) rx_reset_sync (.clk(rx_clk), .async_reset(rx_reset_request || rx_rst_in),
                                             .sync_reset(rx_rst));

    // receiver FIFOs
    logic        request_write_valid, notice_write_valid, credit_write_valid;
    logic [74:0] request_write_data;
    logic [49:0] notice_write_data;
    logic [19:0] credit_write_data;
    logic        inbound_request_valid, inbound_request_ready;
    logic [74:0] inbound_request_data;
    logic        message_valid, message_ready;
    logic [49:0] message_data;
    logic        credit_valid, credit_ready;
    logic [19:0] credit_data;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(75), .DEPTH(REQUEST_QUEUE_DEPTH)) request_fifo (
        .write_clk(rx_clk), .write_rst(rx_rst),
        .write_valid(request_write_valid), .write_ready(), .write_data(request_write_data), .write_level(),
        .read_clk(dec_clk), .read_rst(dec_rst),
        .read_valid(inbound_request_valid), .read_ready(inbound_request_ready), .read_data(inbound_request_data)
    );

    async_fifo #(.WIDTH(50), .DEPTH(64)) notice_fifo (
        .write_clk(rx_clk), .write_rst(rx_rst),
        .write_valid(notice_write_valid), .write_ready(), .write_data(notice_write_data), .write_level(),
        .read_clk(dec_clk), .read_rst(dec_rst),
        .read_valid(message_valid), .read_ready(message_ready), .read_data(message_data)
    );

    // The link control and the credit FIFO's read side take one more copy of
    // the sys reset, for the same reason as the transmitter below.
    logic control_rst;
    (* keep *) always_ff @(posedge sys_clk)
        control_rst <= sys_rst;

    async_fifo #(.WIDTH(20), .DEPTH(16)) credit_fifo (
        .write_clk(rx_clk), .write_rst(rx_rst),
        .write_valid(credit_write_valid), .write_ready(), .write_data(credit_write_data), .write_level(),
        .read_clk(sys_clk), .read_rst(control_rst),
        .read_valid(credit_valid), .read_ready(credit_ready), .read_data(credit_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // dec side of the link state crossings
    logic [3:0] epoch, session;
    logic       epoch_request, epoch_acknowledge, epoch_acknowledge_dec;
    logic       link_up_sys, drop_toggle, drop_acknowledge, drop_request;
    logic [1:0] link_state_dec;
    logic [2:0] dispatcher_events;

    // The acknowledge and the drop toggle keep their values through a sys
    // reset, and the dispatcher keeps its request through a dec reset, so
    // both synchronizers of the epoch handshake run without a reset.
    cdc_sync #(.WIDTH(3), .RESET(1'b0)) dec_sync (
        .clk(dec_clk), .rst(dec_rst),
        .async_in({epoch_acknowledge, link_up_sys, drop_toggle}),
        .sync_out({epoch_acknowledge_dec, link_state_dec})
    );

    link_dispatcher #(
        .LANES(LANES), .REQUEST_QUEUE_DEPTH(REQUEST_QUEUE_DEPTH), .FRAME_FIFO_DEPTH(FRAME_FIFO_DEPTH)
    ) dispatcher (
        .clk(dec_clk), .rst(dec_rst),
        .done_valid, .done_ready, .done_half, .done_sequence, .done_size, .done_status,
        .window_read_enable, .window_read_half, .window_read_address, .window_read_data,
        .release_valid, .release_half,
        .order_valid, .order_ready, .order_lane, .order_sequence,
        .inbound_request_valid, .inbound_request_ready, .inbound_request_data,
        .request_valid, .request_ready, .request_sequence, .request_device,
        .request_start_block, .request_start_word, .request_length, .request_credit,
        .message_valid, .message_ready, .message_data,
        .frame_write_valid, .frame_write_ready, .frame_write_data, .frame_write_level,
        .epoch, .epoch_request, .epoch_acknowledge(epoch_acknowledge_dec),
        .link_up_sys(link_state_dec[1]), .drop_toggle(link_state_dec[0]), .session,
        .drop_acknowledge, .drop_request,
.link_up, .protocol_error, .internal_error,
        .events(dispatcher_events)
    );

    // dec cycles with the frame FIFO full
    logic frame_fifo_full;
    always_ff @(posedge dec_clk)
        frame_fifo_full <= !dec_rst && frame_write_level == ($clog2(FRAME_FIFO_DEPTH) + 1)'(FRAME_FIFO_DEPTH);

    assign dec_events = {frame_fifo_full, dispatcher_events};

    // sys side
    logic epoch_request_sys;
    cdc_sync #(.RESET(1'b0)) epoch_request_sync (
        .clk(sys_clk), .rst(sys_rst), .async_in(epoch_request), .sync_out(epoch_request_sys)
    );

    logic dec_in_reset;
    assign dec_in_reset = dec_rst;

    logic        rx_clock_toggle, rx_message_toggle, rx_error_toggle, rx_pattern_toggle, rx_nak_toggle;
    logic [5:0]  control_events;
    logic        frame_sent, frame_sent_again;
    logic        rx_aligned, rx_peer_agreed;
    logic        train_agreed, link_training, link_running, drop, rx_ready;
    logic [15:0] frame_limit;

    link_control control (
        .clk(sys_clk), .rst(control_rst), .loss_interval,
        .rx_clock_toggle, .rx_message_toggle, .rx_error_toggle, .rx_aligned, .rx_peer_agreed, .rx_pattern_toggle,
        .rx_nak_toggle,
        .rx_reset(rx_reset_request),
        .credit_valid, .credit_ready, .credit_data,
        .drop_request, .drop_acknowledge, .dec_in_reset,
        .drop_toggle, .link_up(link_up_sys), .session,
        .train_agreed, .link_training, .link_running, .drop, .rx_ready, .frame_limit,
        .drop_count, .events(control_events), .rx_clock_active
    );

    // The transmitter takes the sys reset one cycle late from a register of
    // its own, placed among its flip-flops, because the reset from the
    // synchronizer reached its few hundred flip-flops too late at 150 MHz.
    // It only sees the other sys blocks leave reset a cycle ahead of it.
    logic transmitter_rst;
    (* keep *) always_ff @(posedge sys_clk)
        transmitter_rst <= sys_rst;

    link_transmitter transmitter (
        .clk(sys_clk), .rst(transmitter_rst),
        .fifo_valid(frame_read_valid), .fifo_ready(frame_read_ready), .fifo_data(frame_read_data),
        .dispatcher_epoch(epoch), .epoch_request(epoch_request_sys), .epoch_acknowledge,
        .link_training, .link_running, .drop, .rx_ready, .session, .frame_limit,
        .train_agreed, .underrun, .frame_sent, .frame_sent_again, .tx_data
    );

    assign sys_events = {control_events, frame_sent_again, frame_sent};

    // rx side
    link_receiver #(
        .SETTLE_CYCLES(RX_SETTLE_CYCLES), .CHECK_CYCLES(RX_CHECK_CYCLES), .TAPS(RX_TAPS)
    ) receiver (
        .clk(rx_clk), .rst(rx_rst), .session,
        .rx_data, .delay_load, .delay_move, .delay_direction,
        .request_write_valid, .request_write_data,
        .notice_write_valid, .notice_write_data,
        .credit_write_valid, .credit_write_data,
        .clock_toggle(rx_clock_toggle), .message_toggle(rx_message_toggle),
        .error_toggle(rx_error_toggle), .pattern_toggle(rx_pattern_toggle), .nak_toggle(rx_nak_toggle),
        .aligned(rx_aligned), .peer_agreed(rx_peer_agreed), .status(rx_status)
    );

endmodule
/* verilator lint_on SYNCASYNCNET */
