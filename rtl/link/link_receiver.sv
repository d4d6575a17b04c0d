// Link receiver in the rx domain. It trains the input delay of each pair on
// the SoC's training message, corrects the bit phase, finds the slot
// boundary from the marker, and then reads every 32-cycle slot as a
// message. Good messages are split into the request FIFO, the
// acknowledgement FIFO and the credit FIFO, each entry tagged with the
// session. Events reach sys only as toggles and levels.
module link_receiver
    import link_pkg::*;
#(
    parameter int SETTLE_CYCLES = 16,
    parameter int CHECK_CYCLES = 256,
    parameter int TAPS = 128
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [3:0]  session,

    input  logic [3:0]  rx_data,
    output logic [1:0]  delay_load,
    output logic [1:0]  delay_move,
    output logic [1:0]  delay_direction,

    output logic        request_write_valid,
    output logic [74:0] request_write_data,
    output logic        notice_write_valid,
    output logic [49:0] notice_write_data,
    output logic        credit_write_valid,
    output logic [19:0] credit_write_data,

    output logic        clock_toggle,
    output logic        message_toggle,
    output logic        error_toggle,
    output logic        pattern_toggle,
    output logic        nak_toggle,
    output logic        aligned,
    output logic        peer_agreed,
    output logic [31:0] status
);

    localparam logic [127:0] TRAINING_MESSAGE = {{28{4'h5}}, {4{4'hF}}};
    localparam int TAP_BITS = $clog2(TAPS);
    // the marker search's limit is bit 7 of the same count
    localparam int CHECK_BITS = $clog2(SETTLE_CYCLES + CHECK_CYCLES + 1) > 8
                                ? $clog2(SETTLE_CYCLES + CHECK_CYCLES + 1) : 8;

    // free-running divide-by-two for the activity detector in sys; it must
    // keep running while the receiver is held in reset
    initial clock_toggle = 1'b0;
    always_ff @(posedge clk)
        clock_toggle <= !clock_toggle;

    // The event toggles take no reset. A reset that returned a toggle to zero
    // would look like one more event to sys, which counts them.
    initial begin
        message_toggle = 1'b0;
        error_toggle   = 1'b0;
        pattern_toggle = 1'b0;
        nak_toggle     = 1'b0;
    end

    // The pins' word passes a plain register before any logic, because the
    // input cells sit at the die's edge and their routing to this logic took
    // up to 2 ns. Every decision sees the whole word one cycle later, so the
    // alignment and bit-phase choices are unchanged.
    logic [3:0] sample;
    always_ff @(posedge clk)
        sample <= rx_data;

    // sample history, one slot deep
    logic [31:0][3:0] history;
    logic [3:0] previous;
    always_ff @(posedge clk) begin
        history  <= {history[30:0], sample};
        previous <= sample;
    end

    // bit phase: the previous falling sample becomes the rising one
    logic [1:0] phase_shift;
    logic [3:0] nibble;
    always_comb
        for (int p = 0; p < 2; p++)
            nibble[2*p +: 2] = phase_shift[p] ? {sample[2*p], previous[2*p + 1]} : sample[2*p +: 2];

    // The marker compare of the next nibble runs a cycle ahead from the pins'
    // word, so the marker search and the confirmation start from a flag and
    // not from the long route out of the input register. The bit phase is
    // set a cycle before the search starts, so the flag always matches the
    // nibble it stands for.
    logic [1:0] pair_marker;
    logic       marker_nibble;
    always_comb
        for (int p = 0; p < 2; p++)
            pair_marker[p] = phase_shift[p] ? rx_data[2*p] && sample[2*p + 1] : &rx_data[2*p +: 2];

    always_ff @(posedge clk)
        marker_nibble <= &pair_marker;

    typedef enum logic [2:0] {TRAIN_SWEEP, TRAIN_CENTER, TRAIN_PHASE, TRAIN_MARKER, TRAIN_CONFIRM, RUN} train_state_t;
    train_state_t state;
    logic         sweep_restart;

    logic [TAP_BITS:0]   tap;
    logic [CHECK_BITS-1:0] check_count;
    logic [1:0]          stable;
    logic [1:0]          longer;
    logic [1:0]          center_reached;
    logic                best_empty;
    logic [1:0][TAP_BITS:0] run_start, run_length, best_start, best_length, center_moves, center_target;
    logic [5:0]          phase_count0, phase_count1;
    logic [4:0]          slot;
    logic [2:0]          marker_run;

    // message assembly
    logic [127:0] message;
    logic [15:0]  crc;
    logic [15:0]  last_ack, slot_ack;
    logic         ack_written;
    logic [3:0]   slot_type;
    logic         verdict_due, slot_pattern, slot_crc_good, slot_ack_new, slot_agreed;

    logic [127:0] complete;
    assign complete = {nibble, message[127:4]};

    logic unused_nibble;
    assign unused_nibble = &{1'b0, message[3:0]};

    logic [3:0]  message_type;
    logic [15:0] message_ack, message_limit;
    assign message_type  = complete[3:0];
    assign message_ack   = complete[23:8];
    assign message_limit = complete[39:24];

    logic [15:0] crc_next;
    assign crc_next = crc16_byte(crc, {nibble, message[127:124]});

    // registered one cycle ahead to keep the compare off the write enables
    logic slot_end;

    // The training-message and CRC compares run nibble by nibble, so only
    // the last nibble is compared when the slot ends.
    logic pattern_so_far, crc_so_far;
    logic pattern_seen, crc_good;
    assign pattern_seen = pattern_so_far && nibble == TRAINING_MESSAGE[127:124];
    assign crc_good     = crc_so_far && nibble == crc[15:12];

    always_ff @(posedge clk) begin
        if (rst) begin
            state               <= TRAIN_SWEEP;
            sweep_restart       <= 1'b0;
            tap                 <= '0;
            check_count         <= '0;
            stable              <= '1;
            longer              <= '0;
            slot_end            <= 1'b0;
            pattern_so_far      <= 1'b1;
            crc_so_far          <= 1'b1;
            run_start           <= '0;
            run_length          <= '0;
            best_start          <= '0;
            best_length         <= '0;
            center_moves        <= '0;
            center_target       <= '0;
            phase_shift         <= '0;
            phase_count0        <= '0;
            phase_count1        <= '0;
            slot                <= '0;
            marker_run          <= '0;
            message             <= '0;
            crc                 <= 16'hFFFF;
            last_ack            <= '0;
            slot_ack            <= '0;
            slot_type           <= '0;
            verdict_due         <= 1'b0;
            slot_pattern        <= 1'b0;
            slot_crc_good       <= 1'b0;
            slot_ack_new        <= 1'b0;
            slot_agreed         <= 1'b0;
            ack_written         <= 1'b0;
            delay_load          <= 2'b11;
            delay_move          <= '0;
            delay_direction     <= '0;
            request_write_valid <= 1'b0;
            request_write_data  <= '0;
            notice_write_valid  <= 1'b0;
            notice_write_data   <= '0;
            credit_write_valid  <= 1'b0;
            credit_write_data   <= '0;
            aligned             <= 1'b0;
            peer_agreed         <= 1'b0;
        end else begin
            delay_load          <= '0;
            delay_move          <= '0;
            request_write_valid <= 1'b0;

            slot_end <= state == RUN && slot == 5'd30;
            if (slot_end || state != RUN) begin
                pattern_so_far <= 1'b1;
                crc_so_far     <= 1'b1;
            end else begin
                if (nibble != TRAINING_MESSAGE[4*slot +: 4])
                    pattern_so_far <= 1'b0;
                if (slot[4:2] == 3'b111 && nibble != crc[4*slot[1:0] +: 4])
                    crc_so_far <= 1'b0;
            end

            // run lengths change once per tap, so the compare and the centre
            // are registered
            for (int p = 0; p < 2; p++) begin
                longer[p]         <= run_length[p] >= best_length[p];
                center_target[p]  <= best_start[p] + (best_length[p] >> 1);
                center_reached[p] <= center_moves[p] == center_target[p];
            end
            best_empty <= best_length[0] == 0 || best_length[1] == 0;
            notice_write_valid  <= 1'b0;
            credit_write_valid  <= 1'b0;

            case (state)
                // sweep every tap, both pairs together
                // A failed confirmation only sets the restart flag, and the
                // sweep clears its counts a cycle later from that flag, so the
                // marker compare reaches the state and not every count.
                TRAIN_SWEEP: if (sweep_restart) begin
                    sweep_restart <= 1'b0;
                    tap           <= '0;
                    run_length    <= '0;
                    best_length   <= '0;
                    center_moves  <= '0;
                    delay_load    <= 2'b11;
                    check_count   <= '0;
                    stable        <= '1;
                end else begin
                    check_count <= check_count + 1'b1;
                    if (at_least(32'(check_count), SETTLE_CYCLES))
                        for (int p = 0; p < 2; p++)
                            if (history[31][2*p +: 2] != sample[2*p +: 2])
                                stable[p] <= 1'b0;
                    if (check_count == CHECK_BITS'(SETTLE_CYCLES + CHECK_CYCLES)) begin
                        check_count <= '0;
                        stable      <= '1;
                        for (int p = 0; p < 2; p++) begin
                            if (stable[p]) begin
                                if (run_length[p] == 0)
                                    run_start[p] <= tap;
                                run_length[p] <= run_length[p] + 1'b1;
                                if (longer[p]) begin
                                    best_length[p] <= run_length[p] + 1'b1;
                                    best_start[p]  <= (run_length[p] == 0) ? tap : run_start[p];
                                end
                            end else begin
                                run_length[p] <= '0;
                            end
                        end
                        if (tap == (TAP_BITS + 1)'(TAPS - 1)) begin
                            state       <= TRAIN_CENTER;
                            delay_load  <= 2'b11;
                            check_count <= '0;
                        end else begin
                            delay_move <= 2'b11;
                        end
                        tap <= tap + 1'b1;
                    end
                end

                // back to tap 0, then to the middle of the widest passing run
                TRAIN_CENTER: begin
                    // Steps 0 and 1 let the registered centre and the
                    // registered compares settle. From then on the step
                    // alternates between 2, where the compares of the last
                    // move are registered, and 3, where the delays move on
                    // those flags alone.
                    check_count <= (check_count[1:0] == 2'd3) ? CHECK_BITS'(2) : check_count + 1'b1;
                    if (check_count[1:0] == 2'd3) begin
                        if (best_empty) begin
                            state       <= TRAIN_SWEEP;
                            tap         <= '0;
                            run_length  <= '0;
                            best_length <= '0;
                            delay_load  <= 2'b11;
                            check_count <= '0;
                        end else begin
                            for (int p = 0; p < 2; p++) begin
                                if (!center_reached[p]) begin
                                    delay_move[p]   <= 1'b1;
                                    center_moves[p] <= center_moves[p] + 1'b1;
                                end
                            end
                            // The phase counts start again on every attempt,
                            // or a retry adds to the last one's and wraps.
                            if (&center_reached) begin
                                state        <= TRAIN_PHASE;
                                check_count  <= '0;
                                phase_count0 <= '0;
                                phase_count1 <= '0;
                            end
                        end
                    end
                end

                // each pair reads 1 on its rising edges outside the marker
                TRAIN_PHASE: begin
                    check_count <= check_count + 1'b1;
                    if (at_least(32'(check_count), SETTLE_CYCLES)) begin
                        phase_count0 <= phase_count0 + 6'(sample[0]);
                        phase_count1 <= phase_count1 + 6'(sample[2]);
                    end
                    if (check_count == CHECK_BITS'(SETTLE_CYCLES + 32))
                        phase_shift <= {!at_least(32'(phase_count1), 16), !at_least(32'(phase_count0), 16)};
                    if (check_count == CHECK_BITS'(SETTLE_CYCLES + 33)) begin
                        state       <= TRAIN_MARKER;
                        marker_run  <= '0;
                        check_count <= '0;
                    end
                end

                // Four marker nibbles in a row start the slot. Pairs that
                // were centred a cycle apart never show the marker together,
                // so the search gives up after four slots and training starts
                // again with the sweep.
                TRAIN_MARKER: begin
                    marker_run  <= marker_nibble ? marker_run + 1'b1 : 3'd0;
                    check_count <= check_count + 1'b1;
                    if (marker_nibble && marker_run == 3'd3) begin
                        state <= TRAIN_CONFIRM;
                        slot  <= 5'd4;
                    end else if (check_count[7]) begin
                        state         <= TRAIN_SWEEP;
                        sweep_restart <= 1'b1;
                    end
                end

                TRAIN_CONFIRM: begin
                    slot <= slot + 1'b1;
                    if (!at_least(32'(slot), 4) != marker_nibble) begin
                        state         <= TRAIN_SWEEP;
                        sweep_restart <= 1'b1;
                    end else if (slot == 5'd31) begin
                        state   <= RUN;
                        aligned <= 1'b1;
                        crc     <= 16'hFFFF;
                    end
                end

                default: begin
                    slot    <= slot + 1'b1;
                    message <= complete;
                    if (slot[0] && slot < 5'd28)
                        crc <= crc_next;
                    if (slot_end)
                        crc <= 16'hFFFF;
                end
            endcase

            // a whole message
            // The entries load at every slot end and the compares of the last
            // nibble land in single flags. The verdict and every write enable
            // follow a cycle later from those flags alone, so no compare
            // reaches the enables. The entries hold for the whole next slot.
            verdict_due <= slot_end;
            if (slot_end) begin
                slot_ack           <= message_ack;
                slot_type          <= message_type;
                slot_pattern       <= pattern_seen;
                slot_crc_good      <= crc_good;
                slot_ack_new       <= !ack_written || message_ack != last_ack;
                slot_agreed        <= complete[5] && complete[59:56] == session;
                credit_write_data  <= {session, message_limit};
                request_write_data <= {session, complete[110:106], complete[105:90], complete[89:58],
                                       complete[57:56], complete[55:40]};
                notice_write_data  <= {session, 4'd0, 2'b00, NOTICE_ACK, 22'd0, message_ack};
                if (message_type == MESSAGE_NAK)
                    notice_write_data <= {session, 4'd0, 2'b00, NOTICE_NAK,
                                          complete[61:56], complete[55:40], message_ack};
                if (message_type == MESSAGE_TRAIN)
                    notice_write_data <= {session, complete[59:56], complete[5:4], NOTICE_TRAIN,
                                          22'd0, message_ack};
            end

            if (verdict_due) begin
                if (slot_pattern) begin
                    pattern_toggle <= !pattern_toggle;
                end else if (!slot_crc_good || slot_type > MESSAGE_TRAIN) begin
                    error_toggle <= !error_toggle;
                end else begin
                    message_toggle     <= !message_toggle;
                    if (slot_type == MESSAGE_NAK)
                        nak_toggle <= !nak_toggle;
                    credit_write_valid <= 1'b1;

                    if (slot_type == MESSAGE_REQUEST)
                        request_write_valid <= 1'b1;

                    if (slot_type == MESSAGE_NAK || slot_type == MESSAGE_TRAIN || slot_ack_new) begin
                        notice_write_valid <= 1'b1;
                        ack_written        <= 1'b1;
                        last_ack           <= slot_ack;
                    end

                    if (slot_type == MESSAGE_TRAIN && slot_agreed)
                        peer_agreed <= 1'b1;
                end
            end
        end
    end

    // status word for the register bus
    assign status = {session, 1'b0, state, 2'b00, phase_shift, 2'b00, peer_agreed, aligned,
                     1'b0, 7'(center_target[1]), 1'b0, 7'(center_target[0])};

endmodule
