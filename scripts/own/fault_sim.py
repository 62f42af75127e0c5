#!/usr/bin/env python3
# Stuck-at fault simulation of scan patterns

import argparse
import json
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import (BUFFER_PATTERN, INSTANCE, INVERTER_PATTERN, SCAN_FLOPS, CheckError, Connectivity, flatten,
                     read_cell_directions, read_modules, split_statements, trace_level)
from scan_views import read_chains, read_protocol

CYCLE_NS = 20.0
PULSE_NS = 10.0
STAGGER_NS = 4.0
STROBE_NS = 15.5
SCAN_EN_NS = 10.0
EARLY_INPUT_NS = 2.0
LATE_INPUT_NS = 18.0
IDLE, SHIFT, PULSE = 0, 1, 2

SLOTS = 16
LATCH_PULSES = 4
DATA_FILL_WORDS = 512
TOP_MEMORY_TEST_CYCLES = 5400
PHYSICAL_CELLS = re.compile(r"sg13g2_(antenna\w*|fill\w*|decap\w*|tap\w*)$")


def progress(text):
    print(f"faults: {text}", flush=True)


# Chains

def level_chains(modules, directions, top_name, slice_chains=None):
    _, traced, _ = trace_level(modules, directions, top_name, slice_chains)
    chains = []
    for port, links in traced:
        flops, out_inverted = flatten(links, slice_chains or {})
        chains.append({"in": port, "out": links[-1][1], "flops": flops, "out_inverted": out_inverted})
    return chains


def check_views(chains, described, protocol, top_name):
    """The traced chains must be the description's, and the protocol's timing this simulation's."""
    if described["level"] != top_name or protocol["level"] != top_name:
        raise CheckError(f"the chain description and protocol are for {described['level']} and {protocol['level']}, not {top_name}")
    by_output = {chain["scan_out"]: chain for chain in described["chains"]}
    for chain in chains:
        other = by_output.get(chain["out"])
        if other is None or other["scan_in"] != chain["in"] or list(other["flops"]) != list(chain["flops"]) \
                or bool(other["out_inverted"]) != bool(chain["out_inverted"]):
            raise CheckError(f"the chain to {chain['out']} differs from the chain description")
    if len(by_output) != len(chains):
        raise CheckError(f"the chain description has {len(by_output)} chains, the netlist {len(chains)}")
    timing = protocol["timing"]
    wanted = {"cycle_ns": CYCLE_NS, "pulse_ns": PULSE_NS, "scan_enable_ns": SCAN_EN_NS, "functional_input_ns": EARLY_INPUT_NS}
    for key, value in wanted.items():
        if timing.get(key) != value:
            raise CheckError(f"the protocol's {key} is {timing.get(key)}, the simulation's {value}")
    for index, (clock, edge) in enumerate(Layout.clock_edges(top_name)):
        given = protocol["clocks"].get(clock)
        if given is None or given["shift_edge_ns"] != edge or given["capture_edge_ns"] != 0.0:
            raise CheckError(f"the protocol's edges of {clock} differ from the simulation's ({edge} ns in shift, 0 in capture)")
    for port, given in protocol["scan_inputs"].items():
        change = LATE_INPUT_NS if port == "scan_in_slice" else EARLY_INPUT_NS
        if given["change_ns"] != change:
            raise CheckError(f"the protocol changes {port} at {given['change_ns']} ns, the simulation at {change}")
    for port, given in protocol["scan_outputs"].items():
        edge = dict(Layout.clock_edges(top_name))[given["clock"]]
        if not given["from_ns"] <= edge + STROBE_NS < given["until_ns"]:
            raise CheckError(f"the simulation strobes {port} at {edge + STROBE_NS} ns, outside the protocol's window")
    if protocol["parameters"].get("capture_pulses") != LATCH_PULSES:
        raise CheckError(f"the protocol's capture_pulses is {protocol['parameters'].get('capture_pulses')}, the latch test's {LATCH_PULSES}")


# Tester program

class Program:
    """Tester cycles: kind, scan enable and the inputs that each cycle's edges sample."""

    def __init__(self, input_bits, defaults):
        self.input_bits = input_bits
        self.index = {bit: position for position, bit in enumerate(input_bits)}
        self.current = [defaults.get(bit, 0) for bit in input_bits]
        self.kinds = []
        self.enables = []
        self.vectors = []
        self.marks = {}

    def set(self, values):
        for bit, value in values.items():
            self.current[self.index[bit]] = value

    def cycle(self, kind, enable, values=None):
        if values:
            self.set(values)
        self.current[self.index["scan_en"]] = enable
        self.kinds.append(kind)
        self.enables.append(enable)
        self.vectors.append(list(self.current))
        return len(self.kinds) - 1


def bit_name(port, index, width):
    return f"{port}[{index}]" if width else port


def load_stream(chains, values, shift_cycles):
    """Scan input bits for each shift cycle that leave every flop at its value."""
    streams = {}
    for chain in chains:
        flops = chain["flops"]
        if len(flops) > shift_cycles:
            raise CheckError(f"chain {chain['in']} is longer than the shift")
        stream = [0] * shift_cycles
        inversion = 0
        for position, (flop, inverted) in enumerate(flops):
            inversion ^= int(inverted)
            value = values.get(flop)
            if value is None:
                raise CheckError(f"no load value for {flop}")
            stream[shift_cycles - 1 - position] = value ^ inversion
        previous = streams.get(chain["in"])
        if previous is not None and previous != stream:
            raise CheckError(f"the chains that share {chain['in']} need different loads")
        streams[chain["in"]] = stream
    return streams


def unload_view(chain, flop_position, value):
    """Unload step and scan-out value at which a flop's captured value appears."""
    flops = chain["flops"]
    inversion = int(chain["out_inverted"])
    for _, inverted in flops[flop_position + 1:]:
        inversion ^= int(inverted)
    return len(flops) - 1 - flop_position, value ^ inversion


# Patterns

class Registers:
    """Scan flops by register name and bit, from the netlist's instance names."""

    def __init__(self, flops):
        self.bits = {}
        for flop in flops:
            base = re.sub(r"\$_\w+$", "", flop)
            match = re.match(r"^(.*)\[(\d+)\]$", base)
            name, bit = (match.group(1), int(match.group(2))) if match else (base, 0)
            self.bits.setdefault(name, {})[bit] = flop

    def assign(self, values, name, value, width):
        flops = self.bits.get(name)
        if flops is None:
            raise CheckError(f"no scan flops of register {name}")
        if sorted(flops) != list(range(width)):
            raise CheckError(f"register {name} has flops for bits {sorted(flops)}, not {width} bits")
        for bit, flop in flops.items():
            values[flop] = (value >> bit) & 1

    def flops_of(self, name, width):
        flops = self.bits.get(name, {})
        if sorted(flops) != list(range(width)):
            raise CheckError(f"register {name} has flops for bits {sorted(flops)}, not {width} bits")
        return [flops[bit] for bit in range(width)]


