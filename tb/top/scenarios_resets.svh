// Domain resets, storage faults and request sessions, included in tb_top

// Domains, numbered as the SOFT_RESET bits where they have one
localparam int DOMAIN_DEC = 0, DOMAIN_EMMC = 1, DOMAIN_SYS = 2, DOMAIN_RX = 3, DOMAIN_CTRL = 4;

localparam logic [15:0] REGISTER_ID = 16'h0000, REGISTER_SCRATCH = 16'h0002, REGISTER_BUDGET = 16'h0010;
localparam logic [15:0] REGISTER_SETTINGS_STATUS = 16'h0012, REGISTER_ERROR_STATUS = 16'h0202;
localparam logic [15:0] REGISTER_EMMC_STATE = 16'h0130, REGISTER_EMMC_ERRORS = 16'h0134;
localparam logic [15:0] REGISTER_EMMC_PHASE = 16'h0138, REGISTER_EMMC_CALIBRATIONS = 16'h0139;
localparam logic [7:0]  STATUS_STORAGE_CODE = 8'h10;

// Transfers while the logic behind a port is in reset
int unsigned transfers_in_reset = 0;

function automatic void transfer_in_reset(string port);
    transfers_in_reset++;
    if (transfers_in_reset <= 5)
        fail($sformatf("%s: transfer at %0t while the logic behind it is in reset", port, $time));
endfunction

// Each port is checked against the reset of the unit behind it. The units
// take dec_rst and sys_rst through registers of their own, one or two
// cycles late.
always @(posedge dut.dec_clk) begin
    if (dut.scheduler_rst && dut.request_valid && dut.request_ready)
        transfer_in_reset("scheduler request");
    if ((dut.storage_dec_rst || dut.storage_reset) && |(dut.load_valid & dut.load_ready))
        transfer_in_reset("storage load");
    if ((dut.scheduler_rst || dut.storage_reset) && |(dut.read_valid & dut.read_ready))
        transfer_in_reset("storage read");
    if (dut.link_dec_rst && dut.link_unit.inbound_request_valid && dut.link_unit.inbound_request_ready)
        transfer_in_reset("inbound request");
    if (dut.link_dec_rst && dut.link_unit.message_valid && dut.link_unit.message_ready)
        transfer_in_reset("inbound acknowledgement");
    if (dut.link_dec_rst && dut.link_unit.frame_write_valid && dut.link_unit.frame_write_ready)
        transfer_in_reset("frame write");
end

always @(posedge dut.sys_clk)
    if ((dut.link_unit.frame_read_rst || dut.link_unit.transmitter_rst)
        && dut.link_unit.frame_read_valid && dut.link_unit.frame_read_ready)
        transfer_in_reset("frame read");

always @(posedge rx_clock_p)
    if (dut.link_unit.rx_rst && ((dut.link_unit.request_write_valid && dut.link_unit.request_fifo.write_ready)
                                 || (dut.link_unit.notice_write_valid && dut.link_unit.notice_fifo.write_ready)
                                 || (dut.link_unit.credit_write_valid && dut.link_unit.credit_fifo.write_ready)))
        transfer_in_reset("receiver FIFO write");

// Reset edges and the ctrl edge at which the target starts a read
realtime reset_fall [5];
realtime read_start_time = 0;

always @(negedge dut.dec_rst)  reset_fall[DOMAIN_DEC]  = $realtime;
always @(negedge dut.emmc_rst) reset_fall[DOMAIN_EMMC] = $realtime;
always @(negedge dut.sys_rst)  reset_fall[DOMAIN_SYS]  = $realtime;
always @(negedge dut.rx_rst)   reset_fall[DOMAIN_RX]   = $realtime;
always @(negedge dut.ctrl_rst) reset_fall[DOMAIN_CTRL] = $realtime;

always @(posedge dut.ctrl_clk)
    if (dut.control_unit.read_start)
        read_start_time = $realtime;

// Held domain resets
// A domain is held in reset by forcing the input of its reset synchronizer,
// which is where the soft reset enters, so the bench chooses when it ends.
task automatic hold_reset(int domain, bit hold);
    case (domain)
        DOMAIN_DEC:  if (hold) force dut.clocks.dec_reset.async_reset = 1'b1;  else release dut.clocks.dec_reset.async_reset;
        DOMAIN_EMMC: if (hold) force dut.clocks.emmc_reset.async_reset = 1'b1; else release dut.clocks.emmc_reset.async_reset;
        DOMAIN_SYS:  if (hold) force dut.clocks.sys_reset.async_reset = 1'b1;  else release dut.clocks.sys_reset.async_reset;
        DOMAIN_RX:   if (hold) force dut.clocks.rx_reset.async_reset = 1'b1;   else release dut.clocks.rx_reset.async_reset;
        DOMAIN_CTRL: if (hold) force dut.clocks.ctrl_reset.async_reset = 1'b1; else release dut.clocks.ctrl_reset.async_reset;
        default: fail($sformatf("no reset for domain %0d", domain));
    endcase
endtask

function automatic realtime domain_period(int domain);
    case (domain)
        DOMAIN_DEC:             return 11111.1;
        DOMAIN_SYS, DOMAIN_RX:  return 6666.7;
        default:                return 20000.0;
    endcase
endfunction

task automatic domain_edge(int domain);
    case (domain)
        DOMAIN_DEC:  @(posedge dut.dec_clk);
        DOMAIN_EMMC: @(posedge dut.emmc_clk);
        DOMAIN_SYS:  @(posedge dut.sys_clk);
        DOMAIN_RX:   @(posedge rx_clock_p);
        default:     @(posedge dut.ctrl_clk);
    endcase
endtask

// The reset synchronizer releases on the third domain edge after its source
// goes away, so dropping the source just after an edge places the release.
task automatic release_after_edge(int domain);
    domain_edge(domain);
    #1;
    hold_reset(domain, 0);
endtask

// Register reads lined up on a reset
// A read started 5 ns after a ctrl edge always meets the same ctrl edges,
// since its SCK edges fall on whole ctrl periods, so the target starts its
// snapshot a fixed time after SCK edge 12.
realtime read_latency = -1;

task automatic align_to_ctrl();
    @(posedge dut.ctrl_clk);
    #5000;
endtask

task automatic measure_read_latency();
    realtime started;
    align_to_ctrl();
    started = $realtime;
    controller.read(REGISTER_ID, read_status, read_data);
    read_latency = read_start_time - (started + 24 * controller.half_period);
    check(read_status == 8'h00 && read_data == 32'h4144_4543 && read_latency > 0 && read_latency < 200000,
          $sformatf("ID read for the latency: status %02h data %08h, snapshot %0.0f ps after SCK edge 12",
                    read_status, read_data, read_latency));
endtask

