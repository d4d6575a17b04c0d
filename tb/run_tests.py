#!/usr/bin/env python3
"""Build and run the testbenches named in tb/tests.list."""

import argparse
import concurrent.futures
import fnmatch
import glob
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MAX_JOBS = 8
RESULT = re.compile(r"^RESULT (PASS|FAIL)(.*)$", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


class ListError(Exception):
    pass


class Bench:
    def __init__(self, name, top):
        self.name = name
        self.top = top
        self.rtl = []
        self.tb = []
        self.needs = []
        self.flags = {"verilator": [], "icarus": []}


class Test:
    def __init__(self, name, bench, simulator, group, timeout, plusargs):
        self.name = name
        self.bench = bench
        self.simulator = simulator
        self.group = group
        self.timeout = timeout
        self.plusargs = plusargs


def parse_list(path):
    benches = {}
    tests = []
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].rstrip()
            if not line.strip():
                continue
            words = line.split()
            where = f"{path}:{number}"
            if words[0] == "bench":
                if len(words) != 3:
                    raise ListError(f"{where}: bench NAME TOP")
                current = Bench(words[1], words[2])
                benches[current.name] = current
            elif words[0] in ("rtl", "tb", "needs") and raw[0].isspace() and current:
                getattr(current, words[0]).extend(words[1:])
            elif words[0] in ("verilator", "icarus") and raw[0].isspace() and current:
                current.flags[words[0]].extend(words[1:])
            elif words[0] == "test":
                current = None
                if len(words) < 6:
                    raise ListError(f"{where}: test NAME BENCH SIMULATOR GROUP TIMEOUT [PLUSARGS]")
                name, bench, simulator, group, timeout = words[1:6]
                if bench not in benches:
                    raise ListError(f"{where}: unknown bench {bench}")
                if simulator not in ("verilator", "icarus"):
                    raise ListError(f"{where}: unknown simulator {simulator}")
                if group not in ("short", "full"):
                    raise ListError(f"{where}: group must be short or full")
                tests.append(Test(name, benches[bench], simulator, group, int(timeout), words[6:]))
            else:
                raise ListError(f"{where}: cannot parse '{line.strip()}'")
    names = [test.name for test in tests]
    duplicates = {name for name in names if names.count(name) > 1}
    if duplicates:
        raise ListError(f"{path}: duplicate test names {sorted(duplicates)}")
    return tests


def expand(patterns, root=ROOT):
    """Return (files, missing patterns) with globs resolved against root."""
    files, missing = [], []
    for pattern in patterns:
        if pattern.startswith("@"):
            # a file list of the project, one path a line
            listing = os.path.join(root, pattern[1:])
            if not os.path.exists(listing):
                missing.append(pattern[1:])
                continue
            with open(listing) as handle:
                entries = [line.split("#", 1)[0].strip() for line in handle]
            listed, absent = expand([entry for entry in entries if entry], root)
            files.extend(path for path in listed if path not in files)
            missing.extend(absent)
            continue
        matches = sorted(glob.glob(os.path.join(root, pattern)))
        if not matches:
            missing.append(pattern)
        files.extend(match for match in matches if match not in files)
    return files, missing


def modules_in(files):
    found = set()
    for path in files:
        with open(path, errors="replace") as handle:
            found.update(MODULE.findall(handle.read()))
    return found


