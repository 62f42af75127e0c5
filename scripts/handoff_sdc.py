#!/usr/bin/env python3
# Hand-off SDC

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SLACK = re.compile(r"^slack: setup (-?\d+\.\d+) hold (-?\d+\.\d+)$", re.M)
NOT_STANDALONE = re.compile(r"^\s*(source|read_sdc|include)\b|at_mean_arrival|mean_clock_arrival|/opt/", re.M)


def modes_of(config):
    """Each mode of a sign-off configuration with its SDC files."""
    with open(config, "rb") as text:
        data = tomllib.load(text)
    modes = [(mode["name"], mode.get("sdc", [])) for mode in data.get("mode", [])]
    if not modes or any(not files for _, files in modes):
        raise SystemExit(f"FAIL: {config} lists no [[mode]] or a mode without SDC")
    return data, modes


def corners_of(specs):
    """--corner NAME SIGNOFF_NAME LIB...: the corner's file suffix, sign-off's name and the kit's Liberty."""
    corners = []
    for spec in specs:
        if len(spec) < 3:
            raise SystemExit(f"FAIL: --corner {' '.join(spec)} names no Liberty")
        corners.append((spec[0], spec[1], spec[2:]))
    return corners


def run_all(sessions, jobs, prefix):
    """Run (label, command, environment, log) sessions, jobs at a time; return each one's exit code."""
    def run(session):
        label, command, environment, log = session
        started = time.monotonic()
        with open(log, "w") as output:
            code = subprocess.run(command, env={**os.environ, **environment}, stdout=output, stderr=subprocess.STDOUT).returncode
        print(f"{prefix}: {label} done in {time.monotonic() - started:.0f} s, exit {code}", flush=True)
        return code
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(run, sessions))


def write(args):
    out = Path(args.out)
    sdc_dir = out / "sdc"
    log_dir = out / "logs"
    shutil.rmtree(sdc_dir, ignore_errors=True)
    sdc_dir.mkdir(parents=True)
    log_dir.mkdir(parents=True, exist_ok=True)
    macros = {level: (lef, lib) for level, lef, lib in args.macro}
    corners = corners_of(args.corner)

    # Gather the sessions and every file that they read
    sessions = []
    needed = [Path(args.kit), Path("scripts/handoff_sdc.tcl")]
    for level, config, def_file, spef in args.level:
        _, modes = modes_of(config)
        lef, macro_lib = macros.get(level, ("", ""))
        needed += [Path(def_file)] + ([Path(lef)] if lef else [])
        for mode, files in modes:
            if len(files) != 1:
                raise SystemExit(f"FAIL: {config} mode {mode} lists {len(files)} SDC files, where this script reads one")
            needed.append(Path(files[0]))
            for corner, _, libs in corners:
                corner_libs = libs + ([macro_lib.format(corner=corner)] if macro_lib else [])
                corner_spef = spef.format(corner=corner)
                needed += [Path(lib) for lib in corner_libs] + [Path(corner_spef)]
                name = f"{level}_{mode}_{corner}"
                environment = {
                    "HANDOFF_LEVEL": level, "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner,
                    "HANDOFF_SOURCE": files[0], "HANDOFF_OUT": str(sdc_dir / f"{name}.sdc"),
                    "HANDOFF_KIT": args.kit, "HANDOFF_SLICE_LEF": lef, "HANDOFF_LIBS": " ".join(corner_libs),
                    "HANDOFF_DEF": def_file, "HANDOFF_SPEF": corner_spef,
                }
                command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/handoff_sdc.tcl"]
                sessions.append((name, command, environment, log_dir / f"{name}.log"))
    missing = sorted({str(path) for path in needed if not path.is_file()})
    if missing:
        for path in missing:
            print(f"handoff-sdc: missing {path}")
        print(f"FAIL: {len(missing)} inputs missing, so no SDC was written")
        return 1

    # Write each mode and corner in a session of its own
    print(f"handoff-sdc: writing {len(sessions)} SDC files, {args.jobs} sessions at a time", flush=True)
    codes = run_all(sessions, args.jobs, "handoff-sdc")

    # Take only complete files that read with no other file
    failures = []
    for (name, _, environment, log), code in zip(sessions, codes):
        text = log.read_text(errors="replace")
        sdc = Path(environment["HANDOFF_OUT"])
        if code != 0 or "handoff-sdc: wrote" not in text or not sdc.is_file():
            failures.append(f"{name} stopped (exit {code}, {log})")
            continue
        for line in text.splitlines():
            if line.startswith("handoff-sdc: wrote") or line.startswith("handoff-sdc: reference"):
                print(line.replace("handoff-sdc: ", f"handoff-sdc: {name}: ", 1))
        outside = NOT_STANDALONE.search(sdc.read_text())
        if outside:
            failures.append(f"{name} still refers to a file or procedure outside it: {outside.group(0)}")
    if failures:
        for failure in failures:
            print(f"handoff-sdc: {failure}")
        print(f"FAIL: {len(failures)} of {len(sessions)} SDC files not written")
        return 1
    print(f"PASS: {len(sessions)} SDC files written in {sdc_dir}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("write")
    writer.add_argument("--out", required=True)
    writer.add_argument("--kit", required=True)
    writer.add_argument("--level", nargs=4, action="append", required=True, metavar=("NAME", "CONFIG", "DEF", "SPEF"))
    writer.add_argument("--macro", nargs=3, action="append", default=[], metavar=("LEVEL", "LEF", "LIB"))
    writer.add_argument("--corner", nargs="+", action="append", required=True)
    writer.add_argument("--jobs", type=int, default=4)

    args = parser.parse_args()
    return write(args)


if __name__ == "__main__":
    sys.exit(main())
