// Dual-clock FIFO under random traffic and resets of either side
`timescale 1ps / 1ps

module tb_async_fifo #(
    parameter bit SPARE = 1'b0
);
    import tb_util::*;

    localparam int WIDTH = 48;
    localparam int DEPTH = 16;

    // A reset of the other side may still let this many edges of a side's
    // own clock pass with a transfer, because it arrives through a
    // synchronizer.
    localparam int CROSSING_EDGES = 3;

    logic write_clk = 0;
    logic read_clk = 0;
    logic write_rst = 1;
    logic read_rst = 1;
    logic write_valid = 0;
    logic write_ready;
    logic [WIDTH-1:0] write_data = '0;
    logic [$clog2(DEPTH):0] write_level;
    logic read_valid;
    logic read_ready = 0;
    logic [WIDTH-1:0] read_data;

    async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .SPARE(SPARE)) dut (.*);

    // Clocks
    // Write edges fall on multiples of 4 ps and read edges on odd picoseconds.
    // Resets change only at times of 2 mod 4, so a reset never meets an edge
    // of either clock in the same time step, where the order would be a
    // simulator race, and yet lands at any phase of the other clock.
    int unsigned write_half = 5000;
    int unsigned read_half = 3502;
    int unsigned drift_percent = 0;

    initial begin
        #1;
        forever begin
            #(read_half) read_clk = ~read_clk;
        end
    end

    initial forever begin
        #(write_half) write_clk = ~write_clk;
    end

    // Settings
    int unsigned cycles = 20000;
    int unsigned write_percent = 60;
    int unsigned read_percent = 60;
    int unsigned reset_events = 0;
    int unsigned short_percent = 25;
    int unsigned burst_percent = 30;
    int unsigned seed_value = 1;

    // Edge counts, the time base of the checks
    longint unsigned write_edges = 0;
    longint unsigned read_edges = 0;
    time last_write_edge = 0;
    time last_read_edge = 0;

    always @(posedge write_clk) begin
        write_edges = write_edges + 1;
        last_write_edge = $time;
    end

    always @(posedge read_clk) begin
        read_edges = read_edges + 1;
        last_read_edge = $time;
    end

    // Reset events
    // Each rise of a reset is logged with the edge counts of both clocks at
    // that moment. A side's reset is seen by the other side within
    // CROSSING_EDGES of the other side's clock.
    longint unsigned event_write_edges [$];
    longint unsigned event_read_edges [$];
    bit              event_read_side [$];
    longint unsigned write_reset_read_edges = 0;
    longint unsigned read_reset_write_edges = 0;
    time             write_reset_change = 0;
    time             read_reset_change = 0;

    always @(write_rst) begin
        write_reset_change = $time;
        if (write_rst === 1'b1) begin
            write_reset_read_edges = read_edges;
            event_write_edges.push_back(write_edges);
            event_read_edges.push_back(read_edges);
            event_read_side.push_back(1'b0);
        end
    end

    always @(read_rst) begin
        read_reset_change = $time;
        if (read_rst === 1'b1) begin
            read_reset_write_edges = write_edges;
            event_write_edges.push_back(write_edges);
            event_read_edges.push_back(read_edges);
            event_read_side.push_back(1'b1);
        end
    end

    // Outputs change only on their own clock
    // A consumer samples valid, ready and data at its own edges. If the other
    // side's reset reached them without a synchronizer, they would change
    // between edges and a consumer could take half a transfer. The side's
    // own reset may change them at any time, since it resets the consumer too.
    bit write_clock_started = 0;
    bit read_clock_started = 0;

    always @(read_valid or read_data) begin
        if (read_clock_started && !read_rst && $time != last_read_edge && $time != read_reset_change)
            fail($sformatf("read_valid or read_data changed between read edges (read_valid=%0b)", read_valid));
    end

    always @(write_ready or write_level) begin
        if (write_clock_started && !write_rst && $time != last_write_edge && $time != write_reset_change)
            fail($sformatf("write_ready or write_level changed between write edges (write_ready=%0b)", write_ready));
    end

    // Pointer synchronizers never sample a jump
    // A pointer that changes in more than one bit at once (a clear) must find
    // the other side's synchronizer held at the next edge of the other clock,
    // or the synchronizer could take a mix of old and new bits.
    function automatic int ones(logic [$clog2(DEPTH):0] value);
        int count = 0;
        for (int i = 0; i <= $clog2(DEPTH); i++)
            count += (value[i] === 1'b1) ? 1 : 0;
        return count;
    endfunction

    logic [$clog2(DEPTH):0] last_write_gray = '0;
    logic [$clog2(DEPTH):0] last_read_gray = '0;
    bit write_jump = 0;
    bit read_jump = 0;

    always @(dut.write_gray) begin
        if ((^dut.write_gray !== 1'bx) && (^last_write_gray !== 1'bx) && ones(dut.write_gray ^ last_write_gray) > 1)
            write_jump = 1;
        last_write_gray = dut.write_gray;
    end

    always @(dut.read_gray) begin
        if ((^dut.read_gray !== 1'bx) && (^last_read_gray !== 1'bx) && ones(dut.read_gray ^ last_read_gray) > 1)
            read_jump = 1;
        last_read_gray = dut.read_gray;
    end

    always @(posedge read_clk) begin
        if (write_jump)
            check(dut.read_side_reset === 1'b1, "read side sampled a write pointer jumping in several bits");
        write_jump = 0;
    end

    // The read valid is gated by the flush flag alone, because the output
    // register is empty whenever the read side is in reset for any other
    // reason. Checked at every read edge.
    always @(negedge read_clk) begin
        if (dut.output_full === 1'b1 && dut.read_side_reset === 1'b1)
            check(dut.write_flush_seen === 1'b1, "output register full while the read side is in reset without a flush seen");
    end

    // A word counted as present in the block RAM must be there: the fetch
    // pointer differs from the synchronized write pointer.
    always @(negedge read_clk) begin
        if (dut.words_ready === 1'b1 && dut.read_side_reset !== 1'b1)
            check(dut.fetch_gray !== dut.write_gray_in_read, "a word counted in the block RAM that the write pointer does not show");
    end

    always @(posedge write_clk) begin
        if (read_jump)
            check(dut.write_side_reset === 1'b1, "write side sampled a read pointer jumping in several bits");
        read_jump = 0;
    end

    // No transfer while a side is in reset
    // The first edge of each clock is skipped, because a reset held from time
    // zero has no rising edge and a four-state simulator leaves the
    // synchronizers unknown until that first edge.
    always @(posedge write_clk) begin
        if (write_clock_started) begin
            if (write_rst)
                check(!write_ready, "write_ready high during the write reset");
            if (read_rst && write_edges - read_reset_write_edges > CROSSING_EDGES)
                check(!write_ready, "write_ready high during the read reset, past the crossing");
        end
        write_clock_started <= 1;
    end

    always @(posedge read_clk) begin
        if (read_clock_started) begin
            if (read_rst)
                check(!read_valid, "read_valid high during the read reset");
            if (write_rst && read_edges - write_reset_read_edges > CROSSING_EDGES)
                check(!read_valid, "read_valid high during the write reset, past the crossing");
        end
        read_clock_started <= 1;
    end

    // Edges from the end of the last reset until each side is out of reset
    int unsigned write_return_edges = 0;
    int unsigned read_return_edges = 0;
    int unsigned write_return_max = 0;
    int unsigned read_return_max = 0;
    bit          write_returning = 0;
    bit          read_returning = 0;

    always @(posedge write_clk) begin
        if (write_rst || read_rst) begin
            write_returning = 1;
            write_return_edges = 0;
        end else if (write_returning) begin
            write_return_edges++;
            if (!dut.write_side_reset) begin
                write_returning = 0;
                if (write_return_edges > write_return_max)
                    write_return_max = write_return_edges;
            end
        end
    end

    always @(posedge read_clk) begin
        if (write_rst || read_rst) begin
            read_returning = 1;
            read_return_edges = 0;
        end else if (read_returning) begin
            read_return_edges++;
            if (!dut.read_side_reset) begin
                read_returning = 0;
                if (read_return_edges > read_return_max)
                    read_return_max = read_return_edges;
            end
        end
    end

    // Scoreboard
    // Word n carries n in its low 32 bits and the inverse of its low 16 bits
    // on top, so a word pieced together from two entries shows. Every accepted
    // word is logged with the write edge that took it. Words are read in order.
    // A reset may drop the words accepted before it, and a read reset also the
    // words accepted within CROSSING_EDGES write edges of it, but no other
    // word. Old words may still be read within CROSSING_EDGES read edges of a
    // write reset, and never after the read reset or that window.
    int unsigned next_write = 0;
    int unsigned next_read = 0;
    int unsigned words_read = 0;
    int unsigned words_dropped = 0;
    int unsigned resets_done = 0;
    int unsigned late_writes = 0;
    int unsigned late_reads = 0;
    bit writing_done = 0;
    longint unsigned accept_edges [$];

    function automatic logic [WIDTH-1:0] word(int unsigned number);
        return {~number[15:0], number};
    endfunction

    always @(posedge write_clk) begin
        if (write_valid && write_ready) begin
            check(!write_rst, "write accepted during the write reset");
            if (read_rst) begin
                check(write_edges - read_reset_write_edges <= CROSSING_EDGES,
                      "write accepted during the read reset, past the crossing");
                late_writes++;
            end
            check(write_data == word(next_write), "writer out of step");
            accept_edges.push_back(write_edges);
            next_write <= next_write + 1;
        end
    end

    // last write edge whose words a reset event flushes
    function automatic longint unsigned flush_limit(int index);
        return event_write_edges[index] + (event_read_side[index] ? CROSSING_EDGES : 0);
    endfunction

    // The first reset event that flushes a word accepted at this write edge,
    // or -1. Words are read in order, so the search starts where the last
    // one ended.
    int event_cursor = 0;

    function automatic int event_after(longint unsigned accepted);
        while (event_cursor < event_write_edges.size()
               && event_write_edges[event_cursor] + CROSSING_EDGES < accepted)
            event_cursor++;
        for (int e = event_cursor; e < event_write_edges.size(); e++)
            if (flush_limit(e) >= accepted)
                return e;
        return -1;
    endfunction

    // a gap between words accepted at these edges, which only a reset explains
    function automatic bit droppable(longint unsigned accepted, longint unsigned next_accepted);
        for (int e = 0; e < event_write_edges.size(); e++)
            if (accepted <= flush_limit(e) && next_accepted > event_write_edges[e])
                return 1;
        return 0;
    endfunction

    always @(posedge read_clk) begin
        if (read_valid && read_ready) begin
            int unsigned number;
            int          reset_index;

            number = read_data[31:0];
            check(!read_rst, "read taken during the read reset");
            if (write_rst) begin
                check(read_edges - write_reset_read_edges <= CROSSING_EDGES,
                      "read taken during the write reset, past the crossing");
                late_reads++;
            end
            check(read_data[47:32] == ~read_data[15:0], $sformatf("read a torn word 0x%012h", read_data));

            if (number < next_read || number >= next_write) begin
                fail($sformatf("read %0d, expected %0d (written up to %0d)", number, next_read, next_write));
            end else begin
                if (number > next_read) begin
                    check(droppable(accept_edges[number - 1], accept_edges[number]),
                          $sformatf("words %0d to %0d lost outside a reset", next_read, number - 1));
                    words_dropped += number - next_read;
                end

                // a word older than a reset is read only within the crossing window
                reset_index = event_after(accept_edges[number]);
                if (reset_index >= 0) begin
                    if (event_read_side[reset_index])
                        fail($sformatf("word %0d read after the read reset that flushed it", number));
                    else
                        check(read_edges - event_read_edges[reset_index] <= CROSSING_EDGES,
                              $sformatf("word %0d read %0d read edges after the write reset that flushed it",
                                        number, read_edges - event_read_edges[reset_index]));
                end
            end
            next_read <= number + 1;
            words_read <= words_read + 1;
        end
    end

    // Writer
    // The valid and data are held until taken, through resets too, so the
    // first cycle after a reset always offers a word.
    always @(posedge write_clk) begin
        if (write_valid && write_ready) begin
            write_valid <= 0;
        end
        if ((!write_valid || write_ready) && !writing_done && chance(write_percent)) begin
            write_valid <= 1;
            write_data <= word((write_valid && write_ready) ? next_write + 1 : next_write);
        end
    end

    // Reader
    always @(posedge read_clk) begin
        read_ready <= writing_done ? 1'b1 : chance(read_percent);
    end

    // Clock drift, even steps so the edge parity holds
    always @(posedge write_clk) begin
        if (drift_percent != 0 && chance(drift_percent)) begin
            if (chance(50) && read_half < 4200)
                read_half += 2;
            else if (read_half > 2900)
                read_half -= 2;
        end
    end

    // Waits up to span picoseconds and then to the next time of 2 mod 4
    task automatic wait_phase(int unsigned span);
        time target;
        target = $time + 1 + random_below(span);
        target = target + ((6 - target % 4) % 4);
        #(target - $time);
    endtask

    // Resets at any phase
    // A reset of one side is raised while the other side is in the middle of
    // a transfer, at a random point of the other clock's cycle. It lasts a
    // few edges of its own clock, or is a pulse shorter than one cycle. A
    // reset that follows another closely (a burst) does not wait for traffic,
    // so it can meet the end of the previous flush.
    task automatic reset_write_side(bit burst);
        int unsigned tries = 0;
        if (burst) begin
            repeat (random_below(8)) @(posedge read_clk);
        end else begin
            do begin
                @(negedge read_clk);
                tries++;
            end while (!(read_valid && read_ready) && tries < 40);
        end
        wait_phase(2 * read_half);
        write_rst = 1;
        if (chance(short_percent)) begin
            wait_phase(2 * write_half);
        end else begin
            repeat (1 + random_below(6)) @(posedge write_clk);
            wait_phase(2 * write_half);
        end
        write_rst = 0;
    endtask

    task automatic reset_read_side(bit burst);
        int unsigned tries = 0;
        if (burst) begin
            repeat (random_below(8)) @(posedge write_clk);
        end else begin
            do begin
                @(negedge write_clk);
                tries++;
            end while (!(write_valid && write_ready) && tries < 40);
        end
        wait_phase(2 * write_half);
        read_rst = 1;
        if (chance(short_percent)) begin
            wait_phase(2 * read_half);
        end else begin
            repeat (1 + random_below(6)) @(posedge read_clk);
            wait_phase(2 * read_half);
        end
        read_rst = 0;
    endtask

    task automatic reset_event(bit burst);
        case (random_below(3))
            0: reset_write_side(burst);
            1: reset_read_side(burst);
            default: fork
                reset_write_side(burst);
                reset_read_side(burst);
            join
        endcase
        resets_done++;
    endtask

    int unsigned timeout_cycles;

    initial begin
        void'($value$plusargs("seed=%d", seed_value));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("write_percent=%d", write_percent));
        void'($value$plusargs("read_percent=%d", read_percent));
        void'($value$plusargs("resets=%d", reset_events));
        void'($value$plusargs("short_percent=%d", short_percent));
        void'($value$plusargs("burst_percent=%d", burst_percent));
        void'($value$plusargs("drift=%d", drift_percent));
        if ($value$plusargs("write_half=%d", write_half))
            write_half &= ~3;
        if ($value$plusargs("read_half=%d", read_half))
            read_half &= ~1;
        seed(seed_value);
        $display("async_fifo: seed %0d, write half %0d ps, read half %0d ps, %0d resets", seed_value, write_half, read_half, reset_events);

        // Reset both sides together
        repeat (4) @(posedge write_clk);
        wait_phase(write_half);
        write_rst = 0;
        @(posedge read_clk);
        wait_phase(read_half);
        read_rst = 0;

        // Traffic, with resets spread over it
        for (int event_index = 0; event_index < reset_events; event_index++) begin
            repeat (cycles / (reset_events + 1)) @(posedge write_clk);
            reset_event(1'b0);
            while (chance(burst_percent))
                reset_event(1'b1);
        end
        repeat (cycles / (reset_events + 1)) @(posedge write_clk);

        // Drain
        @(posedge write_clk);
        writing_done = 1;
        timeout_cycles = 0;
        while ((write_valid || next_read != next_write) && timeout_cycles < 10 * DEPTH + 100) begin
            @(posedge write_clk);
            timeout_cycles++;
        end
        repeat (10) @(posedge read_clk);
        check(!write_valid, "last word never accepted");
        check(next_read == next_write, $sformatf("lost words: written up to %0d, read up to %0d", next_write, next_read));
        check(!read_valid, "word left after drain");
        check(words_read > cycles / 50, $sformatf("only %0d words read in %0d cycles", words_read, cycles));
        $display("async_fifo: %0d words written, %0d read, %0d dropped by %0d resets",
                 next_write, words_read, words_dropped, resets_done);
        $display("async_fifo: %0d words written and %0d read while the other side's reset crossed",
                 late_writes, late_reads);
        $display("async_fifo: out of reset at most %0d write edges and %0d read edges after the last reset",
                 write_return_max, read_return_max);
        finish();
    end

endmodule
