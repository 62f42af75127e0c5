#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import (SCAN_FLOPS, CheckError, Connectivity, clock_gated, read_cell_directions,
                     read_modules, trace_chains)

CYCLE_NS = 20.0
PULSE_NS = 10.0
STAGGER_NS = 4.0
STROBE_NS = 15.5
SCAN_EN_NS = 10.0
TOP_INPUT_NS = 2.0
SLICE_INPUT_NS = 18.0
MARGIN_CYCLES = 8
MAX_CHAIN = 450


def progress(text):
    print(f"scan: {text}", flush=True)


def flatten(links, slice_chains):
    """Flops of a chain in shift order with the inversion into each, and the inversion to the output."""
    flops = []
    carry = False
    for kind, name, inverted in links:
        if kind == "flop":
            flops.append((name, inverted ^ carry))
            carry = False
        elif kind == "block":
            instance, pin = name.split("/")
            inner, out_inverted = slice_chains[pin]
            first = True
            for flop, flop_inverted in inner:
                flops.append((f"{instance}/{flop}", flop_inverted ^ ((inverted ^ carry) if first else False)))
                first = False
            carry = out_inverted
        else:
            return flops, inverted ^ carry
    raise CheckError("a chain has no output port")


def trace_level(modules, directions, top_name, slice_chains=None):
    module = modules[top_name]
    submodules = {name: sub for name, sub in modules.items() if name != top_name}
    connectivity = Connectivity(module, directions, submodules)
    inputs = [bit for port in module.ports if port.startswith("scan_in") for bit in module.port_bits(port)]
    if not inputs:
        raise CheckError(f"{top_name} has no scan inputs")
    chains = trace_chains(connectivity, inputs, {"sba_slice": slice_chains} if slice_chains else None)
    scan_flops = [name for name, (cell, _) in module.instances.items() if cell in SCAN_FLOPS]
    return connectivity, chains, scan_flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--memory-models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.slice_netlist, args.top_netlist] + args.cell_models + args.memory_models:
        if path and not Path(path).is_file():
            raise CheckError(f"no input {path}")

    # Trace the slice's chains, then the top's through the slices
    directions = read_cell_directions(args.cell_models + args.memory_models)
    slice_modules = read_modules(args.slice_netlist)
    if "sba_slice" not in slice_modules:
        raise CheckError(f"{args.slice_netlist} holds no module sba_slice")
    slice_connectivity, slice_traced, slice_flops = trace_level(slice_modules, directions, "sba_slice")
    slice_chains = {}
    for port, links in slice_traced:
        flops, out_inverted = flatten(links, {})
        slice_chains[port] = (flops, out_inverted)
        if links[-1][1] != port.replace("scan_in", "scan_out"):
            raise CheckError(f"slice chain from {port} ends at {links[-1][1]}")
    on_chains = {flop for flops, _ in slice_chains.values() for flop, _ in flops}
    off_chains = [flop for flop in slice_flops if flop not in on_chains]
    progress(f"slice: {len(slice_chains)} chains of {', '.join(str(len(slice_chains[port][0])) for port in sorted(slice_chains))} flops, "
             f"{len(slice_flops)} scan flops, {len(off_chains)} off the chains")
    if off_chains:
        raise CheckError(f"{len(off_chains)} slice scan flops are on no chain, such as {off_chains[0]}")

    if args.level == "slice":
        top_name = "sba_slice"
        modules = slice_modules
        chains = [(port, port.replace("scan_in", "scan_out"), flops, out_inverted)
                  for port, (flops, out_inverted) in sorted(slice_chains.items())]
        connectivities = {"": slice_connectivity}
        groups = [("scan_out", 0.0)]
    else:
        if not args.top_netlist:
            raise CheckError("the top's simulation needs --top-netlist")
        modules = read_modules(args.top_netlist)
        modules["sba_slice"] = slice_modules["sba_slice"]
        top_name = "sba_top"
        top_connectivity, top_traced, top_flops = trace_level(modules, directions, top_name, slice_chains)
        chains = []
        for port, links in top_traced:
            flops, out_inverted = flatten(links, slice_chains)
            chains.append((port, links[-1][1], flops, out_inverted))
            blocks = [name for kind, name, _ in links if kind == "block"]
            for block in blocks:
                instance, pin = block.split("/")
                expected = f"scan_out_s{instance[-1]}{pin[len('scan_in'):]}"
                if len(blocks) != 1 or links[-1][1] != expected:
                    raise CheckError(f"the chain through {block} ends at {links[-1][1]}, not {expected}")
        slices = sorted(name for name, (cell, _) in modules[top_name].instances.items() if cell == "sba_slice")
        on_chains = {flop for _, _, flops, _ in chains for flop, _ in flops}
        off_chains = [flop for flop in top_flops if flop not in on_chains]
        off_chains += [f"{instance}/{flop}" for instance in slices for flop in slice_flops if f"{instance}/{flop}" not in on_chains]
        top_chain_count = sum(1 for chain in chains if chain[1].startswith("scan_out_top"))
        progress(f"top: {top_chain_count} chains of its own, {len(chains) - top_chain_count} through {len(slices)} slices, "
                 f"{len(top_flops)} scan flops of its own, {len(off_chains)} flops off the chains")
        if len(slices) != 4:
            raise CheckError(f"the top holds {len(slices)} slices, not 4")
        if off_chains:
            raise CheckError(f"{len(off_chains)} scan flops are on no chain, such as {off_chains[0]}")
        expected_outputs = {f"scan_out_s{index}[{chain}]" for index in range(4) for chain in range(len(slice_chains))}
        found_outputs = {chain[1] for chain in chains if not chain[1].startswith("scan_out_top")}
        if found_outputs != expected_outputs:
            raise CheckError(f"the slice chains end at {sorted(found_outputs - expected_outputs)[:4]} "
                             f"and miss {sorted(expected_outputs - found_outputs)[:4]}")
        connectivities = {"": top_connectivity}
        connectivities.update({instance: slice_connectivity for instance in slices})
        groups = [("scan_out_top", 0.0)] + [(f"scan_out_s{index}", STAGGER_NS * (index + 1)) for index in range(4)]

    longest = max(len(flops) for _, _, flops, _ in chains)
    progress(f"{len(chains)} chains, longest {longest} flops")
    if longest > MAX_CHAIN:
        raise CheckError(f"a chain of {longest} flops is over the limit of {MAX_CHAIN}")

    # Plan the tester cycles
    shift_cycles = longest + MARGIN_CYCLES
    kinds = ["idle"] + ["shift"] * shift_cycles + ["idle", "capture", "idle"] + ["shift"] * shift_cycles + ["idle"]
    capture_cycle = kinds.index("capture")
    scan_enable = [0 if capture_cycle - 1 <= cycle <= capture_cycle else 1 for cycle in range(len(kinds))]
    module = modules[top_name]
    input_ports = [port for port in module.ports if port.startswith("scan_in")]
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
            initial = "1'b1" if port in ("test_mode", "scan_en", "rst_n", "core_rst_n", "apb_presetn") else "0"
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

    clock_ports = [("clk", 0.0)] if args.level == "slice" else [("shift_clk_top", 0.0)] + [(f"shift_clk_s{index}", STAGGER_NS * (index + 1)) for index in range(4)]
    for clock, offset in clock_ports:
        lines += [
            "  initial begin : drive_" + clock,
            "    integer c;",
            f"    for (c = 0; c < {len(kinds)}; c = c + 1) begin",
            f"      if (kind[c] == 1) begin #(c * {CYCLE_NS} + {offset} - $realtime) {clock} = 1; #{PULSE_NS} {clock} = 0; end",
            f"      else if (kind[c] == 2) begin #(c * {CYCLE_NS} - $realtime) {clock} = 1; #{PULSE_NS} {clock} = 0; end",
            "    end",
            "  end",
        ]
    for port in input_ports:
        offset = SLICE_INPUT_NS if port == "scan_in_slice" else TOP_INPUT_NS
        lines += [
            "  initial begin : apply_" + port,
            "    integer c;",
            f"    for (c = 0; c < {len(kinds)}; c = c + 1) begin #(c * {CYCLE_NS} + {offset} - $realtime) {port} = {port}_stimulus[c]; end",
            "  end",
        ]
    lines += [
        "  initial begin : apply_scan_en",
        "    integer c;",
        f"    for (c = 0; c < {len(kinds)}; c = c + 1) begin #(c * {CYCLE_NS} + {SCAN_EN_NS} - $realtime) scan_en = enable[c]; end",
        "  end",
    ]
    # Strobe each group before its next edge, which comes early ahead of the
    # aligned capture pulse
    for port, offset in groups:
        lines += [
            "  initial begin : strobe_" + port,
            "    integer c;",
            f"    for (c = 0; c < {len(kinds)}; c = c + 1) begin",
            f"      if (c + 1 < {len(kinds)} && kind[c + 1] == 2) #((c + 1) * {CYCLE_NS} - 0.5 - $realtime);",
            f"      else #(c * {CYCLE_NS} + {offset + STROBE_NS} - $realtime);",
            f'      $fdisplay(samples, "{port} %0d %b", c, {port});',
            "    end",
            "  end",
        ]
    lines += [f"  initial begin : capture_snapshot", f"    #({capture_cycle} * {CYCLE_NS} - 1.0);"]
    for index, flop in enumerate(flop_order):
        lines.append(f'    $fdisplay(snapshot, "before {index} %b%b", {reference(flop)}.D, {reference(flop)}.Q);')
    lines.append("    #6.0;")
    for index, flop in enumerate(flop_order):
        lines.append(f'    $fdisplay(snapshot, "after {index} %b", {reference(flop)}.Q);')
    lines += [
        "  end",
        "  initial begin",
        f"    #({len(kinds)} * {CYCLE_NS} + {CYCLE_NS});",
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
    progress(f"simulating {len(kinds)} tester cycles of {CYCLE_NS:g} ns: {shift_cycles} shifts, scan_en low, "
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
