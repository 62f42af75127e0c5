#!/usr/bin/env python3
# Hand-off views of the block

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tomllib
from datetime import datetime, timezone
from pathlib import Path

SIBLING_SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
ABSOLUTE_SOURCE = re.compile(r"^\s*source\s+(/\S+)\s*$")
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


def mode_constraints(configs):
    """Each level's mode SDC files as its sign-off configuration lists them."""
    files = []
    for config in configs:
        with open(config, "rb") as text:
            data = tomllib.load(text)
        modes = data.get("mode", [])
        if not modes:
            raise SystemExit(f"FAIL: {config} lists no [[mode]]")
        for mode in modes:
            for sdc in mode.get("sdc", []):
                files.append((config, mode["name"], sdc))
    return files


def sourced_files(sdc, external):
    """Files that an SDC sources beside itself, then the files those source."""
    found = []
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        if not re.match(r"^\s*source\b", line):
            continue
        sibling = SIBLING_SOURCE.match(line)
        absolute = ABSOLUTE_SOURCE.match(line)
        if sibling:
            path = str(Path(sdc).parent / sibling.group(1))
            found.append(path)
            found += sourced_files(path, external)
        elif absolute:
            external.setdefault(absolute.group(1), set()).add(sdc)
        else:
            raise SystemExit(f"FAIL: {sdc} line {number}: a source command that this script can't follow: {line.strip()}")
    return found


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
    parser.add_argument("--signoff-config", action="append", default=[])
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

    external = {}
    constraints = []
    for config, mode, sdc in mode_constraints(args.signoff_config):
        if not Path(sdc).is_file():
            raise SystemExit(f"FAIL: {config} names {sdc} for mode {mode}, which does not exist")
        constraints.append((sdc, f"{config}, mode {mode}"))
        for path in sourced_files(sdc, external):
            constraints.append((path, f"sourced by {Path(sdc).name}"))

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

    changed = set(git("status", "--porcelain", "--untracked-files=no", "--", "constraints").splitlines())
    seen = set()
    for sdc, role in constraints:
        if sdc in seen:
            continue
        seen.add(sdc)
        dest = f"sdc/{Path(sdc).name}"
        print(f"handoff: {dest} from {sdc}")
        (partial / dest).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(sdc, partial / dest)
        state = "modified" if any(line.endswith(sdc) for line in changed) else "committed"
        rows.append((dest, Path(sdc), role, "checkout", state, partial / dest))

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
        *[f"# the SDC files source {path}, the sign-off command's SDC procedures, which are not part of the hand-off"
          for path in sorted(external)],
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
