#!/usr/bin/env python3
"""Line coverage of the image per unit, from the Verilator data of a test run."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UNITS = ("top", "lane", "emmc", "sched", "link", "ctrl", "common")

# Verilator puts line points on processes and their branches and on branches inside
# functions, none on a continuous assignment or an instance
PROCESS = re.compile(r"^\s*(always|always_ff|always_comb|always_latch|initial|final)\b", re.MULTILINE)
HEADER = re.compile(r"^\s*(end\s+)?(else\b|if\b|unique\s+case|unique0\s+case|priority\s+case|case[zx]?\b|"
                    r"always\w*|initial\b|function\b|task\b|for\b|foreach\b|while\b|repeat\b|default\b|[\w.:']+\s*(,\s*[\w.:']+\s*)*:(?!:))")
RESET = re.compile(r"\b\w*(rst|reset)\w*\b", re.IGNORECASE)
ERROR = re.compile(r"(error|\berr\b|timeout|time_out|crc|fail|abort|retry|overflow|underflow|overrun|illegal|invalid|"
                   r"corrupt|\bbad\b|\bnak\b|drop|lost|fault|mismatch|refus|reject|spoil|damage|orphan)", re.IGNORECASE)
DEBUG = re.compile(r"(debug|trace|unused|spare|snapshot)", re.IGNORECASE)

CAUSES = (
    ("model", "simulation models of hard primitives (the branch without SYNTHESIS)"),
    ("reset", "reset branches"),
    ("error", "error, timeout and recovery paths"),
    ("default", "default arms of case statements"),
    ("function", "functions that run only at elaboration, or never"),
    ("debug", "debug and unused outputs"),
    ("functional", "functional lines no test reaches"),
)


class CoverageError(Exception):
    pass


def strip_comment(text):
    return text.split("//", 1)[0].rstrip()


def indent_of(text):
    return len(text) - len(text.lstrip(" \t"))


def check_data(path):
    """Every record of a Verilator coverage file must parse, since verilator_coverage skips bad ones."""
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage-"):
        raise CoverageError(f"{path}: not a Verilator coverage file")
    for number, line in enumerate(lines[1:], 2):
        match = re.match(r"^C '(.*)' (\d+)$", line)
        if not match or "\x01f\x02" not in match.group(1) or "\x01l\x02" not in match.group(1):
            raise CoverageError(f"{path}:{number}: unparsed line '{line[:60]}'")


def merge(coverage_dir):
    """Merge every test's data into one lcov file and return its path."""
    data = sorted(glob.glob(os.path.join(coverage_dir, "*.dat")))
    if not data:
        raise CoverageError(f"no coverage data (*.dat) in {coverage_dir}")
    for path in data:
        check_data(path)
    if shutil.which("verilator_coverage") is None:
        raise CoverageError("tool missing: verilator_coverage")
    info = os.path.join(coverage_dir, "merged.info")
    if os.path.exists(info):
        os.remove(info)
    result = subprocess.run(["verilator_coverage", "--write-info", info] + data, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(info):
        raise CoverageError("verilator_coverage failed: " + (result.stderr or result.stdout).strip()[:300])
    return info, len(data)


def read_info(info, root):
    """Return {path relative to root: {line: count}} for the rtl/ files of an lcov file."""
    files = {}
    current = None
    with open(info) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("SF:"):
                path = os.path.relpath(os.path.realpath(line[3:]), os.path.realpath(root))
                current = files.setdefault(path, {}) if path.startswith("rtl" + os.sep) else None
            elif line.startswith("DA:"):
                match = re.match(r"^DA:(\d+),(\d+)(,.*)?$", line)
                if not match:
                    raise CoverageError(f"{info}:{number}: unparsed line '{line[:80]}'")
                if current is not None:
                    count = int(match.group(2))
                    current[int(match.group(1))] = max(current.get(int(match.group(1)), 0), count)
            elif line == "end_of_record":
                current = None
            elif line and not re.match(r"^(TN|FN|FNDA|FNF|FNH|BRDA|BRF|BRH|LF|LH):", line):
                raise CoverageError(f"{info}:{number}: unparsed line '{line[:80]}'")
    if not files:
        raise CoverageError(f"no rtl lines in {info}")
    return files


def image_files(root, listing):
    path = os.path.join(root, listing)
    if not os.path.exists(path):
        raise CoverageError(f"{listing} missing")
    with open(path) as handle:
        entries = [line.split("#", 1)[0].strip() for line in handle]
    entries = [entry for entry in entries if entry]
    absent = [entry for entry in entries if not os.path.exists(os.path.join(root, entry))]
    if absent:
        raise CoverageError(f"{listing} names missing files: {' '.join(absent)}")
    return entries


def compiled_files(build_dir, root):
    """Files that some Verilator coverage build read, from its dependency list."""
    seen = set()
    for path in glob.glob(os.path.join(build_dir, "verilator-coverage", "*", "obj", "*__ver.d")):
        with open(path) as handle:
            for word in handle.read().split():
                if word.endswith((".sv", ".v", ".svh", ".vh")):
                    seen.add(os.path.relpath(os.path.realpath(word), os.path.realpath(root)))
    return seen


def synthesis_model_lines(text):
    """Line numbers in the simulation branch of an `ifdef SYNTHESIS block."""
    lines = set()
    stack = []
    for number, line in enumerate(text.splitlines(), 1):
        word = line.strip()
        if re.match(r"^`ifdef\s+SYNTHESIS\b", word):
            stack.append(False)
        elif re.match(r"^`ifndef\s+SYNTHESIS\b", word):
            stack.append(True)
        elif re.match(r"^`if(n?def)\b", word):
            stack.append(None)
        elif word.startswith("`else") and stack:
            stack[-1] = None if stack[-1] is None else not stack[-1]
        elif word.startswith("`endif") and stack:
            stack.pop()
        elif any(stack_entry for stack_entry in stack):
            lines.add(number)
    return lines


def context_of(source, number):
    """Enclosing headers of a line, innermost first, as (text, negated)."""
    chain = []
    limit = indent_of(source[number - 1])
    own = strip_comment(source[number - 1]).strip()
    if HEADER.match(source[number - 1]) and not own.startswith(("if", "for", "while", "repeat")):
        chain.append((own, False))
    for index in range(number - 2, -1, -1):
        text = strip_comment(source[index])
        if not text.strip() or text.strip().startswith(("`", "end", "begin")) and not re.match(r"^\s*end\s+else", text):
            continue
        if indent_of(text) >= limit:
            continue
        if not HEADER.match(text):
            if indent_of(text) <= 4:
                break
            continue
        header = text.strip()
        negated = False
        if re.match(r"^(end\s+)?else\s*(begin)?$", header):
            # a plain else takes the negated condition of its if
            for back in range(index - 1, -1, -1):
                previous = strip_comment(source[back])
                if indent_of(previous) == indent_of(text) and re.match(r"^\s*(end\s+)?(else\s+)?if\b", previous):
                    header = previous.strip()
                    negated = True
                    break
                if previous.strip() and indent_of(previous) < indent_of(text):
                    break
        chain.append((header, negated))
        limit = indent_of(text)
        if re.match(r"^(always|initial|function|task)\b", header) or limit <= 4:
            break
    return chain


def function_ranges(source):
    """(first line, last line, name) of every function and task."""
    ranges = []
    start = name = None
    for number, line in enumerate(source, 1):
        text = strip_comment(line)
        match = re.match(r"^\s*(?:virtual\s+)?(function|task)\b.*?(\w+)\s*\(", text)
        if match and start is None:
            start, name = number, match.group(2)
        elif start is not None and re.match(r"^\s*end(function|task)\b", text):
            ranges.append((start, number, name))
            start = None
    return ranges


def classify(source, number, chain, model_lines, functions, lines):
    if number in model_lines:
        return "model"
    for first, last, _ in functions:
        if first <= number <= last:
            body = [count for line, count in lines.items() if first <= line <= last]
            if body and not any(body):
                return "function"
    own = strip_comment(source[number - 1])
    innermost = chain[0] if chain else ("", False)
    if not innermost[1] and RESET.search(innermost[0]):
        return "reset"
    if innermost[0].startswith("default") or re.search(r"\$(fatal|error)\b", own):
        return "default"
    if ERROR.search(own) or any(ERROR.search(header) and not negated for header, negated in chain[:3]):
        return "error"
    if DEBUG.search(own) or any(DEBUG.search(header) for header, _ in chain[:3]):
        return "debug"
    return "functional"


def label_of(chain, function=None):
    """A short name for a block of lines: its function or its innermost branches."""
    parts = [f"function {function}"] if function else []
    for header, negated in chain[:2]:
        header = re.sub(r"\s*begin$", "", header)
        parts.append(("not " if negated else "") + header[:70])
    return " / ".join(parts) if parts else "module level"


def analyse(root, files, image, compiled):
    results = {}
    for path in image:
        with open(os.path.join(root, path), errors="replace") as handle:
            text = handle.read()
        source = text.splitlines()
        lines = files.get(path, {})
        entry = {"path": path, "unit": path.split(os.sep)[1], "lines": len(lines),
                 "covered": sum(1 for count in lines.values() if count > 0), "missed": [], "state": "run"}
        if not lines:
            processes = PROCESS.findall(text)
            if path not in compiled:
                entry["state"] = "not compiled" if processes else "no lines, not compiled"
            elif processes:
                entry["state"] = "compiled, no instance reached"
            else:
                entry["state"] = "no lines to cover"
            results[path] = entry
            continue
        model_lines = synthesis_model_lines(text)
        functions = function_ranges(source)
        for number in sorted(line for line, count in lines.items() if count == 0):
            if number > len(source):
                raise CoverageError(f"{path}:{number}: line beyond the end of the file, data from another version")
            chain = context_of(source, number)
            entry["missed"].append((number, classify(source, number, chain, model_lines, functions, lines), chain))
        results[path] = entry
    return results


def blocks_of(entry, lines, functions):
    """Runs of missed lines with no covered line between them."""
    blocks = []
    current = []
    for number in sorted(lines):
        if lines[number] > 0:
            if current:
                blocks.append(current)
            current = []
            continue
        current.append(number)
    if current:
        blocks.append(current)
    missed = {number: (cause, chain) for number, cause, chain in entry["missed"]}
    result = []
    for block in blocks:
        causes = [missed[number][0] for number in block]
        cause = max(set(causes), key=causes.count)
        function = next((name for first, last, name in functions if first <= block[0] <= last), None)
        result.append((len(block), entry["path"], block[0], block[-1], cause, label_of(missed[block[0]][1], function)))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tests"),
                        help="build folder of tb/run_tests.py --coverage, with coverage/*.dat")
    parser.add_argument("--root", default=ROOT, help="source tree that the tests were built from")
    parser.add_argument("--list", default="rtl/top/files.txt", help="file list of the image")
    parser.add_argument("--require", type=float, help="fail below this line coverage in percent")
    parser.add_argument("--blocks", type=int, default=25, help="largest uncovered blocks to list")
    parser.add_argument("--partial", action="store_true",
                        help="a run of selected tests: image files that no test compiled are listed, not failed")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    build_dir = os.path.abspath(args.build)
    coverage_dir = os.path.join(build_dir, "coverage")
    try:
        info, tests = merge(coverage_dir)
        files = read_info(info, root)
        image = image_files(root, args.list)
        results = analyse(root, files, image, compiled_files(build_dir, root))
    except (CoverageError, OSError) as error:
        print(f"FAIL coverage ({error})")
        return 1

    out = []
    shown = os.path.relpath(info, ROOT) if info.startswith(ROOT + os.sep) else info
    out.append(f"Line coverage of the image from {tests} tests, {shown}")
    out.append("")
    out.append("| Unit | Files | Lines | Covered | Coverage |")
    out.append("|---|---|---|---|---|")
    total_lines = total_covered = 0
    for unit in UNITS:
        members = [entry for entry in results.values() if entry["unit"] == unit]
        lines = sum(entry["lines"] for entry in members)
        covered = sum(entry["covered"] for entry in members)
        total_lines += lines
        total_covered += covered
        figure = f"{100.0 * covered / lines:.1f}%" if lines else "no lines"
        out.append(f"| {unit} | {len(members)} | {lines} | {covered} | {figure} |")
    others = [entry for entry in results.values() if entry["unit"] not in UNITS]
    if others:
        print(f"FAIL coverage (files outside the known units: {' '.join(entry['path'] for entry in others)})")
        return 1
    total = 100.0 * total_covered / total_lines if total_lines else 0.0
    out.append(f"| total | {len(results)} | {total_lines} | {total_covered} | {total:.1f}% |")

    per_file = []
    for path in image:
        entry = results[path]
        if entry["lines"]:
            per_file.append(f"{100.0 * entry['covered'] / entry['lines']:6.1f}%  {entry['covered']:5d}/{entry['lines']:<5d} {path}")
        else:
            per_file.append(f"    {entry['state']:<30s} {path}")
    per_file.append(f"{total:6.1f}%  {total_covered:5d}/{total_lines:<5d} total of the image")
    out += ["", "Per file:", ""] + per_file

    out.append("")
    out.append("Uncovered lines by cause:")
    out.append("")
    out.append("| Cause | " + " | ".join(UNITS) + " | total |")
    out.append("|---|" + "---|" * (len(UNITS) + 1))
    for cause, title in CAUSES:
        counts = [sum(1 for entry in results.values() if entry["unit"] == unit
                      for _, kind, _ in entry["missed"] if kind == cause) for unit in UNITS]
        out.append(f"| {title} | " + " | ".join(str(count) for count in counts) + f" | {sum(counts)} |")

    blocks = []
    for path, entry in results.items():
        with open(os.path.join(root, path), errors="replace") as handle:
            functions = function_ranges(handle.read().splitlines())
        blocks += blocks_of(entry, files.get(path, {}), functions)
    blocks.sort(key=lambda block: (-block[0], block[1], block[2]))
    out.append("")
    out.append(f"Largest uncovered blocks ({min(args.blocks, len(blocks))} of {len(blocks)}):")
    out.append("")
    for size, path, first, last, cause, label in blocks[:args.blocks]:
        out.append(f"{size:4d}  {path}:{first}-{last}  [{cause}]  {label}")

    unmeasured = [entry["path"] for entry in results.values()
                  if entry["state"] in ("not compiled", "no lines, not compiled", "compiled, no instance reached")]
    text = "\n".join(out) + "\n"
    with open(os.path.join(coverage_dir, "report.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(coverage_dir, "lines.txt"), "w") as handle:
        handle.write("\n".join(per_file) + "\n")
    print(text, end="")

    status = 0
    if unmeasured and not args.partial:
        print(f"FAIL coverage (files with code that no test elaborated, so the figure is incomplete: {' '.join(unmeasured)})")
        status = 1
    if args.require is not None and total < args.require:
        print(f"FAIL coverage ({total:.1f}% of the image's lines, {args.require:.0f}% required)")
        status = 1
    if status == 0:
        scope = f", {len(unmeasured)} files of the image not compiled" if unmeasured else ""
        print(f"PASS coverage ({total:.1f}% of {total_lines} lines{scope})")
    return status


if __name__ == "__main__":
    sys.exit(main())
