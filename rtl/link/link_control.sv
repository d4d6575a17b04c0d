// Link state in sys: loss detection, the drop procedure and the session.
// Receiver events arrive as toggles and levels through synchronizers, and
// nothing here waits on the rx clock, which stops whenever the console
// sleeps or resets.
module link_control #(
    parameter int CLOCK_LOSS_CYCLES = 64,
    parameter int RX_START_CYCLES = 64
) (
    input  logic        clk,
    input  logic        rst,

    // LOSS_INTERVAL setting, in sys
    input  logic [23:0] loss_interval,

    // receiver, not yet synchronized
    input  logic        rx_clock_toggle,
    input  logic        rx_message_toggle,
    input  logic        rx_error_toggle,
    input  logic        rx_aligned,
    input  logic        rx_peer_agreed,
    input  logic        rx_pattern_toggle,
    input  logic        rx_nak_toggle,
    output logic        rx_reset,

    // credit FIFO from rx
    input  logic        credit_valid,
    output logic        credit_ready,
    input  logic [19:0] credit_data,

    // dispatcher, not yet synchronized
    input  logic        drop_request,
    input  logic        drop_acknowledge,
    input  logic        dec_in_reset,
    output logic        drop_toggle,
    output logic        link_up,
    output logic [3:0]  session,

    // transmitter
    input  logic        train_agreed,
    output logic        link_training,
    output logic        link_running,
    output logic        drop,
    output logic        rx_ready,
    output logic [15:0] frame_limit,

    output logic [15:0] drop_count,

    // counted events and the forwarded clock's state
    output logic [5:0]  events,
    output logic        rx_clock_active
);

    logic clock_toggle_sync, message_toggle_sync, error_toggle_sync, pattern_toggle_sync, nak_toggle_sync;
    logic aligned_sync, peer_agreed_sync;
    logic drop_request_sync, drop_acknowledge_sync, dec_reset_sync;

    // The receiver's toggles keep their values through an rx reset, so their
    // synchronizer has no reset, and each toggle's last seen value follows
    // it through a sys reset.
    cdc_sync #(.WIDTH(5), .RESET(1'b0)) toggle_sync (
        .clk(clk), .rst(rst),
        .async_in({rx_clock_toggle, rx_message_toggle, rx_error_toggle, rx_pattern_toggle, rx_nak_toggle}),
        .sync_out({clock_toggle_sync, message_toggle_sync, error_toggle_sync, pattern_toggle_sync, nak_toggle_sync})
    );

    cdc_sync #(.WIDTH(5)) receiver_sync (
        .clk(clk), .rst(rst),
        .async_in({rx_aligned, rx_peer_agreed, drop_request, drop_acknowledge, dec_in_reset}),
        .sync_out({aligned_sync, peer_agreed_sync, drop_request_sync, drop_acknowledge_sync, dec_reset_sync})
    );

    // event detection
    logic clock_toggle_seen, message_toggle_seen, error_toggle_seen, pattern_toggle_seen, drop_request_seen;
    logic [1:0] start_wait;
    logic [$clog2(CLOCK_LOSS_CYCLES):0]   clock_idle;
    logic [23:0]                          message_idle;
    logic [$clog2(RX_START_CYCLES):0]     clock_active;

    // The sys reset can end without a sys edge inside it, since sys only
    // starts with the link PLL's lock, and then this block starts from its
    // power-up values. clock_active gives rx_clock_active to ctrl, so it
    // gets a power-up value of its own.
    initial clock_active = '0;

    // The drop toggle keeps its value through a sys reset. A reset value
    // would itself be a toggle to dec whenever the count of drops is odd,
    // and dec would take that drop while the transmitter is still in reset.
    initial drop_toggle = 1'b0;

    // An interval under 64 cycles is taken as 64, because a good link has a
    // message only every 32 rx cycles and a shorter one would never come up.
    logic [23:0] loss_limit;

    always_ff @(posedge clk)
        loss_limit <= loss_interval[23:6] == '0 ? 24'd64 : loss_interval;

    // The loss flag is registered to keep the count compare off the drop
    // path, which resets most of this block. A cycle late is nothing against
    // the shortest interval of 64 cycles.
    logic clock_stopped, message_full, message_lost;
    assign clock_stopped = clock_idle == ($clog2(CLOCK_LOSS_CYCLES) + 1)'(CLOCK_LOSS_CYCLES);
    assign message_full  = message_idle >= loss_limit;

    typedef enum logic [1:0] {LINK_DOWN, LINK_TRAINING, LINK_UP} link_state_t;
    link_state_t state;

    // The drop is taken from a registered decision, because the cause logic
    // and the forty registers it resets are spread between the pins and the
    // rest of the link. The state only leaves LINK_DOWN a cycle later, so a
    // cause still present while the drop is applied is ignored.
    logic drop_cause, drop_now;
    assign drop_cause = state != LINK_DOWN
                        && (clock_stopped || error_toggle_sync != error_toggle_seen
                            || drop_request_sync != drop_request_seen || dec_reset_sync
                            || (pattern_toggle_sync != pattern_toggle_seen && state == LINK_UP)
                            || (message_lost && (state == LINK_UP || aligned_sync)));

    assign link_training = state == LINK_TRAINING;
    assign link_running  = state == LINK_UP;
    assign link_up       = state == LINK_UP;
    assign rx_ready      = aligned_sync && state != LINK_DOWN;
    assign credit_ready  = 1'b1;

    always_ff @(posedge clk) begin
        if (rst) begin
            clock_toggle_seen   <= clock_toggle_sync;
            message_toggle_seen <= message_toggle_sync;
            error_toggle_seen   <= error_toggle_sync;
            pattern_toggle_seen <= pattern_toggle_sync;
            start_wait          <= '0;
            drop_request_seen   <= 1'b0;
            clock_idle          <= '0;
            message_idle        <= '0;
            message_lost        <= 1'b0;
            clock_active        <= '0;
            state               <= LINK_DOWN;
            session             <= '0;
            drop                <= 1'b1;
            rx_reset            <= 1'b1;
            frame_limit         <= '0;
            drop_count          <= '0;
            drop_now            <= 1'b0;
        end else begin
            drop     <= 1'b0;
            drop_now <= drop_cause && !drop_now;

            // forwarded clock activity
            clock_toggle_seen <= clock_toggle_sync;
            if (clock_toggle_sync != clock_toggle_seen) begin
                clock_idle <= '0;
                if (clock_active != ($clog2(RX_START_CYCLES) + 1)'(RX_START_CYCLES))
                    clock_active <= clock_active + 1'b1;
            end else if (!clock_stopped) begin
                clock_idle <= clock_idle + 1'b1;
            end
            if (clock_stopped)
                clock_active <= '0;

            // good messages
            message_toggle_seen <= message_toggle_sync;
            // A training message shows the SoC is alive while it waits for
            // RX_READY. The interval starts only at alignment, because a
            // full delay sweep takes far longer than the interval itself.
            // Once the link is up it runs whatever the receiver reports, so
            // a receiver restarted by an rx reset alone drops the link.
            if (message_toggle_sync != message_toggle_seen || pattern_toggle_sync != pattern_toggle_seen
                || state == LINK_DOWN || (!aligned_sync && state != LINK_UP))
                message_idle <= '0;
            else if (!message_full)
                message_idle <= message_idle + 1'b1;
            message_lost <= message_full;

            error_toggle_seen   <= error_toggle_sync;
            pattern_toggle_seen <= pattern_toggle_sync;

            // after a sys reset, present dec with a drop it has not
            // acknowledged yet, once the synchronizers have settled
            if (start_wait != 2'd3) begin
                start_wait <= start_wait + 1'b1;
                if (start_wait == 2'd2) begin
                    drop_toggle <= !drop_acknowledge_sync;
                    session     <= session + 1'b1;
                end
            end
            drop_request_seen <= drop_request_sync;

            // frame credits of this session only
            if (credit_valid && credit_data[19:16] == session && state != LINK_DOWN)
                frame_limit <= credit_data[15:0];

            case (state)
                LINK_DOWN:
                    if (start_wait == 2'd3 && drop_acknowledge_sync == drop_toggle && !dec_reset_sync
                        && clock_active == ($clog2(RX_START_CYCLES) + 1)'(RX_START_CYCLES)) begin
                        state    <= LINK_TRAINING;
                        rx_reset <= 1'b0;
                    end
                // The registered drop comes a cycle after its cause, so a
                // cause in the cycle of agreement holds the link in training
                // to avoid one cycle up.
                LINK_TRAINING:
                    if (peer_agreed_sync && train_agreed && !drop_cause)
                        state <= LINK_UP;
                default: ;
            endcase

            // drop: the session changes with the toggle, before dec samples it
            if (drop_now) begin
                state       <= LINK_DOWN;
                rx_reset    <= 1'b1;
                session     <= session + 1'b1;
                drop_toggle <= !drop_toggle;
                drop        <= 1'b1;
                frame_limit <= '0;
                drop_count  <= drop_count + 1'b1;
            end
        end
    end

    // counted events: drop, training completed, good, damaged and NAK
    // messages, forwarded clock lost
    logic nak_toggle_seen, clock_was_stopped;

    always_ff @(posedge clk) begin
        if (rst) begin
            nak_toggle_seen   <= nak_toggle_sync;
            clock_was_stopped <= 1'b0;
            events            <= '0;
        end else begin
            nak_toggle_seen   <= nak_toggle_sync;
            clock_was_stopped <= clock_stopped;
            events <= {clock_stopped && !clock_was_stopped,
                       nak_toggle_sync != nak_toggle_seen,
                       error_toggle_sync != error_toggle_seen,
                       message_toggle_sync != message_toggle_seen,
                       state == LINK_TRAINING && peer_agreed_sync && train_agreed && !drop_cause && !drop_now,
                       drop_now};
        end
    end

    // registered for its synchronizer in ctrl, and cleared at once by the
    // reset, since ctrl reads it before the link PLL has locked
    always_ff @(posedge clk or posedge rst)
        if (rst)
            rx_clock_active <= 1'b0;
        else
            rx_clock_active <= clock_active == ($clog2(RX_START_CYCLES) + 1)'(RX_START_CYCLES);

endmodule
