#!/usr/bin/env python3
# Hand-off SDC and its timing check

import argparse
import hashlib
import json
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


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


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


def check(args):
    handoff = Path(args.handoff)
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    macros = {level: lib for level, lib in args.macro}
    corners = corners_of(args.corner)
    only = set(args.only)
    problems = []

    # Read sign-off's figures and see that it judged the hand-off's layouts
    expected = {}
    sessions = []
    for level, config, report in args.level:
        data, modes = modes_of(config)
        try:
            signed = json.loads(Path(report).read_text())
            figures = signed["figures"]
            inputs = signed["inputs"]
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{level}: sign-off report {report} unreadable ({error})")
            continue
        gds = data.get("files", {}).get("gds", "")
        if gds not in inputs:
            problems.append(f"{level}: {report} does not list the GDS {gds} among its inputs")
        elif not (handoff / "gds" / f"{level}.gds").is_file():
            problems.append(f"{level}: the hand-off has no gds/{level}.gds")
        elif sha256(handoff / "gds" / f"{level}.gds") != inputs[gds]:
            problems.append(f"{level}: sign-off judged another layout than the hand-off's gds/{level}.gds")
        for mode, _ in modes:
            if only and f"{level}:{mode}" not in only:
                continue
            for corner, signoff_corner, libs in corners:
                label = f"{level} {mode} {corner}"
                for side in ("setup", "hold"):
                    key = f"{side}_slack_{mode}_{signoff_corner}_ns"
                    if not isinstance(figures.get(key), (int, float)):
                        problems.append(f"{label}: {report} has no figure {key}")
                    else:
                        expected[(level, mode, corner, side)] = float(figures[key])
                corner_libs = list(libs)
                if level in macros:
                    view = handoff / macros[level].format(corner=corner)
                    corner_libs.append(str(view))
                    judged = [digest for path, digest in inputs.items() if Path(path).name == view.name]
                    if view.is_file() and judged and sha256(view) not in judged:
                        problems.append(f"{label}: sign-off read another {view.name} than the hand-off's")
                    elif view.is_file() and not judged:
                        problems.append(f"{label}: {report} does not list {view.name} among its inputs")
                files = {
                    "CHECK_NETLIST": handoff / "netlist" / f"{level}.v",
                    "CHECK_SPEF": handoff / "spef" / f"{level}_{corner}.spef",
                    "CHECK_SDC": handoff / "sdc" / f"{level}_{mode}_{corner}.sdc",
                }
                for path in list(files.values()) + [Path(lib) for lib in corner_libs]:
                    if not path.is_file():
                        problems.append(f"{label}: missing {path}")
                environment = {key: str(path) for key, path in files.items()}
                environment.update({"CHECK_LEVEL": level, "CHECK_LIBS": " ".join(corner_libs),
                                    "CHECK_REPORT": str(out / f"{level}_{mode}_{corner}.rpt")})
                command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/handoff_sdc_check.tcl"]
                sessions.append(((level, mode, corner), command, environment, out / f"{level}_{mode}_{corner}.log"))
    if only and not sessions:
        problems.append(f"--only {' '.join(sorted(only))} matches no level and mode")
    if problems:
        for problem in sorted(set(problems)):
            print(f"check: {problem}")
        print(f"FAIL: {len(set(problems))} inputs missing or unread, so nothing was timed")
        return 1

    # Time every mode and corner afresh from the hand-off alone
    print(f"check: timing {len(sessions)} sessions, one for each mode and corner, from {handoff}, {args.jobs} at a time", flush=True)
    labelled = [(" ".join(key), command, environment, log) for key, command, environment, log in sessions]
    codes = run_all(labelled, args.jobs, "check")

    rows = []
    failures = []
    for (key, _, _, log), code in zip(sessions, codes):
        label = " ".join(key)
        text = log.read_text(errors="replace")
        reading = text.partition("check: reading")[2].partition("check: constraints read")
        notes = [line for line in reading[0].splitlines() if re.match(r"^\s*(Warning|Error)", line)]
        errors = [line for line in text.splitlines() if re.match(r"^\s*Error", line)]
        found = SLACK.findall(text)
        if code != 0 or not reading[1] or errors or len(found) != 1:
            failures.append(f"{label}: the session did not time the hand-off ({log}, exit {code})")
            continue
        if notes:
            failures.append(f"{label}: {len(notes)} warnings while reading the SDC, the first: {notes[0].strip()}")
        for side, fresh in zip(("setup", "hold"), (float(value) for value in found[0])):
            signed = expected[key + (side,)]
            difference = (fresh - signed) * 1000
            rows.append((*key, side, signed, fresh, difference))
            if abs(difference) > args.tolerance_ps:
                failures.append(f"{label} {side}: {fresh:.6f} ns against sign-off's {signed:.6f} ns, "
                                f"{difference:+.3f} ps")

    # Print and keep the table
    lines = ["level     mode     corner side   sign-off_ns  fresh_ns     difference_ps"]
    for level, mode, corner, side, signed, fresh, difference in rows:
        lines.append(f"{level:<9} {mode:<8} {corner:<6} {side:<6} {signed:>11.6f}  {fresh:>11.6f}  {difference:>+9.3f}")
    (out / "handoff_sdc_check.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"check: {line}")
    largest = max((abs(row[-1]) for row in rows), default=0.0)
    summary = (f"{len(rows)} slacks from {len(sessions)} sessions, largest difference {largest:.3f} ps "
               f"against {args.tolerance_ps:.1f} ps")
    if failures:
        for failure in failures:
            print(f"check: {failure}")
        print(f"FAIL: {len(failures)} faults, slacks that differ from sign-off or sessions that did not read cleanly; {summary}")
        return 1
    print(f"PASS: {summary}")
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

    checker = commands.add_parser("check")
    checker.add_argument("--handoff", required=True)
    checker.add_argument("--out", required=True)
    checker.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "CONFIG", "REPORT"))
    checker.add_argument("--macro", nargs=2, action="append", default=[], metavar=("LEVEL", "LIB"))
    checker.add_argument("--corner", nargs="+", action="append", required=True)
    checker.add_argument("--only", action="append", default=[], metavar="LEVEL:MODE")
    checker.add_argument("--tolerance-ps", type=float, default=5.0)
    checker.add_argument("--jobs", type=int, default=4)

    args = parser.parse_args()
    return write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