def latch_patterns(slice_flops, seed, read_back=True):
    """Write-queue latch test: one slot of both queues a pattern, read back from one data bank.

    The load opens slot s of both queues in the low phase after the last
    shift, with the held command (A, D). The queues dequeue slot s - 1 at the
    first pulse and slot s at the second, while the held command changes to
    (~A, ~D). The pins then ask for address A of bank b, which the bank reads
    at the third pulse and the bank's word register takes at the fourth.
    """
    registers = Registers(slice_flops)
    generator = random.Random(seed)
    patterns = []
    for bank in (0, 1):
        for slot in range(SLOTS):
            first_address = generator.getrandbits(9)
            first_data = generator.getrandbits(64)
            for polarity in (0, 1):
                address = first_address ^ (0x1FF if polarity else 0)
                data = first_data ^ (((1 << 64) - 1) if polarity else 0)
                values = {flop: generator.getrandbits(1) for flop in slice_flops}
                write = "u_write_path"
                registers.assign(values, f"{write}.command_valid", 1, 1)
                registers.assign(values, f"{write}.command_bank", 1 - bank, 1)
                registers.assign(values, f"{write}.command_addr", address ^ 0x1FF, 9)
                registers.assign(values, f"{write}.command_lane", data ^ ((1 << 64) - 1), 64)
                registers.assign(values, f"{write}.stored_addr", address, 9)
                registers.assign(values, f"{write}.stored_lane", data, 64)
                for queue in ("u_queue0", "u_queue1"):
                    registers.assign(values, f"{write}.{queue}.head", (slot - 1) % SLOTS, 4)
                    registers.assign(values, f"{write}.{queue}.occupancy", 2, 5)
                    registers.assign(values, f"{write}.{queue}.write_pending", 1, 1)
                    registers.assign(values, f"{write}.{queue}.write_slot", slot, 4)
                registers.assign(values, "u_read_path.command_valid", 0, 1)
                registers.assign(values, "u_bist_collar.sram_bist_en", 0, 1)
                quiet = {"wr_valid": 0, "rd_valid": 0, "bist_en": 0, "bist_valid": 0}
                read = {"rd_valid": 1 if read_back else 0, "rd_parity": 0, "rd_bank": bank, "rd_addr": address}
                pulses = [dict(quiet), {**quiet, **read}, dict(quiet), dict(quiet)]
                observed = registers.flops_of(f"u_read_path.bank{bank}_word", 64)
                expected = {flop: (data >> bit) & 1 for bit, flop in enumerate(observed)} if read_back else {}
                patterns.append({"name": f"latch bank {bank} slot {slot} polarity {polarity}",
                                 "load": values, "pulses": pulses, "expected": expected,
                                 "top": {"rd_valid": 1 if read_back else 0, "rd_bank": bank, "rd_addr": address}})
    return patterns


def random_patterns(flops, slice_flops, slice_instances, count, seed):
    """Random loads and one capture pulse; the slices share their scan inputs, so their loads are equal."""
    generator = random.Random(seed)
    patterns = []
    for index in range(count):
        values = {flop: generator.getrandbits(1) for flop in flops if "/" not in flop}
        if slice_instances:
            shared = {flop: generator.getrandbits(1) for flop in slice_flops}
            for instance in slice_instances:
                values.update({f"{instance}/{flop}": value for flop, value in shared.items()})
        patterns.append({"name": f"random {index}", "load": values, "pulses": [None], "expected": {}})
    return patterns


# Faults

def fault_universe(modules, directions, top_name):
    """Every connected pin of every logic cell: (instance, pin) at the level, slices included at the top."""
    def cell_pins(module, prefix):
        sites = []
        for name, (cell, pins) in module.instances.items():
            if cell not in directions or PHYSICAL_CELLS.match(cell) or not cell.startswith("sg13g2_"):
                continue
            for pin, nets in pins.items():
                if len(nets) == 1 and directions[cell].get(pin) in ("input", "output"):
                    sites.append((prefix + name, pin))
        return sites

    sites = cell_pins(modules[top_name], "")
    if top_name == "sba_top":
        slices = sorted(name for name, (cell, _) in modules[top_name].instances.items() if cell == "sba_slice")
        inner = cell_pins(modules["sba_slice"], "")
        for instance in slices:
            sites += [(f"{instance}/{name}", pin) for name, pin in inner]
    return sites


def latch_fault_sites(module):
    sites = []
    for name, (cell, _) in sorted(module.instances.items()):
        if re.match(r"^u_write_path\.u_queue[01]\.slot\[\d+\]\.u_store\.bit_cell\[\d+\]\.u_cell$", name):
            sites.append((name, "Q"))
        elif re.match(r"^u_write_path\.u_queue[01]\.slot\[\d+\]\.u_slot_gate\.u_cell$", name):
            sites += [(name, "GATE"), (name, "GCLK")]
        elif re.match(r"^u_write_path\.stored_(addr|lane)\[\d+\]\$", name) and cell in SCAN_FLOPS:
            sites.append((name, "Q"))
    return sites


def inject(netlist_text, module_name, sites, slice_parameter=False, slice_instances=None):
    """Add a stuck-at mux on each listed pin of a module; sites: (instance, pin, [(id, slice)])."""
    pattern = re.compile(r"(\bmodule\s+" + re.escape(module_name) + r"\b\s*(?:\(.*?\))?\s*;)(.*?)(\bendmodule\b)", re.S)
    match = pattern.search(netlist_text)
    if not match:
        raise CheckError(f"no module {module_name} to inject into")
    wanted = {}
    for instance, pin, owners in sites:
        wanted.setdefault(instance, {})[pin] = owners
    statements = split_statements(re.sub(r"//[^\n]*", "", match.group(2)))
    body = []
    extra = []
    done = set()
    counter = 0
    for statement in statements:
        instance_match = INSTANCE.match(statement)
        name = instance_match and instance_match.group(2).strip().lstrip("\\")
        if instance_match and slice_instances and instance_match.group(1) == "sba_slice" and name in slice_instances:
            statement = f"sba_slice #(.FI_SLICE({slice_instances[name]})) {instance_match.group(2)} ({instance_match.group(3)})"
        elif instance_match and name in wanted:
            pins = wanted[name]

            def replace(pin_match):
                nonlocal counter
                pin, expression = pin_match.group(1), pin_match.group(2).strip()
                if pin not in pins:
                    return pin_match.group(0)
                owners = pins[pin]
                condition = " || ".join(
                    f"(fault_tb.fault_site == {site}" + (f" && FI_SLICE == {owner}" if owner is not None else "") + ")"
                    for site, owner in owners)
                counter += 1
                wire = f"fault_net_{counter}"
                done.add((name, pin))
                if pin_match.group(3) == "output":
                    extra.append(f"wire {wire}")
                    extra.append(f"assign {expression} = ({condition}) ? fault_tb.fault_value : {wire}")
                else:
                    extra.append(f"wire {wire} = ({condition}) ? fault_tb.fault_value : {expression} ")
                return f".{pin}({wire})"

            cell = instance_match.group(1)
            directions = inject.directions.get(cell, {})
            connections = re.sub(r"\.(\w+)\s*\(([^()]*)\)",
                                 lambda m: replace(_Marked(m, directions.get(m.group(1)))), instance_match.group(3))
            statement = f"{cell} {instance_match.group(2)} ({connections})"
        body.append(statement)
    missing = [(instance, pin) for instance, pins in wanted.items() for pin in pins if (instance, pin) not in done]
    if missing:
        raise CheckError(f"{len(missing)} fault sites were not found in {module_name}, such as {missing[0]}")
    if slice_parameter:
        body.insert(0, "parameter FI_SLICE = -1")
    text = match.group(1) + "\n" + " ;\n".join(body + extra) + " ;\n" + match.group(3)
    return netlist_text[:match.start()] + text + netlist_text[match.end():]


class _Marked:
    """A pin match with the pin's direction as group 3."""

    def __init__(self, match, direction):
        self.match = match
        self.direction = direction

    def group(self, index):
        return self.direction if index == 3 else self.match.group(index)


inject.directions = {}


