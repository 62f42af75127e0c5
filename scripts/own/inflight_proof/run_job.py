#!/usr/bin/env python3
# In-flight proof job

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
JOB = Path("scripts/own/inflight_proof/inflight.sby")
DEFINES = ROOT / "rtl/sba_defs.vh"
HARNESS = ROOT / "scripts/own/inflight_proof/inflight_clock.v"
TOOLS = ["sby", "yosys", "yosys-smtbmc", "yices-smt2"]
BAD_CLAIMS = {
    "bad": ("live_count < ENTRIES", "one entry always stays free"),
    "bad_delay": ("command_valid == valid2", "the slice takes the model's commands two cycles later"),
    "bad_state": ("slice_state == model_state2", "the slice's table holds the model's state of two cycles ago"),
}
BAD_INPUTS = {
    "bad_skew": (2, "with the top's and the slice's resets released up to three cycles apart"),
    "bad_release": (8, "with the slice's reset released up to six cycles after the top's"),
}
PARTS = {
    "prove_1": "the top's table model never takes a miss while full, each command stage carries "
               "exactly the model's commands and drain reads, one cycle per stage, and the slice takes "
               "every command, read and memory test request that the top offers on the next edge, so "
               "none reaches it before its reset has released",
    "prove_2": "the first shadow table holds the model's state of one cycle earlier and never takes a "
               "miss while full",
    "prove_3": "the second shadow table holds the first one's state of one cycle earlier, never takes "
               "a miss while full, and is empty while the slice's reset is asserted",
    "prove_4": "the slice's table holds the second shadow's state of one cycle earlier, never takes a "
               "miss while full and never flags an overflow",
    "prove_5": "the slice's table holds the model's state of three cycles earlier",
}


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


def claim_text(source, line):
    path = ROOT / "scripts/own/inflight_proof" / source
    text = path.read_text().splitlines()[int(line) - 1].strip()
    return re.sub(r"^(assert|cover)\s*\(|\);$", "", text)


def witness_claim(work, name):
    # Claims made through the CLAIM macro carry no source line, so read the
    # comparison that drives the check from the job's model
    model = ROOT / work / "model/design_prep.il"
    if not model.exists():
        return name
    text = model.read_text(errors="replace")
    cell = re.search(r"cell \$assert \\" + re.escape(name) + r"\n\s+connect \\A (\S+)", text)
    if not cell:
        return name
    driver = re.search(r"cell \$eq \S+\n(?:\s+parameter .*\n)*\s+connect \\Y " + re.escape(cell.group(1))
                       + r"\n\s+connect \\B (\S+)\n\s+connect \\A (\S+)", text)
    if not driver:
        return name
    return f"{driver.group(2).lstrip(chr(92))} == {driver.group(1).lstrip(chr(92))}"


def release_skew():
    found = re.search(r"parameter\s+SKEW\s*=\s*(\d+)", HARNESS.read_text())
    if not found:
        fail(f"no SKEW in {HARNESS.relative_to(ROOT)}")
    return int(found.group(1))


