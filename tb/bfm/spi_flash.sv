// Configuration flash model, 16 MB serial NOR with status-register block protect
`timescale 1ps / 1ps

module spi_flash
    import tb_util::*;
#(
    // program and erase times are cut for simulation
    parameter int SIZE = 1 << 24,
    parameter int PROGRAM_TIME = 20_000_000,
    parameter int ERASE_4K_TIME = 60_000_000,
    parameter int ERASE_64K_TIME = 150_000_000,
    parameter int STATUS_TIME = 10_000_000
) (
    input  logic sck,
    input  logic cs_n,
    input  logic mosi,
    output logic miso
);

    logic [7:0] memory [SIZE];
    logic [7:0] status1 = 8'h00;
    logic [7:0] status2 = 8'h00;
    logic [7:0] status3 = 8'h60;
    bit write_enable = 0;
    bit busy = 0;

    // Statistics for the testbench
    int unsigned programs = 0;
    int unsigned erases = 0;
    int unsigned status_writes = 0;
    int unsigned refused_by_protect = 0;
    int unsigned ignored = 0;
    logic [23:0] last_address = 0;
    int unsigned power_losses = 0;

    // What the running erase, program or status write replaced, kept for a
    // power loss. NONE when the flash is idle.
    localparam int NONE = 0, ERASING = 1, PROGRAMMING = 2, WRITING_STATUS = 3;
    int          pending = NONE;
    logic [23:0] pending_base = 0;
    int unsigned pending_size = 0;
    logic [7:0]  replaced [65536];

    task automatic fill(logic [7:0] value);
        for (int i = 0; i < SIZE; i++)
            memory[i] = value;
    endtask

    // Protected range from SEC, TB, BP2..BP0 and CMP
    function automatic bit protected_address(logic [23:0] address);
        logic [2:0] bp;
        bit top_bottom, sector, complement, in_range;
        int unsigned size;
        bp = status1[4:2];
        top_bottom = status1[5];
        sector = status1[6];
        complement = status2[6];
        if (bp == 0)
            in_range = 0;
        else if (bp == 3'b111)
            in_range = 1;
        else begin
            if (sector)
                size = 4096 << ((bp >= 3'd4) ? 3 : bp - 1);
            else
                size = (256 * 1024) << (bp - 1);
            in_range = top_bottom ? (address < size) : (address >= SIZE - size);
        end
        return in_range ^ complement;
    endfunction

    // Transaction
    logic [7:0] opcode;
    logic [7:0] shift_in;
    logic [7:0] shift_out;
    int unsigned bit_count;
    int unsigned byte_count;
    logic [23:0] address;
    logic [7:0] page [256];
    int unsigned page_bytes;
    logic [7:0] new_status [2];

    initial miso = 1'bz;

    always @(negedge cs_n) begin
        bit_count = 0;
        byte_count = 0;
        page_bytes = 0;
        shift_out = 8'hFF;
    end

    function automatic logic [7:0] next_out();
        case (opcode)
            8'h05: return {status1[7:1], busy};
            8'h35: return status2;
            8'h15: return status3;
            8'h9F: return byte_count == 1 ? 8'hEF : byte_count == 2 ? 8'h40 : 8'h18;
            8'h03, 8'h0B: begin
                logic [7:0] value;
                value = memory[address];
                address = address + 1;
                return value;
            end
            default: return 8'hFF;
        endcase
    endfunction

    always @(posedge sck) begin
        if (!cs_n) begin
            shift_in = {shift_in[6:0], mosi};
            bit_count++;
            if (bit_count % 8 == 0) begin
                if (byte_count == 0)
                    opcode = shift_in;
                else if (byte_count <= 3)
                    address = {address[15:0], shift_in};
                else if (opcode == 8'h02) begin
                    page[page_bytes % 256] = shift_in;
                    page_bytes++;
                end
                if (byte_count <= 2 && (opcode == 8'h01 || opcode == 8'h31))
                    new_status[byte_count - 1] = shift_in;
                byte_count++;
                if (busy && opcode != 8'h05)
                    opcode = 8'h00;
                // output phase starts after the opcode, or after the address for reads
                if ((opcode == 8'h05 || opcode == 8'h35 || opcode == 8'h15 || opcode == 8'h9F)
                        || (opcode == 8'h03 && byte_count >= 4) || (opcode == 8'h0B && byte_count >= 5))
                    shift_out = next_out();
            end
        end
    end

    always @(negedge sck) begin
        if (!cs_n) begin
            if (bit_count >= 8 && (opcode == 8'h05 || opcode == 8'h35 || opcode == 8'h15 || opcode == 8'h9F
                                   || (opcode == 8'h03 && byte_count >= 4) || (opcode == 8'h0B && byte_count >= 5))) begin
                miso = shift_out[7];
                shift_out = {shift_out[6:0], 1'b1};
            end
        end
    end

    // A command that ends off a byte boundary, arrives while busy or lacks a
    // write enable is ignored, as on the real part.
    always @(posedge cs_n) begin
        miso = 1'bz;
        if (bit_count % 8 != 0 || bit_count == 0) begin
            if (bit_count != 0)
                ignored++;
        end else if (!busy) begin
            case (opcode)
                8'h06: if (byte_count == 1) write_enable = 1;
                8'h04: if (byte_count == 1) write_enable = 0;
                8'h01, 8'h31: if (write_enable && byte_count >= 2) begin
                    pending = WRITING_STATUS;
                    if (opcode == 8'h01) begin
                        status1 = {new_status[0][7:2], 2'b00};
                        if (byte_count >= 3)
                            status2 = new_status[1] & 8'h43;
                    end else
                        status2 = new_status[0] & 8'h43;
                    status_writes++;
                    start_busy(STATUS_TIME);
                end
                8'h02: if (write_enable && byte_count >= 5) begin
                    last_address = address;
                    if (protected_address(address)) begin
                        refused_by_protect++;
                        write_enable = 0;
                    end else begin
                        keep({address[23:8], 8'h00}, 256, PROGRAMMING);
                        for (int i = 0; i < 256 && i < int'(page_bytes); i++) begin
                            int unsigned slot;
                            slot = page_bytes > 256 ? (page_bytes + i) % 256 : i;
                            memory[{address[23:8], 8'(address[7:0] + slot)}] &= page[slot];
                        end
                        programs++;
                        start_busy(PROGRAM_TIME);
                    end
                end
                8'h20, 8'hD8: if (write_enable && byte_count == 4) begin
                    int unsigned size;
                    logic [23:0] base;
                    size = opcode == 8'h20 ? 4096 : 65536;
                    base = address & ~24'(size - 1);
                    last_address = address;
                    // the whole block must be unprotected
                    if (protected_address(base) || protected_address(base + size - 1)) begin
                        refused_by_protect++;
                        write_enable = 0;
                    end else begin
                        keep(base, size, ERASING);
                        for (int i = 0; i < size; i++)
                            memory[base + i] = 8'hFF;
                        erases++;
                        start_busy(opcode == 8'h20 ? ERASE_4K_TIME : ERASE_64K_TIME);
                    end
                end
                8'hC7, 8'h60: if (write_enable && byte_count == 1) begin
                    if (status1[4:2] != 0 || status2[6]) begin
                        refused_by_protect++;
                        write_enable = 0;
                    end else begin
                        fill(8'hFF);
                        erases++;
                        start_busy(ERASE_64K_TIME);
                    end
                end
                default: ;
            endcase
        end
    end

    // A busy period cut short by a power loss must not end a later one.
    int unsigned busy_number = 0;

    task automatic start_busy(int unsigned duration);
        int unsigned number;
        busy = 1;
        busy_number++;
        number = busy_number;
        fork
            begin
                #(duration);
                if (busy_number == number) begin
                    busy = 0;
                    write_enable = 0;
                    pending = NONE;
                end
            end
        join_none
    endtask

    function automatic void keep(logic [23:0] base, int unsigned size, int kind);
        pending = kind;
        pending_base = base;
        pending_size = size;
        for (int i = 0; i < size; i++)
            replaced[i] = memory[base + 24'(i)];
    endfunction

    // Power loss
    // An erase or program cut short leaves a random part of its range with the
    // old bytes, and a cut status write leaves the protect bits in any state.
    // The transaction in progress is lost.
    function automatic void power_fail();
        power_losses++;
        case (pending)
            ERASING, PROGRAMMING:
                for (int i = 0; i < pending_size; i++)
                    if (random32() % 2 == 0)
                        memory[pending_base + 24'(i)] = replaced[i];
            WRITING_STATUS: begin
                status1[6:2] = 5'(random32());
                status2[6] = 1'(random32());
            end
            default: ;
        endcase
        pending = NONE;
        busy = 0;
        busy_number++;
        write_enable = 0;
        bit_count = 0;
        byte_count = 0;
        miso = 1'bz;
    endfunction

    // Dual-boot rule
    // The device loads the primary image at address 0 if it starts with the
    // preamble and passes its check, and otherwise follows the jump page to
    // the image it names. A stand-in image is the preamble FF FF BD B3, its
    // length in bytes (4 bytes, CRC included), the body and a CRC-32 of
    // everything before it. The jump page is the preamble and the 24-bit
    // address of the golden image.
    localparam logic [23:0] JUMP_PAGE = 24'hFF_FF00;
    localparam int unsigned SLOT_BYTES = 1 << 22;

    function automatic logic [31:0] crc32(logic [31:0] crc, logic [7:0] data);
        crc ^= {24'h0, data};
        for (int i = 0; i < 8; i++)
            crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        return crc;
    endfunction

    function automatic bit preamble_at(logic [23:0] base);
        return memory[base] == 8'hFF && memory[base + 1] == 8'hFF && memory[base + 2] == 8'hBD
            && memory[base + 3] == 8'hB3;
    endfunction

    function automatic logic [31:0] word_at(logic [23:0] base);
        return {memory[base], memory[base + 1], memory[base + 2], memory[base + 3]};
    endfunction

    function automatic bit image_good(logic [23:0] base);
        int unsigned length;
        logic [31:0] crc;
        if (!preamble_at(base))
            return 0;
        length = word_at(base + 4);
        if (length < 12 || length > SLOT_BYTES || int'(base) + length > SIZE)
            return 0;
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < length - 4; i++)
            crc = crc32(crc, memory[base + 24'(i)]);
        return ~crc == word_at(base + 24'(length - 4));
    endfunction

    // address of the image the device loads, or -1 when it loads none
    function automatic int boot_address();
        logic [23:0] target;
        if (image_good(0))
            return 0;
        if (!preamble_at(JUMP_PAGE))
            return -1;
        target = {memory[JUMP_PAGE + 4], memory[JUMP_PAGE + 5], memory[JUMP_PAGE + 6]};
        return image_good(target) ? int'(target) : -1;
    endfunction

endmodule
