#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import CheckError, clock_gated, trace_scan
from scan_views import read_chains, read_protocol

MARGIN_CYCLES = 8
MAX_CHAIN = 450

# Strobe half a nanosecond inside the protocol's window, to keep off the
# edges that bound it
STROBE_GUARD_NS = 0.5


def progress(text):
    print(f"scan: {text}", flush=True)


def first_difference(traced, described):
    """The first way in which the traced chains differ from the description, or None."""
    if len(traced) != len(described):
        return f"the netlist has {len(traced)} chains, the description {len(described)}"
    for mine, theirs in zip(traced, described):
        name = f"chain {theirs['index']}"
        for key in ("scan_in", "scan_out", "clock", "group"):
            if mine[key] != theirs[key]:
                return f"{name}: {key} is {mine[key]} in the netlist, {theirs[key]} in the description"
        for position, (flop, expected) in enumerate(zip(mine["flops"], theirs["flops"])):
            if flop != expected:
                return (f"{name} position {position}: the netlist has {flop[0]} (inverted {int(flop[1])}), "
                        f"the description {expected[0]} (inverted {int(expected[1])})")
        if len(mine["flops"]) != len(theirs["flops"]):
            return f"{name}: {len(mine['flops'])} flops in the netlist, {len(theirs['flops'])} in the description"
        if mine["out_inverted"] != theirs["out_inverted"]:
            return f"{name}: output inversion {int(mine['out_inverted'])} in the netlist, {int(theirs['out_inverted'])} in the description"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--memory-models", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--protocol", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.chains, args.protocol]:
        if not Path(path).is_file():
            raise CheckError(f"no input {path}")

    # Trace the chains and hold them to the description
    top_netlist = args.top_netlist if args.level == "top" else None
    if args.level == "top" and not top_netlist:
        raise CheckError("the top's simulation needs --top-netlist")
    design = trace_scan(args.slice_netlist, top_netlist, args.cell_models + args.memory_models, progress)
    description = read_chains(args.chains)
    protocol = read_protocol(args.protocol)
    top_name = design["level"]
    for source, found in ((args.chains, description["level"]), (args.protocol, protocol["level"])):
        if found != top_name:
            raise CheckError(f"{source} describes {found}, not {top_name}")
    difference = first_difference(design["chains"], description["chains"])
    if difference:
        raise CheckError(f"the chains traced from the netlist differ from the description {args.chains}: {difference}")
    progress(f"{len(description['chains'])} chains equal to the description {args.chains}")
    modules = design["modules"]
    connectivities = design["connectivities"]
    chains = [(chain["scan_in"], chain["scan_out"], chain["flops"], chain["out_inverted"]) for chain in description["chains"]]

    # Take the tester timing from the protocol
    timing = protocol["timing"]
    cycle_ns = timing["cycle_ns"]
    pulse_ns = timing["pulse_ns"]
    scan_enable_ns = timing["scan_enable_ns"]
    clock_ports = [(port, clock["shift_edge_ns"], clock["capture_edge_ns"]) for port, clock in protocol["clocks"].items()]
    capture_edges = {clock["capture_edge_ns"] for clock in protocol["clocks"].values()}
    if len(capture_edges) != 1:
        raise CheckError(f"the protocol's capture edges are not aligned: {sorted(capture_edges)}")
    capture_edge_ns = capture_edges.pop()
    groups = [(port, strobe["from_ns"]) for port, strobe in protocol["scan_outputs"].items()]
    input_times = {port: entry["change_ns"] for port, entry in protocol["scan_inputs"].items()}
    roles = {port: entry["role"] for port, entry in protocol["ports"].items()}
    enable_port, enable_value = description["scan_enable"]
    test_mode_port, test_mode_value = description["test_mode"]
    progress(f"protocol {args.protocol}: {cycle_ns:g} ns cycle, shift edges "
             f"{', '.join(f'{port} {edge:g}' for port, edge, _ in clock_ports)} ns")

    longest = max(len(flops) for _, _, flops, _ in chains)
    progress(f"{len(chains)} chains, longest {longest} flops")
    if longest > MAX_CHAIN:
        raise CheckError(f"a chain of {longest} flops is over the limit of {MAX_CHAIN}")

    # Plan the tester cycles
    shift_cycles = longest + MARGIN_CYCLES
    kinds = ["idle"] + ["shift"] * shift_cycles + ["idle", "capture", "idle"] + ["shift"] * shift_cycles + ["idle"]
    capture_cycle = kinds.index("capture")
    scan_enable = [1 - enable_value if capture_cycle - 1 <= cycle <= capture_cycle else enable_value for cycle in range(len(kinds))]
    module = modules[top_name]
    input_ports = [port for port in module.ports if port in input_times]
    missing = [port for port in input_times if module.ports.get(port) != "input"]
    if missing:
        raise CheckError(f"{top_name} has no input {missing[0]}, which the protocol names")
    random.seed(args.seed)
    stimulus = {port: [[random.randint(0, 1) for _ in module.port_bits(port)] for _ in kinds] for port in input_ports}

    # Hold the scan inputs from the cycle in which scan_en falls to the cycle
    # in which it rises
    for port in input_ports:
        for cycle in range(capture_cycle - 1, capture_cycle + 2):
            stimulus[port][cycle] = list(stimulus[port][capture_cycle - 2])

    # Name every flop on a chain for the capture snapshot
    flop_order = [flop for _, _, flops, _ in chains for flop, _ in flops]
    flop_order = list(dict.fromkeys(flop_order))

    def reference(flop):
        if "/" in flop:
            instance, name = flop.split("/", 1)
            return f"dut.{instance}.\\{name} "
        return f"dut.\\{flop} "

    # Write the testbench
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for port, kind in module.ports.items():
        high, low = module.widths.get(port, (0, 0))
        width = f"[{high}:{low}] " if port in module.widths else ""
        if kind == "input":
            initial = {test_mode_port: test_mode_value, enable_port: enable_value}.get(port, 1 if roles.get(port) == "reset" else 0)
            lines.append(f"  reg {width}{port} = {initial};")
        else:
            lines.append(f"  wire {width}{port};")
    lines.append(f"  {top_name} dut (" + ", ".join(f".{port}({port})" for port in module.ports) + ");")
    lines.append(f"  reg [7:0] kind [0:{len(kinds) - 1}];")
    lines.append(f"  reg enable [0:{len(kinds) - 1}];")
    for port in input_ports:
        width = len(module.port_bits(port))
        lines.append(f"  reg [{width - 1}:0] {port}_stimulus [0:{len(kinds) - 1}];")
    lines.append("  integer samples, snapshot, cycle;")
    lines.append("  initial begin")
    lines.append('    samples = $fopen("samples.txt", "w");')
    lines.append('    snapshot = $fopen("capture.txt", "w");')
    kind_codes = {"idle": 0, "shift": 1, "capture": 2}
    for cycle, kind in enumerate(kinds):
        lines.append(f"    kind[{cycle}] = {kind_codes[kind]}; enable[{cycle}] = {scan_enable[cycle]};")
        for port in input_ports:
            lines.append(f"    {port}_stimulus[{cycle}] = {len(stimulus[port][cycle])}'b{''.join(str(bit) for bit in stimulus[port][cycle])};")
    lines.append("  end")

    for clock, offset, capture_offset in clock_ports:
        lines += [
            "  initial begin : drive_" + clock,
            "    integer c;",
            f"    for (c = 0; c < {len(kinds)}; c = c + 1) begin",
            f"      if (kind[c] == 1) begin #(c * {cycle_ns} + {offset} - $realtime) {clock} = 1; #{pulse_ns} {clock} = 0; end",
            f"      else if (kind[c] == 2) begin #(c * {cycle_ns} {capture_offset:+g} - $realtime) {clock} = 1; #{pulse_ns} {clock} = 0; end",
            "    end",
            "  end",
        ]
    for port in input_ports:
        lines += [
            "  initial begin : apply_" + port,
            "    integer c;",
            f"    for (c = 0; c < {len(kinds)}; c = c + 1) begin #(c * {cycle_ns} + {input_times[port]} - $realtime) {port} = {port}_stimulus[c]; end",
            "  end",
        ]
    lines += [
        "  initial begin : apply_scan_en",
        "    integer c;",
        f"    for (c = 0; c < {len(kinds)}; c = c + 1) begin #(c * {cycle_ns} + {scan_enable_ns} - $realtime) {enable_port} = enable[c]; end",
        "  end",
    ]
    # Strobe each group before its next edge, which comes early ahead of the
    # aligned capture pulse
    for port, offset in groups:
        lines += [
            "  initial begin : strobe_" + port,
            "    integer c;",
            f"    for (c = 0; c < {len(kinds)}; c = c + 1) begin",
            f"      if (c + 1 < {len(kinds)} && kind[c + 1] == 2) #((c + 1) * {cycle_ns} {capture_edge_ns - STROBE_GUARD_NS:+g} - $realtime);",
            f"      else #(c * {cycle_ns} + {offset + STROBE_GUARD_NS} - $realtime);",
            f'      $fdisplay(samples, "{port} %0d %b", c, {port});',
            "    end",
            "  end",
        ]
    lines += [f"  initial begin : capture_snapshot", f"    #({capture_cycle} * {cycle_ns} {capture_edge_ns - 1.0:+g});"]
    for index, flop in enumerate(flop_order):
        lines.append(f'    $fdisplay(snapshot, "before {index} %b%b", {reference(flop)}.D, {reference(flop)}.Q);')
    lines.append("    #6.0;")
    for index, flop in enumerate(flop_order):
        lines.append(f'    $fdisplay(snapshot, "after {index} %b", {reference(flop)}.Q);')
    lines += [
        "  end",
        "  initial begin",
        f"    #({len(kinds)} * {cycle_ns} + {cycle_ns});",
        "    $fclose(samples);",
        "    $fclose(snapshot);",
        '    $display("scan_tb: done");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    (work / "scan_tb.v").write_text("\n".join(lines) + "\n")
    netlists = [args.slice_netlist] + ([args.top_netlist] if args.level == "top" else [])
    sources = [str((work / "scan_tb.v").resolve())] + [str(Path(path).resolve()) for path in netlists + args.cell_models + args.memory_models]
    (work / "sources.txt").write_text("\n".join(sources) + "\n")
    for name in ("samples.txt", "capture.txt"):
        (work / name).unlink(missing_ok=True)

    # Run the simulator
    progress(f"simulating {len(kinds)} tester cycles of {cycle_ns:g} ns: {shift_cycles} shifts, scan_en low, "
             f"one aligned capture pulse, scan_en high, {shift_cycles} shifts")
    command = [str(Path(args.simulator).resolve()), "--top", "scan_tb", "--list", "sources.txt", "--log", "sim.log", "--define", "FUNCTIONAL"]
    try:
        result = subprocess.run(command, cwd=work, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {args.timeout} s")
    log = (work / "sim.log").read_text(errors="replace") if (work / "sim.log").exists() else ""
    if result.returncode != 0 or "scan_tb: done" not in log:
        raise CheckError(f"the simulation ended with code {result.returncode} before its end (see {work / 'sim.log'})")

    # Read the samples and the capture snapshot
    samples = {}
    for line in (work / "samples.txt").read_text().splitlines():
        port, cycle, bits = line.split()
        samples[(port, int(cycle))] = bits
    before = {}
    after = {}
    for line in (work / "capture.txt").read_text().splitlines():
        phase, index, values = line.split()
        (before if phase == "before" else after)[flop_order[int(index)]] = values
    if len(before) != len(flop_order) or len(after) != len(flop_order):
        raise CheckError(f"the capture snapshot holds {len(after)} of {len(flop_order)} flops")

    # Check that each flop took D, or kept Q behind a closed clock gate
    capture_errors = []
    unknown = 0
    for flop in flop_order:
        instance, name = flop.split("/", 1) if "/" in flop else ("", flop)
        gated = clock_gated(connectivities[instance], name)
        data, held = before[flop][0], before[flop][1]
        captured = after[flop]
        unknown += captured not in "01"
        if captured != data and not (gated and captured == held):
            capture_errors.append(f"{flop} captured {captured} with D {data} and Q {held}{' (gated)' if gated else ''}")
    progress(f"capture: {len(flop_order)} flops, {len(capture_errors)} took neither D nor a held value, {unknown} unknown")

    # Shift a model of each chain and compare every strobe
    def bit_of(port_bit):
        port, _, index = port_bit.partition("[")
        bits = module.port_bits(port)
        return port, bits.index(port_bit)

    errors = []
    checked_load = {}
    checked_unload = {}
    for source, target, flops, out_inverted in chains:
        source_port, source_index = bit_of(source)
        target_port, target_index = bit_of(target)
        links = [inverted for _, inverted in flops]
        state = [None] * len(flops)
        checked_load[target] = 0
        checked_unload[target] = 0
        for cycle, kind in enumerate(kinds):
            if kind == "shift":
                applied = str(stimulus[source_port][cycle - 1][source_index])
                state = [applied] + state[:-1]
                state = [value if value is None or value not in "01" or not links[index] else "10"[int(value)]
                         for index, value in enumerate(state)]
            elif kind == "capture":
                state = [after[flop] for flop, _ in flops]
            expected = state[-1]
            if expected is not None and expected in "01" and out_inverted:
                expected = "10"[int(expected)]
            if expected is None:
                continue
            got = samples.get((target_port, cycle))
            if got is None:
                raise CheckError(f"no strobe of {target_port} in cycle {cycle}")
            got = got[target_index]
            if got != expected:
                errors.append(f"{target} in cycle {cycle} ({kind}) gave {got}, expected {expected}")
            elif cycle < capture_cycle:
                checked_load[target] += 1
            else:
                checked_unload[target] += 1
    short = [target for _, target, flops, _ in chains
             if checked_load[target] < MARGIN_CYCLES or checked_unload[target] < len(flops) + MARGIN_CYCLES]
    progress(f"shift: {sum(checked_load.values())} bits checked after the load, {sum(checked_unload.values())} "
             f"after the capture, {len(errors)} wrong")
    for error in (capture_errors + errors)[:10]:
        progress(f"  {error}")

    if errors:
        raise CheckError(f"{len(errors)} strobes differ from the chains' model, first {errors[0]}")
    if capture_errors:
        raise CheckError(f"{len(capture_errors)} flops captured wrongly, first {capture_errors[0]}")
    if short:
        raise CheckError(f"{len(short)} chains were not checked over their whole length, such as {short[0]}")
    timing = "at the staggered timing " if args.level == "top" else ""
    print(f"PASS: {len(chains)} chains of {top_name} shifted {timing}and captured, "
          f"{len(flop_order)} flops, longest chain {longest}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL: the check stopped on {type(error).__name__}: {error}")
        sys.exit(1)
