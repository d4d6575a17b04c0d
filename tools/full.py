#!/usr/bin/env python3
"""Every full-size result from committed files, steps side by side under a core budget."""

import argparse
import os
import re
import subprocess
import sys
import threading
import time

# name, make targets, cores, extra make arguments
STEPS = [
    ("ci", ["ci"], 6, []),
    ("tb-full", ["tb-full"], 5, ["JOBS=5"]),
    ("coverage", ["coverage"], 4, ["JOBS=4"]),
    ("rate-core", ["rate-16k", "rate-2k4k", "rate-1k", "rate-packages"], 3, ["-j2"]),
    ("rate-image", ["rate-image"], 6, ["RATE_JOBS=6"]),
    ("gate", ["gate-smoke", "gate-chunks"], 1, []),
    ("model", ["model"], 1, []),
    ("route-seeds", ["route-seeds"], 4, ["-k", "-j4"]),
    ("bitstream", ["route", "bitstream"], 1, []),
    ("timing-checks", ["timing-checks"], 2, []),
    ("timing-checks-other", ["timing-checks"], 2, ["SEED=$OTHER"]),
]

# steps that need another step's results first
AFTER = {"bitstream": "route-seeds", "timing-checks": "route-seeds", "timing-checks-other": "route-seeds"}


def seeds_verdict(build, seeds, committed):
    """Each seed's clocks from its summary; met on the committed seed and one other."""
    met = {}
    lines = []
    for seed in seeds:
        folder = os.path.join(build, "syn", f"seed{seed}")
        summary = os.path.join(folder, "summary.txt")
        failed = os.path.join(folder, "summary.failed")
        if os.path.exists(summary):
            met[seed] = True
            text = open(summary).read()
        elif os.path.exists(failed):
            met[seed] = False
            text = open(failed).read()
        else:
            met[seed] = False
            text = "no summary\n"
        clocks = re.findall(r"^\s+(\S+)\s+([\d.]+) MHz at\s+[\d.]+ MHz", text, re.MULTILINE)
        lines.append(f"seed {seed}: {'met' if met[seed] else 'MISSED'} " +
                     ", ".join(f"{name} {value}" for name, value in clocks))
    others = [seed for seed in seeds if seed != committed and met.get(seed)]
    ok = met.get(committed, False) and len(others) >= 1
    return ok, lines


def flow_default(name):
    """The default of a make variable set with ?= in syn/flow.mk, so the committed seed is written once."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "syn", "flow.mk")
    with open(path) as handle:
        match = re.search(rf"^{name}\s*\?=\s*(.+?)\s*$", handle.read(), re.MULTILINE)
    if not match:
        sys.exit(f"full: no default of {name} in syn/flow.mk")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--cores", type=int, default=14)
    parser.add_argument("--only", nargs="*", help="run these steps only")
    parser.add_argument("--seed", default=os.environ.get("SEED") or flow_default("SEED"))
    parser.add_argument("--seeds", default=flow_default("SEEDS"))
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    logs = os.path.join(build, "full")
    os.makedirs(logs, exist_ok=True)
    steps = [step for step in STEPS if not args.only or step[0] in args.only]
    if args.only and len(steps) != len(args.only):
        sys.exit(f"full: unknown step in {args.only}")

    results = {}
    running = {}
    lock = threading.Lock()
    free = [args.cores]

    def run(step):
        name, targets, cores, extra = step
        start = time.time()
        # the other seed of the timing checks is the first other seed that met every clock
        other = next((seed for seed in args.seeds.split() if seed != args.seed and
                      os.path.exists(os.path.join(build, "syn", f"seed{seed}", "summary.txt"))), None)
        if any("$OTHER" in word for word in extra) and other is None:
            with lock:
                results[name] = ("FAIL (no other seed met every clock)", 0.0, [])
                free[0] += cores
                del running[name]
            print(f"full: {name}: FAIL (no other seed met every clock)", flush=True)
            return
        extra = [word.replace("$OTHER", other or "") for word in extra]
        command = ["make", f"BUILD={build}", f"SEED={args.seed}", f"SEEDS={args.seeds}"] + extra + targets
        with open(os.path.join(logs, f"{name}.log"), "w") as log:
            log.write(" ".join(command) + "\n")
            log.flush()
            code = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        verdict = "pass" if code == 0 else f"FAIL (exit {code})"
        detail = []
        if name == "route-seeds":
            ok, detail = seeds_verdict(build, args.seeds.split(), args.seed)
            verdict = "pass" if ok else "FAIL (committed seed and one other must meet every clock)"
        with lock:
            results[name] = (verdict, minutes, detail)
            free[0] += cores
            del running[name]
        print(f"full: {name}: {verdict} in {minutes:.1f} min", flush=True)
        for line in detail:
            print(f"full:   {line}", flush=True)

    waiting = list(steps)
    threads = []
    while waiting or running:
        with lock:
            for step in list(waiting):
                name, _, cores, _ = step
                if name in AFTER and AFTER[name] not in results and any(s[0] == AFTER[name] for s in steps):
                    continue
                if cores <= free[0] or not running:
                    free[0] -= cores
                    running[name] = step
                    waiting.remove(step)
                    thread = threading.Thread(target=run, args=(step,))
                    thread.start()
                    threads.append(thread)
        time.sleep(5)
    for thread in threads:
        thread.join()

    print("full: summary")
    failed = 0
    for name, _, _, _ in steps:
        verdict, minutes, _ = results[name]
        print(f"full: {name:14s} {verdict:10s} {minutes:7.1f} min")
        failed += verdict != "pass"
    print(f"full: {len(steps) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