# Netlists

DECL = re.compile(r"^(input|output|inout|wire)\b\s*(\[\s*-?\d+\s*:\s*-?\d+\s*\])?\s*(.*)$", re.S)
TOKEN = re.compile(r"\\\S+\s?|\d+'[bh][0-9a-fA-FxXzZ_]+|[A-Za-z_]\w*")

def flatten_top(top_text, slice_text):
    """Inline every sba_slice instance of the top, its names prefixed with the instance name and "/"."""
    slice_match = re.search(r"\bmodule\s+sba_slice\b\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", slice_text, re.S)
    declarations, cells, directions = [], [], {}
    for statement in split_statements(re.sub(r"//[^\n]*", "", slice_match.group(2))):
        declaration = DECL.match(statement)
        if declaration:
            kind = declaration.group(1)
            for name in [part.strip() for part in declaration.group(3).split(",") if part.strip()]:
                key = name.lstrip("\\").split()[0]
                declarations.append((key, declaration.group(2) or ""))
                if kind != "wire":
                    directions[key] = kind
            continue
        if statement.startswith("assign"):
            raise CheckError("the slice netlist has an assign statement")
        cells.append(statement)
    top_match = re.search(r"(\bmodule\s+sba_top\b\s*(?:\(.*?\))?\s*;)(.*?)(\bendmodule\b)", top_text, re.S)
    body = []
    for statement in split_statements(re.sub(r"//[^\n]*", "", top_match.group(2))):
        instance = INSTANCE.match(statement)
        if not (instance and instance.group(1) == "sba_slice"):
            body.append(statement)
            continue
        prefix = instance.group(2).strip().lstrip("\\") + "/"

        def rename(token):
            text = token.group(0)
            if re.match(r"^\d+'[bh]", text):
                return text
            return "\\" + prefix + text.lstrip("\\").rstrip() + " "

        seen = set()
        for key, width in declarations:
            if key in seen:
                continue
            seen.add(key)
            body.append(f"wire {width} \\{prefix}{key} ")
        for statement2 in cells:
            inner = INSTANCE.match(statement2)
            connections = re.sub(r"\.(\w+)\s*\(([^()]*)\)",
                                 lambda pin: f".{pin.group(1)}({TOKEN.sub(rename, pin.group(2))})", inner.group(3))
            body.append(f"{inner.group(1)} \\{prefix}{inner.group(2).strip().lstrip(chr(92))}  ({connections})")
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
            port, expression = pin.group(1), pin.group(2).strip()
            if not expression:
                continue
            if directions.get(port) == "input":
                body.append(f"assign \\{prefix}{port}  = {expression} ")
            else:
                body.append(f"assign {expression} = \\{prefix}{port} ")
    text = top_match.group(1) + "\n" + " ;\n".join(body) + " ;\n" + top_match.group(3)
    return top_text[:top_match.start()] + text + top_text[top_match.end():]


def registered_outputs(module, directions):
    """Whether every output of the slice but its scan outputs comes from a flop through buffers alone."""
    connectivity = Connectivity(module, directions, {})
    for port, kind in module.ports.items():
        if kind != "output" or port.startswith("scan_out"):
            continue
        for bit in module.port_bits(port):
            net = bit
            while True:
                driver = connectivity.drivers.get(net)
                if driver is None or driver[0] == "port":
                    return f"{bit} has no driving cell"
                cell = connectivity.cell(driver[0])
                if cell in SCAN_FLOPS:
                    break
                if BUFFER_PATTERN.match(cell) or INVERTER_PATTERN.match(cell):
                    net = connectivity.instance_bits[driver[0]]["A"]
                    continue
                return f"{bit} comes from {cell} {driver[0]}"
    return None


def slice_stub(name, module, memory, kinds_file, count, offset):
    """A slice that replays recorded outputs: each cycle's values from just after the slice's edge."""
    outputs = [bit for port, kind in module.ports.items() if kind == "output" for bit in module.port_bits(port)]
    lines = [f"module {name} ({', '.join(module.ports)});"]
    for port, kind in module.ports.items():
        width = f"[{module.widths[port][0]}:{module.widths[port][1]}] " if port in module.widths else ""
        lines.append(f"  {kind} {width}{port};")
    lines += [
        f"  reg [{len(outputs) - 1}:0] recorded [0:{count - 1}];",
        f"  reg [2:0] stub_kinds [0:{count - 1}];",
        f"  reg [{len(outputs) - 1}:0] now;",
        f"  assign {{{', '.join(outputs)}}} = now;",
        "  initial begin : replay",
        "    integer c;",
        f"    $readmemb(\"{memory}\", recorded);",
        f"    $readmemb(\"{kinds_file}\", stub_kinds);",
        f"    for (c = 0; c < {count}; c = c + 1) begin",
        f"      #(((stub_kinds[c] == {SHIFT}) ? c * {CYCLE_NS} + {CYCLE_NS + offset + 1.0} : c * {CYCLE_NS} + {CYCLE_NS + 1.0}) - $realtime);",
        "      now = recorded[c];",
        "    end",
        "  end",
        "endmodule",
    ]
    return outputs, "\n".join(lines) + "\n"


# Testbench

