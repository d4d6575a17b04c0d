#!/usr/bin/env python3
"""Write the shell that lets the top-level testbench drive the synthesized netlist."""

import argparse
import json
import os
import re
import sys

REFERENCE = re.compile(r"\bdut\.([A-Za-z_]\w*(?:\.[A-Za-z_]\w*)*)")
FORCED = re.compile(r"\b(?:force|release)\s+dut\.([A-Za-z_]\w*(?:\.[A-Za-z_]\w*)*)")
INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"', re.MULTILINE)


def sources(paths, include_dirs):
    """The testbench files and every file they include, each once."""
    found = []
    pending = list(paths)
    while pending:
        path = os.path.normpath(pending.pop(0))
        if path in found:
            continue
        found.append(path)
        with open(path) as handle:
            text = handle.read()
        for name in INCLUDE.findall(text):
            places = [os.path.join(os.path.dirname(path), name)] + [os.path.join(place, name) for place in include_dirs]
            place = next((candidate for candidate in places if os.path.exists(candidate)), None)
            if place is None:
                raise SystemExit(f"gate_shell: {path} includes {name}, which is not found")
            pending.append(place)
    return found


def references(paths, include_dirs, pattern=REFERENCE):
    found = []
    for path in sources(paths, include_dirs):
        with open(path) as handle:
            text = handle.read()
        for match in pattern.finditer(text):
            if match.group(1) not in found:
                found.append(match.group(1))
    return found


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def driven_bits(module):
    driven = set()
    for name, port in module["ports"].items():
        if port["direction"] in ("input", "inout"):
            driven.update(bit for bit in port["bits"] if isinstance(bit, int))
    for cell in module["cells"].values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction in ("output", "inout"):
                driven.update(bit for bit in cell["connections"][port] if isinstance(bit, int))
    return driven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="Yosys JSON of the synthesized image")
    parser.add_argument("--module", help="netlist module name")
    parser.add_argument("--shell", help="module name that the testbench instantiates")
    parser.add_argument("--testbench", nargs="+", required=True, help="files whose dut. references must resolve")
    parser.add_argument("--include", nargs="*", default=[], help="include directories of the testbench")
    parser.add_argument("--black-box", nargs="*", default=[], help="module types kept as simulation models")
    parser.add_argument("--output")
    parser.add_argument("--references", action="store_true",
                        help="print the testbench's references into the image, for synthesis to keep")
    args = parser.parse_args()

    if args.references:
        print(" ".join(references(args.testbench, args.include)))
        return 0
    if not (args.netlist and args.module and args.shell and args.output):
        parser.error("a netlist, --module, --shell and --output are needed to write a shell")

    with open(args.netlist) as handle:
        design = json.load(handle)
    if args.module not in design["modules"]:
        print(f"gate_shell: no module {args.module} in {args.netlist}")
        return 1
    module = design["modules"][args.module]
    nets = module["netnames"]
    driven = driven_bits(module)

    # scopes as nested dicts, with nets of the netlist or members of kept models as leaves
    tree = {}
    problems = []
    forced = references(args.testbench, args.include, FORCED)
    for reference in references(args.testbench, args.include):
        parts = reference.split(".")
        if reference in nets:
            net = nets[reference]
            undriven = [index for index, bit in enumerate(net["bits"])
                        if bit not in ("0", "1") and (not isinstance(bit, int) or bit not in driven)]
            if undriven:
                problems.append(f"dut.{reference}: {len(undriven)} of {len(net['bits'])} bits have no driver in the netlist")
                continue
            if "onehot" in net.get("attributes", {}):
                problems.append(f"dut.{reference}: recoded one-hot by synthesis, so its values differ from the RTL's")
                continue
            leaf = ("net", reference, len(net["bits"]), net.get("offset", 0), net.get("upto", 0), reference in forced)
        else:
            cell_name = ".".join(parts[:-1])
            cell = module["cells"].get(cell_name)
            if cell is None or cell["type"] not in args.black_box:
                problems.append(f"dut.{reference}: no net and no kept model instance of that name in the netlist")
                continue
            leaf = ("model", cell_name, parts[-1])
        scope = tree
        for part in parts[:-1]:
            scope = scope.setdefault(part, {})
            if not isinstance(scope, dict):
                problems.append(f"dut.{reference}: {part} is both a scope and a signal")
                break
        else:
            scope[parts[-1]] = leaf
    if problems:
        for problem in problems:
            print(f"gate_shell: {problem}")
        return 1

    lines = [f"// Generated by tb/gate/gate_shell.py from {args.netlist}", "`timescale 1ps / 1ps", "",
             f"module {args.shell} ("]
    ports = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        ports.append(f"    {port['direction']} wire {'[' + str(width - 1) + ':0] ' if width > 1 else ''}{escaped(name)}")
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    connections = ", ".join(f".{escaped(name)}({escaped(name)})" for name in module["ports"])
    lines.append(f"    {args.module} gates ({connections});")
    lines.append("")

    def emit(scope, depth):
        pad = "    " * depth
        for name, value in scope.items():
            if isinstance(value, dict):
                lines.append(f"{pad}if (1) begin : {name}")
                emit(value, depth + 1)
                lines.append(f"{pad}end")
            elif value[0] == "net":
                _, net, width, offset, upto, is_forced = value
                bounds = f"[{offset}:{offset + width - 1}] " if upto else f"[{offset + width - 1}:{offset}] "
                lines.append(f"{pad}wire {bounds if width > 1 else ''}{name} = gates.{escaped(net)};")
                # a force on the shell's copy never reaches the netlist, so it stops the run
                if is_forced:
                    lines.append(f"{pad}always @({name}) if ({name} !== gates.{escaped(net)})")
                    lines.append(f'{pad}    $fatal(1, "force on dut.{net} does not reach the netlist");')
            else:
                _, cell, member = value
                lines.append(f"{pad}wire {name} = gates.{escaped(cell)}.{member};")

    emit(tree, 1)
    lines.append("")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"gate_shell: {len(references(args.testbench, args.include))} testbench references resolved in {args.output}, "
          f"{len(forced)} of them forced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
