#!/usr/bin/env python3
"""Per-instance cell table of a Yosys run with the hierarchy kept (stat -json)."""

import argparse
import json
import re
import sys

PRIMITIVES = ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD")

# nextpnr packs every CCU2C into two TRELLIS_COMB, every DPR16X4 into the four
# LUT positions of two slices plus the two of the slice holding its write port,
# and adds one CCU2C at each end of every carry chain.
CARRY_COMB = 2
RAM_COMB = 6
CHAIN_COMB = 4

SLANG_NAME = re.compile(r"^(?P<module>[^$\\]+)\$(?P<path>.+)$")


class BreakdownError(Exception):
    pass


class Instance:
    def __init__(self, path, module, own, children):
        self.path = path
        self.label = path
        self.module = module
        self.own = own
        self.children = children
        self.total = {}


def cells(counts):
    comb = counts.get("LUT4", 0) + CARRY_COMB * counts.get("CCU2C", 0) + RAM_COMB * counts.get("TRELLIS_DPR16X4", 0)
    return comb + CHAIN_COMB * counts.get("chains", 0)


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise BreakdownError(f"cannot read the {what} {path}: {error}")
    except ValueError as error:
        raise BreakdownError(f"cannot parse the {what} {path}: {error}")


def read_stat(path):
    stat = load_json(path, "stat file")
    modules = stat.get("modules") if isinstance(stat, dict) else None
    if not modules or not isinstance(modules, dict):
        raise BreakdownError(f"{path} has no modules section")
    table = {}
    for name, entry in modules.items():
        by_type = entry.get("num_cells_by_type") if isinstance(entry, dict) else None
        if by_type is None or not isinstance(by_type, dict):
            raise BreakdownError(f"{path}: module {name} has no num_cells_by_type")
        for cell_type, count in by_type.items():
            if not isinstance(count, int):
                raise BreakdownError(f"{path}: module {name} has a non-integer count for {cell_type}")
        table[name.lstrip("\\")] = by_type
    return table


def count_chains(path):
    """Carry chains per module: CCU2C cells whose carry input is not another CCU2C's carry output."""
    netlist = load_json(path, "netlist")
    modules = netlist.get("modules") if isinstance(netlist, dict) else None
    if not modules:
        raise BreakdownError(f"{path} has no modules")
    chains = {}
    for name, module in modules.items():
        carries = [cell for cell in module.get("cells", {}).values() if cell.get("type") == "CCU2C"]
        outputs = set()
        for cell in carries:
            outputs.update(bit for bit in cell["connections"].get("COUT", []) if isinstance(bit, int))
        starts = 0
        for cell in carries:
            carry_in = cell["connections"].get("CIN", [])
            if not carry_in or carry_in[0] not in outputs:
                starts += 1
        chains[name.lstrip("\\")] = starts
    return chains


def build(table, chains, top):
    if top not in table:
        raise BreakdownError(f"top module {top} is not in the stat file")

    def visit(name, path, depth):
        if depth > 64:
            raise BreakdownError(f"hierarchy deeper than 64 levels at {path}")
        own = {key: table[name].get(key, 0) for key in PRIMITIVES}
        if chains is not None:
            if name not in chains:
                raise BreakdownError(f"module {name} is in the stat file but not in the netlist")
            own["chains"] = chains[name]
        children = []
        for cell_type, count in sorted(table[name].items()):
            if cell_type not in table:
                continue
            match = SLANG_NAME.match(cell_type)
            if match and count == 1:
                child_path = match.group("path")
                module = match.group("module")
            else:
                # hierarchy without unique names: one row stands for count instances
                module = cell_type.split("\\")[-1]
                child_path = f"{path}.{module}" + (f"[x{count}]" if count > 1 else "")
            child = visit(cell_type, child_path, depth + 1)
            child.module = module
            if child_path.startswith(path + "."):
                child.label = child_path[len(path) + 1:]
            children.append((child, count))
        instance = Instance(path, name, own, children)
        total = dict(own)
        for child, count in children:
            for key, value in child.total.items():
                total[key] = total.get(key, 0) + count * value
        instance.total = total
        return instance

    root = visit(top, top, 0)
    root.module = top
    return root


def rows(instance, depth=0, count=1):
    """Instances depth first, largest first, with the number of copies each row stands for."""
    yield instance, depth, count
    for child, child_count in sorted(instance.children, key=lambda item: -cells(item[0].total) * item[1]):
        yield from rows(child, depth + 1, count * child_count)


def find_top(table, requested):
    if requested:
        return requested
    used = {cell_type for counts in table.values() for cell_type in counts if cell_type in table}
    roots = [name for name in table if name not in used]
    if len(roots) != 1:
        raise BreakdownError(f"cannot tell the top module, candidates: {', '.join(sorted(roots)) or 'none'}")
    return roots[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="Yosys stat -json output")
    parser.add_argument("--netlist", help="netlist JSON of the same run, for the carry chain count")
    parser.add_argument("--top", help="top module, found from the hierarchy if not given")
    parser.add_argument("--depth", type=int, default=99, help="deepest level listed")
    parser.add_argument("--min-cells", type=int, default=0, help="hide instances below this many cells")
    parser.add_argument("--largest", type=int, default=15, help="modules listed by their own cells")
    arguments = parser.parse_args()

    try:
        table = read_stat(arguments.stat)
        chains = count_chains(arguments.netlist) if arguments.netlist else None
        root = build(table, chains, find_top(table, arguments.top))
    except BreakdownError as error:
        print(f"ERROR {error}")
        return 1

    chain_column = chains is not None
    formula = "LUT4 + 2 CCU2C + 6 DPR16X4" + (" + 4 chains" if chain_column else "")
    print(f"Cells are {formula} (TRELLIS_COMB after packing).")
    print()
    header = ["Instance", "Module", "LUT4", "CCU2C"] + (["Chains"] if chain_column else [])
    header += ["FF", "DPR16X4", "DP16KD", "Cells", "Own cells"]
    print("| " + " | ".join(header) + " |")
    print("|" + "|".join(["---"] * 2 + ["---:"] * (len(header) - 2)) + "|")
    for instance, depth, count in rows(root):
        if depth > arguments.depth or cells(instance.total) * count < arguments.min_cells:
            continue
        total = {key: value * count for key, value in instance.total.items()}
        name = ". " * depth + instance.label
        values = [total["LUT4"], total["CCU2C"]] + ([total["chains"]] if chain_column else [])
        values += [total["TRELLIS_FF"], total["TRELLIS_DPR16X4"], total["DP16KD"], cells(total), cells(instance.own) * count]
        print(f"| `{name}` | {instance.module} | " + " | ".join(f"{value:,}" for value in values) + " |")

    # the largest modules by their own cells, instances of one module added up
    own = {}
    for instance, depth, count in rows(root):
        key = instance.module
        entry = own.setdefault(key, [0, 0, 0])
        entry[0] += count
        entry[1] += cells(instance.own) * count
        entry[2] += instance.own["CCU2C"] * count
    print()
    print("| Module | Instances | Own cells | Own CCU2C |")
    print("|---|---:|---:|---:|")
    for module, (instances, module_cells, carries) in sorted(own.items(), key=lambda item: -item[1][1])[: arguments.largest]:
        print(f"| {module} | {instances} | {module_cells:,} | {carries:,} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
