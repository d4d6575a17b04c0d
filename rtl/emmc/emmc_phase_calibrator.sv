// Capture-phase and input-delay calibration shared by the four hosts
//
// A first sweep steps CLKOS3 of the core PLL through one period (72 steps)
// with every input delay at zero, and each member host reads its probe block
// at every second step. From the pass table we take the middle of each
// device's data window and of its CMD window, pick a shared sample phase, and
// trim every earlier device onto it with its input delays (DELAYF, 11 taps a
// step) and a choice of CMD edge. A second sweep probes every step within 18
// steps of that phase and the final phase is the middle of the widest run at
// which every included device passed.
module emmc_phase_calibrator #(
    parameter int DEVICES        = 4,
    parameter int STEPS          = 72,
    parameter int MIN_WINDOW     = 3,
    parameter int SETTLE_CYCLES  = 256,
    parameter int TAPS_PER_STEP  = 11,
    parameter int MAX_TRIM_STEPS = 11
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               phase_rst,
    input  logic               calibrate,

    input  logic [DEVICES-1:0] host_request,
    input  logic [DEVICES-1:0] host_member,
    input  logic [DEVICES-1:0] host_quiet,
    input  logic [DEVICES-1:0] probe_done,
    input  logic [DEVICES-1:0] probe_pass,
    input  logic [DEVICES-1:0] probe_response,
    output logic [DEVICES-1:0] probe_start,
    output logic [DEVICES-1:0] device_pass,
    output logic               cal_valid,
    output logic               cal_hold,
    output logic               cal_done,

    // EHXPLLL dynamic phase ports, PHASESEL fixed on CLKOS3
    output logic               capture_phase_direction,
    output logic               capture_phase_step,

    // DELAYF controls per device and CMD sample edge
    output logic               trim_load_n,
    output logic [DEVICES-1:0] trim_move,
    output logic [DEVICES-1:0] cmd_rising,

    output logic [6:0]         phase_position,
    output logic [6:0]         calibrated_phase,
    output logic [6:0]         window_width,
    output logic [7:0]         calibrations
);

    import emmc_pkg::*;

    localparam int HALF      = STEPS / 2;
    localparam int SPAN      = STEPS / 2;
    localparam int COLUMNS   = 2 * DEVICES;

    // The wraps below take STEPS off or add it to bits 6:3 alone, a 4-bit add
    // that fits in LUTs, so each wrap costs one carry chain instead of three.
    if (STEPS % 8 != 0 || STEPS >= 128) begin : gen_steps_check
        $error("STEPS must be a multiple of 8 below 128");
    end

    // an index below 2 STEPS, modulo STEPS
    function automatic logic [6:0] wrap(input logic [7:0] value);
        return at_least(32'(value), STEPS) ? {value[6:3] - 4'(STEPS / 8), value[2:0]} : value[6:0];
    endfunction

    // a + b modulo STEPS, both below STEPS
    function automatic logic [6:0] wrap_add(input logic [6:0] a, input logic [6:0] b);
        return wrap(8'(a) + 8'(b));
    endfunction

    // a - b modulo STEPS, both below STEPS
    function automatic logic [6:0] wrap_sub(input logic [6:0] a, input logic [6:0] b);
        logic [7:0] difference;
        difference = 8'(a) - 8'(b);
        return difference[7] ? {difference[6:3] + 4'(STEPS / 8), difference[2:0]} : difference[6:0];
    endfunction

    // delay only, so a step lengthens one capture clock period
    assign capture_phase_direction = 1'b0;

    // stepper, kept out of the emmc reset so that the position always
    // matches the PLL and a step pulse is never cut short
    typedef enum logic [1:0] {
        STEP_IDLE,
        STEP_HIGH,
        STEP_LOW
    } step_state_t;

    step_state_t step_state;
    logic [3:0]  step_count;
    logic        step_request;
    logic        step_busy;
    logic        stepper_rst;

    reset_sync stepper_reset (.clk(clk), .async_reset(phase_rst), .sync_reset(stepper_rst));

    assign step_busy = step_state != STEP_IDLE || step_request;

    always_ff @(posedge clk or posedge stepper_rst) begin
        if (stepper_rst) begin
            step_state         <= STEP_IDLE;
            step_count         <= '0;
            capture_phase_step <= 1'b0;
            phase_position     <= '0;
        end else begin
            step_count <= step_count + 1'b1;
            case (step_state)
                STEP_IDLE:
                    if (step_request) begin
                        capture_phase_step <= 1'b1;
                        step_count         <= '0;
                        step_state         <= STEP_HIGH;
                    end
                STEP_HIGH:
                    if (step_count == 4'd3) begin
                        capture_phase_step <= 1'b0;
                        step_count         <= '0;
                        step_state         <= STEP_LOW;
                    end
                STEP_LOW:
                    if (step_count == 4'd11) begin
                        phase_position <= wrap_add(phase_position, 7'd1);
                        step_state     <= STEP_IDLE;
                    end
                default:
                    step_state <= STEP_IDLE;
            endcase
        end
    end

    // pass table: one word per step, data passes in the low half, CMD passes in the high half
    logic [COLUMNS-1:0] pass_table [STEPS];
    logic               table_write;
    logic [6:0]         table_address;
    logic [COLUMNS-1:0] table_word;

    always_ff @(posedge clk)
        if (table_write)
            pass_table[table_address] <= table_word;

    typedef enum logic [3:0] {
        C_IDLE,
        C_HOLD,
        C_LOAD,
        C_SETTLE,
        C_PROBE,
        C_PROBE_WAIT,
        C_STEP,
        C_SCAN,
        C_SCANNED,
        C_WEAKEST,
        C_PLAN,
        C_CHOOSE,
        C_MOVE,
        C_FINISH
    } cal_state_t;

    cal_state_t         state;
    logic               pending;
    logic               second_sweep;
    logic [DEVICES-1:0] members;
    logic [DEVICES-1:0] included;
    logic [DEVICES-1:0] waiting;
    logic [DEVICES-1:0] round_data, round_cmd;
    logic [6:0]         pass_count [DEVICES];
    logic [8:0]         timer;
    logic [6:0]         step_index;
    logic [6:0]         start_position;
    logic [6:0]         span_start;
    logic               probe_now;

    // scanner
    logic [7:0]         scan_index;
    logic [6:0]         scan_bit;
    logic [COLUMNS-1:0] scan_mask;
    logic               scan_pass;
    logic [2:0]         scan_item;
    logic [6:0]         run_start, run_length;
    logic [6:0]         best_start, best_length;
    logic [6:0]         middle;

    // plan, centres kept relative to the reference device plus HALF
    logic [6:0]         data_center [DEVICES];
    logic [6:0]         cmd_center  [DEVICES];
    logic               reference_found;
    logic [3:0]         trim_steps  [DEVICES];

    typedef enum logic [1:0] {
        PLAN_SPREAD,
        PLAN_TARGET,
        PLAN_TRIM
    } plan_phase_t;

    plan_phase_t        plan_phase;
    logic [1:0]         plan_device;
    logic               plan_edge;
    logic [6:0]         reference, lowest, highest, target_u;
    logic [6:0]         data_u, cmd_u;
    logic [7:0]         target_minus;
    logic [3:0]         trim_now;
    logic [6:0]         cmd_offset;

    // loader
    logic [3:0]         tap_step, tap_count;
    logic               loading_taps;

    assign scan_bit  = wrap(scan_index);
    assign scan_pass = &(pass_table[scan_bit] | ~scan_mask);

    // registered, so that no scan result and centre arithmetic share a cycle
    always_ff @(posedge clk)
        middle <= wrap_add(best_start, best_length >> 1);

    assign probe_now = second_sweep ? !at_least(32'(wrap_sub(step_index, span_start)), SPAN) : !step_index[0];

    // devices with at least one pass in the sweep just finished
    logic [DEVICES-1:0] survivors;

    always_comb
        for (int device = 0; device < DEVICES; device++)
            survivors[device] = (second_sweep ? included[device] : members[device]) && pass_count[device] != 7'd0;

    // first-sweep scans: data of device 0, CMD of device 0, data of device 1 and so on
    logic [COLUMNS-1:0] next_mask;

    always_comb begin
        next_mask = '0;
        next_mask[scan_item[0] ? 32'(scan_item[2:1]) + 1 : 32'(scan_item[2:1]) + DEVICES] = 1'b1;
    end

    // the included device with the fewest passes, the highest-numbered on a
    // tie, found one device a cycle
    logic [DEVICES-1:0] weakest, weakest_next;
    logic [6:0]         fewest;
    logic               fewer;

    assign fewer = included[plan_device] && pass_count[plan_device] <= fewest;

    always_comb begin
        weakest_next = weakest;
        if (fewer) begin
            weakest_next = '0;
            weakest_next[plan_device] = 1'b1;
        end
    end

    assign data_u       = data_center[plan_device];
    assign cmd_u        = cmd_center[plan_device];
    assign target_minus = 8'(target_u) - 8'(data_u);
    assign trim_now     = !included[plan_device] || target_minus[7] ? 4'd0
                        : at_least(32'(target_minus), MAX_TRIM_STEPS + 1) ? 4'(MAX_TRIM_STEPS) : target_minus[3:0];
    assign cmd_offset   = wrap_sub(target_u - 7'(trim_steps[plan_device]), cmd_u);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state            <= C_IDLE;
            pending          <= 1'b0;
            second_sweep     <= 1'b0;
            members          <= '0;
            included         <= '0;
            waiting          <= '0;
            round_data       <= '0;
            round_cmd        <= '0;
            timer            <= '0;
            step_index       <= '0;
            start_position   <= '0;
            span_start       <= '0;
            scan_index       <= '0;
            scan_mask        <= '0;
            scan_item        <= '0;
            run_start        <= '0;
            run_length       <= '0;
            best_start       <= '0;
            best_length      <= '0;
            plan_device      <= '0;
            plan_phase       <= PLAN_SPREAD;
            plan_edge        <= 1'b0;
            lowest           <= '0;
            highest          <= '0;
            target_u         <= '0;
            tap_step         <= '0;
            tap_count        <= '0;
            reference        <= '0;
            reference_found  <= 1'b0;
            weakest          <= '0;
            fewest           <= '0;
            loading_taps     <= 1'b0;
            table_write      <= 1'b0;
            table_address    <= '0;
            table_word       <= '0;
            step_request     <= 1'b0;
            probe_start      <= '0;
            device_pass      <= '0;
            cal_valid        <= 1'b0;
            cal_hold         <= 1'b0;
            cal_done         <= 1'b0;
            trim_load_n      <= 1'b0;
            trim_move        <= '0;
            cmd_rising       <= '0;
            calibrated_phase <= '0;
            window_width     <= '0;
            calibrations     <= '0;
            for (int device = 0; device < DEVICES; device++) begin
                pass_count[device]  <= '0;
                data_center[device] <= '0;
                cmd_center[device]  <= '0;
                trim_steps[device]  <= '0;
            end
        end else begin
            probe_start  <= '0;
            step_request <= 1'b0;
            cal_done     <= 1'b0;
            table_write  <= 1'b0;
            timer        <= timer + 1'b1;

            if (calibrate)
                pending <= 1'b1;

            case (state)
                // A host drops its request one cycle after cal_done, so the
                // requests are not looked at in that cycle, or every sweep
                // would run twice.
                C_IDLE: begin
                    trim_load_n <= 1'b1;
                    if (pending || (host_request != '0 && !cal_done)) begin
                        pending  <= 1'b0;
                        cal_hold <= 1'b1;
                        timer    <= '0;
                        state    <= C_HOLD;
                    end
                end

                // hosts stop taking loads and finish the ones they have
                C_HOLD:
                    if (at_least(32'(timer), 4) && host_quiet == '1) begin
                        members        <= host_member;
                        second_sweep   <= 1'b0;
                        start_position <= phase_position;
                        cmd_rising     <= '0;
                        for (int device = 0; device < DEVICES; device++)
                            trim_steps[device] <= '0;
                        if (host_member == '0) begin
                            included <= '0;
                            state    <= C_CHOOSE;
                        end else begin
                            timer <= '0;
                            state <= C_LOAD;
                        end
                    end

                // every delay back to zero, then one MOVE per tap up to its trim
                C_LOAD:
                    if (!loading_taps) begin
                        if (timer[3]) begin
                            loading_taps <= 1'b1;
                            tap_step     <= '0;
                            tap_count    <= '0;
                            timer        <= '0;
                        end else begin
                            trim_load_n <= timer[2];
                        end
                    end else if (tap_step == 4'(MAX_TRIM_STEPS)) begin
                        loading_taps <= 1'b0;
                        step_index   <= '0;
                        timer        <= '0;
                        for (int device = 0; device < DEVICES; device++)
                            pass_count[device] <= '0;
                        state        <= C_SETTLE;
                    end else begin
                        for (int device = 0; device < DEVICES; device++)
                            trim_move[device] <= !timer[2] && tap_step < trim_steps[device];
                        if (timer[2:0] == 3'd7) begin
                            tap_count <= tap_count == 4'(TAPS_PER_STEP - 1) ? 4'd0 : tap_count + 1'b1;
                            if (tap_count == 4'(TAPS_PER_STEP - 1))
                                tap_step <= tap_step + 1'b1;
                        end
                    end

                // probes at every second step of the first sweep, each result
                // held for the step after it, and within SPAN of the planned
                // phase in the second
                C_SETTLE:
                    if (!probe_now) begin
                        if (second_sweep) begin
                            round_data <= '0;
                            round_cmd  <= '0;
                        end
                        table_write   <= 1'b1;
                        table_address <= step_index;
                        table_word    <= second_sweep ? '0 : {round_cmd, round_data};
                        state         <= C_STEP;
                    end else if (!step_busy && at_least(32'(timer), SETTLE_CYCLES - 1)) begin
                        state <= C_PROBE;
                    end

                C_PROBE: begin
                    probe_start <= members;
                    waiting     <= members;
                    round_data  <= '0;
                    round_cmd   <= '0;
                    state       <= C_PROBE_WAIT;
                end

                C_PROBE_WAIT:
                    if (waiting == '0) begin
                        table_write   <= 1'b1;
                        table_address <= step_index;
                        table_word    <= {round_cmd, round_data};
                        for (int device = 0; device < DEVICES; device++)
                            if (round_data[device] && round_cmd[device])
                                pass_count[device] <= pass_count[device] + 1'b1;
                        state <= C_STEP;
                    end else begin
                        waiting    <= waiting & ~probe_done;
                        round_data <= round_data | (probe_done & probe_pass);
                        round_cmd  <= round_cmd | (probe_done & probe_response);
                    end

                C_STEP:
                    if (!step_busy) begin
                        step_request <= 1'b1;
                        step_index   <= step_index + 1'b1;
                        timer        <= '0;
                        scan_index   <= '0;
                        run_length   <= '0;
                        best_length  <= '0;
                        scan_item    <= '0;
                        reference_found <= 1'b0;
                        if (step_index != 7'(STEPS - 1)) begin
                            state <= C_SETTLE;
                        end else begin
                            // the first sweep scans the data window of device 0 first
                            included  <= survivors;
                            scan_mask <= second_sweep ? {survivors, survivors} : COLUMNS'(1);
                            state     <= C_SCAN;
                        end
                    end

                // longest run of passes in the columns of scan_mask, scanned
                // twice round for the wrap
                C_SCAN:
                    if (scan_index == 8'(2 * STEPS)) begin
                        state <= C_SCANNED;
                    end else begin
                        scan_index <= scan_index + 1'b1;
                        if (scan_pass) begin
                            if (run_length == 7'd0)
                                run_start <= scan_bit;
                            if (run_length != 7'(STEPS))
                                run_length <= run_length + 1'b1;
                            if (run_length + 1'b1 > best_length && run_length != 7'(STEPS)) begin
                                best_length <= run_length + 1'b1;
                                best_start  <= run_length == 7'd0 ? scan_bit : run_start;
                            end
                        end else begin
                            run_length <= '0;
                        end
                    end

                C_SCANNED: begin
                    if (!second_sweep) begin
                        // centres are kept in a frame that puts the first included
                        // device half a period from the cut, so a spread below half
                        // a period never wraps
                        if (!scan_item[0] && included[scan_item[2:1]] && !reference_found) begin
                            reference       <= middle;
                            reference_found <= 1'b1;
                            data_center[scan_item[2:1]] <= 7'(HALF);
                        end else if (scan_item[0]) begin
                            cmd_center[scan_item[2:1]] <= wrap_add(wrap_sub(middle, reference), 7'(HALF));
                        end else begin
                            data_center[scan_item[2:1]] <= wrap_add(wrap_sub(middle, reference), 7'(HALF));
                        end
                        scan_item   <= scan_item + 1'b1;
                        scan_mask   <= next_mask;
                        scan_index  <= '0;
                        run_length  <= '0;
                        best_length <= '0;
                        if (scan_item == 3'(COLUMNS - 1)) begin
                            plan_device <= '0;
                            plan_phase  <= PLAN_SPREAD;
                            lowest      <= 7'(STEPS - 1);
                            highest     <= '0;
                            state       <= cal_state_t'(included == '0 ? C_CHOOSE : C_PLAN);
                        end else begin
                            state <= C_SCAN;
                        end
                    end else if (included == '0 || at_least(32'(best_length), MIN_WINDOW)
                                 || (included & (included - 1'b1)) == '0) begin
                        state <= C_CHOOSE;
                    end else begin
                        plan_device <= '0;
                        fewest      <= 7'h7F;
                        weakest     <= '0;
                        state       <= C_WEAKEST;
                    end
                end

                C_WEAKEST: begin
                    plan_device <= plan_device + 1'b1;
                    weakest     <= weakest_next;
                    if (fewer)
                        fewest <= pass_count[plan_device];
                    if (plan_device == 2'(DEVICES - 1)) begin
                        included    <= included & ~weakest_next;
                        scan_mask   <= {included & ~weakest_next, included & ~weakest_next};
                        scan_index  <= '0;
                        run_length  <= '0;
                        best_length <= '0;
                        state       <= C_SCAN;
                    end
                end

                // the spread of the data centres, the shared phase, then the
                // trim of each device and its CMD edge
                C_PLAN:
                    case (plan_phase)
                        PLAN_SPREAD: begin
                            plan_device <= plan_device + 1'b1;
                            if (included[plan_device]) begin
                                if (data_u < lowest)
                                    lowest <= data_u;
                                if (data_u > highest)
                                    highest <= data_u;
                            end
                            if (plan_device == 2'(DEVICES - 1))
                                plan_phase <= PLAN_TARGET;
                        end

                        // beyond the trim range the two ends share the shortfall
                        PLAN_TARGET: begin
                            target_u   <= !at_least(32'(highest - lowest), MAX_TRIM_STEPS + 1) ? highest
                                        : 7'((8'(highest) + 8'(lowest) + 8'(MAX_TRIM_STEPS)) >> 1);
                            plan_phase <= PLAN_TRIM;
                        end

                        // the trim in one cycle, the CMD edge from it in the next
                        default: begin
                            plan_edge <= !plan_edge;
                            if (!plan_edge)
                                trim_steps[plan_device] <= trim_now;
                            else begin
                                plan_device             <= plan_device + 1'b1;
                                cmd_rising[plan_device] <= included[plan_device] && at_least(32'(cmd_offset), HALF / 2 + 1)
                                                           && !at_least(32'(cmd_offset), STEPS - HALF / 2);
                            end
                            if (plan_edge && plan_device == 2'(DEVICES - 1)) begin
                                span_start   <= wrap_sub(wrap_add(target_u, reference), 7'(HALF + SPAN / 2));
                                second_sweep <= 1'b1;
                                timer        <= '0;
                                state        <= C_LOAD;
                            end
                        end
                    endcase

                C_CHOOSE: begin
                    if (included != '0 && at_least(32'(best_length), MIN_WINDOW)) begin
                        calibrated_phase <= wrap_add(start_position, middle);
                        window_width     <= best_length;
                        device_pass      <= included;
                        cal_valid        <= 1'b1;
                    end else begin
                        window_width <= included == '0 ? '0 : best_length;
                        device_pass  <= '0;
                        cal_valid    <= 1'b0;
                    end
                    state <= C_MOVE;
                end

                C_MOVE:
                    if (!step_busy) begin
                        if (phase_position == (cal_valid ? calibrated_phase : start_position))
                            state <= C_FINISH;
                        else
                            step_request <= 1'b1;
                    end

                C_FINISH: begin
                    cal_done     <= 1'b1;
                    cal_hold     <= 1'b0;
                    calibrations <= calibrations + 1'b1;
                    state        <= C_IDLE;
                end

                default:
                    state <= C_IDLE;
            endcase

        end
    end

endmodule