def table_entries():
    found = re.search(r"`define\s+SBA_INFLIGHT_ENTRIES\s+(\d+)", DEFINES.read_text())
    if not found:
        fail(f"no SBA_INFLIGHT_ENTRIES in {DEFINES.relative_to(ROOT)}")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--task", required=True, choices=[*PARTS, "reach", *BAD_CLAIMS, *BAD_INPUTS])
    parser.add_argument("--work", required=True)
    # The reach task took 855 s in CI and 1,130 s on a loaded machine
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # Check the tools
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        fail(f"{args.task}: not found on PATH: {' '.join(missing)}")

    # Run the task from the top of the repository, where the job's paths start
    work = Path(args.work)
    (ROOT / work.parent).mkdir(parents=True, exist_ok=True)
    log_path = work.parent / f"{args.task}.log"
    print(f"inflight: task {args.task} started, log {log_path}", flush=True)
    start = time.time()
    command = ["sby", "-f", "-d", str(work), str(JOB), args.task]
    with open(ROOT / log_path, "w") as log:
        job = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = job.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            # Stop the solvers too, which sby starts in the same session
            os.killpg(job.pid, signal.SIGTERM)
            job.wait()
            fail(f"{args.task}: no answer within {args.timeout} s")
    seconds = time.time() - start

    # Show what the engines reported
    log_text = (ROOT / log_path).read_text(errors="replace")
    for line in log_text.splitlines():
        if re.search(r"summary: |Temporal induction|DONE", line) and "Elapsed" not in line:
            print("inflight: " + re.sub(r"^SBY \S+ \[[^]]*\] ", "", line), flush=True)
    print(f"inflight: task {args.task} took {seconds:.0f} s", flush=True)

    entries = table_entries()
    status_path = ROOT / work / "status"
    status = status_path.read_text().split()[0] if status_path.exists() else "MISSING"

    # Judge a counterexample first, since the bad task expects one
    failed = re.search(r"failed assertion \S+ at (\S+?)\.sv:(\d+)\.\S+ step (\d+)", log_text)
    if status == "FAIL" and code == 2 and failed:
        source, line, step = failed.groups()
        claim = claim_text(source + ".sv", line)
        trace = re.search(r"counterexample trace(?: \[\w+\])?: (\S+)", log_text)
        where = f", trace {trace.group(1)}" if trace else ""
        message = (f"counterexample to {claim} at step {step}, in half clock cycles from reset "
                   f"({source}.sv line {line}){where}")
        if args.task in BAD_CLAIMS and claim == BAD_CLAIMS[args.task][0]:
            print(f"PASS: {args.task}: the wrong claim that {BAD_CLAIMS[args.task][1]} fails, {message}")
            return
        fail(f"{args.task}: {message}")

    if args.task in BAD_INPUTS and status == "FAIL":
        fail(f"{args.task}: some claims hold {BAD_INPUTS[args.task][1]}, so the job missed its fault "
             f"(see {log_path})")

    if status != "PASS" or code != 0:
        names = re.findall(r"failed assertion \S+\.(_witness_\.check_\d+) at\s*$", log_text, re.MULTILINE)
        claims = "; ".join(witness_claim(work, name) for name in names)
        verdict = "counterexample" if status == "FAIL" else "no verdict"
        where = f" to {claims}" if claims else ""
        fail(f"{args.task}: {verdict}{where}, status {status}, exit code {code} (see {log_path})")

    if args.task in PARTS:
        if "successful proof by k-induction" not in log_text:
            fail(f"{args.task}: passed without a k-induction proof")
        print(f"PASS: {args.task}: {PARTS[args.task]}, by k-induction for every input sequence after "
              f"reset, with the top's and the slice's resets released up to {release_skew()} cycles apart "
              f"and the earlier parts assumed ({entries} entries)")
    elif args.task == "reach":
        covers = entries + 3
        reached = len(set(re.findall(r"Reached cover statement in step \d+ at .*\((\S+)\)", log_text)))
        if reached != covers:
            fail(f"reach: {reached} of {covers} cover statements reached")
        print(f"PASS: reach: each of the {entries} entries is live, the top holds a beat, and the slice "
              "takes a read on its first edge out of reset two cycles after the top released, and "
              "releases two cycles before the top in another trace, on traces from reset")
    elif args.task in BAD_INPUTS:
        covers, wrong = BAD_INPUTS[args.task]
        found = sorted(set(re.findall(r"reached cover statement \S+ at (\S+?\.sv):(\d+)\.\S+ step (\d+)",
                                      log_text)), key=lambda hit: int(hit[1]))
        if len(found) != covers:
            fail(f"{args.task}: {len(found)} of {covers} claims fail {wrong}, so the job missed its fault")
        for source, line, step in found:
            print(f"inflight: {args.task}: reached {claim_text(source, line)} at step {step} "
                  f"({source} line {line})", flush=True)
        print(f"PASS: {args.task}: each of the {covers} claims fails {wrong}, on the traces above")
    else:
        fail(f"{args.task}: no counterexample to the wrong claim that {BAD_CLAIMS[args.task][1]}, "
             "so the job missed its fault")


if __name__ == "__main__":
    main()
