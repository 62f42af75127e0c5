#!/usr/bin/env python3
# Simulation run with a verdict

import argparse
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="prefix of the bench's progress lines")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    missing = [source for source in args.sources if not Path(source).is_file()]
    if missing:
        print(f"FAIL: missing source {missing[0]}")
        return 1
    (work / "sources.txt").write_text("\n".join(str(Path(source).resolve()) for source in args.sources) + "\n")
    print(f"{args.name}: simulating {args.top} from {len(args.sources)} files", flush=True)

    command = [str(Path(args.simulator).resolve()), "--top", args.top, "--list", "sources.txt", "--log", "sim.log"]
    for folder in args.include:
        command += ["--include", str(Path(folder).resolve())]
    for define in args.define:
        command += ["--define", define]
    try:
        result = subprocess.run(command, cwd=work, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL: the simulation ran past {args.timeout} s")
        return 1

    # Pass on the bench's progress and its verdict, which must be its last word
    log = (work / "sim.log").read_text(errors="replace").splitlines() if (work / "sim.log").exists() else []
    verdicts = []
    for line in log:
        if line.startswith(f"{args.name}:"):
            print(line, flush=True)
        elif line.startswith("PASS") or line.startswith("FAIL"):
            verdicts.append(line)
    if result.returncode != 0:
        errors = [line for line in log if "error" in line.lower()][:3]
        print(f"FAIL: the simulator ended with code {result.returncode} ({'; '.join(errors) or 'see ' + str(work / 'sim.log')})")
        return 1
    if len(verdicts) != 1:
        print(f"FAIL: the bench gave {len(verdicts)} verdicts (see {work / 'sim.log'})")
        return 1
    print(verdicts[0])
    return 0 if verdicts[0].startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
