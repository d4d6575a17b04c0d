#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run: utilization, Fmax per clock and worst paths.

Reads the JSON report (--report) and the log of the run. Every section must be
present, or the summary fails. With --release, every clock must also meet its
constraint and the hold analysis must list no violation. nextpnr writes no
report when a clock fails, so the figures of such a run are taken from its log
and the summary fails.
"""

import argparse
import json
import re
import sys

CELLS = [
    ("TRELLIS_COMB", "LUT4 and carry halves"),
    ("TRELLIS_FF", "flip-flops"),
    ("TRELLIS_RAMW", "LUT RAM write ports"),
    ("DP16KD", "block RAMs"),
    ("MULT18X18D", "multipliers"),
    ("EHXPLLL", "PLLs"),
    ("TRELLIS_IO", "I/O"),
    ("IOLOGIC", "I/O registers, left and right"),
    ("SIOLOGIC", "I/O registers, top and bottom"),
    ("ECLKSYNCB", "edge clock buffers"),
    ("ECLKBRIDGECS", "edge clock bridges"),
    ("CLKDIVF", "clock dividers"),
    ("DCCA", "global clock buffers"),
]

UTILIZATION_LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%$")
PATH_LINE = re.compile(r"^Info:\s+(?:clk-to-q|logic|routing|setup)\s+([0-9.]+)\s+([0-9.]+) Source (\S+)")
FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations", re.MULTILINE)
HOLD_PATH = re.compile(r"Hold/min time violation for (?:clock '[^']+'|path '[^']+' -> '[^']+'):")
HOLD_STEP = re.compile(r"^Info:\s+hold\s+(-?[0-9.]+)\s+(-?[0-9.]+) Source (\S+)", re.MULTILINE)
FINAL_TIMING = re.compile(r"^Info: (Max frequency for clock|No Fmax available)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("log", help="nextpnr log")
    parser.add_argument("--paths", type=int, default=3, help="worst paths to list")
    parser.add_argument("--release", action="store_true")
    arguments = parser.parse_args()

    errors = []
    try:
        with open(arguments.log) as handle:
            log = handle.read()
    except OSError as error:
        print(f"ERROR cannot read the log: {error}")
        return 1
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return from_log(log, f"no report ({error})")

    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            errors.append(f"report has no {section} section")

    utilization = report.get("utilization", {})
    print("Utilization")
    for cell, meaning in CELLS:
        if cell not in utilization:
            errors.append(f"utilization has no {cell}")
            continue
        used, available = utilization[cell]["used"], utilization[cell]["available"]
        print(f"  {cell:14s} {used:7d} / {available:7d}  {100.0 * used / available:5.1f}%  {meaning}")

    # the log gives the final figure per clock, the last line for each name
    final = {}
    for name, achieved, verdict, target in FMAX_LINE.findall(log):
        final[name] = (float(achieved), verdict, float(target))
    fmax = report.get("fmax", {})
    print("Fmax")
    if not fmax:
        errors.append("no clock in the fmax section")
    for name, entry in sorted(fmax.items()):
        achieved, constraint = entry.get("achieved"), entry.get("constraint")
        if achieved is None or constraint is None:
            errors.append(f"clock {name} lacks a figure")
            continue
        verdict = "PASS" if achieved >= constraint else "FAIL"
        print(f"  {name:40s} {achieved:8.2f} MHz at {constraint:8.2f} MHz  {verdict}")
        if name not in final:
            errors.append(f"clock {name} has no final Fmax line in the log")
        if arguments.release and verdict == "FAIL":
            errors.append(f"clock {name} misses its constraint")

    paths = report.get("critical_paths", [])
    print("Worst paths")
    if not paths:
        errors.append("no critical path")
    for path in paths[: arguments.paths]:
        steps = path.get("path", [])
        if not steps:
            errors.append("a critical path without steps")
            continue
        total = sum(step.get("delay", 0.0) for step in steps)
        logic = sum(1 for step in steps if step.get("type") == "logic")
        first, last = steps[0]["from"], steps[-1]["to"]
        print(f"  {path.get('from')} -> {path.get('to')}: {total:.2f} ns, {logic} logic steps")
        print(f"    from {first['cell']}.{first['port']}")
        print(f"    to   {last['cell']}.{last['port']}")

    violations = hold_section(log, errors)
    if arguments.release and violations:
        errors.append(f"{violations} hold violations")

    for error in errors:
        print(f"ERROR {error}")
    if errors:
        print(f"summary failed: {len(errors)} errors")
        return 1
    return 0


def hold_section(log, errors):
    """Hold figures of the analysis after routing; returns the violation count.

    nextpnr 0.11 prints its count of hold violations only when it is above
    zero, so a routed log whose final timing analysis is complete and has no
    count line reads as zero. A log that ends before that analysis, or whose
    violation list does not match its count, cannot be read and is an error.
    """
    print("Hold")
    routed = log.rfind("Info: Routing complete.")
    if routed < 0:
        errors.append("hold analysis cannot be read: the log has no completed routing")
        print("  not read")
        return 0
    final = log[routed:]
    if not FINAL_TIMING.search(final):
        errors.append("hold analysis cannot be read: the log ends before the timing analysis after routing")
        print("  not read")
        return 0
    counts = HOLD_COUNT.findall(final)
    paths = HOLD_PATH.findall(final)
    if not counts:
        if paths:
            errors.append("hold violation paths without their count line")
        print("  0 violations (nextpnr prints a count only when it is above zero)")
        return 0
    count = int(counts[-1])
    slacks = [float(total) for _, total, _ in HOLD_STEP.findall(final)]
    if len(paths) != min(count, 10) or len(slacks) != len(paths):
        errors.append(f"hold count {count} does not match the {len(paths)} paths listed")
    print(f"  {count} violations, worst {min(slacks, default=float('nan')):.2f} ns")
    for path in paths[:3]:
        print(f"  {path.rstrip(':')}")
    return count


def from_log(log, reason):
    """Figures of a run that ended without a report, from its log alone."""
    print(f"ERROR {reason}, figures from the log")
    lines = log.splitlines()
    start = max((i for i, line in enumerate(lines) if "Device utilisation" in line), default=None)
    print("Utilization")
    if start is not None:
        for line in lines[start + 1:]:
            match = UTILIZATION_LINE.match(line.strip())
            if not match:
                break
            if match.group(1) in dict(CELLS):
                print(f"  {match.group(1):14s} {int(match.group(2)):7d} / {int(match.group(3)):7d}")
    print("Fmax")
    final = {}
    for name, achieved, verdict, target in FMAX_LINE.findall(log):
        final[name] = (achieved, verdict, target)
    for name, (achieved, verdict, target) in sorted(final.items()):
        print(f"  {name:40s} {float(achieved):8.2f} MHz at {float(target):8.2f} MHz  {verdict}")
    steps = [PATH_LINE.match(line.strip()) for line in lines]
    steps = [step for step in steps if step]
    if steps:
        print("Last path in the log")
        print(f"  from {steps[0].group(3)}")
        print(f"  {steps[-1].group(2)} ns at {steps[-1].group(3)}")
    hold_section(log, [])
    print("summary failed: run ended without a report")
    return 1


if __name__ == "__main__":
    sys.exit(main())
