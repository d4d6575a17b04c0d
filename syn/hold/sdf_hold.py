#!/usr/bin/env python3
"""Hold slack of every flop fed from one clock pin, from nextpnr's SDF (small cases only)."""

import argparse
import collections
import re
import sys

TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
INSTANCE = re.compile(r"\(INSTANCE ([^)]*)\)")
INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE)
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) " + TRIPLE)
SETUPHOLD = re.compile(r"\(SETUPHOLD \(posedge (\S+)\) \(posedge (\S+)\) " + TRIPLE + " " + TRIPLE)


def read_sdf(path):
    """Wire and cell arcs (min, max in ps), register arcs (clock pin to output) and hold times."""
    arcs = collections.defaultdict(list)
    registers = {}
    hold = {}
    instance = None
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.search(line)
            if match:
                instance = match.group(1).replace("\\", "")
                continue
            match = INTERCONNECT.search(line)
            if match:
                source, sink = (name.replace("\\", "") for name in match.group(1, 2))
                arcs[source].append((sink, int(match.group(3)), int(match.group(5))))
                continue
            match = IOPATH.search(line)
            if match and instance:
                source, sink = (f"{instance}/{port}" for port in match.group(1, 2))
                if match.group(1) == "CLK":
                    registers[source] = (sink, int(match.group(3)))
                else:
                    arcs[source].append((sink, int(match.group(3)), int(match.group(5))))
                continue
            match = SETUPHOLD.search(line)
            if match and instance:
                hold[f"{instance}/{match.group(1)}"] = (f"{instance}/{match.group(2)}", int(match.group(8)))
    return arcs, registers, hold


def propagate(arcs, starts, pick):
    """Arrival at every pin reached from the start pins, keeping the value pick prefers."""
    arrival = dict(starts)
    pending = list(starts)
    while pending:
        pin = pending.pop()
        for sink, least, most in arcs.get(pin, []):
            value = arrival[pin] + (least if pick is min else most)
            if sink not in arrival or pick(value, arrival[sink]) != arrival[sink]:
                arrival[sink] = value
                pending.append(sink)
    return arrival


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("--clock", required=True, help="clock source pin, e.g. clock$tr_io/O")
    arguments = parser.parse_args()
    try:
        arcs, registers, hold = read_sdf(arguments.sdf)
    except OSError as error:
        print(f"ERROR cannot read {arguments.sdf}: {error}")
        return 1
    if arguments.clock not in arcs or not hold:
        print(f"ERROR {arguments.sdf}: no clock pin {arguments.clock} or no hold check")
        return 1

    # Clock pins take the latest arrival on both sides, so a path shared by
    # launch and capture adds no pessimism. Data leaves a register at its
    # clock arrival plus the least clock-to-output delay and takes the least
    # delays from there.
    clock = propagate(arcs, {arguments.clock: 0}, max)
    launches = {output: clock[pin] + delay for pin, (output, delay) in registers.items() if pin in clock}
    data = propagate(arcs, launches, min)
    worst = None
    for data_pin, (clock_pin, hold_time) in sorted(hold.items()):
        if data_pin not in data or clock_pin not in clock:
            continue
        slack = data[data_pin] - clock[clock_pin] - hold_time
        worst = slack if worst is None else min(worst, slack)
        print(f"{data_pin:30s} data {data[data_pin]:5d} ps  clock {clock[clock_pin]:5d} ps  "
              f"hold {hold_time:4d} ps  slack {slack:6d} ps")
    if worst is None:
        print("ERROR no register path from the clock pin")
        return 1
    print(f"worst hold slack {worst} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
