#!/usr/bin/env python3
# Static IR drop of the block, both levels added

import argparse
import json
import sys
from pathlib import Path

SUPPLY_V = 1.2
LIMIT_PCT = 2.0
MARGIN = 1.25


def read_results(path):
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"FAIL: no results {path}")
    words = path.read_text().split()
    return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}


def worst_pin(path, net):
    """The supply pin furthest from its rail's voltage in a voltage file."""
    worst = None
    with open(path) as lines:
        next(lines)
        for line in lines:
            instance, _, _, x, y, volts = line.rsplit(",", 5)
            drop = SUPPLY_V - float(volts) if net == "VDD" else float(volts)
            if worst is None or drop > worst[0]:
                worst = (drop, instance, float(x), float(y))
    if worst is None:
        raise SystemExit(f"FAIL: {path} holds no pins")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder of the level runs")
    parser.add_argument("--signoff-report", required=True, help="sign-off report of the top, for the workload power")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    folder = Path(args.results)
    runs = {(level, mode): read_results(folder / f"{level}_{mode}.result")
            for level in ("slice", "top") for mode in ("func", "shift")}

    # The top's run holds each slice at the slice's own power, so its total
    # is the block's
    block = {mode: runs[("top", mode)]["power"] for mode in ("func", "shift")}
    print(f"ir: block power {1000 * block['func']:.1f} mW in func at activity {args.activity}, "
          f"{1000 * block['shift']:.1f} mW in shift at 50% toggle", flush=True)

    # Take the workload's power from sign-off's power check where it ran
    workload = None
    report = Path(args.signoff_report)
    if report.is_file():
        figures = json.loads(report.read_text()).get("figures", {})
        if "power_mw" in figures:
            workload = figures["power_mw"] / 1000
    if workload is None:
        print(f"ir: no measured workload power in {report}, so the functional activity of {args.activity} stands in for it")
        basis_workload = block["func"]
    else:
        print(f"ir: workload power {1000 * workload:.1f} mW from {report}")
        basis_workload = workload
    basis = MARGIN * max(basis_workload, block["shift"])
    print(f"ir: basis {MARGIN} x {1000 * max(basis_workload, block['shift']):.1f} mW = {1000 * basis:.1f} mW")

    # Scale each mode's drops to the basis, since a resistive grid's drop
    # follows its current, and add the levels
    limit_mv = SUPPLY_V * LIMIT_PCT * 10
    rows = []
    misses = []
    for mode in ("func", "shift"):
        scale = basis / block[mode]
        for net in ("VDD", "VSS"):
            top = 1000 * runs[("top", mode)][f"drop_{net}"] * scale
            slice_drop = 1000 * runs[("slice", mode)][f"drop_{net}"] * scale
            total = top + slice_drop
            rows.append((mode, net, scale, top, slice_drop, total))
            print(f"ir: {mode:5} {net}: scale {scale:.2f}, top {top:.2f} mV + slice {slice_drop:.2f} mV = "
                  f"{total:.2f} mV, {100 * total / 1000 / SUPPLY_V:.2f}% of {SUPPLY_V} V")
            for level in ("top", "slice"):
                drop, instance, x, y = worst_pin(folder / f"{level}_{mode}_{net}.csv", net)
                print(f"ir:   worst {level} pin {instance} at ({x:.1f}, {y:.1f}) um, {1000 * drop:.2f} mV before scaling")
            if total > limit_mv:
                misses.append(f"{mode} {net} {100 * total / 1000 / SUPPLY_V:.2f}%")

    # Report each mode at 1.25 times its own power too, for the hand-off
    own_rows = []
    own_power = {"func": basis_workload, "shift": block["shift"]}
    for mode in ("func", "shift"):
        scale = MARGIN * own_power[mode] / block[mode]
        for net in ("VDD", "VSS"):
            top = 1000 * runs[("top", mode)][f"drop_{net}"] * scale
            slice_drop = 1000 * runs[("slice", mode)][f"drop_{net}"] * scale
            own_rows.append((mode, net, scale, top, slice_drop, top + slice_drop))
            print(f"ir: {mode:5} {net} at {MARGIN} x its own {1000 * own_power[mode]:.1f} mW: top {top:.2f} mV + "
                  f"slice {slice_drop:.2f} mV = {top + slice_drop:.2f} mV, "
                  f"{100 * (top + slice_drop) / 1000 / SUPPLY_V:.2f}%")

    with open(args.table, "w") as table:
        table.write("basis mode net scale top_mv slice_mv total_mv total_pct\n")
        for name, table_rows in (("common", rows), ("own", own_rows)):
            for mode, net, scale, top, slice_drop, total in table_rows:
                table.write(f"{name} {mode} {net} {scale:.3f} {top:.3f} {slice_drop:.3f} {total:.3f} "
                            f"{100 * total / 1000 / SUPPLY_V:.3f}\n")

    worst = max(row[5] for row in rows)
    summary = f"worst {100 * worst / 1000 / SUPPLY_V:.2f}% against {LIMIT_PCT}% at {1000 * basis:.1f} mW"
    if misses:
        print(f"FAIL: {', '.join(misses)} over {LIMIT_PCT}%, {summary}")
        return 1
    if workload is None:
        print(f"FAIL: the workload power is not measured yet, {summary} on an estimated activity")
        return 1
    print(f"PASS: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL: the check stopped on {type(error).__name__}: {error}")
        sys.exit(1)