class Runner:
    def __init__(self, build_dir, rtl_root, verbose, coverage=False):
        self.build_dir = build_dir
        self.rtl_root = rtl_root
        self.coverage = coverage
        self.verbose = verbose
        self.build_locks = {}
        self.build_results = {}
        self.lock = threading.Lock()

    def build(self, bench, simulator):
        key = (bench.name, simulator)
        with self.lock:
            lock = self.build_locks.setdefault(key, threading.Lock())
        with lock:
            if key not in self.build_results:
                self.build_results[key] = self._build(bench, simulator)
            return self.build_results[key]

    def _build(self, bench, simulator):
        tool = "verilator" if simulator == "verilator" else "iverilog"
        if shutil.which(tool) is None:
            return None, f"tool missing: {tool}"
        if simulator == "icarus" and shutil.which("vvp") is None:
            return None, "tool missing: vvp"

        rtl, missing = expand(bench.rtl, self.rtl_root)
        if missing:
            return None, "not built: no " + " ".join(missing)
        absent = [name for name in bench.needs if name not in modules_in(rtl)]
        if absent:
            return None, "not built: module " + " ".join(absent)
        tb, missing = expand(bench.tb)
        if missing:
            return None, "testbench file missing: " + " ".join(missing)

        flavour = simulator + ("-coverage" if self.coverage and simulator == "verilator" else "")
        work = os.path.join(self.build_dir, flavour, bench.name)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        log = os.path.join(work, "build.log")
        includes = [os.path.join(ROOT, "tb", "common")]
        if simulator == "verilator":
            binary = os.path.join(work, "sim")
            command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "--x-assign", "unique", "--x-initial", "unique", "-j", "1",
                       "--top-module", bench.top, "--Mdir", os.path.join(work, "obj"), "-o", binary]
            if self.coverage:
                command.append("--coverage-line")
            command += [f"-I{path}" for path in includes] + bench.flags["verilator"] + tb + rtl
        else:
            binary = os.path.join(work, "sim.vvp")
            command = ["iverilog", "-g2012", "-s", bench.top, "-o", binary]
            command += [f"-I{path}" for path in includes] + bench.flags["icarus"] + tb + rtl
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work,
                                        timeout=1200)
            except subprocess.TimeoutExpired:
                return None, f"build timeout, see {os.path.relpath(log, ROOT)}"
        if result.returncode != 0 or not os.path.exists(binary):
            return None, f"build failed, see {os.path.relpath(log, ROOT)}"
        return binary, None

    def run(self, test):
        start = time.time()
        binary, reason = self.build(test.bench, test.simulator)
        if reason:
            return test, False, reason, time.time() - start

        plusargs = []
        for argument in test.plusargs:
            match = re.match(r"^(\+\w+=)(tests/.*|tb/.*)$", argument)
            if match:
                path = os.path.join(ROOT, match.group(2))
                if not os.path.exists(path):
                    return test, False, f"test data missing: {match.group(2)}", time.time() - start
                argument = match.group(1) + path
            plusargs.append(argument)

        log_dir = os.path.join(self.build_dir, "logs")
        os.makedirs(log_dir, exist_ok=True)
        log = os.path.join(log_dir, test.name + ".log")
        if test.simulator == "verilator":
            command = [binary] + plusargs
            if self.coverage:
                coverage_dir = os.path.join(self.build_dir, "coverage")
                os.makedirs(coverage_dir, exist_ok=True)
                command.append(f"+verilator+coverage+file+{os.path.join(coverage_dir, test.name + '.dat')}")
        else:
            command = ["vvp", "-n", binary] + plusargs
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        cwd=os.path.dirname(binary), timeout=test.timeout,
                                        stdin=subprocess.DEVNULL)
                code = result.returncode
            except subprocess.TimeoutExpired:
                return test, False, f"timeout after {test.timeout} s", time.time() - start
        with open(log, errors="replace") as handle:
            text = handle.read()
        seconds = time.time() - start
        verdicts = RESULT.findall(text)
        where = os.path.relpath(log, ROOT)
        if not verdicts:
            first = next((line for line in text.splitlines() if "ERROR" in line or "Error" in line), "")
            return test, False, f"no result line, exit {code}, {first.strip()[:120]} see {where}", seconds
        verdict, detail = verdicts[-1]
        if verdict != "PASS":
            return test, False, f"{detail.strip()[:160]}, see {where}", seconds
        if code != 0:
            return test, False, f"exit {code} after a pass line, see {where}", seconds
        if re.search(r"^ERROR", text, re.MULTILINE):
            return test, False, f"error lines in log, see {where}", seconds
        return test, True, detail.strip(), seconds


