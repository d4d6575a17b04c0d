#!/usr/bin/env bash
# Planted hold case through nextpnr, syn/report.py and the SDF: syn/hold/run.sh OUTDIR
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${1:?OUTDIR missing}
mkdir -p "$out"
status=0

# LATE_LAUNCH=1 launches on the delayed clock, 0 captures on it
for late in 1 0; do
    yosys -q -l "$out/yosys$late.log" -p "read_verilog $here/hold_case.v; chparam -set LATE_LAUNCH $late hold_case; \
        synth_ecp5 -top hold_case -json $out/case$late.json" || exit 1
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/case$late.json" --lpf "$here/hold_case.lpf" \
        --report "$out/report$late.json" --sdf "$out/case$late.sdf" -q -l "$out/nextpnr$late.log" > /dev/null 2>&1
    python3 "$here/../report.py" "$out/report$late.json" "$out/nextpnr$late.log" --release > "$out/summary$late.txt"
    echo "report.py exit $?" >> "$out/summary$late.txt"
    python3 "$here/sdf_hold.py" "$out/case$late.sdf" --clock 'clock$tr_io/O' > "$out/sdf$late.txt" || status=1
    echo "== LATE_LAUNCH=$late"
    sed -n '/^Hold/,$p' "$out/summary$late.txt"
    tail -1 "$out/sdf$late.txt"
done

# nextpnr lists the late-launch path, and a release summary fails on it
grep -q "^  1 violations" "$out/summary1.txt" && grep -q "^ERROR 1 hold violations" "$out/summary1.txt" \
    || { echo "FAIL the hold violation of LATE_LAUNCH=1 is not reported"; status=1; }

# the same log cut after routing, before its timing analysis, cannot be read
routed=$(grep -n "Routing complete" "$out/nextpnr1.log" | tail -1 | cut -d: -f1)
head -n "${routed:-0}" "$out/nextpnr1.log" > "$out/cut.log"
if python3 "$here/../report.py" "$out/report1.json" "$out/cut.log" > "$out/summary_cut.txt"; then
    echo "FAIL a log without its timing analysis passed"
    status=1
fi
grep -q "^ERROR hold analysis cannot be read" "$out/summary_cut.txt" \
    || { echo "FAIL the cut log is not reported as unreadable"; status=1; }
echo "== cut log"
grep "^ERROR" "$out/summary_cut.txt"

[ $status -eq 0 ] && echo "hold case: PASS" || echo "hold case: FAIL"
exit $status