def write_testbench(path, memories, module, top_name, program, clocks, early_bits, late_bits, groups, output_bits, probes=()):
    lines = ["`timescale 1ns/1ps", "module fault_tb;", "  integer fault_site;", "  reg fault_value;"]
    for port, kind in module.ports.items():
        width = f"[{module.widths[port][0]}:{module.widths[port][1]}] " if port in module.widths else ""
        lines.append(f"  {'reg' if kind == 'input' else 'wire'} {width}{port};")
    lines.append(f"  {top_name} dut (" + ", ".join(f".{port}({port})" for port in module.ports) + ");")
    width = len(program.input_bits)
    outputs = len(output_bits)
    count = len(program.kinds)
    lines += [
        f"  reg [{width - 1}:0] vectors [0:{count - 1}];",
        f"  reg [2:0] kinds [0:{count}];",
        f"  reg [{outputs - 1}:0] care [0:{count - 1}];",
        f"  reg [{outputs - 1}:0] want [0:{count - 1}];",
        f"  wire [{outputs - 1}:0] observed = {{{', '.join(reversed(output_bits))}}};",
        "  integer record, cycle, first_detection;",
        "  reg [8 * 512 - 1:0] record_file;",
        "  reg recording;",
        "  initial begin",
        "    if (!$value$plusargs(\"fault=%d\", fault_site)) fault_site = -1;",
        "    if (!$value$plusargs(\"value=%d\", fault_value)) fault_value = 0;",
        "    recording = $value$plusargs(\"record=%s\", record_file);",
        "    first_detection = -1;",
        f"    $readmemb(\"{memories}/vectors.mem\", vectors);",
        f"    $readmemb(\"{memories}/kinds.mem\", kinds);",
        "    kinds[" + str(count) + "] = 0;",
        f"    $readmemb(\"{memories}/care.mem\", care);",
        f"    $readmemb(\"{memories}/want.mem\", want);",
        "    if (recording) record = $fopen(record_file, \"w\");",
    ]
    for clock, _ in clocks:
        lines.append(f"    {clock} = 0;")
    lines += ["  end"]

    # Clocks: staggered pulses in shift cycles, aligned ones in pulse cycles
    for clock, offset in clocks:
        lines += [
            f"  initial begin : drive_{clock}",
            "    integer c;",
            f"    for (c = 0; c < {count}; c = c + 1) begin",
            f"      if (kinds[c] == {SHIFT}) begin #(c * {CYCLE_NS} + {CYCLE_NS + offset} - $realtime) {clock} = 1; #{PULSE_NS} {clock} = 0; end",
            f"      else if (kinds[c] == {PULSE}) begin #(c * {CYCLE_NS} + {CYCLE_NS} - $realtime) {clock} = 1; #{PULSE_NS} {clock} = 0; end",
            "    end",
            "  end",
        ]

    # Inputs: each cycle's values are applied in the cycle before it
    def apply_block(name, bits, offset):
        assignments = " ".join(f"{bit} = vectors[c][{width - 1 - program.index[bit]}];" for bit in bits)
        return [
            f"  initial begin : {name}",
            "    integer c;",
            f"    for (c = 0; c < {count}; c = c + 1) begin #(c * {CYCLE_NS} + {offset} - $realtime); {assignments} end",
            "  end",
        ]

    lines += apply_block("apply_early", early_bits, EARLY_INPUT_NS)
    if late_bits:
        lines += apply_block("apply_late", late_bits, LATE_INPUT_NS)
    lines += [
        "  initial begin : apply_scan_en",
        "    integer c;",
        "    scan_en = 1;",
        f"    for (c = 0; c < {count}; c = c + 1) begin #(c * {CYCLE_NS} + {CYCLE_NS + SCAN_EN_NS} - $realtime); "
        f"scan_en = vectors[c][{width - 1 - program.index['scan_en']}]; end",
        "  end",
    ]

    # Strobes: each group after its edge, or just ahead of an aligned pulse
    for name, offset, positions in groups:
        lines += [
            f"  initial begin : strobe_{name}",
            "    integer c, b;",
            f"    for (c = 0; c < {count}; c = c + 1) begin",
            f"      if (kinds[c + 1] == {PULSE}) #((c + 1) * {CYCLE_NS} + {CYCLE_NS - 0.5} - $realtime);",
            f"      else #(c * {CYCLE_NS} + {CYCLE_NS + offset + STROBE_NS} - $realtime);",
            f"      if (recording) $fdisplay(record, \"{name} %0d %b\", c, {{{', '.join(f'observed[{p}]' for p in positions)}}});",
            f"      for (b = 0; b < {outputs}; b = b + 1)",
            f"        if ((b >= {min(positions)}) && (b <= {max(positions)}) && care[c][b] && (observed[b] === ~want[c][b]) && first_detection < 0) begin",
            "          first_detection = c;",
            "          if (!recording) begin $display(\"fault_tb: detected in cycle %0d\", c); $finish; end",
            "        end",
            "    end",
            "  end",
        ]
    # Probes: named signals at the edges of a group, or at a fixed time
    for name, offset, fixed, signals in probes:
        if fixed == "after":
            when = f"((kinds[c] == {SHIFT}) ? c * {CYCLE_NS} + {CYCLE_NS + offset + 1.0} : c * {CYCLE_NS} + {CYCLE_NS + 1.0})"
        elif fixed is not None:
            when = f"c * {CYCLE_NS} + {CYCLE_NS + fixed}"
        else:
            when = f"((kinds[c] == {SHIFT}) ? c * {CYCLE_NS} + {CYCLE_NS + offset - 0.5} : c * {CYCLE_NS} + {CYCLE_NS - 0.5})"
        lines += [
            f"  initial begin : probe_{name}",
            "    integer c;",
            f"    for (c = 0; c < {count}; c = c + 1) begin",
            f"      #({when} - $realtime);",
            f"      if (recording) $fdisplay(record, \"{name} %0d %b\", c, {{{', '.join(signals)}}});",
            "    end",
            "  end",
        ]
    lines += [
        "  initial begin",
        f"    #({count} * {CYCLE_NS} + {3 * CYCLE_NS});",
        "    if (recording) $fclose(record);",
        "    if (first_detection >= 0) $display(\"fault_tb: detected in cycle %0d\", first_detection);",
        "    else $display(\"fault_tb: undetected\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# Running

def run_batch(hook, work, name, rows, jobs, timeout):
    out = work / name
    rows_file = work / f"{name}.rows"
    rows_file.write_text("\n".join(rows) + "\n")
    command = [str(Path(hook).resolve()), "--top", "fault_tb", "--list", str(work / "sources.txt"), "--rows", str(rows_file),
               "--out", str(out), "--jobs", str(jobs), "--timeout", str(timeout), "--define", "FUNCTIONAL"]
    result = subprocess.run(command)
    status_file = out / "status.txt"
    if result.returncode != 0 or not status_file.is_file():
        raise CheckError(f"the simulator's batch {name} stopped with code {result.returncode} (see {out}.log)")
    codes = {}
    for line in status_file.read_text().splitlines():
        index, code = line.split()
        codes[int(index)] = int(code)
    verdicts = []
    for index in range(len(rows)):
        log = out / f"{index}.log"
        text = log.read_text(errors="replace") if log.is_file() else ""
        found = re.search(r"fault_tb: (detected in cycle (\d+)|undetected)", text)
        if codes.get(index) != 0 or not found:
            first = text.strip().splitlines()[:1]
            raise CheckError(f"row {index} of batch {name} ({rows[index]}) ended with code {codes.get(index)} and no verdict"
                             f"{': ' + first[0] if first else ''} (see {log})")
        verdicts.append(int(found.group(2)) if found.group(2) else None)
    return verdicts


def wilson(successes, total, z=1.96):
    if total == 0:
        return 0.0, 0.0
    share = successes / total
    centre = (share + z * z / (2 * total)) / (1 + z * z / total)
    spread = z * ((share * (1 - share) / total + z * z / (4 * total * total)) ** 0.5) / (1 + z * z / total)
    return centre - spread, centre + spread



# Levels

class Layout:
    """Ports of a simulated level: clocks, inputs in their apply groups, strobed outputs."""

    def __init__(self, module, top_name):
        self.module = module
        self.top_name = top_name
        self.clocks = Layout.clock_edges(top_name)
        if top_name == "sba_slice":
            self.resets = ["rst_n"]
            groups = [("scan_out", 0.0, module.port_bits("scan_out"))]
            self.status_bits = []
        else:
            self.resets = ["core_rst_n", "apb_presetn"]
            groups = [("scan_out_top", 0.0, module.port_bits("scan_out_top"))] + \
                [(f"scan_out_s{index}", STAGGER_NS * (index + 1), module.port_bits(f"scan_out_s{index}")) for index in range(4)]
            self.status_bits = ["mbist_done", "mbist_fail"]
        held_low = sorted({"core_clk", "apb_pclk"} & set(module.ports))
        self.input_bits = []
        for port, kind in module.ports.items():
            if kind == "input" and port not in dict(self.clocks) and port not in held_low:
                self.input_bits += module.port_bits(port)
        self.late_bits = [bit for bit in self.input_bits if bit.startswith("scan_in_slice")]
        self.early_bits = [bit for bit in self.input_bits if bit not in self.late_bits and bit != "scan_en"] + held_low
        self.input_bits += held_low
        self.fixed = {"test_mode": 1, **{reset: 1 for reset in self.resets}, **{bit: 0 for bit in held_low}}
        self.scan_inputs = {bit for bit in self.input_bits if bit.startswith("scan_in")}
        self.free_bits = [bit for bit in self.input_bits
                          if bit not in self.scan_inputs and bit not in self.fixed and bit != "scan_en"]
        self.output_bits = [bit for _, _, bits in groups for bit in bits] + self.status_bits
        self.groups = [(name, offset, [self.output_bits.index(bit) for bit in bits]) for name, offset, bits in groups]
        if self.status_bits:
            self.groups.append(("status", 0.0, [self.output_bits.index(bit) for bit in self.status_bits]))
        self.scan_groups = [group for group in self.groups if group[0] != "status"]

    @staticmethod
    def clock_edges(top_name):
        if top_name == "sba_slice":
            return [("clk", 0.0)]
        return [("shift_clk_top", 0.0)] + [(f"shift_clk_s{index}", STAGGER_NS * (index + 1)) for index in range(4)]

    def values(self, pins):
        values = {}
        for port, value in pins.items():
            for position, bit in enumerate(reversed(self.module.port_bits(port))):
                values[bit] = (value >> position) & 1
        return values


def build_program(layout, chains, patterns, seed, fill=True):
    """Setup, then each pattern's load, pulses and unload under the next load; without the fill the SRAMs stay unknown."""
    flops = [flop for chain in chains for flop, _ in chain["flops"]]
    longest = max(len(chain["flops"]) for chain in chains)
    program = Program(layout.input_bits, layout.fixed)
    resets_low = layout.values({reset: 0 for reset in layout.resets})
    resets_high = layout.values({reset: 1 for reset in layout.resets})

    # Set up: reset, fill every SRAM word with 0, reset again
    program.cycle(IDLE, 0, resets_low)
    program.cycle(IDLE, 0, resets_high)
    if not fill:
        pass
    elif layout.top_name == "sba_slice":
        for address in range(DATA_FILL_WORDS):
            program.cycle(PULSE, 0, layout.values({"bist_en": 1, "bist_valid": 1, "bist_write": 1, "bist_data": 0,
                                                   "bist_addr": address}))
        for _ in range(4):
            program.cycle(PULSE, 0, layout.values({"bist_en": 0, "bist_valid": 0, "bist_write": 0, "bist_addr": 0}))
    else:
        program.cycle(PULSE, 0, layout.values({"mbist_start": 0}))
        program.cycle(PULSE, 0, layout.values({"mbist_start": 1}))
        for _ in range(TOP_MEMORY_TEST_CYCLES):
            program.cycle(PULSE, 0, layout.values({"mbist_start": 0}))
    status_cycle = program.cycle(IDLE, 0)
    program.cycle(IDLE, 0)
    program.cycle(IDLE, 0, resets_low)
    program.cycle(IDLE, 0, resets_high)
    program.cycle(IDLE, 1)

    top_registers = Registers([flop for flop in flops if "/" not in flop]) if layout.top_name == "sba_top" else None
    slice_instances = sorted({flop.split("/")[0] for flop in flops if "/" in flop})
    generator = random.Random(seed)
    unloads = []
    predictions = []
    for index, pattern in enumerate(patterns):
        load = pattern["load"]
        if top_registers and "top" in pattern:
            load = {flop: 0 for flop in flops if "/" not in flop}
            top_registers.assign(load, "u_host_ingress.command_rd_valid", pattern["top"]["rd_valid"], 1)
            top_registers.assign(load, "u_host_ingress.command_rd_bank", pattern["top"]["rd_bank"], 1)
            top_registers.assign(load, "u_host_ingress.command_rd_addr", pattern["top"]["rd_addr"], 9)
            for instance in slice_instances:
                load.update({f"{instance}/{flop}": value for flop, value in pattern["load"].items()})
        streams = load_stream(chains, load, longest)
        for shift in range(longest):
            program.cycle(SHIFT, 1, {bit: streams[bit][shift] for bit in streams})
        program.cycle(IDLE, 0)
        for pulse in pattern["pulses"]:
            if pulse is None:
                program.cycle(PULSE, 0, {bit: generator.getrandbits(1) for bit in layout.free_bits})
            elif layout.top_name == "sba_slice":
                program.cycle(PULSE, 0, layout.values(pulse))
            else:
                program.cycle(PULSE, 0, {bit: 0 for bit in layout.free_bits})
        unload = program.cycle(IDLE, 1)
        unloads.append(unload)
        expected = pattern["expected"]
        if slice_instances:
            expected = {f"{instance}/{flop}": value for flop, value in expected.items() for instance in slice_instances}
        for chain in chains:
            for position, (flop, _) in enumerate(chain["flops"]):
                if flop in expected:
                    step, value = unload_view(chain, position, expected[flop])
                    predictions.append((index, unload + step, chain["out"], value, flop))
    for _ in range(longest):
        program.cycle(SHIFT, 1, {bit: 0 for bit in layout.scan_inputs})
    program.cycle(IDLE, 1)
    unload_cycles = set()
    for unload in unloads:
        unload_cycles.update(range(unload, unload + longest + 1))
    return program, unloads, unload_cycles, predictions, status_cycle


def write_sim(work, layout, program, netlists, models, probes=()):
    work.mkdir(parents=True, exist_ok=True)
    paths = []
    for name, text in netlists:
        (work / name).write_text(text)
        paths.append(work / name)
    outputs = len(layout.output_bits)
    count = len(program.kinds)
    (work / "vectors.mem").write_text("".join("".join(str(value) for value in vector) + "\n" for vector in program.vectors))
    (work / "kinds.mem").write_text("".join(f"{kind:03b}\n" for kind in program.kinds))
    blank = "0" * outputs + "\n"
    (work / "care.mem").write_text(blank * count)
    (work / "want.mem").write_text(blank * count)
    write_testbench(work / "fault_tb.v", work, layout.module, layout.top_name, program, layout.clocks, layout.early_bits,
                    layout.late_bits, layout.groups, layout.output_bits, probes)
    sources = [work / "fault_tb.v"] + paths + [Path(path).resolve() for path in models]
    (work / "sources.txt").write_text("".join(f"{path}\n" for path in sources))


def run_reference(hook, work, program, names, timeout, row="+fault=-1"):
    record = work / "reference.txt"
    record.unlink(missing_ok=True)
    run_batch(hook, work, "reference", [f"{row} +record={record}"], 1, timeout)
    if not record.is_file():
        raise CheckError(f"the reference run ended without writing its record {record}")
    lines = {}
    for line in record.read_text().splitlines():
        name, cycle, bits = line.split()
        lines[(name, int(cycle))] = bits
    for name, width in names:
        for cycle in range(len(program.kinds)):
            if len(lines.get((name, cycle), "")) != width:
                raise CheckError(f"the reference record has no {name} in cycle {cycle}")
    return lines


def set_care(work, layout, strobes, count, unload_cycles, groups=None):
    outputs = len(layout.output_bits)
    care_lines = []
    want_lines = []
    known = unknown = 0
    for cycle in range(count):
        care = ["0"] * outputs
        want = ["0"] * outputs
        if cycle in unload_cycles:
            for name, _, positions in layout.scan_groups:
                if groups is not None and name not in groups:
                    continue
                for position, bit in zip(positions, strobes[(name, cycle)]):
                    if bit in "01":
                        care[outputs - 1 - position] = "1"
                        want[outputs - 1 - position] = bit
                        known += 1
                    else:
                        unknown += 1
        care_lines.append("".join(care) + "\n")
        want_lines.append("".join(want) + "\n")
    (work / "care.mem").write_text("".join(care_lines))
    (work / "want.mem").write_text("".join(want_lines))
    return known, unknown


def run_faults(hook, work, faults, jobs, timeout):
    rows = ["+fault=-1"] + [f"+fault={site} +value={value}" for site, value in faults]
    verdicts = run_batch(hook, work, "faults", rows, jobs, timeout)
    if verdicts[0] is not None:
        raise CheckError(f"the fault-free machine in {work} differs from its reference in cycle {verdicts[0]}")
    return verdicts[1:]


def check_predictions(layout, strobes, predictions, patterns):
    position_of = {bit: (name, positions.index(layout.output_bits.index(bit)))
                   for name, _, positions in layout.groups for bit in layout.output_bits
                   if layout.output_bits.index(bit) in positions}
    wrong = []
    for pattern_index, cycle, port_bit, value, flop in predictions:
        name, position = position_of[port_bit]
        got = strobes[(name, cycle)][position]
        if got != str(value):
            wrong.append(f"{patterns[pattern_index]['name']}: {flop} unloaded {got}, expected {value}")
    progress(f"reference: {len(predictions) - len(wrong)} of {len(predictions)} predicted unload bits as expected")
    if wrong:
        raise CheckError(f"{len(wrong)} predicted unload bits differ, first {wrong[0]}")


def injected_slice(slice_text, sites, owner=None):
    return inject(slice_text, "sba_slice", [(name, pin, [(site, owner)]) for site, (name, pin) in sites])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--memory-models", nargs="+", required=True)
    parser.add_argument("--batch", required=True, help="simulator batch hook")
    parser.add_argument("--chains", required=True, help="the level's scan chain description")
    parser.add_argument("--protocol", required=True, help="the level's test protocol")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patterns", choices=["latch", "random", "both"], default="latch")
    parser.add_argument("--random-patterns", type=int, default=0)
    parser.add_argument("--top-random-patterns", type=int, default=16,
                        help="random patterns, without the latch test or the SRAM fill, for faults of the top's own cells")
    parser.add_argument("--faults", choices=["latch", "sample", "none"], default="latch")
    parser.add_argument("--sample", type=int, default=2000)
    parser.add_argument("--fault-limit", type=int, help="simulate an evenly spaced share of the latch fault list")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--no-read-back", action="store_true", help="bad input: the latch test without its read-back")
    parser.add_argument("--reference-fault", action="store_true",
                        help="bad input: record the reference with the first chain's first flop stuck at 0")
    parser.add_argument("--causes", help="command that sorts undetected faults by cause")
    parser.add_argument("--summary", help="file for the summary as JSON")
    parser.add_argument("--write-patterns", help="file for the patterns with their loads, pulses and expected unloads")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.slice_netlist, args.top_netlist] + args.cell_models + args.memory_models:
        if path and not Path(path).is_file():
            raise CheckError(f"no input {path}")
    models = args.cell_models + args.memory_models

    # Trace the chains
    directions = read_cell_directions(models)
    inject.directions = directions
    slice_text = Path(args.slice_netlist).read_text()
    slice_modules = read_modules(args.slice_netlist)
    if "sba_slice" not in slice_modules:
        raise CheckError(f"{args.slice_netlist} holds no module sba_slice")
    slice_chains = level_chains(slice_modules, directions, "sba_slice")
    slice_flops = [flop for chain in slice_chains for flop, _ in chain["flops"]]
    if args.level == "slice":
        top_name, modules, chains = "sba_slice", slice_modules, slice_chains
    else:
        if not args.top_netlist:
            raise CheckError("the top needs --top-netlist")
        modules = read_modules(args.top_netlist)
        modules["sba_slice"] = slice_modules["sba_slice"]
        top_name = "sba_top"
        nested = {chain["in"]: (chain["flops"], chain["out_inverted"]) for chain in slice_chains}
        chains = level_chains(modules, directions, "sba_top", nested)
    module = modules[top_name]
    flops = [flop for chain in chains for flop, _ in chain["flops"]]
    if len(set(flops)) != len(flops):
        raise CheckError("a flop is on two chains")
    slice_instances = sorted({flop.split("/")[0] for flop in flops if "/" in flop})
    check_views(chains, read_chains(args.chains), read_protocol(args.protocol), top_name)
    progress(f"{top_name}: {len(chains)} chains, {len(flops)} flops, longest {max(len(c['flops']) for c in chains)}, "
             f"as the chain description gives them")

    # Choose the patterns: random ones first, since most faults fall to them
    patterns = []
    if args.patterns in ("random", "both"):
        patterns += random_patterns(flops, slice_flops, slice_instances, args.random_patterns, args.seed + 1)
    if args.patterns in ("latch", "both"):
        patterns += latch_patterns(slice_flops, args.seed, read_back=not args.no_read_back)
    if not patterns:
        raise CheckError("no patterns")
    layout = Layout(module, top_name)
    program, unloads, unload_cycles, predictions, status_cycle = build_program(layout, chains, patterns, args.seed + 2)
    count = len(program.kinds)
    progress(f"{len(patterns)} patterns, {count} tester cycles, {len(predictions)} predicted unload bits")

    # Choose the faults
    sites = []
    faults = []
    if args.faults == "latch":
        if top_name != "sba_slice":
            raise CheckError("the latch fault list is the slice's")
        sites = latch_fault_sites(module)
        faults = [(site, value) for site in range(len(sites)) for value in (0, 1)]
        progress(f"latch fault list: {len(sites)} sites, {len(faults)} faults")
        if args.fault_limit and args.fault_limit < len(faults):
            step = len(faults) / args.fault_limit
            faults = [faults[int(index * step)] for index in range(args.fault_limit)]
            progress(f"simulating {len(faults)} of them, evenly spaced")
    elif args.faults == "sample":
        universe = fault_universe(modules, directions, top_name)
        everything = [(site, value) for site in range(len(universe)) for value in (0, 1)]
        chosen = sorted(random.Random(args.seed + 3).sample(range(len(everything)), min(args.sample, len(everything))))
        used = sorted({everything[index][0] for index in chosen})
        renumber = {site: position for position, site in enumerate(used)}
        sites = [universe[site] for site in used]
        faults = [(renumber[everything[index][0]], everything[index][1]) for index in chosen]
        progress(f"sample of {len(faults)} faults from {len(everything)} (seed {args.seed + 3}) on {len(sites)} pins")
    reference_site = None
    if args.reference_fault:
        first = chains[0]["flops"][0][0]
        if (first, "Q") not in sites:
            sites.append((first, "Q"))
        reference_site = sites.index((first, "Q"))

    # Write the simulation: the top flat, with every slice inlined
    own_sites = [(site, (name, pin)) for site, (name, pin) in enumerate(sites) if "/" not in name]
    probes = []
    if top_name == "sba_slice":
        netlists = [("slice_netlist.v", injected_slice(slice_text, own_sites))]
    else:
        flat = flatten_top(Path(args.top_netlist).read_text(), slice_text)
        flat = inject(flat, "sba_top", [(name, pin, [(site, None)]) for site, (name, pin) in own_sites])
        netlists = [("top_netlist.v", flat)]
        slice_layout = Layout(slice_modules["sba_slice"], "sba_slice")
        for index, instance in enumerate(slice_instances):
            def reference_of(bit):
                port, _, rest = bit.partition("[")
                return f"dut.\\{instance}/{port} " + (f"[{rest}" if rest else "")
            signals = [reference_of(bit) for bit in slice_layout.input_bits if bit != "scan_en"]
            probes.append((f"{instance}_in", STAGGER_NS * (index + 1), None, signals))
            probes.append((f"{instance}_se", 0.0, SCAN_EN_NS + 0.5, [reference_of("scan_en")]))
    write_sim(work, layout, program, netlists, models, probes)

    # Record the reference
    row = "+fault=-1"
    if reference_site is not None:
        row = f"+fault={reference_site} +value=0"
        progress(f"bad input: the reference is recorded with {sites[reference_site][0]} Q stuck at 0")
    names = [(name, len(positions)) for name, _, positions in layout.groups] + [(name, len(signals)) for name, _, _, signals in probes]
    progress(f"simulating the reference: {count} tester cycles")
    strobes = run_reference(args.batch, work, program, names, args.timeout * 4, row)
    if layout.status_bits:
        done, failed = strobes[("status", status_cycle)]
        progress(f"reference: memory test in the setup ended with done {done} and fail {failed}")
        if done != "1" or failed != "0":
            raise CheckError(f"the memory test in the setup ended with done {done} and fail {failed}")
    check_predictions(layout, strobes, predictions, patterns)
    known, unknown = set_care(work, layout, strobes, count, unload_cycles)
    progress(f"reference: {known} unloaded bits known, {unknown} unknown")
    # The latch test alone keeps every slice in the same state, since the
    # top's flops load quiet values; after random patterns the slices' SRAMs
    # and read registers differ
    if top_name == "sba_top" and args.patterns == "latch":
        longest = max(len(chain["flops"]) for chain in chains)
        latch_cycles = sorted({cycle for index, unload in enumerate(unloads) if "top" in patterns[index]
                               for cycle in range(unload, unload + longest + 1)})
        differing = sum(len({strobes[(f"scan_out_s{index}", cycle)] for index in range(4)}) > 1 for cycle in latch_cycles)
        progress(f"reference: in the unloads of the latch test, the four slices differed in {differing} of {len(latch_cycles)} cycles")
        if differing:
            raise CheckError(f"the four slices unloaded different bits in {differing} cycles of the latch test")
    if args.write_patterns:
        write_patterns(args.write_patterns, layout, chains, program, patterns, unloads, strobes, top_name)
    summary = {"level": top_name, "patterns": len(patterns), "cycles": count, "predicted": len(predictions),
               "known_bits": known, "unknown_bits": unknown}
    if not faults:
        write_summary(args.summary, summary)
        print(f"PASS: {top_name} unloaded every predicted bit of {len(patterns)} patterns, fault-free")
        return

    # Faults of the level's own cells. The whole top simulates about 200 times
    # slower than a slice, so its own cells get a shorter test: random
    # patterns after a reset, without the SRAM fill or the latch test, with
    # each slice replaced by the outputs that it gave in the whole top.
    verdicts = {}
    own_faults = [(index, fault) for index, fault in enumerate(faults) if "/" not in sites[fault[0]][0]]
    own_summary = {}
    if own_faults and top_name == "sba_top":
        problem = registered_outputs(slice_modules["sba_slice"], directions)
        if problem:
            raise CheckError(f"the slices cannot be replayed for the top's own cells: {problem}")
        own_patterns = random_patterns(flops, slice_flops, slice_instances, args.top_random_patterns, args.seed + 4)
        own_program, own_unloads, own_unload_cycles, _, _ = build_program(layout, chains, own_patterns, args.seed + 5, fill=False)
        own_count = len(own_program.kinds)
        own_work = work / "top_own"
        slice_module = slice_modules["sba_slice"]
        outputs = [bit for port, kind in slice_module.ports.items() if kind == "output" for bit in slice_module.port_bits(port)]

        def port_reference(instance, bit):
            port, _, rest = bit.partition("[")
            return f"dut.\\{instance}/{port} " + (f"[{rest}" if rest else "")

        out_probes = [(f"{instance}_out", STAGGER_NS * (index + 1), "after", [port_reference(instance, bit) for bit in outputs])
                      for index, instance in enumerate(slice_instances)]
        write_sim(own_work, layout, own_program, netlists, models, out_probes)
        progress(f"top's own cells: {len(own_patterns)} random patterns, {own_count} tester cycles, reference with the slices")
        names = [(name, len(positions)) for name, _, positions in layout.groups] + [(name, len(outputs)) for name, _, _, _ in out_probes]
        own_strobes = run_reference(args.batch, own_work, own_program, names, args.timeout * 4, row)

        # Replace each slice by its recorded outputs, which a fault of the
        # top cannot change in a one-pulse capture, since they come from flops
        stub_work = work / "top_own_stubs"
        stub_work.mkdir(parents=True, exist_ok=True)
        top_text = Path(args.top_netlist).read_text()
        stubs = []
        for index, instance in enumerate(slice_instances):
            memory = stub_work / f"{instance}_outputs.mem"
            memory.write_text("".join(own_strobes[(f"{instance}_out", cycle)] + "\n" for cycle in range(own_count)))
            _, text = slice_stub(f"sba_slice_stub{index}", slice_module, memory, stub_work / "kinds.mem", own_count,
                                 STAGGER_NS * (index + 1))
            stubs.append(text)
            top_text = re.sub(r"\bsba_slice(\s+\\?" + re.escape(instance) + r"\s)", f"sba_slice_stub{index}\\1", top_text)
        top_text = inject(top_text, "sba_top", [(name, pin, [(site, None)]) for site, (name, pin) in own_sites])
        write_sim(stub_work, layout, own_program, [("top_netlist.v", top_text), ("slice_stubs.v", "".join(stubs))], models)
        progress("top's own cells: reference with the slices replayed")
        stub_strobes = run_reference(args.batch, stub_work, own_program,
                                     [(name, len(positions)) for name, _, positions in layout.groups], args.timeout * 4, row)
        compared = mismatched = 0
        for cycle in sorted(own_unload_cycles):
            for mine, theirs in zip(stub_strobes[("scan_out_top", cycle)], own_strobes[("scan_out_top", cycle)]):
                if theirs in "01":
                    compared += 1
                    mismatched += mine != theirs
        progress(f"top's own cells: the replayed slices unloaded {compared - mismatched} of {compared} known top bits as the whole top")
        if mismatched:
            raise CheckError(f"with the slices replayed, the top unloaded {mismatched} bits otherwise than the whole top")
        own_known, own_unknown = set_care(stub_work, layout, own_strobes, own_count, own_unload_cycles, groups={"scan_out_top"})
        progress(f"top's own cells: {own_known} known bits of scan_out_top to compare, {own_unknown} unknown")
        own_summary = {"own_patterns": len(own_patterns), "own_cycles": own_count,
                       "own_known_bits": own_known, "own_unknown_bits": own_unknown}
        progress(f"simulating {len(own_faults)} faults of the top's own cells on {args.jobs} jobs")
        results = run_faults(args.batch, stub_work, [fault for _, fault in own_faults], args.jobs, args.timeout)
        verdicts.update({index: verdict for (index, _), verdict in zip(own_faults, results)})
    elif own_faults:
        progress(f"simulating {len(own_faults)} faults on {args.jobs} jobs")
        results = run_faults(args.batch, work, [fault for _, fault in own_faults], args.jobs, args.timeout)
        verdicts.update({index: verdict for (index, _), verdict in zip(own_faults, results)})

    # Faults inside each slice: the slice alone, with the inputs that it had in the top
    for index, instance in enumerate(slice_instances):
        inner = [(number, fault) for number, fault in enumerate(faults) if sites[fault[0]][0].startswith(instance + "/")]
        if not inner:
            continue
        slice_work = work / instance
        replay = Program(slice_layout.input_bits, {})
        scan_en_position = slice_layout.input_bits.index("scan_en")
        others = [bit for bit in slice_layout.input_bits if bit != "scan_en"]
        for cycle, kind in enumerate(program.kinds):
            bits = dict(zip(others, (int(bit) if bit in "01" else 0 for bit in strobes[(f"{instance}_in", cycle)])))
            enable = strobes[(f"{instance}_se", cycle)]
            replay.cycle(kind, int(enable) if enable in "01" else 0, bits)
        unknown_inputs = sum(bit not in "01" for cycle in range(count) for bit in strobes[(f"{instance}_in", cycle)])
        inner_sites = sorted({fault[0] for _, fault in inner})
        text = injected_slice(slice_text, [(site, (sites[site][0].split("/", 1)[1], sites[site][1])) for site in inner_sites])
        write_sim(slice_work, slice_layout, replay, [("slice_netlist.v", text)], models)
        progress(f"{instance}: replaying its inputs from the top ({unknown_inputs} unknown input values taken as 0)")
        replayed = run_reference(args.batch, slice_work, replay, [("scan_out", len(slice_layout.output_bits))], args.timeout * 4)
        mismatched = 0
        compared = 0
        group = f"scan_out_s{index}"
        for cycle in sorted(unload_cycles):
            for mine, theirs in zip(replayed[("scan_out", cycle)], strobes[(group, cycle)]):
                if theirs in "01":
                    compared += 1
                    mismatched += mine != theirs
        progress(f"{instance}: the replay unloaded {compared - mismatched} of {compared} known bits as in the top")
        if mismatched:
            raise CheckError(f"the replay of {instance} unloaded {mismatched} bits otherwise than the top")
        # Compare only bits that the whole top knew, since the replay takes its unknown inputs as 0
        known_in_top = {("scan_out", cycle): strobes[(group, cycle)] for cycle in range(count)}
        set_care(slice_work, slice_layout, known_in_top, count, unload_cycles)
        results = run_faults(args.batch, slice_work, [fault for _, fault in inner], args.jobs, args.timeout)
        verdicts.update({number: verdict for (number, _), verdict in zip(inner, results)})

    # Report
    pattern_of = {}
    for index, unload in enumerate(unloads):
        for cycle in range(unload, unload + max(len(c["flops"]) for c in chains) + 1):
            pattern_of.setdefault(cycle, index)
    lines = []
    undetected = []
    for index, (site, value) in enumerate(faults):
        instance, pin = sites[site]
        verdict = verdicts[index]
        if verdict is None:
            undetected.append((index, instance, pin, value))
            lines.append(f"{index} {instance} {pin} {value} undetected")
        else:
            where = "of the top's own test" if top_name == "sba_top" and "/" not in instance else f"pattern {pattern_of.get(verdict, -1)}"
            lines.append(f"{index} {instance} {pin} {value} detected cycle {verdict} {where}")
    (work / "faults.txt").write_text("\n".join(lines) + "\n")
    detected = len(faults) - len(undetected)
    low, high = wilson(detected, len(faults))
    inside = [index for index, (site, _) in enumerate(faults) if "/" in sites[site][0]]
    summary.update({"faults": len(faults), "detected": detected, "interval": [low, high], **own_summary,
                    "inside_slices": len(inside), "inside_detected": sum(verdicts[index] is not None for index in inside)})
    progress(f"detected {detected} of {len(faults)} faults ({100.0 * detected / len(faults):.2f}%, "
             f"95% interval {100.0 * low:.2f} to {100.0 * high:.2f}%)")
    for index, instance, pin, value in undetected[:10]:
        progress(f"  undetected: {instance} {pin} stuck at {value}")

    # Sort the undetected faults by cause
    if undetected and args.causes:
        (work / "undetected.txt").write_text("".join(f"{index} {instance} {pin} {value}\n"
                                                     for index, instance, pin, value in undetected))
        command = args.causes.split() + ["--faults", str(work / "undetected.txt"), "--out", str(work / "causes.txt")]
        result = subprocess.run(command)
        if result.returncode != 0:
            raise CheckError(f"the cause classifier stopped with code {result.returncode}")
        causes = {}
        for line in (work / "causes.txt").read_text().splitlines():
            parts = line.split()
            if len(parts) >= 2 and parts[0].isdigit():
                causes[parts[1]] = causes.get(parts[1], 0) + 1
        if sum(causes.values()) != len(undetected):
            raise CheckError(f"the classifier gave causes for {sum(causes.values())} of {len(undetected)} faults")
        summary["causes"] = causes
        progress("causes: " + ", ".join(f"{cause} {number}" for cause, number in sorted(causes.items())))
    write_summary(args.summary, summary)

    if args.faults == "latch":
        if undetected:
            raise CheckError(f"{len(undetected)} of {len(faults)} latch faults were not detected, first {undetected[0][1]} "
                             f"{undetected[0][2]} stuck at {undetected[0][3]}")
        print(f"PASS: {len(patterns)} patterns detected every one of {len(faults)} write queue latch faults")
    else:
        print(f"PASS: {top_name} stuck-at sample of {len(faults)}: {detected} detected "
              f"({100.0 * detected / len(faults):.2f}%, 95% interval {100.0 * low:.2f} to {100.0 * high:.2f}%)")


