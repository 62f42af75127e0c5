#!/usr/bin/env python3
# Cells and flops of each top unit

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "own"))
import netlist  # noqa: E402

BUFFER_PATTERN = re.compile(r"sg13g2_(buf|dlygate4sd\d|inv)_\d+$")
SLICE_CELL = "sba_slice"
PORT_ROW = "port and pin buffers"
SHARED_ROW = "shared between units"


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def read_liberty(path):
    """Pin directions, area and kind (flop, latch, clock gate or logic) of each cell."""
    cells = {}
    text = Path(path).read_text()
    starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, flags=re.M)]
    if not starts:
        fail(f"no cell in {path}")
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        area = re.search(r"\barea\s*:\s*([\d.]+)", body)
        directions = {}
        pins = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
        for number, pin in enumerate(pins):
            stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[pin.end():stop])
            if direction:
                directions[pin.group(1)] = direction.group(1)
        if re.search(r"\bclock_gating_integrated_cell\b", body):
            kind = "gate"
        elif re.search(r"\bff\s*\(", body):
            kind = "flop"
        elif re.search(r"\blatch\s*\(", body):
            kind = "latch"
        else:
            kind = "logic"
        cells[match.group(1)] = {"area": float(area.group(1)) if area else 0.0, "pins": directions, "kind": kind}
    return cells


def read_slice_ports(path):
    """Port directions of the slice from the head of its RTL."""
    text = Path(path).read_text()
    head = re.search(r"\bmodule\s+sba_slice\b.*?\)\s*;", text, flags=re.S)
    if not head:
        fail(f"no module sba_slice in {path}")
    ports = dict((name, kind) for kind, name in re.findall(r"\b(input|output)\s+wire\s*(?:\[[^\]]*\])?\s*(\w+)", head.group(0)))
    if not ports:
        fail(f"no ports read from sba_slice in {path}")
    return ports


def unit_of(name):
    match = re.match(r"^(u_\w+)\.", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description="Table the top's cells and flops by unit from its synthesized netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="standard cell Liberty")
    parser.add_argument("--slice-rtl", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the cells, the slice's ports and the netlist
    for path in (args.netlist, args.liberty, args.slice_rtl):
        if not Path(path).is_file():
            fail(f"no file {path}")
    print(f"table: reading {args.liberty}")
    cells = read_liberty(args.liberty)
    slice_ports = read_slice_ports(args.slice_rtl)
    print(f"table: reading {args.netlist}")
    try:
        modules = netlist.read_modules(args.netlist)
    except netlist.CheckError as error:
        fail(str(error))
    if "sba_top" not in modules:
        fail(f"no module sba_top in {args.netlist}")
    top = modules["sba_top"]

    # Sort every instance into named units, slices and unnamed logic
    directions = {name: cell["pins"] for name, cell in cells.items()}
    directions[SLICE_CELL] = slice_ports
    try:
        connections = netlist.Connectivity(top, directions, {})
    except netlist.CheckError as error:
        fail(str(error))
    unit = {}
    for name, (cell, _) in top.instances.items():
        if cell == SLICE_CELL:
            continue
        if cell not in cells:
            fail(f"cell {cell} of {name} is not in the Liberty")
        named = unit_of(name)
        if named:
            unit[name] = named
        elif cells[cell]["kind"] != "logic":
            fail(f"{cells[cell]['kind']} {name} has no unit in its name")
    print(f"table: {len(top.instances)} instances, {len(unit)} named by unit")

    # Follow each unnamed cell forward to the units that it feeds
    def output_nets(name):
        cell = top.instances[name][0]
        return [net for pin, net in connections.instance_bits[name].items() if directions[cell].get(pin) == "output"]

    forward = {}

    def sinks(name):
        if name in unit:
            return frozenset([unit[name]])
        if name in forward:
            return forward[name]
        forward[name] = frozenset()
        reached = set()
        for net in output_nets(name):
            for load, _ in connections.loads.get(net, []):
                if load == "port" or top.instances[load][0] == SLICE_CELL:
                    continue
                reached |= sinks(load)
        forward[name] = frozenset(reached)
        return forward[name]

    # Follow cells that feed no unit back to the units that drive them
    backward = {}

    def sources(name):
        if name in unit:
            return frozenset([unit[name]])
        if name in backward:
            return backward[name]
        backward[name] = frozenset()
        reached = set()
        cell = top.instances[name][0]
        for pin, net in connections.instance_bits[name].items():
            if directions[cell].get(pin) == "output":
                continue
            driver = connections.drivers.get(net)
            if driver is None or driver[0] == "port" or top.instances[driver[0]][0] == SLICE_CELL:
                continue
            reached |= sources(driver[0])
        backward[name] = frozenset(reached)
        return backward[name]

    sys.setrecursionlimit(100000)
    rows = defaultdict(Counter)
    for name, (cell, _) in top.instances.items():
        if cell == SLICE_CELL:
            continue
        if name in unit:
            owner = unit[name]
        else:
            reached = sinks(name) or sources(name)
            owner = next(iter(reached)) if len(reached) == 1 else SHARED_ROW if reached else PORT_ROW
        kind = cells[cell]["kind"]
        row = rows[owner]
        row["cells"] += 1
        row["area"] += cells[cell]["area"]
        if kind in ("flop", "latch"):
            row["flops"] += 1
        elif kind == "gate":
            row["gates"] += 1
        elif BUFFER_PATTERN.match(cell):
            row["buffers"] += 1
        else:
            row["logic"] += 1

    # Every instance but the slices must sit in one row
    total = sum(row["cells"] for row in rows.values())
    slices = sum(1 for cell, _ in top.instances.values() if cell == SLICE_CELL)
    if total + slices != len(top.instances):
        fail(f"{total} cells tabled and {slices} slices against {len(top.instances)} instances")
    print(f"table: {total} standard cells and {slices} slices")

    # Write the table, largest unit first
    order = sorted((name for name in rows if name.startswith("u_")), key=lambda name: (-rows[name]["cells"], name))
    order += [name for name in (SHARED_ROW, PORT_ROW) if name in rows]
    columns = ("cells", "flops", "gates", "logic", "buffers")
    lines = [
        ".. Generated by scripts/top_cell_table.py (make top-cells) from the top's synthesized netlist; do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Unit",
        "     - Cells",
        "     - Flops",
        "     - Clock gates",
        "     - Logic",
        "     - Buffers and inverters",
        "     - Area (µm²)",
    ]
    totals = Counter()
    for name in order:
        row = rows[name]
        totals.update(row)
        lines.append(f"   * - ``{name}``" if name.startswith("u_") else f"   * - {name}")
        lines += [f"     - {row[column]:,}" for column in columns]
        lines.append(f"     - {row['area']:,.0f}")
    lines.append("   * - Total")
    lines += [f"     - {totals[column]:,}" for column in columns]
    lines.append(f"     - {totals['area']:,.0f}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    for name in order:
        print(f"table: {name:24s} {rows[name]['cells']:6d} cells {rows[name]['flops']:6d} flops")
    print(f"table: wrote {args.output}")


if __name__ == "__main__":
    main()
