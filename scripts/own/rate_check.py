#!/usr/bin/env python3
# Sustained rate over host orders

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

RATE_LIMIT = 80.0
FIGURE = re.compile(r"^(?:FIGURE )?(stripe_cycles\w*) ([0-9.]+)\s*$")
SUMMARY = re.compile(r"^BENCH FAIL: \d+ errors$")
BEYOND = "_beyond_storage"


def read_runs(path):
    runs = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(",")
        if not words[0].startswith("test=") or any("=" not in word or " " in word for word in words):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        runs.append(words)
    return runs


def run(args, sources, words, work):
    work.mkdir(parents=True, exist_ok=True)
    (work / "sources.txt").write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")
    command = [str(Path(args.simulator).resolve()), "--top", args.top, "--list", "sources.txt", "--log", "sim.log",
               "--define", "FUNCTIONAL", "--include", str(Path("rtl").resolve())]
    for word in words + [f"period_ns={args.period}"]:
        command += ["--plusarg", "+" + word]
    try:
        result = subprocess.run(command, cwd=work, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, [], f"ran past {args.timeout} s"
    log = (work / "sim.log").read_text(errors="replace").splitlines() if (work / "sim.log").exists() else []
    if result.returncode not in (0, 1):
        return None, [], f"the simulator ended with code {result.returncode}"
    figures = []
    for line in log:
        match = FIGURE.match(line.strip())
        if match:
            figures.append((match.group(1), float(match.group(2))))
    failures = [line.strip() for line in log if line.startswith("BENCH FAIL")]
    passed = any(line.strip() == "BENCH PASS" for line in log[-5:])
    return passed, figures, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--memory-models", nargs="+", required=True)
    parser.add_argument("--cell-models", nargs="*", default=[])
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", required=True, help="file of bench runs, one a line as test=NAME,seed=N,...")
    parser.add_argument("--period", default="8.333")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    # Collect the RTL, the bench and the runs
    design = json.loads(Path(args.design).read_text())
    args.top = design["bench"]["top"]
    sources = design["files"] + design["bench"]["files"] + args.memory_models + args.cell_models
    missing = [source for source in sources + [args.runs] if not Path(source).is_file()]
    if missing:
        print(f"FAIL: missing file {missing[0]}")
        return 1
    try:
        runs = read_runs(args.runs)
    except ValueError as problem:
        print(f"FAIL: {problem}")
        return 1
    if not runs:
        print(f"FAIL: {args.runs} lists no run")
        return 1

    # Run each host order; judge its figures unless they are beyond the storage bound
    misses = []
    judged = 0
    reported = []
    for words in runs:
        name = ",".join(words)
        print(f"rate: {name}", flush=True)
        work = Path(args.work) / re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
        passed, figures, failures = run(args, sources, words, work)
        if passed is None:
            print(f"FAIL: {name}: {failures}")
            return 1
        if not figures:
            print(f"FAIL: {name}: the run printed no rate figure (see {work / 'sim.log'})")
            return 1
        for figure, value in figures:
            if figure.endswith(BEYOND):
                print(f"rate:   {figure} {value:.2f} (beyond the storage bound, not judged)", flush=True)
                reported.append(f"{name} {figure} {value:.2f}")
                continue
            judged += 1
            state = "ok" if value <= RATE_LIMIT else "over"
            print(f"rate:   {figure} {value:.2f} ({state})", flush=True)
            if value > RATE_LIMIT:
                misses.append(f"{name} {figure} {value:.2f}")
        other = [line for line in failures if "cycles per stripe" not in line and not SUMMARY.match(line)]
        if other or not (passed or failures):
            print(f"FAIL: {name}: the bench failed for a reason other than its rate: {(other or ['no verdict'])[0]}")
            return 1

    print(f"rate: {judged} figures judged, {len(reported)} beyond the storage bound reported")
    if misses:
        print(f"FAIL: above {RATE_LIMIT} cycles per stripe: " + "; ".join(misses))
        return 1
    print(f"PASS: every order within the storage bound at most {RATE_LIMIT} cycles per stripe")
    return 0


if __name__ == "__main__":
    sys.exit(main())
