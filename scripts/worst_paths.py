#!/usr/bin/env python3
# Worst sign-off paths by level, mode and corner

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
REPORTS = (("setup", "max"), ("hold", "min"))
STAGES_SHOWN = 3
NUMBERS = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five"}

# Report lines
PIN = re.compile(r"^\s*(?:(\d+)\s+(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)(?:\s+\(([^()]+)\))?\s*$")
EVENT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(clock (\S+) \((?:rise|fall) edge\)|clock source latency|clock network delay \((?:ideal|propagated)\)"
                   r"|input external delay|output external delay|clock uncertainty|inter-clock uncertainty|clock reconvergence pessimism"
                   r"|library (?:setup|hold|recovery|removal) time|clock gating (?:setup|hold) time|max_delay|min_delay"
                   r"|time borrowed from endpoint)\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+data (arrival|required) time\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
RULE = re.compile(r"^-{20,}$")
COLUMNS = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
NOTICE = re.compile(r"^\[WARNING [A-Z]+-\d+\] ")
DESCRIBED = re.compile(r"^(\S+)(?:\s+\((.+)\))?$")

# Rounding of four-digit columns
TOLERANCE = 0.0003

CHECK_NAMES = {
    "library setup time": "setup",
    "library hold time": "hold",
    "library recovery time": "recovery",
    "library removal time": "removal",
    "clock gating setup time": "gating setup",
    "clock gating hold time": "gating hold",
    "output external delay": "output",
    "max_delay": "max delay",
    "min_delay": "min delay",
    "time borrowed from endpoint": "latch borrow",
}

# Time borrowing block after a path to a latch, each line a name and a value
BORROW_HEAD = re.compile(r"^Time Borrowing Information$")
BORROW_ROW = re.compile(r"^(\S+ nominal pulse width|clock latency difference|library setup time|CRPR difference"
                        r"|max time borrow|actual time borrow)\s+(-?\d+\.\d+)$")
BORROW_RULE = re.compile(r"^-{20,}$")


class ReportError(Exception):
    pass


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def take_named(lines, index, key, where):
    """Name and description of a Startpoint or Endpoint line."""
    if index >= len(lines) or not lines[index].startswith(key + ": "):
        raise ReportError(f"{where}: expected '{key}:' at line {index + 1}")
    text = lines[index][len(key) + 2:].strip()
    index += 1
    if index < len(lines) and re.match(r"^\s+\(.+\)$", lines[index]):
        text += " " + lines[index].strip()
        index += 1
    match = DESCRIBED.match(text)
    if not match:
        raise ReportError(f"{where}: cannot read line {index}: {text}")
    return match.group(1), match.group(2) or "", index


def read_section(lines, index, end_word, where):
    """Rows of a launch or capture section, each added up."""
    rows = []
    time = 0.0
    while True:
        if index >= len(lines):
            raise ReportError(f"{where}: the report ends before its data {end_word} time")
        line = lines[index]
        total = TOTAL.match(line)
        pin = PIN.match(line)
        event = EVENT.match(line)
        if total:
            if total.group(2) != end_word:
                raise ReportError(f"{where}: data {total.group(2)} time at line {index + 1}, expected data {end_word} time")
            value = float(total.group(1))
            if abs(value - time) > TOLERANCE:
                raise ReportError(f"{where}: data {end_word} time {value} at line {index + 1} is not the running time {time:.4f}")
            return rows, value, index + 1
        if pin:
            fanout, cap, slew, delay, stamp, _, name, cell = pin.groups()
            row = {"kind": "pin", "name": name, "cell": cell or "", "delay": float(delay), "time": float(stamp),
                   "fanout": int(fanout) if fanout else None, "cap": float(cap) if cap else None, "slew": float(slew)}
        elif event:
            delay, stamp, text, clock = event.groups()
            row = {"kind": "event", "name": text, "clock": clock, "delay": float(delay), "time": float(stamp)}
        else:
            raise ReportError(f"{where}: cannot read line {index + 1}: {line.strip()}")
        if row["name"].startswith("clock ") and row["name"].endswith(" edge)"):
            time = row["time"]
        elif abs(time + row["delay"] - row["time"]) > TOLERANCE:
            raise ReportError(f"{where}: line {index + 1} does not add up ({time:.4f} + {row['delay']:.4f} against {row['time']:.4f})")
        time = row["time"]
        rows.append(row)
        index += 1


def read_path(lines, index, where):
    """One path and the line after it."""
    path = {}
    path["start"], path["start_text"], index = take_named(lines, index, "Startpoint", where)
    path["end"], path["end_text"], index = take_named(lines, index, "Endpoint", where)
    for key in ("Path Group", "Path Type"):
        if index >= len(lines) or not lines[index].startswith(key + ": "):
            raise ReportError(f"{where}: expected '{key}:' at line {index + 1}")
        path[key] = lines[index][len(key) + 2:].strip()
        index += 1
    where = f"{where}, path to {path['end']}"

    # Skip the column heads
    while index < len(lines) and not lines[index].strip():
        index += 1
    for pattern in (COLUMNS, RULE):
        if index >= len(lines) or not pattern.match(lines[index]):
            raise ReportError(f"{where}: cannot read line {index + 1}: {lines[index].strip() if index < len(lines) else 'end of file'}")
        index += 1

    # Read the launch and capture sections
    path["launch"], path["arrival"], index = read_section(lines, index, "arrival", where)
    while index < len(lines) and not lines[index].strip():
        index += 1
    path["capture"], path["required"], index = read_section(lines, index, "required", where)

    # Read the summary and check the slack
    expected = [(RULE, None), (TOTAL, "required"), (TOTAL, "arrival"), (RULE, None), (SLACK, None)]
    for pattern, word in expected:
        if index >= len(lines):
            raise ReportError(f"{where}: the report ends before its slack line")
        match = pattern.match(lines[index])
        if not match or (word and match.group(2) != word):
            raise ReportError(f"{where}: cannot read line {index + 1}: {lines[index].strip()}")
        index += 1
    path["slack"] = float(match.group(1))

    # Read the time borrowing block of a path to a latch
    following = index
    while following < len(lines) and not lines[following].strip():
        following += 1
    if following < len(lines) and BORROW_HEAD.match(lines[following]):
        index = following + 1
        borrow = {}
        while index < len(lines) and lines[index].strip():
            line = lines[index]
            row = BORROW_ROW.match(line)
            if row:
                borrow[row.group(1)] = float(row.group(2))
            elif not BORROW_RULE.match(line):
                raise ReportError(f"{where}: cannot read line {index + 1}: {line.strip()}")
            index += 1
        if "actual time borrow" not in borrow or "max time borrow" not in borrow:
            raise ReportError(f"{where}: the time borrowing block gives no actual and max borrow")
        path["borrow"] = borrow["actual time borrow"]
    if path["Path Type"] == "max":
        computed = path["required"] - path["arrival"]
    else:
        computed = path["arrival"] - path["required"]
    if abs(computed - path["slack"]) > TOLERANCE:
        raise ReportError(f"{where}: slack {path['slack']} is not {computed:.4f} from its arrival and required times")
    return path, index


def read_report(path, path_type):
    """Every path of one setup or hold report."""
    if not path.is_file():
        raise ReportError(f"missing report {path}")
    lines = path.read_text().splitlines()
    paths = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip() or (not paths and NOTICE.match(line)):
            index += 1
            continue
        if not line.startswith("Startpoint: "):
            raise ReportError(f"{path}: cannot read line {index + 1}: {line.strip()}")
        found, index = read_path(lines, index, f"{path}, path {len(paths) + 1}")
        if found["Path Type"] != path_type:
            raise ReportError(f"{path}: path {len(paths) + 1} has type {found['Path Type']}, expected {path_type}")
        paths.append(found)
    return paths


def describe(path, layout):
    """Clock arrivals at both ends, the check and the largest stages."""
    launch = path["launch"]
    edge = next((row for row in launch if row["kind"] == "event" and row["clock"]), None)
    edge_time = edge["time"] if edge else 0.0
    external = next((number for number, row in enumerate(launch) if row["name"] == "input external delay"), None)

    # Find where the data path starts
    if external is not None:
        before = launch[:external]
        pins = [row for row in before if row["kind"] == "pin"]
        reference = pins[-1]["name"] if pins else None
        start_time = before[-1]["time"] if before else 0.0
        launch_text = {"arrival": start_time - edge_time, "pin": reference, "input_delay": launch[external]["delay"]}
        data = launch[external + 1:]
        data_start = launch[external]["time"]
    else:
        clock_pin = next((number for number, row in enumerate(launch)
                          if row["kind"] == "pin" and row["name"].startswith(path["start"] + "/")), None)
        if clock_pin is None:
            raise ReportError(f"path from {path['start']}: no clock pin of the startpoint in its launch section")
        launch_text = {"arrival": launch[clock_pin]["time"] - edge_time, "pin": launch[clock_pin]["name"], "input_delay": None}
        data = launch[clock_pin + 1:]
        data_start = launch[clock_pin]["time"]
    data = [row for row in data if row["kind"] == "pin"]
    if not data:
        raise ReportError(f"path from {path['start']}: no data stage")
    end_pin = data[-1]["name"]
    if end_pin != path["end"] and not end_pin.startswith(path["end"] + "/"):
        raise ReportError(f"path from {path['start']}: its last pin {end_pin} is not on the endpoint {path['end']}")

    # Read the capture clock and the check
    capture = path["capture"]
    edge = next((row for row in capture if row["kind"] == "event" and row["clock"]), None)
    checks = [row for row in capture if row["kind"] == "event" and row["name"] in CHECK_NAMES]
    if len(checks) != 1:
        raise ReportError(f"path to {path['end']}: {len(checks)} check lines in its capture section, expected 1")
    check = checks[0]
    clocked = capture[:capture.index(check)]
    clocked = [row for row in clocked if row["kind"] == "pin" or row["name"].startswith("clock network delay")]
    name = CHECK_NAMES[check["name"]]
    if "clock gating" in path["end_text"] and not name.startswith("gating"):
        name = "gating " + name
    capture_text = {"arrival": None, "pin": None, "clock": edge["clock"] if edge else None,
                    "check": name, "check_value": check["delay"]}
    if edge and clocked:
        capture_text["arrival"] = clocked[-1]["time"] - edge["time"]
        capture_text["pin"] = clocked[-1]["name"] if clocked[-1]["kind"] == "pin" else None

    # Keep the largest stages and count the delay cells
    largest = sorted(data, key=lambda row: -row["delay"])[:STAGES_SHOWN]
    delay_cells = sum(1 for row in data if "dlygate" in row["cell"] or row["name"].startswith("hold"))

    # Place the ends and measure the data path from cell to cell
    start_pin = path["start"] if external is not None else launch_text["pin"]
    places = [place_of(layout, start_pin)] + [place_of(layout, row["name"]) for row in data]
    cells = [(x, y) for x, y, small in places if small]
    length = None
    if len(cells) > 1:
        length = sum(abs(x - last_x) + abs(y - last_y) for (last_x, last_y), (x, y) in zip(cells, cells[1:]))
    return {
        "start_place": places[0],
        "end_place": places[-1],
        "length": length,
        "launch": launch_text,
        "capture": capture_text,
        "end_pin": end_pin,
        "data_delay": path["arrival"] - data_start,
        "stages": len(data),
        "delay_cells": delay_cells,
        "largest": largest,
    }


def clock_of(text):
    match = re.search(r"(?:clocked by|clock) (\w+)\)?$", text)
    return match.group(1) if match else None


def read_layout(path, digest):
    """Placed cells and ports of the layout that sign-off read, in um."""
    if not Path(path).is_file():
        raise ReportError(f"missing layout {path}")
    found = hashlib.sha256(Path(path).read_bytes()).hexdigest()
    if found != digest:
        raise ReportError(f"{path} is not the layout that sign-off read (SHA-256 {found[:16]}, expected {digest[:16]})")
    places = {}
    scale = None
    section = None
    port = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[words[1].replace("\\", "")] = (int(match.group(1)), int(match.group(2)), words[2])
            elif section == "PINS":
                if words[0] == "-":
                    port = words[1].replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and port and port not in places:
                    places[port] = (int(match.group(1)), int(match.group(2)), "port")
    if not scale or not places:
        raise ReportError(f"cannot read placed cells from {path}")
    return {name: (x / scale, y / scale, cell) for name, (x, y, cell) in places.items()}


def place_of(layout, pin):
    """Place of a pin's cell or port, and whether it is small."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    if name not in layout:
        raise ReportError(f"{name} is not in the layout")
    x, y, cell = layout[name]
    return x, y, cell == "port" or cell.startswith("sg13g2_")


def literal(text):
    return f"``{text}``"


def short_pin(pin, owner):
    """A pin of the path's own start or end by its name alone."""
    if pin and pin.startswith(owner + "/"):
        return pin[len(owner) + 1:]
    return literal(pin) if pin else None


def placed(place):
    x, y, small = place
    return f"at ({x:.0f}, {y:.0f})" if small else f"in the macro at ({x:.0f}, {y:.0f})"


def format_row(ident, path, facts):
    launch = facts["launch"]
    capture = facts["capture"]
    start_clock = clock_of(path["start_text"])
    end_clock = capture["clock"] or clock_of(path["end_text"])

    # Start and end
    start = literal(path["start"])
    if "input port" in path["start_text"]:
        start += " (input)"
    start += f", {literal(start_clock)}" if start_clock else ", no clock"
    start += " " + placed(facts["start_place"])
    end = literal(facts["end_pin"])
    if "output port" in path["end_text"]:
        end += " (output)"
    end += f", {literal(end_clock)}" if end_clock else ""
    end += " " + placed(facts["end_place"])

    # Clock arrivals
    if launch["input_delay"] is None:
        launch_cell = f"{launch['arrival']:.3f} at {short_pin(launch['pin'], path['start'])}"
    elif launch["pin"]:
        launch_cell = f"{launch['arrival']:.3f} at {literal(launch['pin'])} + input delay {launch['input_delay']:.3f}"
    else:
        launch_cell = f"{launch['arrival']:.3f} + input delay {launch['input_delay']:.3f}"
    if capture["arrival"] is None:
        capture_cell = f"none, {capture['check']} {capture['check_value']:.3f}"
    else:
        where = short_pin(capture["pin"], path["end"]) if capture["pin"] else "network"
        capture_cell = f"{capture['arrival']:.3f} at {where}"
        if capture["check"] == "output":
            capture_cell += f" - output delay {-capture['check_value']:.3f}"

    # Stages
    stages = []
    for row in facts["largest"]:
        if row["fanout"] is None:
            stages.append(f"{row['delay']:.3f} wire to {literal(row['name'])} ({row['cell']})")
        else:
            loads = "1 load" if row["fanout"] == 1 else f"{row['fanout']} loads"
            stages.append(f"{row['delay']:.3f} {literal(row['name'])} ({row['cell']}, {loads}, {row['cap']:.0f} fF)")
    summary = f"data {facts['data_delay']:.3f} ns in {facts['stages']} stages"
    if facts["length"] is not None:
        summary += f", {facts['length']:,.0f} um"
    if facts["delay_cells"]:
        summary += ", 1 hold or delay cell" if facts["delay_cells"] == 1 else f", {facts['delay_cells']} hold or delay cells"

    cells = [
        literal(ident),
        f"{path['slack']:+.3f} {capture['check']}",
        start,
        end,
        launch_cell,
        capture_cell,
        [summary] + stages,
    ]
    lines = []
    for number, cell in enumerate(cells):
        mark = "   * - " if number == 0 else "     - "
        if isinstance(cell, list):
            lines.append(mark + "| " + cell[0])
            lines.extend("       | " + text for text in cell[1:])
        else:
            lines.append(mark + cell)
    return lines


def read_figures(folder, level):
    report = folder / "report.json"
    if not report.is_file():
        raise ReportError(f"missing {report}")
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"cannot read {report}: {error}")
    for key in ("name", "version", "verdict", "release", "figures", "inputs"):
        if key not in data:
            raise ReportError(f"{report} has no '{key}'")
    if data["name"] != level:
        raise ReportError(f"{report} is of {data['name']}, expected {level}")
    layout = [digest for name, digest in data["inputs"].items() if name.endswith(f"/{level}.def")]
    if len(layout) != 1:
        raise ReportError(f"{report} names {len(layout)} layouts of {level}, expected 1")
    return data, layout[0]


