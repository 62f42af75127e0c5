#!/usr/bin/env python3
# Survivor proof job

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
JOB = Path("scripts/own/survivor_proof/survivors.sby")
TOOLS = ["sby", "yosys", "yosys-smtbmc", "yices-smt2", "yosys-abc"]

# Each proof task, the mutant it answers and what it shows
PROOFS = {
    "drain": "rtl/drain_sched.v queue never reset: every drain output but the head agrees, "
             "and the head only selects stripe table entries",
    "command_addr": "rtl/write_path.v command_addr never reset: commands, bank enables and the "
                    "overflow flag agree, both write queues take the same inputs, and each bank's "
                    "address and data agree whenever it takes them, for any queue",
    "mbist": "rtl/mbist_ctrl.v address never reset: the test status, fail flags, enables and data "
             "agree, and each memory's test address agrees whenever it is read or written",
    "release": "rtl/stripe_entry.v release of member 0 forced on: every pending release names "
               "the same slots",
}
PROOFS.update({
    f"queue_head_{offset}": f"rtl/write_queue.v head never reset, at offset {offset} after a reset: "
                            "every queue output agrees in every cycle"
    for offset in range(16)
})
REACH = {
    "drain_reach": "the heads differ, also as a stripe starts to drain",
    "queue_reach": "writes leave from heads 5 slots apart",
    "command_reach": "an idle command address differs, and each queue takes a new stored address",
    "mbist_reach": "an idle test address differs, and a test runs after it",
    "release_reach": "a release names no slot of member 0",
}
# Wrong inputs: one more register left without reset, or the beat order not kept
BAD = {
    "drain_bad": "read_pointer never reset as well",
    "queue_bad": "occupancy never reset as well",
    "command_bad": "command_valid never reset as well",
    "mbist_bad": "running never reset as well",
    "release_bad": "beats taken out of order",
}


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


def run_task(task, work, timeout):
    log_path = ROOT / f"{work}.log"
    command = ["sby", "-f", "-d", str(work), str(JOB), task]
    with open(log_path, "w") as log:
        job = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            job.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Stop the solvers too, which sby starts in the same session
            os.killpg(job.pid, signal.SIGKILL)
            job.wait()
            return "TIMEOUT", log_path
    status_file = ROOT / work / "status"
    if not status_file.exists():
        return "ERROR", log_path
    status = status_file.read_text().split()
    return (status[0] if status else "ERROR"), log_path


def failed_claim(log_path):
    found = re.search(r"failed assertion \S+ at (\S+)( step \d+)?", log_path.read_text(errors="replace"))
    return found.group(1) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--task", required=True, choices=sorted(list(PROOFS) + list(REACH) + list(BAD)))
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        fail(f"{args.task}: {', '.join(missing)} not found")

    work = Path(args.work)
    (ROOT / work).parent.mkdir(parents=True, exist_ok=True)
    started = time.time()
    print(f"survivor proof: {args.task} started")
    status, log_path = run_task(args.task, work, args.timeout)
    seconds = time.time() - started

    # Judge the task by its kind
    if args.task in PROOFS:
        if status != "PASS":
            fail(f"{args.task}: {status} after {seconds:.0f} s, {PROOFS[args.task]} not proved "
                 f"(see {log_path.relative_to(ROOT)})")
        print(f"PASS: {args.task} in {seconds:.0f} s, {PROOFS[args.task]}")
    elif args.task in REACH:
        if status != "PASS":
            fail(f"{args.task}: {status} after {seconds:.0f} s, not reached: {REACH[args.task]} "
                 f"(see {log_path.relative_to(ROOT)})")
        print(f"PASS: {args.task} in {seconds:.0f} s, reached: {REACH[args.task]}")
    else:
        claim = failed_claim(log_path)
        if status != "FAIL" or claim is None:
            fail(f"{args.task}: {status} after {seconds:.0f} s with {BAD[args.task]}, "
                 f"where a claim must fail (see {log_path.relative_to(ROOT)})")
        print(f"PASS: {args.task} fails as it must with {BAD[args.task]} ({claim})")


if __name__ == "__main__":
    main()
