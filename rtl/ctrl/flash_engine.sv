// Configuration-flash update engine, SPI master at a quarter of the ctrl clock
//
// A command from the mailbox runs as a short series of SPI transactions.
// Erase and program are first checked over their whole effect (the aligned
// 4 KB or 64 KB block, the 256-byte page) against the protected region and
// refused if they touch it. Before either is sent, the engine reads the
// flash's status registers and, if the block-protect bits do not cover the
// protected region, writes them once and reads them back.
module flash_engine #(
    parameter logic [23:0] PROTECT_BASE   = 24'hC0_0000,
    parameter logic [23:0] PROTECT_LAST   = 24'hFF_FFFF,
    parameter logic [7:0]  PROTECT_STATUS = 8'h14,
    parameter int          TIMEOUT_US     = 4_000_000
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        tick_us,

    input  logic        start,
    input  logic [2:0]  command,
    input  logic [23:0] address,
    output logic        busy,
    output logic [2:0]  result,
    output logic [23:0] data,

    input  logic        buffer_write,
    input  logic [5:0]  buffer_address,
    input  logic [31:0] buffer_write_data,
    output logic [31:0] buffer_read_data,

    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso,
    output logic        flash_clock,
    output logic        flash_clock_tristate
);

    localparam logic [2:0] COMMAND_READ_ID     = 3'd1;
    localparam logic [2:0] COMMAND_READ_STATUS = 3'd2;
    localparam logic [2:0] COMMAND_ERASE_4K    = 3'd3;
    localparam logic [2:0] COMMAND_ERASE_64K   = 3'd4;
    localparam logic [2:0] COMMAND_PROGRAM     = 3'd5;
    localparam logic [2:0] COMMAND_READ        = 3'd6;

    localparam logic [2:0] RESULT_OK             = 3'd0;
    localparam logic [2:0] RESULT_PROTECTED      = 3'd1;
    localparam logic [2:0] RESULT_MISALIGNED     = 3'd2;
    localparam logic [2:0] RESULT_BAD_COMMAND    = 3'd3;
    localparam logic [2:0] RESULT_PROTECT_FAILED = 3'd4;
    localparam logic [2:0] RESULT_TIMEOUT        = 3'd5;

    localparam logic [7:0] SPI_WRITE_ENABLE    = 8'h06;
    localparam logic [7:0] SPI_READ_STATUS1    = 8'h05;
    localparam logic [7:0] SPI_READ_STATUS2    = 8'h35;
    localparam logic [7:0] SPI_READ_STATUS3    = 8'h15;
    localparam logic [7:0] SPI_WRITE_STATUS1   = 8'h01;
    localparam logic [7:0] SPI_WRITE_STATUS2   = 8'h31;
    localparam logic [7:0] SPI_READ_ID         = 8'h9F;
    localparam logic [7:0] SPI_READ            = 8'h03;
    localparam logic [7:0] SPI_PAGE_PROGRAM    = 8'h02;
    localparam logic [7:0] SPI_SECTOR_ERASE    = 8'h20;
    localparam logic [7:0] SPI_BLOCK_ERASE     = 8'hD8;

    localparam logic [7:0] PROTECT_MASK = 8'h7C;
    localparam logic [7:0] COMPLEMENT   = 8'h40;

    // page buffer, four byte lanes of LUT RAM
    logic [5:0]  buffer_port_address;
    logic [31:0] buffer_word;
    logic [7:0]  byte_index;
    logic        receive_to_buffer;
    logic        byte_done;
    logic [7:0]  received_byte;

    for (genvar lane = 0; lane < 4; lane++) begin : buffer_lane
        logic [7:0] memory [64];
        logic       engine_write;

        assign engine_write = receive_to_buffer && byte_done && byte_index[1:0] == lane;

        always_ff @(posedge clk) begin
            if (buffer_write && !busy)
                memory[buffer_address] <= buffer_write_data[8*lane +: 8];
            else if (engine_write)
                memory[byte_index[7:2]] <= received_byte;
        end

        assign buffer_word[8*lane +: 8] = memory[buffer_port_address];
    end

    assign buffer_port_address = busy ? byte_index[7:2] : buffer_address;
    assign buffer_read_data    = buffer_word;

    // region check over the whole effect of the command
    logic [23:0] effect_first, effect_last;
    logic        touches_region;

    // value >= limit against a constant limit, built as an AND/OR chain that
    // maps to a few LUTs, where a >= would take a carry chain
    function automatic logic at_least(input logic [31:0] value, input logic [31:0] limit);
        logic reached;
        reached = 1'b1;
        for (int i = 0; i < 32; i++)
            reached = limit[i] ? value[i] && reached : value[i] || reached;
        return reached;
    endfunction

    always_comb begin
        case (command)
            COMMAND_ERASE_4K:  begin effect_first = {address[23:12], 12'h000}; effect_last = {address[23:12], 12'hFFF}; end
            COMMAND_ERASE_64K: begin effect_first = {address[23:16], 16'h0000}; effect_last = {address[23:16], 16'hFFFF}; end
            default:           begin effect_first = {address[23:8], 8'h00}; effect_last = {address[23:8], 8'hFF}; end
        endcase
    end

    // With the region at the top of the flash the first comparison is always
    // true. It stays so that a region elsewhere is checked the same way.
    assign touches_region = !at_least(32'(effect_first), 32'(PROTECT_LAST) + 1) && at_least(32'(effect_last), 32'(PROTECT_BASE));

    // command sequence
    typedef enum logic [3:0] {
        STEP_IDLE, STEP_READ_ID, STEP_READ_STATUS3, STEP_READ_STATUS2, STEP_READ_STATUS1,
        STEP_CHECK_STATUS1, STEP_CHECK_STATUS2, STEP_DECIDE,
        STEP_FIX_ENABLE1, STEP_FIX_STATUS1, STEP_FIX_ENABLE2, STEP_FIX_STATUS2,
        STEP_ENABLE, STEP_COMMAND, STEP_POLL, STEP_READ
    } step_t;

    step_t       step, after_poll;
    logic        issued;
    logic [2:0]  active_command;
    logic [23:0] active_address;
    logic [7:0]  status1, status2;
    logic        fixed_once;
    logic [$clog2(TIMEOUT_US + 1)-1:0] poll_time;
    logic [23:0] address_for_command;

    // SPI transaction: opcode, optional address, bytes out, bytes in
    typedef enum logic [2:0] {
        SPI_IDLE, SPI_OPCODE, SPI_ADDRESS, SPI_SEND, SPI_RECEIVE, SPI_GAP
    } spi_state_t;

    spi_state_t  spi_state;
    logic        transaction_start, transaction_done;
    logic [7:0]  transaction_opcode;
    logic        transaction_address;
    logic [8:0]  send_count, receive_count;
    logic [7:0]  send_single;
    logic        send_from_buffer;
    logic [23:0] spi_address;
    logic [8:0]  remaining;

    logic       shifting;
    logic [1:0] phase;
    logic [2:0] bit_index;
    logic [7:0] transmit_byte, shift_out, shift_in;
    logic       byte_start;
    logic       last_phase;

    logic       flash_miso_sampled;
    logic [3:0] gap;

    assign last_phase    = phase == 2'd3;
    assign byte_done     = shifting && last_phase && bit_index == 3'd7;
    assign received_byte = {shift_in[6:0], flash_miso_sampled};

    // bit timing: MOSI and SCK fall together, SCK rises two cycles later,
    // MISO is taken just before the next fall
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            shifting    <= 1'b0;
            phase       <= '0;
            bit_index   <= '0;
            shift_out   <= '0;
            shift_in    <= '0;
            flash_clock <= 1'b0;
            flash_mosi  <= 1'b0;
        end else if (byte_start) begin
            shifting    <= 1'b1;
            phase       <= 2'd1;
            bit_index   <= '0;
            shift_out   <= {transmit_byte[6:0], 1'b0};
            flash_mosi  <= transmit_byte[7];
            flash_clock <= 1'b0;
        end else if (shifting) begin
            phase <= phase + 1'b1;
            if (phase == 2'd1)
                flash_clock <= 1'b1;
            if (last_phase) begin
                shift_in    <= {shift_in[6:0], flash_miso_sampled};
                flash_clock <= 1'b0;
                bit_index   <= bit_index + 1'b1;
                if (bit_index == 3'd7) begin
                    shifting <= 1'b0;
                end else begin
                    flash_mosi <= shift_out[7];
                    shift_out  <= {shift_out[6:0], 1'b0};
                end
            end
        end
    end

    always_ff @(posedge clk)
        flash_miso_sampled <= flash_miso;

    always_comb begin
        byte_start    = 1'b0;
        transmit_byte = 8'h00;
        case (spi_state)
            SPI_OPCODE:  begin byte_start = !shifting && phase == 2'd0; transmit_byte = transaction_opcode; end
            SPI_ADDRESS: begin byte_start = !shifting && phase == 2'd0; transmit_byte = spi_address[23:16]; end
            SPI_SEND:    begin
                byte_start    = !shifting && phase == 2'd0;
                transmit_byte = send_from_buffer ? buffer_word[8*byte_index[1:0] +: 8] : send_single;
            end
            SPI_RECEIVE: byte_start = !shifting && phase == 2'd0;
            default: ;
        endcase
    end

    // byte and transaction sequencing; the next byte starts in the cycle
    // after byte_done, so SCK keeps the same low time between bytes
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            spi_state        <= SPI_IDLE;
            flash_cs_n       <= 1'b1;
            remaining        <= '0;
            spi_address      <= '0;
            byte_index       <= '0;
            gap              <= '0;
            transaction_done <= 1'b0;
        end else begin
            transaction_done <= 1'b0;
            case (spi_state)
                SPI_IDLE:
                    if (transaction_start) begin
                        flash_cs_n  <= 1'b0;
                        spi_address <= address_for_command;
                        byte_index  <= '0;
                        spi_state   <= SPI_OPCODE;
                    end
                SPI_OPCODE:
                    if (byte_done) begin
                        remaining <= 9'd3;
                        if (transaction_address)
                            spi_state <= SPI_ADDRESS;
                        else if (send_count != '0)
                            spi_state <= SPI_SEND;
                        else if (receive_count != '0)
                            spi_state <= SPI_RECEIVE;
                        else
                            spi_state <= SPI_GAP;
                    end
                SPI_ADDRESS:
                    if (byte_done) begin
                        spi_address <= {spi_address[15:0], 8'h00};
                        remaining   <= remaining - 1'b1;
                        if (remaining == 9'd1) begin
                            if (send_count != '0)
                                spi_state <= SPI_SEND;
                            else if (receive_count != '0)
                                spi_state <= SPI_RECEIVE;
                            else
                                spi_state <= SPI_GAP;
                        end
                    end
                SPI_SEND, SPI_RECEIVE:
                    if (byte_done) begin
                        byte_index <= byte_index + 1'b1;
                        if ({1'b0, byte_index} == (spi_state == SPI_SEND ? send_count : receive_count) - 1'b1)
                            spi_state <= SPI_GAP;
                    end
                default: begin
                    // CS_N high for at least 16 cycles between transactions
                    flash_cs_n <= !shifting ? 1'b1 : flash_cs_n;
                    if (!shifting)
                        gap <= gap + 1'b1;
                    if (gap == '1) begin
                        spi_state        <= SPI_IDLE;
                        transaction_done <= 1'b1;
                    end
                end
            endcase
            if (spi_state != SPI_GAP)
                gap <= '0;
        end
    end

    assign address_for_command = active_command == COMMAND_PROGRAM ? {active_address[23:8], 8'h00} : active_address;
    assign busy              = step != STEP_IDLE;
    assign receive_to_buffer = step == STEP_READ;
    assign transaction_start = busy && !issued && step != STEP_DECIDE;

    // command steps
    always_comb begin
        transaction_opcode  = SPI_READ_STATUS1;
        transaction_address = 1'b0;
        send_count          = '0;
        receive_count       = '0;
        send_single         = 8'h00;
        send_from_buffer    = 1'b0;
        case (step)
            STEP_READ_ID:       begin transaction_opcode = SPI_READ_ID; receive_count = 9'd3; end
            STEP_READ_STATUS3:  begin transaction_opcode = SPI_READ_STATUS3; receive_count = 9'd1; end
            STEP_READ_STATUS2,
            STEP_CHECK_STATUS2: begin transaction_opcode = SPI_READ_STATUS2; receive_count = 9'd1; end
            STEP_FIX_ENABLE1,
            STEP_FIX_ENABLE2,
            STEP_ENABLE:        transaction_opcode = SPI_WRITE_ENABLE;
            STEP_FIX_STATUS1:   begin
                transaction_opcode = SPI_WRITE_STATUS1;
                send_count         = 9'd1;
                send_single        = (status1 & 8'h80) | PROTECT_STATUS;
            end
            STEP_FIX_STATUS2:   begin
                transaction_opcode = SPI_WRITE_STATUS2;
                send_count         = 9'd1;
                send_single        = status2 & ~COMPLEMENT;
            end
            STEP_COMMAND:       begin
                transaction_address = 1'b1;
                case (active_command)
                    COMMAND_ERASE_4K:  transaction_opcode = SPI_SECTOR_ERASE;
                    COMMAND_ERASE_64K: transaction_opcode = SPI_BLOCK_ERASE;
                    default: begin
                        transaction_opcode = SPI_PAGE_PROGRAM;
                        send_count         = 9'd256;
                        send_from_buffer   = 1'b1;
                    end
                endcase
            end
            STEP_READ:          begin transaction_opcode = SPI_READ; transaction_address = 1'b1; receive_count = 9'd256; end
            default:            receive_count = 9'd1;
        endcase
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            step           <= STEP_IDLE;
            after_poll     <= STEP_IDLE;
            issued         <= 1'b0;
            active_command <= '0;
            active_address <= '0;
            result         <= RESULT_OK;
            data           <= '0;
            status1        <= '0;
            status2        <= '0;
            fixed_once     <= 1'b0;
            poll_time      <= '0;
        end else begin
            if (transaction_start)
                issued <= 1'b1;
            if (byte_done && spi_state == SPI_RECEIVE
                    && (active_command == COMMAND_READ_ID || active_command == COMMAND_READ_STATUS))
                data <= {data[15:0], received_byte};
            if (tick_us && step == STEP_POLL)
                poll_time <= poll_time + 1'b1;

            if (step == STEP_IDLE) begin
                if (start) begin
                    active_command <= command;
                    active_address <= address;
                    fixed_once     <= 1'b0;
                    result         <= RESULT_OK;
                    issued         <= 1'b1;
                    case (command)
                        COMMAND_READ_ID:     begin step <= STEP_READ_ID; issued <= 1'b0; data <= '0; end
                        COMMAND_READ_STATUS: begin step <= STEP_READ_STATUS3; issued <= 1'b0; data <= '0; end
                        COMMAND_READ:        begin step <= STEP_READ; issued <= 1'b0; end
                        COMMAND_ERASE_4K, COMMAND_ERASE_64K, COMMAND_PROGRAM:
                            if (command == COMMAND_PROGRAM && address[7:0] != 8'h00)
                                result <= RESULT_MISALIGNED;
                            else if (touches_region)
                                result <= RESULT_PROTECTED;
                            else begin
                                step   <= STEP_CHECK_STATUS1;
                                issued <= 1'b0;
                            end
                        default: result <= RESULT_BAD_COMMAND;
                    endcase
                end
            end else if (transaction_done) begin
                issued <= 1'b0;
                case (step)
                    STEP_READ_STATUS3:  step <= STEP_READ_STATUS2;
                    STEP_READ_STATUS2:  step <= STEP_READ_STATUS1;
                    STEP_CHECK_STATUS1: begin status1 <= shift_in; step <= STEP_CHECK_STATUS2; end
                    STEP_CHECK_STATUS2: begin status2 <= shift_in; step <= STEP_DECIDE; end
                    STEP_FIX_ENABLE1:   step <= STEP_FIX_STATUS1;
                    STEP_FIX_STATUS1:   begin step <= STEP_POLL; after_poll <= STEP_FIX_ENABLE2; poll_time <= '0; end
                    STEP_FIX_ENABLE2:   step <= STEP_FIX_STATUS2;
                    STEP_FIX_STATUS2:   begin step <= STEP_POLL; after_poll <= STEP_CHECK_STATUS1; poll_time <= '0; end
                    STEP_ENABLE:        step <= STEP_COMMAND;
                    STEP_COMMAND:       begin step <= STEP_POLL; after_poll <= STEP_IDLE; poll_time <= '0; end
                    STEP_POLL:
                        if (!shift_in[0])
                            step <= after_poll;
                        else if (at_least(32'(poll_time), TIMEOUT_US)) begin
                            step   <= STEP_IDLE;
                            result <= RESULT_TIMEOUT;
                        end
                    default:            step <= STEP_IDLE;
                endcase
            end else if (step == STEP_DECIDE) begin
                issued <= 1'b0;
                if ((status1 & PROTECT_MASK) == PROTECT_STATUS && (status2 & COMPLEMENT) == 8'h00)
                    step <= STEP_ENABLE;
                else if (fixed_once) begin
                    step   <= STEP_IDLE;
                    result <= RESULT_PROTECT_FAILED;
                end else begin
                    fixed_once <= 1'b1;
                    step       <= STEP_FIX_ENABLE1;
                end
            end
        end
    end

    assign flash_clock_tristate = 1'b0;

endmodule
