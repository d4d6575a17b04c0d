// Dual-clock FIFO with gray-coded pointers
//
// A reset of either side flushes the FIFO through a handshake. The write side
// raises write_flush on its own reset or on the read side's request, the read
// side answers with read_flushed, and each side clears its pointer only while
// the other side is seen holding its pointer synchronizer, so no synchronizer
// ever samples a pointer that jumps. Every output is gated by the side's own
// reset and by flags registered on the side's own clock, so the other side's
// reset reaches it only through a synchronizer. The read data is valid in the
// same cycle as read_valid (first-word fall-through).
module async_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 16,
    parameter bit SPARE = 1'b0
) (
    input  logic             write_clk,
    input  logic             write_rst,
    input  logic             write_valid,
    output logic             write_ready,
    input  logic [WIDTH-1:0] write_data,
    output logic [$clog2(DEPTH):0] write_level,

    input  logic             read_clk,
    input  logic             read_rst,
    output logic             read_valid,
    input  logic             read_ready,
    output logic [WIDTH-1:0] read_data
);

    localparam int AW = $clog2(DEPTH);

    logic [AW:0] read_binary, read_gray;
    logic [AW:0] write_binary, write_gray;

    // reset handshake, write side
    // The flush starts at once on a write reset and stays up until the read
    // side has answered and no read reset is pending. The write pointer is
    // cleared while read_flushed is seen, because the read side then holds its
    // copy of the pointer until it sees the flush end.
    logic write_flush;
    logic read_request, read_flushed;
    logic read_request_seen, read_flushed_seen;
    logic write_side_reset;
    logic write_clear;

    cdc_sync #(.WIDTH(2)) handshake_in_write (
        .clk(write_clk), .rst(write_rst),
        .async_in({read_request, read_flushed}), .sync_out({read_request_seen, read_flushed_seen})
    );

    always_ff @(posedge write_clk or posedge write_rst) begin
        if (write_rst)
            write_flush <= 1'b1;
        else if (!write_flush && read_request_seen && !read_flushed_seen)
            write_flush <= 1'b1;
        else if (write_flush && read_flushed_seen && !read_request_seen)
            write_flush <= 1'b0;
    end

    assign write_clear      = write_flush && read_flushed_seen;
    assign write_side_reset = write_rst || write_flush || read_request_seen || read_flushed_seen;

    // reset handshake, read side
    // A read reset raises read_request until the flush is seen. The read
    // pointer is cleared while the flush is seen, because the write side then
    // holds its copy of the pointer until read_flushed has fallen again.
    logic write_flush_seen;
    logic read_side_reset;
    logic read_clear;

    cdc_sync #(.WIDTH(1)) handshake_in_read (
        .clk(read_clk), .rst(read_rst),
        .async_in(write_flush), .sync_out(write_flush_seen)
    );

    always_ff @(posedge read_clk or posedge read_rst) begin
        if (read_rst) begin
            read_request <= 1'b1;
            read_flushed <= 1'b0;
        end else begin
            read_flushed <= write_flush_seen;
            if (write_flush_seen)
                read_request <= 1'b0;
        end
    end

    assign read_clear      = write_flush_seen;
    assign read_side_reset = read_rst || read_request || read_flushed || write_flush_seen;

    // write side
    // The pointer synchronizers are cleared synchronously while their side is
    // in reset, and load nothing from the other side meanwhile.
    (* async_reg = "true" *) logic [AW:0] read_gray_meta, read_gray_in_write;
    logic [AW:0] read_binary_next, read_binary_in_write;
    logic        write_fire;

    always_ff @(posedge write_clk) begin
        if (write_side_reset) begin
            read_gray_meta     <= '0;
            read_gray_in_write <= '0;
        end else begin
            read_gray_meta     <= read_gray;
            read_gray_in_write <= read_gray_meta;
        end
    end

    always_comb begin
        read_binary_next[AW] = read_gray_in_write[AW];
        for (int i = AW - 1; i >= 0; i--)
            read_binary_next[i] = read_binary_next[i + 1] ^ read_gray_in_write[i];
    end

    // The full flag is worked out one cycle ahead for both outcomes of the
    // write, so a write only selects it. The decoded read pointer is a
    // register, one cycle later than the synchronizer, which only makes the
    // level look higher.
    logic        write_full, full_after_write, full_after_none;
    logic [AW:0] write_binary_step;
    assign write_binary_step = write_binary + 1'b1;
    assign full_after_write  = (write_binary_step ^ read_binary_next) == {1'b1, AW'(0)};
    assign full_after_none   = (write_binary ^ read_binary_next) == {1'b1, AW'(0)};

    always_ff @(posedge write_clk) begin
        if (write_side_reset) begin
            read_binary_in_write <= '0;
            write_full           <= 1'b0;
        end else begin
            read_binary_in_write <= read_binary_next;
            write_full           <= write_fire ? full_after_write : full_after_none;
        end
    end

    assign write_level = write_side_reset ? '0 : write_binary - read_binary_in_write;
    assign write_ready = !write_side_reset && !write_full;
    assign write_fire  = write_valid && write_ready;

    // The pointers take no reset of their own. They change only in a flush,
    // which also sets them after power-up, before either side leaves reset.
    always_ff @(posedge write_clk) begin
        if (write_clear) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_fire) begin
            write_binary <= write_binary + 1'b1;
            write_gray   <= (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
        end
    end

    // storage
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge write_clk)
        if (write_fire)
            memory[write_binary[AW-1:0]] <= write_data;

    // read side
    // The block RAM's output register and a fabric output register form a
    // two-entry pipeline, so the consumer's logic starts from a fabric flop
    // and never from the slow clock-to-output of the RAM.
    (* async_reg = "true" *) logic [AW:0] write_gray_meta, write_gray_in_read;
    logic [AW:0]      fetch_binary, fetch_gray;
    logic             ram_full;
    logic             output_full;
    logic             fetch;
    logic             advance;
    logic [WIDTH-1:0] ram_word;

    always_ff @(posedge read_clk) begin
        if (read_side_reset) begin
            write_gray_meta    <= '0;
            write_gray_in_read <= '0;
        end else begin
            write_gray_meta    <= write_gray;
            write_gray_in_read <= write_gray_meta;
        end
    end

    // With SPARE set, the read side runs from registers only. Two output
    // slots are filled and read in turn, so a slot's load enable comes from
    // the slot flags and the block RAM stage, and the consumer's ready reaches
    // only the slot flags, the head select and the read pointer. Whether the
    // block RAM holds a word to fetch is a register, one cycle later than the
    // synchronizer, which only makes the FIFO look emptier.
    logic take;
    logic words_ready;

    assign fetch = !read_side_reset && words_ready && (!ram_full || advance);

    if (!SPARE) begin : plain_read
        assign words_ready = fetch_gray != write_gray_in_read;
        assign take        = output_full && read_ready;
        assign advance     = ram_full && (!output_full || read_ready);
    end else begin : slot_read
        logic [AW:0] fetch_binary_step, fetch_gray_step;
        logic        words_ready_q;
        assign fetch_binary_step = fetch_binary + 1'b1;
        assign fetch_gray_step   = fetch_binary_step ^ (fetch_binary_step >> 1);

        // Between resets the synchronized write pointer only moves on, and
        // the fetch pointer stays behind its earlier value, so a difference
        // seen a cycle late is still a word in the block RAM. The flag is
        // cleared by any reset of the read side, during which the pointers
        // are set again.
        // Both outcomes of the fetch are compared from registers, so the
        // fetch decision only selects one of them.
        (* keep *) logic words_after_fetch, words_after_none;
        assign words_after_fetch = fetch_gray_step != write_gray_in_read;
        assign words_after_none  = fetch_gray != write_gray_in_read;

        always_ff @(posedge read_clk)
            if (read_side_reset)
                words_ready_q <= 1'b0;
            else
                words_ready_q <= fetch ? words_after_fetch : words_after_none;

        assign words_ready = words_ready_q;
    end

    always_ff @(posedge read_clk or posedge read_rst) begin
        if (read_rst) begin
            ram_full <= 1'b0;
        end else if (read_side_reset) begin
            ram_full <= 1'b0;
        end else begin
            if (fetch)
                ram_full <= 1'b1;
            else if (advance)
                ram_full <= 1'b0;
        end
    end

    always_ff @(posedge read_clk)
        if (fetch)
            ram_word <= memory[fetch_binary[AW-1:0]];

    if (!SPARE) begin : plain_output
        always_ff @(posedge read_clk or posedge read_rst) begin
            if (read_rst)
                output_full <= 1'b0;
            else if (read_side_reset)
                output_full <= 1'b0;
            else if (advance)
                output_full <= 1'b1;
            else if (read_ready)
                output_full <= 1'b0;
        end

        always_ff @(posedge read_clk)
            if (advance)
                read_data <= ram_word;
    end else begin : slot_output
        logic [1:0]       slot_full;
        logic [WIDTH-1:0] slot_word [2];
        logic             head_slot, tail_slot;
        logic             landing_full, landing_advance;
        logic [WIDTH-1:0] landing_word;

        // The block RAM's slow output goes to one landing register, which
        // the placer can keep beside the RAM, and from there to the slots.
        // The landing stage moves on the slot flags alone, so it adds a cycle
        // of latency and no logic to the consumer's side.
        assign landing_advance = landing_full && !slot_full[tail_slot];
        assign advance         = ram_full && (!landing_full || landing_advance);

        always_ff @(posedge read_clk or posedge read_rst) begin
            if (read_rst)
                landing_full <= 1'b0;
            else if (read_side_reset)
                landing_full <= 1'b0;
            else if (advance)
                landing_full <= 1'b1;
            else if (landing_advance)
                landing_full <= 1'b0;
        end

        always_ff @(posedge read_clk)
            if (advance)
                landing_word <= ram_word;

        // The head slot is taken and the tail slot filled. Both in one cycle
        // means two different slots, because a fill needs an empty tail and a
        // take a full head.
        assign output_full = slot_full[head_slot];
        assign take        = output_full && read_ready;

        always_ff @(posedge read_clk or posedge read_rst) begin
            if (read_rst) begin
                slot_full <= '0;
                head_slot <= 1'b0;
                tail_slot <= 1'b0;
            end else if (read_side_reset) begin
                slot_full <= '0;
                head_slot <= 1'b0;
                tail_slot <= 1'b0;
            end else begin
                if (landing_advance) begin
                    slot_full[tail_slot] <= 1'b1;
                    tail_slot            <= !tail_slot;
                end
                if (take) begin
                    slot_full[head_slot] <= 1'b0;
                    head_slot            <= !head_slot;
                end
            end
        end

        always_ff @(posedge read_clk)
            for (int i = 0; i < 2; i++)
                if (landing_advance && tail_slot == 1'(i))
                    slot_word[i] <= landing_word;

        assign read_data = slot_word[head_slot];
    end

    // With SPARE set, the read pointer steps a cycle after the take, so the
    // consumer's ready reaches only the slot flags. A late step only makes the
    // FIFO look fuller to the write side. A reset without a clear refetches
    // from the read pointer, and no step is pending then, because a take
    // needs a full slot and every way into such a reset clears the slots or
    // the step first (checked below in simulation).
    logic        pointer_step;
    logic [AW:0] read_binary_step;
    assign read_binary_step = read_binary + 1'b1;

    if (!SPARE) begin : plain_step
        assign pointer_step = take;
    end else begin : late_step
        // A read reset always ends in a clear, so a step it drops is not missed.
        logic take_q;
        always_ff @(posedge read_clk or posedge read_rst)
            if (read_rst)
                take_q <= 1'b0;
            else
                take_q <= take && !read_clear;
        assign pointer_step = take_q;
    end

    // words fetched but not taken are fetched again after a reset without a clear
    always_ff @(posedge read_clk) begin
        if (read_clear) begin
            fetch_binary <= '0;
            fetch_gray   <= '0;
            read_binary  <= '0;
            read_gray    <= '0;
        end else begin
            if (read_side_reset) begin
                fetch_binary <= read_binary;
                fetch_gray   <= read_gray;
            end else if (fetch) begin
                fetch_binary <= fetch_binary + 1'b1;
                fetch_gray   <= (fetch_binary + 1'b1) ^ ((fetch_binary + 1'b1) >> 1);
            end
            if (pointer_step) begin
                read_binary <= read_binary_step;
                read_gray   <= read_binary_step ^ (read_binary_step >> 1);
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge read_clk)
        if (read_side_reset && !read_clear && pointer_step)
            $fatal(1, "%m: read pointer step pending in a read reset without a clear");
`endif

    // While the output register is full, the read side cannot be in reset
    // except for a flush seen this very cycle. Gating with that flag alone is
    // the same as gating with read_side_reset, and keeps the handshake's OR
    // off the consumer's read path.
    assign read_valid = output_full && !write_flush_seen;

endmodule