// The domain is held in reset while the read runs and released so that the
// target starts the read's snapshot in the first ctrl cycle after the
// domain's reset ends. The answer must be STALE with zero data or a good one.
task automatic read_at_release(int domain, logic [15:0] address, string what);
    realtime started, snapshot_due, distance;
    logic [7:0] status;
    logic [31:0] data;
    if (read_latency < 0)
        measure_read_latency();
    align_to_ctrl();
    started = $realtime;
    snapshot_due = started + 24 * controller.half_period + read_latency;
    hold_reset(domain, 1);
    fork
        controller.read(address, status, data);
        begin
            #(snapshot_due - 4 * domain_period(domain) - $realtime);
            release_after_edge(domain);
        end
    join
    distance = read_start_time - reset_fall[domain];
    $display("top: %s: reset from %0.3f us, %0.3f us long, snapshot %0.1f ns after it ended, status %02h data %08h",
             what, started / 1.0e6, (reset_fall[domain] - started) / 1.0e6, distance / 1.0e3, status, data);
    check(reset_fall[domain] > started && distance >= 0 && distance <= 20000,
          $sformatf("%s: snapshot %0.1f ns after the reset ended, not in the first ctrl cycle", what, distance / 1.0e3));
    check((status == 8'h01 && data == 0) || status == 8'h00,
          $sformatf("%s: status %02h data %08h at the first cycle", what, status, data));
endtask

// Dispatcher ports
// An entry is placed on the dispatcher's side of a receive FIFO for one dec
// cycle. The FIFO must be idle then, and its read pointer must not move.
// The forced values are module variables, since a force may not refer to an
// automatic one.
logic [74:0] injected_request;
logic [49:0] injected_message;

task automatic inject_request(logic [74:0] entry, string what);
    logic [6:0] pointer;
    pointer = dut.link_unit.request_fifo.read_binary;
    check(!dut.link_unit.inbound_request_valid, $sformatf("%s: request FIFO not idle", what));
    force dut.link_unit.dispatcher.inbound_request_valid = 1'b1;
    injected_request = entry;
    force dut.link_unit.dispatcher.inbound_request_data = injected_request;
    @(posedge dut.dec_clk);
    #1;
    release dut.link_unit.dispatcher.inbound_request_valid;
    release dut.link_unit.dispatcher.inbound_request_data;
    check(dut.link_unit.request_fifo.read_binary == pointer, $sformatf("%s: request FIFO read while idle", what));
endtask

task automatic inject_message(logic [49:0] entry, string what);
    logic [6:0] pointer;
    pointer = dut.link_unit.notice_fifo.read_binary;
    check(!dut.link_unit.message_valid, $sformatf("%s: acknowledgement FIFO not idle", what));
    force dut.link_unit.dispatcher.message_valid = 1'b1;
    injected_message = entry;
    force dut.link_unit.dispatcher.message_data = injected_message;
    @(posedge dut.dec_clk);
    #1;
    release dut.link_unit.dispatcher.message_valid;
    release dut.link_unit.dispatcher.message_data;
    check(dut.link_unit.notice_fifo.read_binary == pointer, $sformatf("%s: acknowledgement FIFO read while idle", what));
endtask

function automatic logic [74:0] request_entry(logic [3:0] session, logic [15:0] sequence_number, logic [15:0] length);
    return {session, 5'd0, length, 32'd0, 2'd0, sequence_number};
endfunction

// First dec cycle after a dec reset: a request and an acknowledgement at the
// dispatcher, and the load port. Both entries must be dropped, since nothing
// is agreed yet, and no host that was busy may take a load.
int unsigned dec_first_cycles = 0;
int unsigned old_session_requests = 0;

task automatic dec_first_cycle(string scenario);
    logic [3:0] busy_hosts;
    logic [15:0] accepted;
    @(posedge dut.dec_rst);
    busy_hosts = ~dut.host_idle;
    @(negedge dut.dec_rst);
    accepted = 16'(requests_accepted);
    fork
        inject_request(request_entry(4'd0, 16'(soc.expected_chunk), 16'd37), {scenario, ": first-cycle request"});
        inject_message({4'd0, 4'd0, 2'b00, 2'd0, 22'd0, 16'(soc.expected_chunk + 16'd3)}, {scenario, ": first-cycle acknowledgement"});
        check((dut.load_ready & busy_hosts) == 0,
              $sformatf("%s: hosts %04b busy at the dec reset offer a load in its first cycle", scenario, dut.load_ready & busy_hosts));
    join
    #1;
    check(16'(requests_accepted) == accepted && !dut.link_unit.dispatcher.agreed,
          $sformatf("%s: first-cycle request accepted", scenario));
    dec_first_cycles++;
endtask

// A request of the session before the dec reset's retrain, with the number
// the dispatcher expects next and a bad length, must be dropped.
task automatic old_session_request(string scenario);
    logic [15:0] expected;
    logic [3:0] session;
    int unsigned accepted;
    @(posedge dut.link_unit.dispatcher.agreed);
    @(negedge dut.dec_clk);
    expected = dut.link_unit.dispatcher.next_request;
    session = dut.link_unit.dispatcher.current_session;
    accepted = requests_accepted;
    inject_request(request_entry(session - 4'd1, expected, 16'd37), {scenario, ": old-session request"});
    repeat (2) @(posedge dut.dec_clk);
    check(dut.link_unit.dispatcher.next_request == expected && requests_accepted == accepted,
          $sformatf("%s: request %0d of session %0d taken in session %0d", scenario, expected, session - 4'd1, session));
    old_session_requests++;
endtask

// First dec cycle after an emmc reset reaches the scheduler: no load is
// offered or taken until the host reports idle again.
bit [3:0] waiting_idle = 0;
logic [3:0] loads_at_reset = 0;
int unsigned chunks_at_reset = 0;
int unsigned loads_before_idle = 0;
int unsigned storage_first_cycles = 0;

always @(posedge dut.dec_clk) begin
    for (int d = 0; d < 4; d++) begin
        if (waiting_idle[d] && dut.load_valid[d] && dut.load_ready[d]) begin
            loads_before_idle++;
            fail($sformatf("device %0d took a load at %0t before its host was idle again", d, $time));
        end
        if (dut.host_idle[d])
            waiting_idle[d] = 0;
    end
end

task automatic storage_first_cycle(string scenario);
    @(posedge dut.emmc_rst);
    loads_at_reset = dut.scheduler.busy;
    chunks_at_reset = soc.chunks_done;
    @(negedge dut.storage_reset);
    waiting_idle = ~dut.host_idle;
    @(posedge dut.dec_clk);
    check(dut.load_valid == 0 && dut.load_ready == 0,
          $sformatf("%s: load valid %04b ready %04b in the first cycle after the emmc reset", scenario, dut.load_valid, dut.load_ready));
    check(emmc_rst_n == 0, $sformatf("%s: RST_N %04b, not held low after the emmc reset", scenario, emmc_rst_n));
    storage_first_cycles++;
endtask

// First rx cycle of the receiver after its reset: nothing may be written
// until the receiver is aligned again. The reset drops the link at once, so
// the SoC sends the training pattern by then (kind -1).
int unsigned rx_first_cycles = 0;
int rx_first_kind = 0;
bit receiver_waiting = 0;

always @(posedge rx_clock_p)
    if (receiver_waiting) begin
        if (dut.link_unit.rx_aligned)
            receiver_waiting = 0;
        else if (dut.link_unit.request_write_valid || dut.link_unit.notice_write_valid || dut.link_unit.credit_write_valid)
            fail($sformatf("receiver wrote a FIFO at %0t before it was aligned after its reset", $time));
    end

task automatic rx_first_cycle(string scenario);
    @(negedge dut.link_unit.rx_rst);
    rx_first_kind = soc.slot_kind;
    receiver_waiting = 1;
    rx_first_cycles++;
endtask

// First-cycle accesses of the scenarios that reset a domain
task automatic reset_watch(string scenario);
    dec_first_cycles = 0;
    old_session_requests = 0;
    storage_first_cycles = 0;
    loads_before_idle = 0;
    rx_first_cycles = 0;
    rx_first_kind = 0;
    case (scenario)
        "dec_reset", "flush_mid_frame", "dec_reset_read":
            fork
                dec_first_cycle(scenario);
                old_session_request(scenario);
            join
        "emmc_reset_mid_traffic", "emmc_reset_read":
            storage_first_cycle(scenario);
        "rx_reset_mid_traffic", "rx_reset_read":
            rx_first_cycle(scenario);
        default: ;
    endcase
endtask

// Device fault knobs, by index
task automatic device_fault(int d, int crc_block, int unsigned crc_times, int command_index, int unsigned command_times,
                            int unsigned data_times, int fail_block);
    case (d)
        0: begin device[0].model.crc_error_block = crc_block; device[0].model.crc_error_times = crc_times;
                 device[0].model.timeout_index = command_index; device[0].model.command_timeouts = command_times;
                 device[0].model.data_timeouts = data_times; device[0].model.fail_block = fail_block; end
        1: begin device[1].model.crc_error_block = crc_block; device[1].model.crc_error_times = crc_times;
                 device[1].model.timeout_index = command_index; device[1].model.command_timeouts = command_times;
                 device[1].model.data_timeouts = data_times; device[1].model.fail_block = fail_block; end
        2: begin device[2].model.crc_error_block = crc_block; device[2].model.crc_error_times = crc_times;
                 device[2].model.timeout_index = command_index; device[2].model.command_timeouts = command_times;
                 device[2].model.data_timeouts = data_times; device[2].model.fail_block = fail_block; end
        3: begin device[3].model.crc_error_block = crc_block; device[3].model.crc_error_times = crc_times;
                 device[3].model.timeout_index = command_index; device[3].model.command_timeouts = command_times;
                 device[3].model.data_timeouts = data_times; device[3].model.fail_block = fail_block; end
        default: fail($sformatf("no device %0d", d));
    endcase
endtask

function automatic int unsigned faults_left(int d);
    case (d)
        0: return device[0].model.crc_error_times + device[0].model.command_timeouts + device[0].model.data_timeouts;
        1: return device[1].model.crc_error_times + device[1].model.command_timeouts + device[1].model.data_timeouts;
        2: return device[2].model.crc_error_times + device[2].model.command_timeouts + device[2].model.data_timeouts;
        3: return device[3].model.crc_error_times + device[3].model.command_timeouts + device[3].model.data_timeouts;
        default: return 0;
    endcase
endfunction

// Storage state
// A device given by +failed_device= ignores its first CMD2 and so fails
// bring-up. A device that dies in mid-traffic is noted when it does.
int failed_device = -1;
int dead_device = -1;

function automatic logic [3:0] healthy_devices();
    logic [3:0] devices;
    devices = 4'hF;
    if (failed_device >= 0)
        devices[failed_device] = 1'b0;
    if (dead_device >= 0)
        devices[dead_device] = 1'b0;
    return devices;
endfunction

task automatic reset_setup();
    if ($value$plusargs("failed_device=%d", failed_device))
        device_fault(failed_device, -1, 0, 2, 1, 0, -1);
endtask

// Chunks of a failed device end with STORAGE, from the given plan position on
function automatic int unsigned expect_storage(int d, int unsigned from_place);
    int unsigned marked = 0;
    for (int unsigned place = from_place; place < soc.plan_count; place++)
        if (soc.plan_entry[place] >= 0 && soc.index_device[soc.plan_entry[place]] == d) begin
            soc.index_status[soc.plan_entry[place]] = STATUS_STORAGE_CODE;
            marked++;
        end
    return marked;
endfunction

// last block that the chunk at a plan position touches
function automatic int unsigned last_block_of(int place);
    int unsigned entry;
    entry = soc.plan_entry[place];
    return (soc.index_block[entry] * 32 + soc.index_word[entry] + (soc.index_length[entry] + 15) / 16 - 1) / 32;
endfunction

// plan position of the n-th chunk of a device in this scenario, or -1
function automatic int device_place(int d, int unsigned n);
    int unsigned seen = 0;
    for (int unsigned place = phase_plan_before; place < soc.plan_count; place++)
        if (soc.plan_entry[place] >= 0 && soc.index_device[soc.plan_entry[place]] == d) begin
            if (seen == n)
                return int'(place);
            seen++;
        end
    return -1;
endfunction

logic [31:0] storage_chunks_before;
int unsigned storage_chunks_expected;
logic [31:0] errors_before [4];
logic [31:0] calibrations_before;

task automatic read_good(logic [15:0] address, output logic [31:0] data, input string what);
    controller.read(address, read_status, read_data);
    check(read_status == 8'h00, $sformatf("%s: status %02h", what, read_status));
    data = read_data;
endtask

// Requests wait while the counts are read, because a load on a failed
// device ends at once.
task automatic storage_begin();
    soc.hold_requests = 1;
    storage_chunks_expected = 0;
    if (failed_device >= 0)
        storage_chunks_expected = expect_storage(failed_device, phase_plan_before);
    read_good(16'h0109, storage_chunks_before, "STORAGE chunk count");
    read_good(REGISTER_EMMC_CALIBRATIONS, calibrations_before, "calibrations");
    for (int d = 0; d < 4; d++)
        read_good(REGISTER_EMMC_ERRORS + 16'(d), errors_before[d], $sformatf("device %0d errors", d));
endtask

// state word of every device: READY, or FAILED with its error
task automatic check_storage_states(string scenario, logic [3:0] last_error_failed, logic [3:0] last_error_dead);
    logic [31:0] word;
    string states = "";
    for (int d = 0; d < 4; d++) begin
        read_good(REGISTER_EMMC_STATE + 16'(d), word, $sformatf("%s: device %0d state", scenario, d));
        states = $sformatf("%s %02h", states, word[7:0]);
        if (d == failed_device)
            check(word[3:0] == 4'hF && word[7:4] == last_error_failed,
                  $sformatf("%s: device %0d state %0h error %0h, expected FAILED with %0h", scenario, d, word[3:0], word[7:4], last_error_failed));
        else if (d == dead_device)
            check(word[3:0] == 4'hF && word[7:4] == last_error_dead,
                  $sformatf("%s: device %0d state %0h error %0h, expected FAILED with %0h", scenario, d, word[3:0], word[7:4], last_error_dead));
        else
            check(word[3:0] == 4'h6 || word[3:0] == 4'h7,
                  $sformatf("%s: device %0d state %0h, expected READY or LOAD", scenario, d, word[3:0]));
    end
    read_good(REGISTER_EMMC_PHASE, word, {scenario, ": phase"});
    $display("top: %s: device states (error, state)%s, phase word %08h", scenario, states, word);
    check(word[31] && word[27:24] == healthy_devices(),
          $sformatf("%s: phase word %08h, expected valid with devices %04b", scenario, word, healthy_devices()));
endtask

// Slot-word loads
// Loads taken by the hosts, counted for the requests of a bad length, which
// must issue none.
int unsigned loads_taken = 0;
int unsigned loads_taken_before = 0;

always @(posedge dut.dec_clk)
    for (int d = 0; d < 4; d++)
        if (dut.load_valid[d] && dut.load_ready[d])
            loads_taken++;

// A shared block that fails. Two chunks of the set with the same compressed
// length are copied to device 0 behind block 1000, the first from word 31 and
// the second at the slot word after it, so that they share a block. The
// device fails that block on the first load's every retry (4 reads, at the
// retry limit of 3), or on every read.
localparam int SHARED_FIRST_BLOCK = 1000;
localparam int SHARED_RETRY_LIMIT = 3;
int          shared_entry = -1;
int unsigned shared_block = 0;
int unsigned shared_word = 0;
int unsigned shared_reads_before = 0;
int unsigned shared_injected_before = 0;
realtime     shared_load_time = 0;
realtime     shared_fault_time = 0;

function automatic logic [7:0] image_byte(int d, int unsigned address);
    case (d)
        0: return device[0].model.image[address];
        1: return device[1].model.image[address];
        2: return device[2].model.image[address];
        default: return device[3].model.image[address];
    endcase
endfunction

// copy of set entry n at slot word position on device 0, a new entry of the SoC's index
function automatic int copy_chunk(int n, int unsigned position, logic [7:0] status);
    int unsigned source, target, padded;
    int entry;
    if (soc.chunk_count >= soc.MAX_CHUNKS)
        return -1;
    source = soc.index_block[n] * 512 + soc.index_word[n] * 16;
    target = position * 16;
    padded = (soc.index_length[n] + 15) / 16 * 16;
    for (int unsigned i = 0; i < padded; i++)
        device[0].model.image[target + i] = i < soc.index_length[n] ? image_byte(soc.index_device[n], source + i) : 8'h00;
    entry = soc.chunk_count;
    soc.index_device[entry] = 0;
    soc.index_block[entry] = position / 32;
    soc.index_word[entry] = position % 32;
    soc.index_length[entry] = soc.index_length[n];
    soc.index_decoded[entry] = soc.index_decoded[n];
    soc.index_status[entry] = status;
    soc.index_offset[entry] = soc.index_offset[n];
    soc.chunk_count++;
    return entry;
endfunction

function automatic bit plan_storage(string scenario);
    case (scenario)
        "board_reset_purge": begin
            plan_purge_cases();
            return 1;
        end
        "bad_request_limits": begin
            loads_taken_before = loads_taken;
            soc.plan_add(-1, 0);
            soc.plan_add(-1, 37);
            soc.plan_add(-1, 16385);
            soc.plan_add(0);
            return 1;
        end
        "shared_block_fails", "shared_block_fails_always": begin
            int first, second, entry;
            int unsigned words, start, position;
            first = -1;
            second = -1;
            for (int i = 0; i < int'(soc.chunk_count) && second < 0; i++)
                for (int j = 0; j < int'(soc.chunk_count) && second < 0; j++)
                    if (i != j && soc.index_status[i] == 0 && soc.index_status[j] == 0
                            && soc.index_length[i] == soc.index_length[j] && soc.index_decoded[i] > 0) begin
                        first = i;
                        second = j;
                    end
            if (second < 0) begin
                fail({scenario, ": the set has no two good chunks of the same compressed length"});
                return 1;
            end
            words = (soc.index_length[first] + 15) / 16;
            start = (31 + words) % 32 == 0 ? 30 : 31;
            position = SHARED_FIRST_BLOCK * 32 + start;
            entry = copy_chunk(first, position, STATUS_STORAGE_CODE);
            shared_entry = copy_chunk(second, position + words, scenario == "shared_block_fails" ? 8'h00 : STATUS_STORAGE_CODE);
            if (entry < 0 || shared_entry < 0) begin
                fail({scenario, ": no room in the SoC's index"});
                return 1;
            end
            shared_block = (position + words) / 32;
            shared_word = (position + words) % 32;
            shared_reads_before = device[0].model.multiple_reads;
            shared_injected_before = device[0].model.crc_errors_injected;
            shared_load_time = 0;
            shared_fault_time = 0;
            $display("top: %s: chunks %0d and %0d of %0d bytes copied to device 0 at block %0d word %0d and block %0d word %0d",
                     scenario, first, second, soc.index_length[first], position / 32, position % 32, shared_block, shared_word);
            soc.plan_add(entry);
            soc.plan_add(shared_entry);
            return 1;
        end
        default: return 0;
    endcase
endfunction

always @(posedge dut.dec_clk)
    if (shared_entry >= 0 && shared_load_time == 0 && dut.load_valid[0] && dut.load_ready[0]
            && dut.load_block[0] == 32'(shared_block) && dut.load_start[0] == 5'(shared_word))
        shared_load_time = $realtime;

always @(posedge dut.emmc_clk)
    if (shared_entry >= 0 && shared_fault_time == 0 && device[0].model.crc_errors_injected > shared_injected_before)
        shared_fault_time = $realtime;

// CMD18 blocks of device 0 since the scenario began, as a list
function automatic string shared_reads();
    string text;
    text = "";
    for (int unsigned i = shared_reads_before; i < device[0].model.multiple_reads; i++)
        text = {text, i == shared_reads_before ? "" : ",",
                $sformatf("%0d", device[0].model.multiple_read_block[i % device[0].model.LOG_DEPTH])};
    return text;
endfunction

// Sys resets with the dispatcher idle
// A reset counts as a hit when it begins with the link control's drop
// toggle high, so that the reset value of the toggle is itself a change for
// dec. After each reset the SoC must see TRAIN frames behind the training
// blocks and then the link up again, with no drop of its own.
localparam int unsigned IDLE_RESET_TRAIN_US = 200;
localparam int unsigned IDLE_RESET_LINK_US = 2000;
int unsigned idle_resets = 0, idle_reset_hits = 0;
string       idle_reset_toggles = "";

function automatic bit dispatcher_idle();
    return dut.link_unit.dispatcher.write_state == 3'd0 && dut.link_unit.dispatcher.epoch_state == 2'd0
        && !dut.link_unit.dispatcher.stage1_valid && !dut.link_unit.dispatcher.stage2_valid
        && dut.link_unit.dispatcher.late_valid == 0;
endfunction

task automatic sys_reset_idle(string scenario, int unsigned number);
    int unsigned trains, blocks, agreements, waited;
    bit idle, toggle;
    realtime began;
    string what;
    what = $sformatf("%s: sys reset %0d", scenario, number);
    while (!dispatcher_idle())
        @(negedge dut.dec_clk);
    trains = soc.train_frames;
    agreements = soc.agreements;
    fork
        soft_reset(DOMAIN_SYS);
        begin
            @(posedge dut.sys_rst);
            began = $realtime;
            idle = dispatcher_idle();
            toggle = dut.link_unit.control.drop_toggle;
        end
    join
    blocks = soc.training_blocks;
    idle_resets++;
    idle_reset_toggles = {idle_reset_toggles, $sformatf("%0d", toggle)};
    $display("top: %s began at %0.3f us with the dispatcher %s and the drop toggle at %0d", what, began / 1.0e6,
             idle ? "idle" : "busy", toggle);
    check(idle, {what, ": the dispatcher was writing a frame when the reset began, so the case was not met"});
    if (idle && toggle)
        idle_reset_hits++;

    waited = 0;
    while (soc.train_frames == trains && waited < IDLE_RESET_TRAIN_US) begin
        #1000000;
        waited++;
    end
    if (soc.train_frames == trains)
        loop_stuck(what, $sformatf("%0d training blocks and no TRAIN frame in %0d us after the reset (drop toggle %0d when it began, RX_STATUS %08h, link state %0d); during training a TRAIN frame follows every training block (link specification, Training patterns), and after a sys reset the link retrains with no request or chunk lost (Domain resets)",
                                   soc.training_blocks - blocks, IDLE_RESET_TRAIN_US, toggle, dut.link_unit.rx_status,
                                   dut.link_unit.control.state));
    waited = 0;
    while (!(soc.agreements > agreements && soc.state == SOC_UP) && waited < IDLE_RESET_LINK_US) begin
        #1000000;
        waited++;
    end
    if (!(soc.agreements > agreements && soc.state == SOC_UP))
        loop_stuck(what, $sformatf("link not up %0d us after the reset, SoC state %0d, %0d TRAIN frames, RX_STATUS %08h; after a sys reset the link retrains (link specification, Domain resets)",
                                   IDLE_RESET_LINK_US, soc.state, soc.train_frames - trains, dut.link_unit.rx_status));
    $display("top: %s: link up again at %0.3f us", what, $realtime / 1.0e6);
endtask

// Board resets inside the purge of an epoch change
// Each case queues STATUS frames in the image behind a slow credit return,
// damages one so that the SoC's NAK changes the epoch, and holds
// board_reset_n low just after the first header of the new epoch has left
// the pins, while the transmitter is still discarding the queued frames. The
// NAK toggles the epoch request, so the request stands at the case's value
// only if it stood at the other one before. The dispatcher's request and the
// transmitter's purge are read only to steer and confirm the case.
localparam int unsigned PURGE_REQUESTS = 60;
localparam int unsigned PURGE_TRAIN_US = 200;
localparam int unsigned PURGE_LINK_US = 2000;
localparam int unsigned PURGE_ANSWER_US = 1000;
localparam realtime     PURGE_CREDIT_RETURN_PS = 30_000_000;
localparam realtime     PURGE_DAMAGE_AFTER_PS = 20_000_000;
localparam logic [15:0] REGISTER_REQUESTS_ACCEPTED = 16'h0106, REGISTER_BAD_REQUESTS = 16'h0107;
// +purge_requests= gives the request of each case, +purge_offset_ns= fixes the offset
string       purge_requests = "0101";
int          purge_offset_ns = -1;
int unsigned purge_cases = 0, purge_cases_met = 0, purge_drops = 0;

function automatic void plan_purge_cases();
    int unsigned lengths [6] = '{0, 37, 16385, 65535, 1, 20000};
    void'($value$plusargs("purge_requests=%s", purge_requests));
    void'($value$plusargs("purge_offset_ns=%d", purge_offset_ns));
    for (int unsigned i = 0; i < PURGE_REQUESTS * purge_requests.len(); i++)
        soc.plan_add(-1, lengths[i % 6]);
    // requests wait for the first case
    soc.request_stop = phase_plan_before;
endfunction

// bounded wait for the link to come up again, in whole microseconds
task automatic purge_link_up(string what, int unsigned agreements, int unsigned limit_us, output int unsigned waited);
    waited = 0;
    while (!(soc.agreements > agreements && soc.state == SOC_UP) && waited < limit_us) begin
        #1000000;
        waited++;
    end
    if (!(soc.agreements > agreements && soc.state == SOC_UP))
        loop_stuck(what, $sformatf("link not up %0d us after the reset, SoC state %0d, %0d TRAIN frames, %0d agreements, RX_STATUS %08h; after a board reset the link retrains with FLUSHED (link specification, Domain resets)",
                                   limit_us, soc.state, soc.train_frames, soc.agreements - agreements, dut.link_unit.rx_status));
endtask

// A drop by the SoC makes one more epoch change, which sets the parity.
task automatic purge_parity(string what, bit target);
    int unsigned waited;
    for (int tries = 0; tries < 3 && dut.link_unit.dispatcher.epoch_request == target; tries++) begin
        int unsigned agreements;
        agreements = soc.agreements;
        soc.drop_link(2_000_000);
        purge_link_up({what, ": drop for the parity"}, agreements, PURGE_LINK_US, waited);
        purge_drops++;
        #5000000;
    end
endtask

task automatic board_reset_in_purge(string scenario, int unsigned number, bit target, int unsigned last_place);
    int unsigned naks, sent, trains, blocks, agreements, flushed, waited, resent;
    realtime offset, length, reset_time, first_train, link_up;
    logic [3:0] old_epoch;
    bit purging, request, acknowledge, met;
    logic [31:0] accepted, answered;
    string what, purge_text;
    what = $sformatf("%s: reset %0d", scenario, number);
    purge_parity(what, target);

    // STATUS frames queued behind the credit, then one taken as damaged
    naks = soc.naks_sent;
    sent = soc.requests_sent;
    soc.credit_return_ps = PURGE_CREDIT_RETURN_PS;
    soc.request_stop = last_place;
    waited = 0;
    while (soc.requests_sent == sent && waited < 100) begin
        #1000000;
        waited++;
    end
    if (soc.requests_sent == sent)
        loop_stuck(what, "no request sent in 100 us");
    #(PURGE_DAMAGE_AFTER_PS);
    soc.damage_chunk = soc.expected_chunk;
    soc.damage_frame = -1;
    waited = 0;
    while (soc.naks_sent == naks && waited < 500) begin
        #100000;
        waited++;
    end
    if (soc.naks_sent == naks)
        loop_stuck(what, $sformatf("no NAK 50 us after chunk %0d was taken as damaged", soc.damage_chunk));
    old_epoch = soc.nak_epoch;
    soc.epoch_watch = old_epoch;
    waited = 0;
    while (soc.epoch_watch >= 0 && waited < 20000) begin
        #1000;
        waited++;
    end
    if (soc.epoch_watch >= 0)
        loop_stuck(what, $sformatf("no frame after epoch %0d within 20 us of the NAK", old_epoch));

    // the reset, timed from the header that the SoC saw
    offset = 1000.0 * random_below(61);
    if (purge_offset_ns >= 0)
        offset = 1000.0 * purge_offset_ns;
    length = 1000.0 * (200 + random_below(1801));
    if (soc.other_epoch_time + offset > $realtime)
        #(soc.other_epoch_time + offset - $realtime);
    offset = $realtime - soc.other_epoch_time;
    purging = dut.link_unit.transmitter.purging;
    request = dut.link_unit.dispatcher.epoch_request;
    acknowledge = dut.link_unit.transmitter.epoch_acknowledge;
    met = purging && request == target && acknowledge != request;
    purge_text = "purging";
    if (!purging)
        purge_text = "not purging";
    trains = soc.train_frames;
    blocks = soc.training_blocks;
    agreements = soc.agreements;
    flushed = soc.flushed_agreements;
    board_reset_n = 0;
    reset_time = $realtime;
    soc.credit_return_ps = 0;
    #(length);
    board_reset_n = 1;
    purge_cases++;
    if (met)
        purge_cases_met++;
    $display("top: %s at %0.3f us, %0.0f ns after the first header of epoch %0d, %0.3f us long, epoch request %0d, acknowledge %0d, transmitter %s, %0d chunks of the case answered before it",
             what, reset_time / 1.0e6, offset / 1.0e3, soc.other_epoch, length / 1.0e6, request, acknowledge,
             purge_text, soc.chunks_done - (last_place - PURGE_REQUESTS));
    check(met, $sformatf("%s: epoch request %0d, acknowledge %0d and transmitter %s at the reset, not a reset in the purge with the request at %0d, so the case was not met",
                         what, request, acknowledge, purge_text, target));

    // TRAIN frames behind the training blocks
    waited = 0;
    while (soc.train_frames == trains && waited < 10 * PURGE_TRAIN_US) begin
        #100000;
        waited++;
    end
    if (soc.train_frames == trains)
        loop_stuck(what, $sformatf("%0d training blocks and no TRAIN frame in %0d us after the board reset in the purge of the change to epoch %0d (request %0d, RX_STATUS %08h, link state %0d); during training a TRAIN frame follows every training block (link specification, Training patterns), and after the reset the link retrains with FLUSHED (Domain resets, Drop procedure)",
                                   soc.training_blocks - blocks, PURGE_TRAIN_US, soc.other_epoch, request,
                                   dut.link_unit.rx_status, dut.link_unit.control.state));
    first_train = $realtime - reset_time - length;
    blocks = soc.training_blocks - blocks;

    // the exchange with FLUSHED and the link up
    purge_link_up(what, agreements, PURGE_LINK_US, waited);
    link_up = $realtime - reset_time - length;
    check(soc.agreements == agreements + 1 && soc.flushed_agreements == flushed + 1,
          $sformatf("%s: %0d exchanges after the reset, %0d of them with FLUSHED, one with FLUSHED expected", what,
                    soc.agreements - agreements, soc.flushed_agreements - flushed));
    check(soc.agreed_resume == soc.ack_at_agreement && soc.agreed_next == soc.ack_at_agreement,
          $sformatf("%s: agreed chunk %0d and request %0d after the reset, SoC expected %0d", what, soc.agreed_resume,
                    soc.agreed_next, soc.ack_at_agreement));

    // every request of the case answered once, counted in the image too
    waited = 0;
    while (soc.chunks_done < last_place && waited < PURGE_ANSWER_US) begin
        #1000000;
        waited++;
    end
    if (soc.chunks_done < last_place)
        loop_stuck(what, $sformatf("%0d of %0d requests of the case answered %0d us after the link came up",
                                   soc.chunks_done - (last_place - PURGE_REQUESTS), PURGE_REQUESTS, PURGE_ANSWER_US));
    #2000000;
    resent = last_place - soc.position(soc.agreed_resume);
    read_good(REGISTER_REQUESTS_ACCEPTED, accepted, {what, ": requests accepted"});
    read_good(REGISTER_BAD_REQUESTS, answered, {what, ": requests answered BAD_REQUEST"});
    check(accepted == resent && answered == resent && soc.requests_since_agreement == resent,
          $sformatf("%s: %0d requests sent again after the exchange for %0d outstanding, %0d accepted and %0d answered BAD_REQUEST since the reset",
                    what, soc.requests_since_agreement, resent, accepted, answered));
    $display("top: %s: first TRAIN frame %0.1f us after the reset, behind %0d training blocks, link up %0.0f us after it with FLUSHED at chunk %0d, %0d requests sent again, %0d accepted, %0d answered, every chunk of the case once",
             what, first_train / 1.0e6, blocks, link_up / 1.0e6, soc.agreed_resume, soc.requests_since_agreement,
             accepted, answered);
endtask

// Scenarios of this file, run from disturb()
task automatic reset_disturb(string scenario);
    logic [31:0] word;
    case (scenario)
        "storage_states": begin
            storage_begin();
            soc.hold_requests = 0;
        end

        "dec_reset_read": begin
            wait_chunks(2);
            wait (soc.chunk_fill > 0);
            read_at_release(DOMAIN_DEC, 16'h0106, scenario);
            wait_agreement(1);
            #5000000;
            read_good(16'h0106, word, {scenario, ": requests accepted after the reset"});
            check(word <= requests_accepted - accepted_after_reset,
                  $sformatf("%s: %0d requests accepted after the reset, bench counted %0d", scenario, word,
                            requests_accepted - accepted_after_reset));
        end

        "sys_reset_read": begin
            wait_chunks(2);
            wait (soc.chunk_fill > 0);
            read_at_release(DOMAIN_SYS, 16'h0120, scenario);
            wait_agreement(1);
            read_good(16'h0120, word, {scenario, ": frames sent after the reset"});
            // a sys reset clears the frame FIFO under the dispatcher's writes
            phase_refused_before = refused_writes;
        end

        "board_reset_purge": begin
            int unsigned first;
            purge_cases = 0;
            purge_cases_met = 0;
            purge_drops = 0;
            first = phase_plan_before;
            for (int i = 0; i < purge_requests.len(); i++) begin
                if (purge_requests[i] != "0" && purge_requests[i] != "1") begin
                    fail({scenario, ": +purge_requests= takes a string of 0 and 1, not ", purge_requests});
                    break;
                end
                board_reset_in_purge(scenario, i + 1, purge_requests[i] == "1", first + PURGE_REQUESTS * (i + 1));
            end
            soc.request_stop = -1;
            // the board reset clears the frame FIFO under the dispatcher's writes
            phase_refused_before = refused_writes;
        end

        "sys_reset_idle": begin
            // Two resets in a row while the SoC holds its requests, then one
            // after a drop by the SoC while the image holds chunks behind
            // withheld frame credits. Every chunk must still arrive once.
            int unsigned place;
            idle_resets = 0;
            idle_reset_hits = 0;
            idle_reset_toggles = "";
            place = phase_plan_before + 3;
            soc.request_stop = place;
            wait_chunks(3);
            sys_reset_idle(scenario, 1);
            sys_reset_idle(scenario, 2);
            soc.drop_link(2_000_000);
            wait_agreement(3);
            soc.limit_hold_until = soc.slots_sent + 1_000_000;
            soc.request_stop = -1;
            while (!(dut.link_unit.frame_write_level > 200 && dispatcher_idle()))
                @(negedge dut.dec_clk);
            sys_reset_idle(scenario, 3);
            check(idle_reset_hits > 0, $sformatf("%s: drop toggle %s at the three resets, none began with it high, so the case was not met",
                                                 scenario, idle_reset_toggles));
            $display("top: %s: drop toggle at the resets %s, %0d resets with it high", scenario, idle_reset_toggles, idle_reset_hits);
            // the limit entries of the request credits may meet the FIFO clear
            phase_refused_before = refused_writes;
        end

        "rx_reset_read": begin
            wait_chunks(2);
            read_at_release(DOMAIN_RX, 16'h0140, scenario);
            wait_agreement(1);
        end

        "emmc_reset_read": begin
            // loads in flight and a block on the pins, so that the reset
            // drops loads that must be issued again
            wait (dut.scheduler.busy != 0);
            wait (device[0].model.in_block || device[1].model.in_block || device[2].model.in_block
                  || device[3].model.in_block);
            read_at_release(DOMAIN_EMMC, REGISTER_EMMC_STATE, scenario);
            #5000000;
            read_good(REGISTER_EMMC_STATE, word, {scenario, ": device 0 state after the reset"});
            check(word[3:0] <= 4'h1, $sformatf("%s: device 0 state %0h 5 us after the reset", scenario, word[3:0]));
        end

        "ctrl_reset_mid_traffic": begin
            logic [31:0] records, records_before;
            wait_chunks(2);
            read_good(REGISTER_ERROR_STATUS, records_before, {scenario, ": error log before the reset"});
            controller.write(REGISTER_SCRATCH, 32'h1234_5678);

            // a write in progress when the reset ends is ignored
            fork
                controller.write(REGISTER_SCRATCH, 32'hBAD0_0001);
                begin
                    hold_reset(DOMAIN_CTRL, 1);
                    #1000000;
                    release_after_edge(DOMAIN_CTRL);
                end
            join
            expect_read(REGISTER_SCRATCH, 32'hFFFF_FFFF, 32'h0, {scenario, ": SCRATCH after a write across the reset"});
            read_good(REGISTER_ERROR_STATUS, records, {scenario, ": error log after one reset"});

            // CS_N falls in the first ctrl cycle after the reset: the
            // transaction is carried out whole or ignored whole
            hold_reset(DOMAIN_CTRL, 1);
            #1000000;
            release_after_edge(DOMAIN_CTRL);
            @(negedge dut.ctrl_rst);
            #5000;
            controller.write(REGISTER_SCRATCH, 32'h600D_0002);
            controller.read(REGISTER_SCRATCH, read_status, read_data);
            check(read_status == 8'h00 && (read_data == 32'h0 || read_data == 32'h600D_0002),
                  $sformatf("%s: SCRATCH %08h status %02h after a write in the first cycle", scenario, read_data, read_status));
            if (read_data == 0)
                $display("top: %s: write in the first ctrl cycle ignored", scenario);
            else
                $display("top: %s: write in the first ctrl cycle carried out", scenario);

            hold_reset(DOMAIN_CTRL, 1);
            #1000000;
            release_after_edge(DOMAIN_CTRL);
            @(negedge dut.ctrl_rst);
            #5000;
            controller.read(REGISTER_ID, read_status, read_data);
            check((read_status == 8'h00 && read_data == 32'h4144_4543) || (read_status == 8'hFF && read_data == 32'hFFFF_FFFF),
                  $sformatf("%s: ID read in the first cycle gave status %02h data %08h", scenario, read_status, read_data));
            if (read_status == 8'h00)
                $display("top: %s: read in the first ctrl cycle answered", scenario);
            else
                $display("top: %s: read in the first ctrl cycle ignored", scenario);

            // registers at their reset values, settings sent again
            expect_read(REGISTER_BUDGET, 32'hFFFF_FFFF, 32'd262144, {scenario, ": BUDGET after the reset"});
            check(records_before[8:0] == 0 || records[8:0] < records_before[8:0],
                  $sformatf("%s: %0d error records before the reset, %0d after it", scenario, records_before[8:0], records[8:0]));
            expect_read(REGISTER_SETTINGS_STATUS, 32'h7, 32'h7, {scenario, ": settings applied after the reset"});
        end

        "board_reset_mid_traffic": begin
            wait_chunks(2);
            wait (soc.chunk_fill > 0);
            board_reset_n = 0;
            #1000000;
            board_reset_n = 1;
            @(negedge dut.ctrl_rst);
            #5000;
            controller.read(REGISTER_ID, read_status, read_data);
            check((read_status == 8'h00 && read_data == 32'h4144_4543) || (read_status == 8'hFF && read_data == 32'hFFFF_FFFF),
                  $sformatf("%s: ID read in the first cycle gave status %02h data %08h", scenario, read_status, read_data));
            if (read_status == 8'h00)
                $display("top: %s: read in the first ctrl cycle answered", scenario);
            else
                $display("top: %s: read in the first ctrl cycle ignored", scenario);
            expect_read(REGISTER_SCRATCH, 32'hFFFF_FFFF, 32'h0, {scenario, ": SCRATCH after the board reset"});
            wait_agreement(1);
            phase_refused_before = refused_writes;
        end

        "storage_retries": begin
            int place;
            storage_begin();
            // device 0 fails the first block of its second chunk twice, which
            // parks it for a calibration; device 2 misses one CMD18
            place = device_place(0, 1);
            if (place < 0)
                fail("storage_retries needs two chunks on device 0");
            else
                device_fault(0, soc.index_block[soc.plan_entry[place]], 2, -1, 0, 0, -1);
            device_fault(2, -1, 0, 18, 1, 0, -1);
            soc.hold_requests = 0;
        end

        "device_fails_mid_traffic": begin
            int place;
            storage_begin();
            place = device_place(1, 1);
            if (place < 0) begin
                fail("device_fails_mid_traffic needs two chunks on device 1");
            end else begin
                storage_chunks_expected += expect_storage(1, place);
                // the chunk before it fails too when it ends in the same block
                if (last_block_of(device_place(1, 0)) >= soc.index_block[soc.plan_entry[place]]) begin
                    soc.index_status[soc.plan_entry[device_place(1, 0)]] = STATUS_STORAGE_CODE;
                    storage_chunks_expected++;
                end
                dead_device = 1;
                device_fault(1, -1, 0, -1, 0, 0, int'(soc.index_block[soc.plan_entry[place]]));
            end
            soc.hold_requests = 0;
        end

        "storage_data_timeout": begin
            storage_begin();
            device_fault(2, -1, 0, -1, 0, 1, -1);
            soc.hold_requests = 0;
        end

        "shared_block_fails", "shared_block_fails_always": begin
            storage_begin();
            storage_chunks_expected = scenario == "shared_block_fails" ? 1 : 2;
            device_fault(0, shared_block, scenario == "shared_block_fails" ? SHARED_RETRY_LIMIT + 1 : 1000, -1, 0, 0, -1);
            soc.hold_requests = 0;
        end

        default: fail({"unknown scenario ", scenario});
    endcase
endtask

// Checks of the scenarios of this file, and of the first-cycle accesses of
// the earlier reset scenarios
task automatic reset_check(string scenario);
    int unsigned agreements, naks, errors, flushed, seen;
    logic [31:0] word;
    agreements = soc.agreements - phase_agreements_before;
    naks = soc.naks_sent - phase_naks_before;
    errors = protocol_errors - phase_errors_before;
    flushed = soc.flushed_agreements - phase_flushed_before;
    seen = soc.drops_seen - phase_seen_drops_before;
    case (scenario)
        "dec_reset", "flush_mid_frame", "dec_reset_read":
            check(dec_first_cycles > 0 && old_session_requests > 0,
                  $sformatf("%s: first-cycle accesses %0d, old-session requests %0d", scenario, dec_first_cycles, old_session_requests));
        "emmc_reset_mid_traffic", "emmc_reset_read": begin
            check(storage_first_cycles > 0 && loads_before_idle == 0,
                  $sformatf("%s: %0d first cycles seen, %0d loads before the host was idle", scenario, storage_first_cycles, loads_before_idle));
            $display("top: %s: loads in flight on devices %04b at the reset, %0d of %0d chunks done then", scenario,
                     loads_at_reset, chunks_at_reset - phase_chunks_before, soc.plan_count - phase_plan_before);
        end
        "rx_reset_mid_traffic", "rx_reset_read":
            check(rx_first_cycles > 0, $sformatf("%s: receiver reset never ended", scenario));
        default: ;
    endcase
    case (scenario)
        "dec_reset_read", "board_reset_mid_traffic":
            check(agreements == 1 && flushed == 1 && errors == 0,
                  $sformatf("%s: %0d retrains, %0d with FLUSHED, %0d protocol errors", scenario, agreements, flushed, errors));
        "sys_reset_idle":
            check(agreements == 4 && seen == 3 && errors == 0 && idle_resets == 3,
                  $sformatf("%s: %0d retrains for three sys resets and a drop by the SoC, %0d drops seen by the SoC, %0d protocol errors",
                            scenario, agreements, seen, errors));
        "sys_reset_read", "rx_reset_read":
            check(agreements == 1 && seen == 1 && errors == 0,
                  $sformatf("%s: %0d retrains, %0d drops seen by the SoC, %0d protocol errors", scenario, agreements, seen, errors));
        "emmc_reset_read", "ctrl_reset_mid_traffic", "storage_states", "storage_retries", "device_fails_mid_traffic",
        "storage_data_timeout", "bad_request_limits", "shared_block_fails", "shared_block_fails_always":
            check(agreements == 0 && naks == 0 && errors == 0,
                  $sformatf("%s: %0d retrains, %0d NAKs, %0d protocol errors", scenario, agreements, naks, errors));
        default: ;
    endcase
    if (scenario == "board_reset_purge") begin
        check(purge_cases > 0 && purge_cases == purge_requests.len() && purge_cases_met == purge_cases,
              $sformatf("%s: %0d of %0d resets met the purge with the epoch request as planned (%s)", scenario,
                        purge_cases_met, purge_requests.len(), purge_requests));
        check(agreements == purge_cases + purge_drops && errors == 0,
              $sformatf("%s: %0d retrains for %0d board resets and %0d drops by the SoC, %0d protocol errors", scenario,
                        agreements, purge_cases, purge_drops, errors));
        $display("top: %s: %0d board resets in the purge with the epoch request at %s, %0d drops by the SoC to set it",
                 scenario, purge_cases_met, purge_requests, purge_drops);
    end
    if (scenario == "rx_reset_mid_traffic" || scenario == "rx_reset_read")
        $display("top: %s: SoC message kind %0d on the pins as the receiver left reset", scenario, rx_first_kind);
    if (scenario == "emmc_reset_read")
        check(loads_at_reset != 0, $sformatf("%s: no load in flight at the reset", scenario));
    if (scenario == "dec_reset_read")
        check(soc.agreed_resume == soc.ack_at_agreement && soc.agreed_next == soc.ack_at_agreement
              && requests_accepted - accepted_after_reset == soc.requests_since_agreement,
              $sformatf("%s: agreed chunk %0d and request %0d, SoC expected %0d, %0d requests accepted for %0d sent",
                        scenario, soc.agreed_resume, soc.agreed_next, soc.ack_at_agreement,
                        requests_accepted - accepted_after_reset, soc.requests_since_agreement));

    // storage scenarios: STORAGE chunks counted, faults used up, states
    if (scenario == "storage_states" || scenario == "storage_retries" || scenario == "device_fails_mid_traffic"
            || scenario == "storage_data_timeout") begin
        read_good(16'h0109, word, {scenario, ": STORAGE chunk count"});
        $display("top: %s: %0d chunks ended with STORAGE", scenario, word - storage_chunks_before);
        check(word - storage_chunks_before == storage_chunks_expected,
              $sformatf("%s: %0d chunks ended with STORAGE, %0d expected", scenario, word - storage_chunks_before,
                        storage_chunks_expected));
        for (int d = 0; d < 4; d++)
            if (d != failed_device && d != dead_device)
                check(faults_left(d) == 0, $sformatf("%s: device %0d has %0d planted faults left", scenario, d, faults_left(d)));
        check_storage_states(scenario, 4'h1, 4'hD);
    end
    if (scenario == "storage_retries") begin
        read_good(REGISTER_EMMC_ERRORS, word, {scenario, ": device 0 errors"});
        check(word[31:16] - errors_before[0][31:16] >= 2 && word[15:0] - errors_before[0][15:0] >= 2,
              $sformatf("%s: device 0 errors %08h, before %08h", scenario, word, errors_before[0]));
        read_good(REGISTER_EMMC_ERRORS + 16'd2, word, {scenario, ": device 2 errors"});
        check(word[15:0] - errors_before[2][15:0] >= 1,
              $sformatf("%s: device 2 errors %08h, before %08h", scenario, word, errors_before[2]));
        read_good(REGISTER_EMMC_STATE + 16'd2, word, {scenario, ": device 2 state"});
        check(word[7:4] == 4'h1, $sformatf("%s: device 2 last error %0h, expected RESPONSE_TIMEOUT", scenario, word[7:4]));
        read_good(REGISTER_EMMC_CALIBRATIONS, word, {scenario, ": calibrations"});
        check(word[7:0] - calibrations_before[7:0] == 1,
              $sformatf("%s: %0d calibrations, one expected after two CRC failures", scenario, word[7:0] - calibrations_before[7:0]));
    end
    if (scenario == "bad_request_limits")
        check(loads_taken - loads_taken_before == 1,
              $sformatf("%s: %0d loads for one good request among lengths 0, 37 and 16,385", scenario,
                        loads_taken - loads_taken_before));

    // The first load fails after its retries. The second was taken before the
    // block first failed and reads it again with a CMD18 of its own, so the
    // device sees the first block, the shared block three more times and
    // then once or four times for the second load.
    if (scenario == "shared_block_fails" || scenario == "shared_block_fails_always") begin
        string expected;
        int unsigned second_reads;
        second_reads = scenario == "shared_block_fails" ? 1 : SHARED_RETRY_LIMIT + 1;
        expected = $sformatf("%0d", SHARED_FIRST_BLOCK);
        for (int unsigned i = 0; i < SHARED_RETRY_LIMIT + second_reads; i++)
            expected = {expected, $sformatf(",%0d", shared_block)};
        read_good(16'h0109, word, {scenario, ": STORAGE chunk count"});
        check(word - storage_chunks_before == storage_chunks_expected,
              $sformatf("%s: %0d chunks ended with STORAGE, %0d expected", scenario, word - storage_chunks_before,
                        storage_chunks_expected));
        check(shared_reads() == expected,
              $sformatf("%s: device 0 CMD18 at blocks %s, expected %s", scenario, shared_reads(), expected));
        check(shared_load_time > 0 && shared_fault_time > 0 && shared_load_time < shared_fault_time,
              $sformatf("%s: second load taken at %0.3f us, shared block first failed at %0.3f us", scenario,
                        shared_load_time / 1.0e6, shared_fault_time / 1.0e6));
        if (scenario == "shared_block_fails")
            check(faults_left(0) == 0, $sformatf("%s: %0d planted CRC faults left", scenario, faults_left(0)));
        $display("top: %s: device 0 CMD18 at blocks %s, second load taken %0.3f us before the first fault",
                 scenario, shared_reads(), (shared_fault_time - shared_load_time) / 1.0e6);
        device_fault(0, -1, 0, -1, 0, 0, -1);
        shared_entry = -1;
        check_storage_states(scenario, 4'h1, 4'hD);
    end

    if (scenario == "storage_data_timeout") begin
        read_good(REGISTER_EMMC_STATE + 16'd2, word, {scenario, ": device 2 state"});
        check(word[7:4] == 4'h6, $sformatf("%s: device 2 last error %0h, expected DATA_TIMEOUT", scenario, word[7:4]));
    end
endtask
