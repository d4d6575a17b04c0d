#!/usr/bin/env python3
"""Plant a fault in a synthesized netlist: invert the LUT4 that drives a named net."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON")
    parser.add_argument("--module", required=True)
    parser.add_argument("--net", required=True, help="net name, NAME or NAME[BIT]")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"].get(args.module)
    if module is None:
        print(f"invert_lut: no module {args.module}")
        return 1

    name, bit = args.net, 0
    if name.endswith("]") and "[" in name:
        name, index = name[:-1].rsplit("[", 1)
        bit = int(index)
    net = module["netnames"].get(name)
    if net is None:
        print(f"invert_lut: no net {name}")
        return 1
    position = bit - net.get("offset", 0)
    if not 0 <= position < len(net["bits"]):
        print(f"invert_lut: {name} has no bit {bit}")
        return 1
    target = net["bits"][position]

    drivers = [cell_name for cell_name, cell in module["cells"].items()
               if cell["type"] == "LUT4" and cell["connections"]["Z"] == [target]]
    if len(drivers) != 1:
        print(f"invert_lut: {args.net} is driven by {len(drivers)} LUT4 cells, not one")
        return 1
    cell = module["cells"][drivers[0]]
    before = cell["parameters"]["INIT"]
    after = "".join("1" if digit == "0" else "0" for digit in before)
    cell["parameters"]["INIT"] = after
    print(f"invert_lut: {drivers[0]} drives {args.net}, INIT {int(before, 2):04x} -> {int(after, 2):04x}")

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