def main():
    parser = argparse.ArgumentParser(description="Tabulate the worst setup and hold paths of sign-off's timing reports")
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "FOLDER", "DEF"), required=True,
                        help="a level, its sign-off output folder and the layout that sign-off read")
    parser.add_argument("--paths", type=int, default=3, help="paths per report")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    count = NUMBERS.get(args.paths, str(args.paths))
    header = [
        ".. Generated by scripts/worst_paths.py (make worst-paths) from sign-off's timing reports; do not edit.",
        "",
        "Worst path tables",
        "-----------------",
        "",
        "The tables below are generated by ``make worst-paths`` from the timing reports of these sign-off runs.",
        f"Each table holds the {count} worst setup and the {count} worst hold paths of one mode and corner, worst first.",
        "A clock arrival is the delay from the clock's edge at its port to the pin named.",
        "An input port's data starts at the register pin that its input delay is counted from, or at the clock's edge,",
        "plus the input delay, and an output port's required time is counted the same way less its output delay.",
        "A stage's delay includes the wire into it.",
        "Places are the placed origins of cells in um. A data path's length in um is the sum of the",
        "distances (x plus y) from each of its cells or ports to the next, leaving macros out.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Sign-off folder",
        "     - Version",
        "     - Verdict",
        "     - Layout (SHA-256)",
    ]
    body = []
    total = 0
    try:
        for level, folder, layout_path in args.level:
            folder = Path(folder)
            data, layout = read_figures(folder, level)
            places = read_layout(layout_path, layout)
            print(f"worst-paths: {level} layout {layout_path}, {len(places)} cells and ports")
            verdict = data["verdict"] + (", release run" if data["release"] else "")
            header += [f"   * - ``{level}``", f"     - ``{folder}``", f"     - {data['version']}", f"     - {verdict}",
                       f"     - ``{layout_path}`` (``{layout[:16]}``)"]
            short = level.split("_")[-1]
            title = f"{level} worst paths"
            body += ["", title, "~" * len(title)]

            for mode in MODES:
                for corner in CORNERS:
                    rows = []
                    for word, path_type in REPORTS:
                        report = folder / "timing" / mode / corner / f"{word}.rpt"
                        paths = read_report(report, path_type)
                        if len(paths) < args.paths:
                            raise ReportError(f"{report} holds {len(paths)} paths, {args.paths} needed")
                        paths.sort(key=lambda path: path["slack"])

                        # Hold the worst path to the figure of the run
                        key = f"{word}_slack_{mode}_{corner}_ns"
                        if key not in data["figures"]:
                            raise ReportError(f"{folder}/report.json has no figure {key}")
                        figure = data["figures"][key]
                        if abs(figure - paths[0]["slack"]) > TOLERANCE:
                            raise ReportError(f"{report}: worst slack {paths[0]['slack']} differs from {key} = {figure}")
                        print(f"worst-paths: {level} {mode} {corner} {word}: {len(paths)} paths, worst {paths[0]['slack']:+.4f} ns")

                        for rank, path in enumerate(paths[:args.paths], start=1):
                            ident = f"{short}-{mode}-{corner.split('_')[0]}-{word[0]}{rank}"
                            rows += format_row(ident, path, describe(path, places))
                            total += 1

                    body += [
                        "",
                        f".. list-table:: {level}, {mode}, {corner}",
                        "   :header-rows: 1",
                        "   :widths: 10 8 20 20 12 12 24",
                        "",
                        "   * - Path",
                        "     - Slack (ns)",
                        "     - From",
                        "     - To",
                        "     - Launch clock (ns)",
                        "     - Capture clock (ns)",
                        "     - Data path and largest stages (ns)",
                    ] + rows
    except ReportError as error:
        fail(str(error))

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(header + body) + "\n")
    print(f"PASS: {total} paths from {len(args.level)} levels written to {args.output}")


if __name__ == "__main__":
    main()
