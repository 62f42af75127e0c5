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


def run(args, sources, plusargs, work):
    work.mkdir(parents=True, exist_ok=True)
    (work / "sources.txt").write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")
    command = [str(Path(args.simulator).resolve()), "--top", args.top, "--list", "sources.txt", "--log", "sim.log",
               "--define", "FUNCTIONAL", "--include", str(Path("rtl").resolve())]
    for word in plusargs.split() + [f"+period_ns={args.period}"]:
        command += ["--plusarg", word]
    try:
        result = subprocess.run(command, cwd=work, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, [], f"ran past {args.timeout} s"
    log = (work / "sim.log").read_text(errors="replace").splitlines() if (work / "sim.log").exists() else []
    figures = []
    for line in log:
        match = FIGURE.match(line.strip())
        if match:
            figures.append((match.group(1), float(match.group(2))))
    verdict = "BENCH PASS" if any(line.strip() == "BENCH PASS" for line in log[-5:]) else "BENCH FAIL"
    if result.returncode not in (0, 1):
        return None, figures, f"simulator ended with code {result.returncode}"
    return verdict, figures, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--memory-models", nargs="+", required=True)
    parser.add_argument("--cell-models", nargs="*", default=[])
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", action="append", required=True, help="one bench run, as test=NAME,seed=N")
    parser.add_argument("--period", default="8.333")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    # Collect the RTL and the bench
    design = json.loads(Path(args.design).read_text())
    args.top = design["bench"]["top"]
    sources = design["files"] + design["bench"]["files"] + args.memory_models + args.cell_models
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        print(f"FAIL: missing source {missing[0]}")
        return 1

    # Run each host order and collect its rate figures
    misses = []
    for run_name in args.run:
        plusargs = " ".join("+" + word for word in run_name.split(","))
        name = re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")
        print(f"rate: {plusargs}", flush=True)
        verdict, figures, problem = run(args, sources, plusargs, Path(args.work) / name)
        if verdict is None:
            print(f"FAIL: {plusargs}: {problem}")
            return 1
        if not figures:
            print(f"FAIL: {plusargs}: the run printed no rate figure")
            return 1
        for figure, value in figures:
            state = "ok" if value <= RATE_LIMIT else "over"
            print(f"rate:   {figure} {value:.2f} ({state})", flush=True)
            if value > RATE_LIMIT:
                misses.append(f"{plusargs} {figure} {value:.2f}")
        if verdict != "BENCH PASS" and not any(value > RATE_LIMIT for _, value in figures):
            print(f"FAIL: {plusargs}: the bench failed for a reason other than its rate (see {Path(args.work) / name / 'sim.log'})")
            return 1

    if misses:
        print(f"FAIL: above {RATE_LIMIT} cycles per stripe: " + "; ".join(misses))
        return 1
    print(f"PASS: every run at most {RATE_LIMIT} cycles per stripe")
    return 0


if __name__ == "__main__":
    sys.exit(main())