def read_known_misses(path):
    """Return {test name: reason} from the known-miss list, empty if there is none."""
    misses = {}
    if not os.path.exists(path):
        return misses
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, _, reason = line.partition(" ")
            if not reason.strip():
                raise SystemExit(f"{path}:{number}: a known miss needs its reason")
            misses[name] = reason.strip()
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="test names or glob patterns")
    parser.add_argument("--short", action="store_true", help="only the CI group")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tests"))
    parser.add_argument("--list", default=os.path.join(ROOT, "tb", "tests.list"))
    parser.add_argument("--simulator", choices=("verilator", "icarus"))
    parser.add_argument("--rtl-root", default=ROOT,
                        help="take the rtl files from this tree instead, for planted-fault runs")
    parser.add_argument("--plusargs", default="", help="extra plusargs for every selected test")
    parser.add_argument("--coverage", action="store_true",
                        help="line coverage of rtl/ over the Verilator tests, written to BUILD/coverage")
    parser.add_argument("--show", action="store_true", help="print the selected tests and stop")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    try:
        tests = parse_list(args.list)
    except (OSError, ListError) as error:
        print(f"FAIL test-list ({error})")
        print("0 passed, 1 failed")
        return 1

    extra = args.plusargs.split()
    if args.short:
        tests = [test for test in tests if test.group == "short"]
    if args.simulator:
        tests = [test for test in tests if test.simulator == args.simulator]
    unmatched = []
    if args.names:
        selected = []
        for pattern in args.names:
            hits = [test for test in tests if fnmatch.fnmatch(test.name, pattern)]
            if not hits:
                unmatched.append(pattern)
            selected += [test for test in hits if test not in selected]
        tests = selected
    # an extra +name=value replaces the test's own +name=
    for test in tests:
        names = {argument.split("=", 1)[0] + "=" for argument in extra if "=" in argument}
        test.plusargs = [argument for argument in test.plusargs
                         if not any(argument.startswith(name) for name in names)] + extra
    if args.show:
        for test in tests:
            print(f"{test.name} {test.bench.name} {test.simulator} {test.group}")
        return 0

    build_dir = os.path.abspath(args.build)
    os.makedirs(build_dir, exist_ok=True)
    runner = Runner(build_dir, os.path.abspath(args.rtl_root), args.verbose, args.coverage)
    if args.coverage:
        shutil.rmtree(os.path.join(build_dir, "coverage"), ignore_errors=True)
    jobs = max(1, min(args.jobs, MAX_JOBS))
    passed = failed = 0
    for pattern in unmatched:
        print(f"FAIL {pattern} (no such test)", flush=True)
        failed += 1
    if not tests and not unmatched:
        print("FAIL selection (no tests selected)")
        failed += 1

    # A known miss still runs. Its failure is reported as MISS and listed in the
    # README; a known miss that passes fails the run until the list is updated.
    known_misses = read_known_misses(os.path.join(os.path.dirname(os.path.abspath(args.list)), "known_misses.txt"))
    misses = 0

    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for test, ok, detail, seconds in pool.map(runner.run, tests):
            if test.name in known_misses and not ok:
                misses += 1
                print(f"MISS {test.name} (known: {known_misses[test.name]}; got: {detail})", flush=True)
            elif test.name in known_misses:
                failed += 1
                print(f"FAIL {test.name} (passes but is listed as a known miss, update the list)", flush=True)
            elif ok:
                passed += 1
                suffix = f" ({seconds:.0f} s, {detail})" if args.verbose else ""
                print(f"PASS {test.name}{suffix}", flush=True)
            else:
                failed += 1
                print(f"FAIL {test.name} ({detail})", flush=True)
    if misses:
        print(f"{misses} known misses, listed in the README's known issues", flush=True)
    if args.coverage:
        # per unit and per file in BUILD/coverage/report.txt and lines.txt
        command = [sys.executable, os.path.join(ROOT, "tools", "coverage_report.py"), "--build", build_dir,
                   "--root", os.path.abspath(args.rtl_root)]
        if args.names or args.short:
            command.append("--partial")
        result = subprocess.run(command, capture_output=True, text=True)
        verdict = [line for line in result.stdout.splitlines() if line.startswith(("PASS coverage", "FAIL coverage"))]
        report = os.path.join(build_dir, "coverage", "report.txt")
        if report.startswith(ROOT + os.sep):
            report = os.path.relpath(report, ROOT)
        print(f"{verdict[-1]}, per unit in {report}" if verdict
              else f"FAIL coverage (no verdict from the report, exit {result.returncode}: {result.stdout.strip()[-200:]})",
              flush=True)
        if result.returncode != 0 or not verdict:
            failed += 1
    if args.verbose:
        print(f"wall time {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
