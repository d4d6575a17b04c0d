// Input slots and bit fetcher
//
// Three slots of 1,024 x 128 bits, each eight 16-bit column RAMs, take slot
// writes at any time. Six requesters (the five streams of the decoding chunk
// and the parser) share one aligned word read a cycle, by fixed priority.
// Every requester keeps two rows of eight granules indexed by column, a front
// row that is read out and a back row that the next read fills, so no read
// is ever rotated. A stream hands out one 16-bit granule at a time from its
// front row, carries a byte from granule to granule when it starts on an odd
// byte, and gives zeros past its end.
module bit_fetcher (
    input  logic         clk,
    input  logic         rst,

    input  logic         slot_write_valid,
    input  logic [1:0]   slot_write_slot,
    input  logic [11:0]  slot_write_address,
    input  logic [31:0]  slot_write_data,

    input  logic         parser_start,
    input  logic [1:0]   parser_slot,
    output logic         parser_word_valid,
    input  logic         parser_word_ready,
    output logic [127:0] parser_word,

    input  logic         streams_start,
    input  logic         streams_abort,
    input  logic [1:0]   streams_slot,
    input  logic [13:0]  stream_address [5],
    input  logic [14:0]  stream_bytes [5],
    output logic [4:0]   stream_granule_valid,
    input  logic [4:0]   stream_granule_ready,
    output logic [15:0]  stream_granule [5]
);

    localparam int STREAMS = 5;
    localparam int REQUESTERS = 6;
    localparam int PARSER = 5;

    // slot RAMs
    logic        issue_valid;
    logic [9:0]  issue_address;
    logic [1:0]  issue_slot;
    logic [15:0] column_data [3][8];

    for (genvar slot = 0; slot < 3; slot++) begin : slots
        for (genvar column = 0; column < 8; column++) begin : columns
            logic write_here;

            assign write_here = slot_write_valid && !rst && slot_write_slot == 2'(slot)
                                && slot_write_address[1:0] == 2'(column / 2);

            sdp_ram #(.WIDTH(16), .DEPTH(1024), .COLLISION_FREE(1)) column_ram (
                .clk           (clk),
                .write_enable  (write_here),
                .write_address (slot_write_address[11:2]),
                .write_data    (slot_write_data[16 * (column % 2) +: 16]),
                .read_enable   (issue_valid && issue_slot == 2'(slot)),
                .read_address  (issue_address),
                .read_data     (column_data[slot][column])
            );
        end
    end

    // requester state
    logic [9:0]  word_address [REQUESTERS];
    logic        active       [REQUESTERS];
    logic        in_flight    [REQUESTERS];
    logic        stale        [REQUESTERS];
    logic        back_valid   [REQUESTERS];
    logic        front_valid  [REQUESTERS];
    logic [7:0][15:0] back    [REQUESTERS];
    logic [7:0][15:0] front   [REQUESTERS];
    logic        front_done   [REQUESTERS];
    logic        wanted       [REQUESTERS];
    logic        restart      [REQUESTERS];
    logic [1:0]  streams_slot_held;
    logic [1:0]  parser_slot_held;

    logic [REQUESTERS-1:0] request;
    logic [REQUESTERS-1:0] grant;

    for (genvar index = 0; index < REQUESTERS; index++) begin : requests
        assign request[index] = wanted[index] && !in_flight[index] && !back_valid[index];
        assign restart[index] = index == PARSER ? parser_start : streams_start || streams_abort;
    end

    // Fixed priority is enough: a requester asks again only after its read
    // has arrived, at least four cycles later, so none waits more than five.
    always_comb begin
        grant = '0;
        for (int index = REQUESTERS - 1; index >= 0; index--)
            if (request[index])
                grant = REQUESTERS'(1) << index;
    end

    // issue, RAM output, then arrival from the capture registers
    logic [REQUESTERS-1:0] issue_requester;
    logic [9:0]            granted_address;
    logic                  ram_valid;
    logic [1:0]            ram_slot;
    logic [REQUESTERS-1:0] ram_requester;
    logic                  arrival_valid;
    logic [REQUESTERS-1:0] arrival_requester;
    logic [15:0]           captured [3][8];
    logic [7:0][15:0]      arrived;
    logic [9:0]            following_address;

    always_comb begin
        granted_address = '0;
        for (int index = 0; index < REQUESTERS; index++)
            if (grant[index])
                granted_address = granted_address | word_address[index];
    end

    assign following_address = issue_address + 10'd1;

    // Unread slots capture zero, so the three slots merge with an OR.
    for (genvar slot = 0; slot < 3; slot++) begin : capture
        for (genvar column = 0; column < 8; column++) begin : columns
            always_ff @(posedge clk)
                if (ram_valid && ram_slot == 2'(slot))
                    captured[slot][column] <= column_data[slot][column];
                else
                    captured[slot][column] <= '0;
        end
    end

    always_comb
        for (int column = 0; column < 8; column++)
            arrived[column] = captured[0][column] | captured[1][column] | captured[2][column];

    always_ff @(posedge clk) begin
        issue_address   <= granted_address;
        issue_slot      <= grant[PARSER] ? parser_slot_held : streams_slot_held;
        issue_requester <= grant;
        ram_slot        <= issue_slot;
        ram_requester   <= issue_requester;
        arrival_requester <= ram_requester;
        if (rst) begin
            issue_valid   <= 1'b0;
            ram_valid     <= 1'b0;
            arrival_valid <= 1'b0;
        end else begin
            issue_valid   <= |request;
            ram_valid     <= issue_valid;
            arrival_valid <= ram_valid;
        end
    end

    // rows and read bookkeeping
    for (genvar index = 0; index < REQUESTERS; index++) begin : rows
        logic arriving;
        logic promote;

        assign arriving = arrival_valid && arrival_requester[index];
        assign promote  = back_valid[index] && (!front_valid[index] || front_done[index]);

        always_ff @(posedge clk) begin
            if (arriving && !stale[index])
                back[index] <= arrived;
            if (promote)
                front[index] <= back[index];

            if (rst) begin
                in_flight[index]   <= 1'b0;
                stale[index]       <= 1'b0;
                back_valid[index]  <= 1'b0;
                front_valid[index] <= 1'b0;
            end else if (restart[index]) begin
                in_flight[index]   <= (in_flight[index] && !arriving) || grant[index];
                stale[index]       <= (in_flight[index] && !arriving) || grant[index];
                back_valid[index]  <= 1'b0;
                front_valid[index] <= 1'b0;
            end else begin
                if (grant[index])
                    in_flight[index] <= 1'b1;
                else if (arriving)
                    in_flight[index] <= 1'b0;
                if (arriving)
                    stale[index] <= 1'b0;

                // a read is asked for only while the back row is empty
                if (arriving && !stale[index])
                    back_valid[index] <= 1'b1;
                else if (promote)
                    back_valid[index] <= 1'b0;

                if (promote)
                    front_valid[index] <= 1'b1;
                else if (front_done[index])
                    front_valid[index] <= 1'b0;
            end

            // The next word address is written back by the shared incrementer
            // a cycle after the grant, before the requester can ask again.
            if (index == PARSER && parser_start)
                word_address[index] <= '0;
            else if (index != PARSER && streams_start)
                word_address[index] <= stream_address[index % STREAMS][13:4];
            else if (issue_valid && issue_requester[index] && !stale[index])
                word_address[index] <= following_address;
        end
    end

    // parser: aligned words from byte 0 of its slot
    assign wanted[PARSER]     = active[PARSER];
    assign parser_word_valid  = front_valid[PARSER];
    assign front_done[PARSER] = front_valid[PARSER] && parser_word_ready;

    for (genvar column = 0; column < 8; column++) begin : parser_bytes
        assign parser_word[127 - 16 * column -: 16] = {front[PARSER][column][7:0], front[PARSER][column][15:8]};
    end

    always_ff @(posedge clk) begin
        if (rst)
            active[PARSER] <= 1'b0;
        else if (parser_start) begin
            active[PARSER]   <= 1'b1;
            parser_slot_held <= parser_slot;
        end
    end

    always_ff @(posedge clk)
        if (streams_start)
            streams_slot_held <= streams_slot;

    // streams
    logic [7:0]  pointer     [STREAMS];
    logic        odd         [STREAMS];
    logic        prime       [STREAMS];
    logic [7:0]  carry       [STREAMS];
    logic [13:0] full_left   [STREAMS];
    logic        full_none   [STREAMS];
    logic        tail        [STREAMS];
    logic        ended       [STREAMS];
    logic        out_valid   [STREAMS];
    logic [15:0] out_granule [STREAMS];

    for (genvar stream = 0; stream < STREAMS; stream++) begin : stream_output
        logic [15:0] selected;
        logic [15:0] formed;
        logic        space;
        logic        produce;
        logic        consume;
        logic        take;

        // the pointer is one-hot, so the column select is an AND-OR
        always_comb begin
            selected = '0;
            for (int column = 0; column < 8; column++)
                if (pointer[stream][column])
                    selected = selected | front[stream][column];
        end

        assign space    = take || !out_valid[stream];
        assign produce  = active[stream] && space && (ended[stream] || (front_valid[stream] && !prime[stream]));
        assign consume  = active[stream] && front_valid[stream] && !ended[stream] && (prime[stream] || space);
        assign take     = out_valid[stream] && stream_granule_ready[stream];

        assign front_done[stream] = consume && pointer[stream][7];
        assign wanted[stream]     = active[stream] && !ended[stream];

        // bit 15 is the stream's next bit, so the first byte goes on top
        always_comb begin
            if (odd[stream])
                formed = {carry[stream], selected[7:0]};
            else
                formed = {selected[7:0], selected[15:8]};
            if (full_none[stream])
                formed[7:0] = 8'h00;
            if (ended[stream])
                formed = 16'h0000;
        end

        assign stream_granule_valid[stream] = out_valid[stream];
        assign stream_granule[stream]       = out_granule[stream];

        always_ff @(posedge clk) begin
            if (rst || streams_abort) begin
                active[stream]      <= 1'b0;
                out_valid[stream]   <= 1'b0;
            end else if (streams_start) begin
                active[stream]      <= 1'b1;
                out_valid[stream]   <= 1'b0;
                pointer[stream]     <= 8'd1 << stream_address[stream][3:1];
                odd[stream]         <= stream_address[stream][0];
                prime[stream]       <= stream_address[stream][0];
                full_left[stream]   <= stream_bytes[stream][14:1];
                full_none[stream]   <= stream_bytes[stream][14:1] == 14'd0;
                tail[stream]        <= stream_bytes[stream][0];
                ended[stream]       <= stream_bytes[stream] == 15'd0;
            end else begin
                if (consume) begin
                    pointer[stream] <= {pointer[stream][6:0], pointer[stream][7]};
                    carry[stream]   <= selected[15:8];
                    prime[stream]   <= 1'b0;
                end
                if (produce && !ended[stream]) begin
                    if (!full_none[stream]) begin
                        full_left[stream] <= full_left[stream] - 14'd1;
                        full_none[stream] <= full_left[stream] == 14'd1;
                        ended[stream]     <= full_left[stream] == 14'd1 && !tail[stream];
                    end else begin
                        tail[stream]  <= 1'b0;
                        ended[stream] <= 1'b1;
                    end
                end

                if (space) begin
                    out_valid[stream]   <= produce;
                    out_granule[stream] <= formed;
                end
            end
        end
    end

endmodule
