// Output dispatcher. It takes every lane's finished chunk into a table,
// follows the sequence FIFO to move chunks in request order onto the replay
// list, and writes their frames into the frame FIFO from the window halves.
// Acknowledgements release halves from the front of the replay list, and a
// NAK or link drop rewinds the writer through an epoch change that the
// transmitter must acknowledge before any frame of the new epoch is written.
// It also checks inbound requests against the next expected sequence,
// keeps the request credit limit and makes the image's side of the
// training exchange.
module link_dispatcher
    import link_pkg::*;
#(
    parameter int LANES = 3,
    parameter int REQUEST_QUEUE_DEPTH = 64,
    parameter int FRAME_FIFO_DEPTH = 512
) (
    input  logic clk,
    input  logic rst,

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

    // sequence FIFO from the scheduler
    input  logic        order_valid,
    output logic        order_ready,
    input  logic [1:0]  order_lane,
    input  logic [15:0] order_sequence,

    // requests: receive FIFO in, scheduler out
    input  logic        inbound_request_valid,
    output logic        inbound_request_ready,
    input  logic [74:0] inbound_request_data,
    output logic        request_valid,
    input  logic        request_ready,
    output logic [15:0] request_sequence,
    output logic [1:0]  request_device,
    output logic [31:0] request_start_block,
    output logic [4:0]  request_start_word,
    output logic [15:0] request_length,
    input  logic        request_credit,

    // acknowledgement FIFO
    input  logic        message_valid,
    output logic        message_ready,
    input  logic [49:0] message_data,

    // frame FIFO
    output logic        frame_write_valid,
    input  logic        frame_write_ready,
    output logic [71:0] frame_write_data,
    input  logic [$clog2(FRAME_FIFO_DEPTH):0] frame_write_level,

    // epoch and link state crossings
    output logic [3:0]  epoch,
    output logic        epoch_request,
    input  logic        epoch_acknowledge,
    input  logic        link_up_sys,
    input  logic        drop_toggle,
    input  logic [3:0]  session,
    output logic        drop_acknowledge,
    output logic        drop_request,

    output logic        link_up,
    output logic        protocol_error,
    output logic        internal_error,

    // counted events: NAK rewind, epoch change, entry of an older session dropped
    output logic [2:0]  events
);

    localparam int SLOTS = 2 * LANES;
    localparam int SLOT_BITS = $clog2(SLOTS + 1);
    localparam int CREDIT_BITS = $clog2(REQUEST_QUEUE_DEPTH + 1);
    localparam int LEVEL_BITS = $clog2(FRAME_FIFO_DEPTH) + 1;

    // lane and half table
    logic [LANES-1:0][1:0]       held;
    logic [LANES-1:0][1:0][15:0] held_sequence;
    logic [LANES-1:0][1:0][14:0] held_size;
    logic [LANES-1:0][1:0][7:0]  held_status;
    logic [LANES-1:0][1:0][5:0]  held_last_frame;

    // replay list, chunk base + i in entry i
    logic [SLOTS-1:0][1:0] replay_lane;
    logic [SLOTS-1:0]      replay_half;
    logic [SLOT_BITS-1:0]  replay_count;
    logic [15:0]           base;

    // writer
    typedef enum logic [2:0] {
        WRITE_IDLE, WRITE_DESCRIPTOR, WRITE_PAYLOAD, WRITE_TRAIN, WRITE_TRAIN_PAYLOAD
    } write_state_t;

    write_state_t         write_state;
    logic [SLOT_BITS-1:0] write_index;
    logic [5:0]           write_frame;
    logic [5:0]           write_word;
    logic [5:0]           frame_words;
    logic [8:0]           frame_bytes;

    // read pipeline
    logic       stage1_valid, stage2_valid;
    logic [1:0] stage1_lane, stage2_lane;
    logic [3:0] stage1_epoch, stage2_epoch;
    logic [3:0] stage1_tail, stage2_tail;

    // The window reads leave through two registers and their data lands in
    // a third, so every frame FIFO entry is written WRITE_DELAY cycles later
    // than stage1 and stage2 alone would write it. The stall and collision
    // checks still work on stage1 and stage2.
    localparam int WRITE_DELAY = 3;
    logic [WRITE_DELAY-1:0]       late_valid;
    logic [WRITE_DELAY-1:0][1:0]  late_lane;
    logic [WRITE_DELAY-1:0][3:0]  late_epoch;
    logic [WRITE_DELAY-1:0][3:0]  late_tail;
    logic [WRITE_DELAY-1:0]       entry_valid_delay;
    logic [WRITE_DELAY-1:0][71:0] entry_data_delay;

    // The epoch and its request keep their values through a dec reset. A
    // request returned to zero would be an epoch change that the
    // transmitter might acknowledge only after the drop's own change.
    initial begin
        epoch         = '0;
        epoch_request = 1'b0;
    end

    // epoch change
    typedef enum logic [1:0] {EPOCH_IDLE, EPOCH_DRAIN, EPOCH_REQUEST, EPOCH_WAIT} epoch_state_t;
    epoch_state_t         epoch_state;
    logic                 rewind_pending;
    logic [SLOT_BITS-1:0] rewind_index;
    logic [5:0]           rewind_frame;
    logic                 drop_in_progress;

    // link and numbers
    logic        agreed;
    logic        flushed;
    logic        train_due;
    logic [3:0]  current_session;
    logic [15:0] next_request;
    logic [CREDIT_BITS-1:0] free_entries;
    logic [15:0] limit_written;
    logic [15:0] release_target;
    logic        releasing;

    logic [15:0] request_limit;
    assign request_limit = next_request + 16'(free_entries);

    // message register: the distances to base are taken when the entry is
    // read, and the entry is acted on in the next cycle
    logic        message_held;
    logic [49:0] message_entry;
    logic [15:0] ack_distance, nak_distance;

    logic [15:0] message_ack;
    logic [5:0]  message_frame;
    logic [1:0]  message_kind;
    logic        message_lost, message_agreed;
    logic [3:0]  message_copy, message_session;
    assign message_ack     = message_entry[15:0];
    assign message_frame   = message_entry[37:32];
    assign message_kind    = message_entry[39:38];
    assign message_lost    = message_entry[40];
    assign message_agreed  = message_entry[41];
    assign message_copy    = message_entry[45:42];
    assign message_session = message_entry[49:46];

    logic unused_chunk;
    assign unused_chunk = &{1'b0, message_entry[31:16]};

    // The frame under the writer is worked out one cycle ahead into
    // registers, keyed by the writer position, to keep the table lookup and
    // the length arithmetic out of the frame start. A frame starts only
    // when the key still matches.
    logic [1:0]  write_lane;
    logic        write_half;
    logic [7:0]  write_status;
    logic [5:0]  write_last_frame;
    logic        frame_info_valid;
    logic [SLOT_BITS+SLOT_BITS+6+16-1:0] frame_key, frame_key_registered;
    logic [SLOT_BITS-1:0] nak_slot;
    logic [5:0]  nak_last_frame;

    assign frame_key = {write_index, replay_count, write_frame, base};
    assign frame_info_valid = frame_key == frame_key_registered;
    assign nak_slot = SLOT_BITS'(nak_distance);
    logic [1:0]      nak_lane;
    logic [1:0][5:0] nak_lane_last;
    assign nak_lane       = replay_lane[nak_slot];
    assign nak_lane_last  = held_last_frame[nak_lane];
    assign nak_last_frame = nak_lane_last[replay_half[nak_slot]];

    // last frame of a chunk, (size - 1) >> 8 on six bits, with a 6-bit
    // decrement in place of a 15-bit one
    function automatic logic [5:0] last_frame(input logic [13:0] size);
        return size[13:8] - 6'(size[7:0] == 8'd0);
    endfunction

    // two stages: table lookup, then length arithmetic
    logic [14:0] lookup_size;
    logic [7:0]  lookup_status;
    logic [5:0]  lookup_frame;
    logic [1:0]  lookup_lane;
    logic        lookup_half;
    logic [SLOT_BITS+SLOT_BITS+6+16-1:0] lookup_key;

    logic [1:0]       index_lane;
    logic             index_half;
    logic [1:0][14:0] index_sizes;
    logic [1:0][7:0]  index_statuses;
    assign index_lane     = replay_lane[write_index];
    assign index_half     = replay_half[write_index];
    assign index_sizes    = held_size[index_lane];
    assign index_statuses = held_status[index_lane];

    always_ff @(posedge clk) begin
        logic [14:0] remaining;
        lookup_lane   <= index_lane;
        lookup_half   <= index_half;
        lookup_size   <= index_sizes[index_half];
        lookup_status <= index_statuses[index_half];
        lookup_frame  <= write_frame;
        lookup_key    <= rst ? '1 : frame_key;

        remaining = lookup_size - {lookup_frame, 8'h00};
        write_lane       <= lookup_lane;
        write_half       <= lookup_half;
        write_status     <= lookup_status;
        write_last_frame <= (lookup_status != 8'h00) ? 6'd0 : last_frame(lookup_size[13:0]);
        frame_bytes      <= at_least(32'(remaining), 257) ? 9'd256 : remaining[8:0];
        frame_words      <= (lookup_status != 8'h00) ? 6'd0
                          : 6'(((at_least(32'(remaining), 257) ? 9'd256 : remaining[8:0]) + 9'd7) >> 3);
        frame_key_registered <= rst ? '1 : lookup_key;
    end

    // head of the sequence FIFO is done in its lane
    // The head is taken into a register of its own first, so the table
    // lookup stays off the read enables of the scheduler's sequence FIFO.
    logic        order_head_valid;
    logic [1:0]  order_head_lane;
    logic [15:0] order_head_sequence;
    assign order_ready = !rst && !order_head_valid;

    logic order_found;
    logic order_half;
    logic [1:0]       order_held;
    logic [1:0][15:0] order_sequences;
    assign order_held      = held[order_head_lane];
    assign order_sequences = held_sequence[order_head_lane];
    always_comb begin
        order_found = 1'b0;
        order_half  = 1'b0;
        for (int h = 0; h < 2; h++)
            if (!order_found && 32'(order_head_lane) < LANES && order_held[h]
                && order_sequences[h] == order_head_sequence) begin
                order_found = 1'b1;
                order_half  = h[0];
            end
    end

    logic drop_seen;
    assign drop_seen = drop_toggle != drop_acknowledge;
    assign link_up = agreed && link_up_sys && !drop_seen;

    logic writer_enabled;
    // the AGREED TRAIN goes into the FIFO ahead of any frame, because the
    // transmitter reads nothing past a DATA descriptor while training
    assign writer_enabled = agreed && !train_due && !drop_seen && epoch_state == EPOCH_IDLE
                         && !rewind_pending && !releasing;

    // Room is registered from the FIFO level with a margin for every entry
    // that can be in flight, so the level subtraction stays off the frame
    // start. Five reads, three other entries and two entered in the cycle
    // of the sample make the margin.
    localparam int ROOM_MARGIN = (2 + WRITE_DELAY) + WRITE_DELAY + 2;
    logic [LEVEL_BITS:0] room;
    logic [LEVEL_BITS+1:0] room_next;
    assign room_next = (LEVEL_BITS + 2)'(FRAME_FIFO_DEPTH - ROOM_MARGIN) - (LEVEL_BITS + 2)'(frame_write_level);
    always_ff @(posedge clk)
        room <= (rst || room_next[LEVEL_BITS+1]) ? '0 : room_next[LEVEL_BITS:0];

    logic drop_restart;
    assign drop_restart = epoch_state == EPOCH_WAIT && epoch_acknowledge == epoch_request && drop_in_progress;

    logic start_frame;
    logic append_order;
    always_comb begin
        append_order = 1'b0;
        start_frame  = 1'b0;
        if (write_state == WRITE_IDLE && writer_enabled && !stage1_valid) begin
            if (write_index < replay_count)
                start_frame = frame_info_valid && room >= (LEVEL_BITS + 1)'(frame_words) + 1;
            else if (order_head_valid && order_found && 32'(replay_count) < SLOTS)
                append_order = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            order_head_valid <= 1'b0;
        else if (order_valid && order_ready)
            order_head_valid <= 1'b1;
        else if (append_order)
            order_head_valid <= 1'b0;
        if (order_valid && order_ready) begin
            order_head_lane     <= order_lane;
            order_head_sequence <= order_sequence;
        end
    end

    // window reads
    logic issue_read;
    assign issue_read = (start_frame && frame_words != 0)
                     || (write_state == WRITE_DESCRIPTOR && write_word < frame_words && epoch_state == EPOCH_IDLE)
                     || (write_state == WRITE_PAYLOAD && write_word < frame_words && epoch_state == EPOCH_IDLE);

    logic chunk_written;
    assign chunk_written = (write_state == WRITE_DESCRIPTOR || write_state == WRITE_PAYLOAD)
                        && epoch_state == EPOCH_IDLE && !issue_read && write_frame == write_last_frame;

    // An epoch change is made, and counted, in the one cycle that the drain
    // ends: the reads and the writes of the old epoch are out of the
    // pipeline and the previous change is acknowledged.
    logic epoch_advance;
    assign epoch_advance = epoch_state == EPOCH_DRAIN && !stage1_valid && !stage2_valid && !issue_read
                        && write_state != WRITE_DESCRIPTOR && late_valid == '0 && entry_valid_delay == '0
                        && epoch_acknowledge == epoch_request;

    // A near register set and one far set per lane, which loads only on
    // its own lane's enable so synthesis keeps the copies apart.
    logic [LANES-1:0] read_enable_near;
    logic             read_half_near;
    logic [10:0]      read_address_near;
    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++)
            read_enable_near[l] <= !rst && issue_read && write_lane == 2'(l);
        read_half_near    <= write_half;
        read_address_near <= {write_frame, 5'(write_word)};
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            window_read_enable[l] <= !rst && read_enable_near[l];
            if (read_enable_near[l]) begin
                window_read_half[l]    <= read_half_near;
                window_read_address[l] <= read_address_near;
            end
        end
    end

    // frame FIFO write
    logic [63:0] landing_data;
    logic [63:0] landing_mask;
    always_ff @(posedge clk)
        landing_data <= window_read_data[late_lane[WRITE_DELAY-2]];
    always_comb
        for (int b = 0; b < 8; b++)
            landing_mask[8*b +: 8] = (late_tail[WRITE_DELAY-1] == 4'd0 || 4'(b) < late_tail[WRITE_DELAY-1])
                                   ? 8'hFF : 8'h00;

    logic [63:0] descriptor;
    logic [3:0]  descriptor_type;
    assign descriptor_type = (write_status != 8'h00) ? FRAME_STATUS : FRAME_DATA;
    assign descriptor = {28'd0, descriptor_type,
                         (write_status != 8'h00) ? write_status : 8'(frame_bytes - 9'd1),
                         1'b0, write_frame == write_last_frame, write_frame, base + 16'(write_index)};

    logic [63:0] train_descriptor, train_payload;
    assign train_descriptor = {request_limit, 12'd0, FRAME_TRAIN, 8'd7, 1'b0, 1'b1, 6'd0, 16'd0};
    assign train_payload = {24'd0, current_session, 2'b00, agreed, flushed, next_request, base};

    logic write_limit;
    assign write_limit = write_state == WRITE_IDLE && !stage1_valid && !stage2_valid
                      && epoch_state == EPOCH_IDLE && !drop_seen && !start_frame
                      && limit_written != request_limit && room != '0;

    // entries other than window data, in the slots stage2 leaves free
    logic        entry_valid;
    logic [71:0] entry_data;
    always_comb begin
        entry_valid = 1'b0;
        entry_data  = '0;
        if (stage2_valid) begin
            // window data goes in this slot
        end else if (write_state == WRITE_DESCRIPTOR) begin
            entry_valid = 1'b1;
            entry_data  = {2'b00, ENTRY_DESCRIPTOR, epoch, descriptor};
        end else if (write_state == WRITE_TRAIN) begin
            entry_valid = 1'b1;
            entry_data  = {2'b00, ENTRY_DESCRIPTOR, epoch, train_descriptor};
        end else if (write_state == WRITE_TRAIN_PAYLOAD) begin
            entry_valid = 1'b1;
            entry_data  = {2'b00, ENTRY_PAYLOAD, epoch, train_payload};
        end else if (write_limit) begin
            entry_valid = 1'b1;
            entry_data  = {2'b00, ENTRY_LIMIT, epoch, 48'd0, request_limit};
        end
    end

    always_ff @(posedge clk) begin
        entry_valid_delay <= rst ? '0 : {entry_valid_delay[WRITE_DELAY-2:0], entry_valid};
        entry_data_delay  <= {entry_data_delay[WRITE_DELAY-2:0], entry_data};
    end

    always_comb begin
        frame_write_valid = late_valid[WRITE_DELAY-1] || entry_valid_delay[WRITE_DELAY-1];
        frame_write_data  = entry_data_delay[WRITE_DELAY-1];
        if (late_valid[WRITE_DELAY-1])
            frame_write_data = {2'b00, ENTRY_PAYLOAD, late_epoch[WRITE_DELAY-1], landing_data & landing_mask};
    end

    // requests
    logic [3:0]  inbound_session;
    logic [15:0] inbound_sequence;
    logic [15:0] request_distance;
    assign inbound_session  = inbound_request_data[74:71];
    assign inbound_sequence = inbound_request_data[15:0];
    assign request_distance = inbound_sequence - next_request;

    logic request_in_order, request_stale, request_gap;
    assign request_in_order = inbound_request_valid && agreed && inbound_session == current_session
                           && request_distance == 16'd0 && free_entries != 0;
    assign request_stale    = inbound_request_valid && (!agreed || inbound_session != current_session
                           || request_distance[15]);
    assign request_gap      = inbound_request_valid && !request_in_order && !request_stale;

    // A stale request waits a cycle while an acknowledgement of another
    // session is dropped, so the two are counted one a cycle.
    logic message_take, message_stale;
    assign message_stale = message_take && message_session != current_session;

    assign request_valid       = request_in_order;
    assign request_sequence    = inbound_sequence;
    assign request_device      = inbound_request_data[17:16];
    assign request_start_block = inbound_request_data[49:18];
    assign request_length      = inbound_request_data[65:50];
    assign request_start_word  = inbound_request_data[70:66];
    assign inbound_request_ready = (request_in_order && request_ready) || (request_stale && !message_stale);

    // acknowledgement FIFO is read whenever no epoch change or release is running
    // A message is never taken while a drop is seen: the drop branch below and
    // the message branch would both act in that cycle, and a NAK or TRAIN of
    // the old session would outlive the drop.
    assign message_take = message_held && epoch_state == EPOCH_IDLE && !rewind_pending && !releasing
                       && !drop_seen && !drop_in_progress
                       && write_state != WRITE_TRAIN && write_state != WRITE_TRAIN_PAYLOAD;
    assign message_ready = !message_held;

    always_comb begin
        done_ready = '0;
        if (!rst)
            done_ready = '1;
    end

    // lane and half table: set by done, cleared by the release
    logic release_now;
    logic [2*LANES-1:0] clear_half;
    assign release_now = releasing && base != release_target;
    always_comb begin
        clear_half = '0;
        if (release_now)
            clear_half[2 * replay_lane[0] + 2'(replay_half[0])] = 1'b1;
    end

    for (genvar l = 0; l < LANES; l++) begin : table_lane
        for (genvar h = 0; h < 2; h++) begin : table_half
            always_ff @(posedge clk) begin
                if (rst)
                    held[l][h] <= 1'b0;
                else if (done_valid[l] && done_half[l] == h[0])
                    held[l][h] <= 1'b1;
                else if (clear_half[2*l + h])
                    held[l][h] <= 1'b0;
                if (done_valid[l] && done_half[l] == h[0]) begin
                    held_sequence[l][h]   <= done_sequence[l];
                    held_size[l][h]       <= done_size[l];
                    held_status[l][h]     <= done_status[l];
                    held_last_frame[l][h] <= (done_status[l] != 8'h00) ? 6'd0 : last_frame(done_size[l][13:0]);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            message_held        <= 1'b0;
            message_entry       <= '0;
            ack_distance        <= '0;
            nak_distance        <= '0;
            replay_lane         <= '0;
            replay_half         <= '0;
            replay_count        <= '0;
            base                <= '0;
            write_state         <= WRITE_IDLE;
            write_index         <= '0;
            write_frame         <= '0;
            write_word          <= '0;
            stage1_valid        <= 1'b0;
            stage2_valid        <= 1'b0;
            stage1_lane         <= '0;
            stage2_lane         <= '0;
            stage1_epoch        <= '0;
            stage2_epoch        <= '0;
            stage1_tail         <= '0;
            stage2_tail         <= '0;
            late_valid          <= '0;
            late_lane           <= '0;
            late_epoch          <= '0;
            late_tail           <= '0;
            epoch_state         <= EPOCH_DRAIN;
            rewind_pending      <= 1'b0;
            rewind_index        <= '0;
            rewind_frame        <= '0;
            drop_in_progress    <= 1'b1;
            agreed              <= 1'b0;
            flushed             <= 1'b1;
            train_due           <= 1'b0;
            current_session     <= '0;
            next_request        <= '0;
            free_entries        <= CREDIT_BITS'(REQUEST_QUEUE_DEPTH);
            limit_written       <= '0;
            release_target      <= '0;
            releasing           <= 1'b0;
            // A dec reset is answered like a drop, so the exchange runs
            // again. The acknowledge differs from the toggle until then, so
            // sys holds the link down.
            drop_acknowledge    <= !drop_toggle;
            drop_request        <= 1'b0;
            release_valid       <= '0;
            release_half        <= '0;
            protocol_error      <= 1'b0;
            internal_error      <= 1'b0;
        end else begin
            release_valid  <= '0;
            protocol_error <= 1'b0;

            // the room check makes a full FIFO impossible here
            internal_error <= frame_write_valid && !frame_write_ready;

            // lanes hand over finished chunks

            // read pipeline
            stage1_valid <= issue_read;
            stage1_lane  <= write_lane;
            stage1_epoch <= epoch;
            stage1_tail  <= (6'(write_word + 1'b1) == frame_words) ? {1'b0, frame_bytes[2:0]} : 4'd0;
            stage2_valid <= stage1_valid;
            stage2_lane  <= stage1_lane;
            stage2_epoch <= stage1_epoch;
            stage2_tail  <= stage1_tail;
            late_valid   <= {late_valid[WRITE_DELAY-2:0], stage2_valid};
            late_lane    <= {late_lane[WRITE_DELAY-2:0], stage2_lane};
            late_epoch   <= {late_epoch[WRITE_DELAY-2:0], stage2_epoch};
            late_tail    <= {late_tail[WRITE_DELAY-2:0], stage2_tail};

            // writer
            if (append_order) begin
                replay_lane[replay_count] <= order_head_lane;
                replay_half[replay_count] <= order_half;
                replay_count <= replay_count + 1'b1;
            end

            case (write_state)
                WRITE_IDLE: begin
                    if (start_frame) begin
                        write_state <= WRITE_DESCRIPTOR;
                        write_word  <= (frame_words != 0) ? 6'd1 : 6'd0;
                    end else if (train_due && at_least(32'(room), 2) && !stage1_valid && !stage2_valid
                                 && epoch_state == EPOCH_IDLE && !releasing && !drop_seen) begin
                        write_state <= WRITE_TRAIN;
                        train_due   <= 1'b0;
                    end
                end
                WRITE_DESCRIPTOR, WRITE_PAYLOAD: begin
                    // a started frame keeps its descriptor, but an epoch
                    // change stops its remaining reads
                    if (issue_read)
                        write_word <= write_word + 1'b1;
                    if (epoch_state != EPOCH_IDLE) begin
                        write_state <= WRITE_IDLE;
                        write_word  <= '0;
                    end else if (!issue_read) begin
                        write_state <= WRITE_IDLE;
                        write_word  <= '0;
                        if (write_frame == write_last_frame) begin
                            write_index <= write_index + 1'b1;
                            write_frame <= '0;
                        end else begin
                            write_frame <= write_frame + 1'b1;
                        end
                    end else begin
                        write_state <= WRITE_PAYLOAD;
                    end
                end
                WRITE_TRAIN:
                    write_state <= WRITE_TRAIN_PAYLOAD;
                default: begin
                    write_state   <= WRITE_IDLE;
                    limit_written <= request_limit;
                end
            endcase

            if (write_limit)
                limit_written <= request_limit;

            // epoch change
            // A change still in flight from before a dec reset is
            // acknowledged before the epoch moves on.
            case (epoch_state)
                EPOCH_DRAIN:
                    if (epoch_advance) begin
                        epoch       <= epoch + 1'b1;
                        epoch_state <= EPOCH_REQUEST;
                    end
                // the old epoch's last entries reach the FIFO before the request
                EPOCH_REQUEST:
                    if (late_valid == '0 && entry_valid_delay == '0 && !entry_valid) begin
                        epoch_request <= !epoch_request;
                        epoch_state   <= EPOCH_WAIT;
                    end
                EPOCH_WAIT:
                    if (epoch_acknowledge == epoch_request) begin
                        epoch_state <= EPOCH_IDLE;
                        write_state <= WRITE_IDLE;
                        write_word  <= '0;
                        if (drop_in_progress) begin
                            drop_in_progress <= 1'b0;
                            current_session  <= session;
                            train_due        <= 1'b1;
                            write_index      <= '0;
                            write_frame      <= '0;
                            drop_acknowledge <= drop_toggle;
                        end
                    end
                default: ;
            endcase

            if (rewind_pending && epoch_state == EPOCH_IDLE && !releasing && !drop_seen) begin
                rewind_pending <= 1'b0;
                write_index    <= rewind_index;
                write_frame    <= rewind_frame;
            end

            // link drop from sys
            if (drop_seen && !drop_in_progress && epoch_state == EPOCH_IDLE) begin
                drop_in_progress <= 1'b1;
                agreed           <= 1'b0;
                rewind_pending   <= 1'b0;
                epoch_state      <= EPOCH_DRAIN;
            end

            // releases, one half a cycle
            if (releasing) begin
                if (base == release_target) begin
                    releasing <= 1'b0;
                end else begin
                    release_valid[replay_lane[0]] <= 1'b1;
                    release_half[replay_lane[0]]  <= replay_half[0];
                    for (int i = 0; i < SLOTS - 1; i++) begin
                        replay_lane[i] <= replay_lane[i + 1];
                        replay_half[i] <= replay_half[i + 1];
                    end
                    replay_count <= replay_count - 1'b1 + SLOT_BITS'(append_order);
                    if (append_order) begin
                        replay_lane[replay_count - 1'b1] <= order_head_lane;
                        replay_half[replay_count - 1'b1] <= order_half;
                    end
                    // The writer may end a chunk in this cycle, and its step
                    // to the next chunk is kept, since this assignment wins.
                    // The end of a drop's epoch change wins over both, as the
                    // writer must restart at the oldest chunk kept.
                    if (drop_restart) begin
                        write_index <= '0;
                    end else if (write_index != 0 || chunk_written) begin
                        write_index <= write_index - 1'b1 + SLOT_BITS'(chunk_written);
                    end else begin
                        write_frame <= '0;
                    end
                    base <= base + 1'b1;
                end
            end

            // acknowledgement FIFO
            if (message_valid && message_ready) begin
                message_held  <= 1'b1;
                message_entry <= message_data;
                ack_distance  <= message_data[15:0] - base;
                nak_distance  <= message_data[31:16] - base;
            end
            if (message_take)
                message_held <= 1'b0;

            if (message_take && message_session == current_session) begin
                if (!agreed) begin
                    if (message_kind == NOTICE_TRAIN && !message_agreed && message_copy == current_session
                        && !drop_in_progress) begin
                        agreed    <= 1'b1;
                        train_due <= 1'b1;
                        if (flushed) begin
                            base          <= message_ack;
                            next_request  <= message_ack;
                            release_target <= message_ack;
                        end else if (!message_lost && ack_distance <= 16'(replay_count)) begin
                            release_target <= message_ack;
                            releasing      <= ack_distance != 0;
                        end
                    end
                end else if (message_kind != NOTICE_TRAIN) begin
                    if (ack_distance > 16'(replay_count)) begin
                        protocol_error <= 1'b1;
                    end else if (ack_distance != 0) begin
                        release_target <= message_ack;
                        releasing      <= 1'b1;
                    end
                    if (message_kind == NOTICE_NAK) begin
                        if (nak_distance >= 16'(replay_count) || message_frame > nak_last_frame) begin
                            protocol_error <= 1'b1;
                        end else begin
                            rewind_pending <= 1'b1;
                            rewind_index   <= nak_slot - SLOT_BITS'(ack_distance);
                            rewind_frame   <= message_frame;
                            epoch_state    <= EPOCH_DRAIN;
                        end
                    end
                end
            end

            // request accounting
            if (request_in_order && request_ready)
                next_request <= next_request + 1'b1;
            free_entries <= free_entries - CREDIT_BITS'(request_in_order && request_ready)
                                         + CREDIT_BITS'(request_credit);
            if (request_gap)
                protocol_error <= 1'b1;

            if (protocol_error)
                drop_request <= !drop_request;

            // link comes up: the dec reset is answered
            if (link_up)
                flushed <= 1'b0;
        end
    end

    // counted events
    always_ff @(posedge clk) begin
        if (rst) begin
            events <= '0;
        end else begin
            events[0] <= rewind_pending && epoch_state == EPOCH_IDLE && !releasing && !drop_seen;
            events[1] <= epoch_advance;
            events[2] <= message_stale
                         || (inbound_request_valid && inbound_request_ready && inbound_session != current_session);
        end
    end

endmodule
