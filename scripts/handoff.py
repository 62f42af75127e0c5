#!/usr/bin/env python3
# Hand-off views of the block

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

IR_REPORTS = ["ir_summary.txt"] + [f"{level}_{mode}{suffix}" for level in ("slice", "top") for mode in ("func", "shift")
                                   for suffix in (".log", ".result", "_VDD.txt", "_VSS.txt", "_VDD.csv", "_VSS.csv")] \
    + ["top_VDD.vsrc", "top_VSS.vsrc"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    return datetime.fromtimestamp(Path(path).stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def ir_log(name):
    """The log of the IR run that wrote a report."""
    match = re.match(r"^(slice|top)_(func|shift)", name)
    if match:
        return f"{match.group(0)}.log"
    return "top_shift.log" if name.endswith(".vsrc") else name


def pin_table(def_file):
    """Signal pins of a layout by port, edge and layer."""
    text = Path(def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    width, height = (int(value) for value in re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text, re.M).groups())
    start = text.index("\nPINS ")
    ports = {}
    for entry in text[start:text.index("\nEND PINS", start)].split(";")[1:]:
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            raise SystemExit(f"FAIL: {def_file}: pin {name.group(1)} has no layer or place")
        x, y = (int(value) for value in place.groups())
        edges = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(edges, key=edges.get)
        port = re.sub(r"\\?\[\d+\\?\]$", "", name.group(1))
        row = ports.setdefault((edge, port), {"layers": {}, "along": []})
        row["layers"][layer.group(1)] = row["layers"].get(layer.group(1), 0) + 1
        row["along"].append((y if edge in ("west", "east") else x) / units)
    lines = [f"# signal pins of {def_file}, die {width / units:.2f} x {height / units:.2f} um",
             "# along: y for the west and east edges, x for the north and south edges",
             "edge\tport\tpins\tlayers\talong_um"]
    for (edge, port), row in sorted(ports.items()):
        layers = " ".join(f"{layer}:{count}" for layer, count in sorted(row["layers"].items()))
        lines.append(f"{edge}\t{port}\t{len(row['along'])}\t{layers}\t{min(row['along']):.2f}-{max(row['along']):.2f}")
    return "\n".join(lines) + "\n"


def make_state(make, target):
    """Whether make would rebuild a view for this checkout."""
    result = subprocess.run([make, "-q", "--no-print-directory", target], capture_output=True, text=True)
    if result.returncode == 0:
        return "current"
    if result.returncode == 1:
        return "stale"
    raise SystemExit(f"FAIL: make -q {target} stopped with code {result.returncode}: {result.stderr.strip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--view", nargs=4, action="append", default=[], metavar=("DEST", "SOURCE", "TARGET", "LOG"))
    parser.add_argument("--sdc-folder", required=True)
    parser.add_argument("--signoff-report", nargs=2, action="append", default=[], metavar=("LEVEL", "REPORT"))
    parser.add_argument("--ir-results", required=True)
    parser.add_argument("--ir-workload-report", required=True)
    parser.add_argument("--ir-activity", required=True)
    parser.add_argument("--pins-def", required=True)
    parser.add_argument("--make", default="make")
    args = parser.parse_args()

    # Remove the earlier hand-off, so that a failed run never leaves one behind
    out = Path(args.out)
    partial = out.with_name(out.name + ".partial")
    shutil.rmtree(out, ignore_errors=True)
    shutil.rmtree(partial, ignore_errors=True)

    # Gather every source file first, so that nothing is copied from a partial build
    views = [(dest, Path(source), target, log, True) for dest, source, target, log in args.view]
    for level, report in args.signoff_report:
        views.append((f"reports/signoff_{level}.json", Path(report), f"signoff-{level.removeprefix('sba_')}", report, False))
    ir_folder = Path(args.ir_results)
    for name in IR_REPORTS:
        views.append((f"ir/{name}", ir_folder / name, "ir-check", str(ir_folder / ir_log(name)), False))

    # The SDC files written for each mode and corner, each with its session's log
    sdc_folder = Path(args.sdc_folder)
    constraints = sorted(sdc_folder.glob("sdc/*.sdc"))
    if not constraints:
        print(f"FAIL: no SDC files in {sdc_folder / 'sdc'}; make handoff-sdc writes them")
        return 1

    missing = [(dest, source, target) for dest, source, target, _, _ in views if not source.is_file()]
    if not Path(args.pins_def).is_file():
        missing.append(("reports/pins.txt", Path(args.pins_def), "finish-top"))
    for dest, source, target in missing:
        print(f"handoff: missing {source} for {dest}, made by make {target}")
    if missing:
        print(f"FAIL: {len(missing)} of {len(views)} views missing, so no hand-off was written")
        return 1

    # Read what each level's sign-off judged
    signed = {}
    verdicts = []
    for level, report in args.signoff_report:
        data = json.loads(Path(report).read_text())
        verdicts.append(f"{level} {data.get('verdict', 'unknown')} ({report}, {stamp(report)})")
        for path, digest in data.get("inputs", {}).items():
            signed.setdefault(path, []).append((level, digest))

    # Copy into a fresh folder, then put it in place
    rows = []
    for dest, source, target, log, judged_by_make in views:
        print(f"handoff: {dest} from {source}")
        (partial / dest).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, partial / dest)
        state = make_state(args.make, str(source)) if judged_by_make else "-"
        rows.append((dest, source, f"make {target}", f"{log} {stamp(log)}" if Path(log).is_file() else f"{log} (no log)", state,
                     partial / dest))

    for sdc in constraints:
        dest = f"sdc/{sdc.name}"
        log = sdc_folder / "logs" / f"{sdc.stem}.log"
        print(f"handoff: {dest} from {sdc}")
        (partial / dest).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(sdc, partial / dest)
        rows.append((dest, sdc, "make handoff-sdc", f"{log} {stamp(log)}" if log.is_file() else f"{log} (no log)", "-",
                     partial / dest))

    # List the top's signal pins by edge and layer
    print(f"handoff: reports/pins.txt from {args.pins_def}")
    (partial / "reports" / "pins.txt").write_text(pin_table(args.pins_def))
    rows.append(("reports/pins.txt", Path(args.pins_def), "make handoff", f"{args.pins_def} {stamp(args.pins_def)}",
                 make_state(args.make, args.pins_def), Path(args.pins_def)))

    # Add the block's IR summary, with the power basis that scales each mode
    print(f"handoff: ir/ir_basis.txt from the results in {ir_folder}")
    command = [sys.executable, "scripts/own/ir_summary.py", "--results", str(partial / "ir"),
               "--signoff-report", args.ir_workload_report, "--activity", args.ir_activity,
               "--table", str(partial / "ir" / "ir_summary_again.txt")]
    summary = subprocess.run(command, capture_output=True, text=True)
    (partial / "ir" / "ir_basis.txt").write_text(summary.stdout)
    ir_verdict = summary.stdout.strip().splitlines()[-1] if summary.stdout.strip() else ""
    if not ir_verdict.startswith(("PASS:", "FAIL:")) or "stopped" in ir_verdict or "no results" in ir_verdict:
        print(summary.stdout + summary.stderr)
        raise SystemExit("FAIL: the IR summary did not run on the copied results")
    again = (partial / "ir" / "ir_summary_again.txt").read_text()
    (partial / "ir" / "ir_summary_again.txt").unlink()
    if again != (partial / "ir" / "ir_summary.txt").read_text():
        raise SystemExit("FAIL: the IR check's summary table differs from its own results; run make ir-check again")
    rows.append(("ir/ir_basis.txt", Path("scripts/own/ir_summary.py"), "make handoff", "this run", "-", None))
    print(f"handoff: IR {ir_verdict}")

    # Write the manifest
    commit = git("rev-parse", "HEAD")
    describe = git("describe", "--always", "--dirty")
    dirty = "yes" if git("status", "--porcelain", "--untracked-files=no") else "no"
    lines = [
        f"# Hand-off of sba_top and sba_slice, written {datetime.now(timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
        f"# commit {commit} ({describe}), uncommitted changes: {dirty}",
        *[f"# sign-off {verdict}" for verdict in verdicts],
        f"# IR {ir_verdict}",
        "# sdc: one file for each level, mode and corner, written from the constraints on the final layout; each reads with no "
        "other file, and make handoff-sdc-check times them against sign-off",
        "# make: current = make would not rebuild the view from this checkout, stale = it would",
        "# signed off: the levels whose sign-off run read this exact file, or the layout that a report was drawn from",
        "file\tbytes\tsha256\tsource\tmade by\trun\tmake\tsigned off",
    ]
    for dest, source, made_by, run, state, judged_file in rows:
        digest = sha256(partial / dest)
        judged = signed.get(str(source), []) if judged_file else []
        judged_digest = digest if judged_file == partial / dest else (sha256(judged_file) if judged else None)
        if not judged:
            signed_off = "-"
        else:
            signed_off = ", ".join(level if level_digest == judged_digest else f"not {level} (changed since)"
                                   for level, level_digest in judged)
        lines.append("\t".join([dest, str((partial / dest).stat().st_size), digest, str(source), made_by, run, state, signed_off]))
    (partial / "manifest.tsv").write_text("\n".join(lines) + "\n")

    partial.rename(out)
    stale = sum(1 for row in rows if row[4] in ("stale", "modified"))
    total = sum((out / row[0]).stat().st_size for row in rows)
    print(f"handoff: {len(rows)} files, {total / 1e6:.1f} MB, commit {describe}, {stale} stale against this checkout")
    print(f"handoff: manifest {out / 'manifest.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