def write_patterns(path, layout, chains, program, patterns, unloads, strobes, top_name):
    """Each pattern's scan-in bits, pulse inputs and expected scan-out bits, as the tester applies them."""
    longest = max(len(chain["flops"]) for chain in chains)
    position_of = {bit: (name, positions.index(layout.output_bits.index(bit)))
                   for name, _, positions in layout.scan_groups for bit in layout.output_bits
                   if layout.output_bits.index(bit) in positions}
    lines = [f"# Scan patterns of {top_name}, generated by scripts/own/fault_sim.py from the final netlists",
             "#",
             "# Apply the test protocol's setup once. For each pattern, 'load' gives the",
             f"# bits of each scan input for the {longest} shift cycles, first cycle first. The",
             "# shift also unloads the pattern before it. 'pulse' gives the functional",
             "# inputs that change from their earlier values, for each aligned pulse of",
             "# the capture in turn. 'unload' gives each scan output's bits as the next",
             "# shift strobes them, starting in the cycle in which scan_en rises, with X",
             "# where the fault-free machine's bit is unknown. Chain index, ports and",
             "# order are those of the chain description.",
             ""]
    def port_order(bit):
        port, _, index = bit.partition("[")
        return (port, int(index.rstrip("]") or 0))

    inputs = sorted({chain["in"] for chain in chains}, key=port_order)
    chains = sorted(chains, key=lambda chain: port_order(chain["out"]))
    for number, (pattern, unload) in enumerate(zip(patterns, unloads)):
        lines.append(f"pattern {number} {pattern['name']}")
        first_shift = unload - len(pattern["pulses"]) - 1 - longest
        for bit in inputs:
            position = program.index[bit]
            lines.append(f"load {bit} " + "".join(str(program.vectors[cycle][position])
                                                  for cycle in range(first_shift, first_shift + longest)))
        previous = program.vectors[first_shift + longest - 1]
        for pulse in range(len(pattern["pulses"])):
            vector = program.vectors[unload - len(pattern["pulses"]) + pulse]
            changed = [f"{bit}={vector[program.index[bit]]}" for bit in layout.free_bits
                       if vector[program.index[bit]] != previous[program.index[bit]]]
            lines.append(f"pulse {pulse + 1} " + (" ".join(changed) if changed else "-"))
            previous = vector
        for chain in chains:
            name, position = position_of[chain["out"]]
            bits = "".join(strobes[(name, cycle)][position] for cycle in range(unload, unload + longest))
            lines.append(f"unload {chain['out']} {bits.upper()}")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def write_summary(path, summary):
    if path:
        Path(path).write_text(json.dumps(summary, indent=1) + "\n")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
