#!/bin/sh
# Plant one fault at a time in a copy of rtl/ctrl and require the named check to fail
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
WORK=$ROOT/build/ctrl/plant
rm -rf "$WORK"
missed=0

plant() {
    name=$1 file=$2 from=$3 to=$4 expect=$5
    dir=$WORK/$name
    mkdir -p "$dir/rtl"
    cp "$ROOT"/rtl/ctrl/*.sv "$dir/rtl/"
    if ! grep -qF -- "$from" "$dir/rtl/$file"; then
        echo "MISSED $name: line not found in $file"
        missed=$((missed + 1))
        return
    fi
    FROM=$from TO=$to python3 -c 'import os,sys; p=sys.argv[1]; s=open(p).read(); open(p,"w").write(s.replace(os.environ["FROM"], os.environ["TO"], 1))' "$dir/rtl/$file"
    RTL_DIR=$dir/rtl OUT=$dir/tb "$ROOT/tb/unit/ctrl/run.sh" > "$dir/run.log" 2>&1
    if grep -q "^FAIL $expect\$" "$dir/tb/control_tb.log" 2>/dev/null; then
        echo "CAUGHT $name by $expect"
    else
        echo "MISSED $name: $expect did not fail, see $dir/run.log"
        missed=$((missed + 1))
    fi
}

plant no_region_check flash_engine.sv \
    "assign touches_region = !at_least(32'(effect_first), 32'(PROTECT_LAST) + 1) && at_least(32'(effect_last), 32'(PROTECT_BASE));" \
    "assign touches_region = 1'b0;" erase64_region_refused
plant no_arming qspi_target.sv "armed          <= 1'b0;" "armed          <= 1'b1;" cs_low_at_reset_ignored
plant no_clock_activity control.sv "assign group_running = {rx_active_seen, 4'b1111};" \
    "assign group_running = 5'b11111;" rx_status_stale_on_activity_flag
plant log_never_full error_log.sv "assign full          = stored == (SLOT_BITS + 1)'(LOG_RECORDS);" \
    "assign full          = 1'b0;" log_full_and_dropped
plant full_after_pop error_log.sv "assign full          = stored == (SLOT_BITS + 1)'(LOG_RECORDS);" \
    "assign full          = stored == (SLOT_BITS + 1)'(LOG_RECORDS) && !popped;" push_pop_meeting_drops
plant setting_lost_in_ctrl_reset setting_crossing.sv "        if (!hold && !hold_seen)" \
    "        if (!hold)" budget_kept_in_ctrl_reset
plant no_block_protect flash_engine.sv \
    "if ((status1 & PROTECT_MASK) == PROTECT_STATUS && (status2 & COMPLEMENT) == 8'h00)" \
    "if (1'b1)" protect_bits_set
plant visit_drops_event counter_bank.sv "pending[i] <= PENDING_BITS'(event_pulse[i]);" \
    "pending[i] <= '0;" dec_counter

echo "$missed missed"
[ "$missed" -eq 0 ]
