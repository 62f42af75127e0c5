# Gate netlist reading and scan chain tracing

import re
from pathlib import Path

SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
CLOCK_GATES = ("sg13g2_slgcp_1",)
BUFFER_PATTERN = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER_PATTERN = re.compile(r"sg13g2_inv_\d+$")


class CheckError(Exception):
    pass


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def split_top_level(text, separator=","):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}

    def port_bits(self, name):
        high, low = self.widths.get(name, (None, None))
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_modules(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1))
        body = match.group(3)
        for statement in split_statements(body):
            read_statement(module, statement)
        modules[module.name] = module
    if not modules:
        raise CheckError(f"no module found in {path}")
    return modules


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    return [statement for statement in statements if statement]


DECLARATION = re.compile(r"^(input|output|inout|wire|reg|supply0|supply1|tri)\b\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)


def read_statement(module, statement):
    declaration = DECLARATION.match(statement)
    if declaration:
        kind = declaration.group(1)
        names = [net_key(name) for name in declaration.group(5).split(",") if name.strip()]
        for name in names:
            if declaration.group(2):
                module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
        return
    if statement.startswith("assign"):
        raise CheckError(f"module {module.name} has an assign statement, which the tracer does not follow: {statement[:80]}")
    instance = INSTANCE.match(statement)
    if not instance:
        return
    cell, name, connections = instance.group(1), net_key(instance.group(2)), instance.group(3)
    pins = {}
    for connection in split_top_level(connections):
        pin_match = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, flags=re.S)
        if not pin_match:
            raise CheckError(f"cannot read connection {connection.strip()[:60]} of {name} in {module.name}")
        expression = pin_match.group(2).strip()
        if not expression:
            continue
        if expression.startswith("{"):
            pins[pin_match.group(1)] = [net_key(part) for part in split_top_level(expression[1:-1])]
        else:
            pins[pin_match.group(1)] = [net_key(expression)]
    module.instances[name] = (cell, pins)


def read_cell_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;]*);", match.group(3)):
                for pin in names.split(","):
                    if pin.strip():
                        pins[pin.strip()] = kind
            if match.group(2):
                for kind, names in re.findall(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)(?=,\s*(?:input|output|inout)\b|\)\s*$)", match.group(2)):
                    for pin in names.split(","):
                        if pin.strip():
                            pins[pin.strip()] = kind
            directions[match.group(1)] = pins
    return directions


class Connectivity:
    """Drivers and loads of every net of one module, with a bus pin split into bits."""

    def __init__(self, module, directions, submodules):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.instance_bits = {}
        for port, kind in module.ports.items():
            for bit in module.port_bits(port):
                if kind == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for name, (cell, pins) in module.instances.items():
            if cell in submodules:
                sub = submodules[cell]
                pin_kinds = sub.ports
            elif cell in directions:
                pin_kinds = directions[cell]
            else:
                raise CheckError(f"no model gives the pins of cell {cell} ({name})")
            bits = {}
            for pin, nets in pins.items():
                if pin not in pin_kinds:
                    raise CheckError(f"{name} ({cell}) has no pin {pin}")
                pin_bits = submodules[cell].port_bits(pin) if cell in submodules else [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
                if len(pin_bits) != len(nets):
                    raise CheckError(f"{name}.{pin} joins {len(nets)} nets to {len(pin_bits)} bits")
                for bit, net in zip(pin_bits, nets):
                    if re.match(r"^\d+'[bh]", net):
                        continue
                    bits[bit] = net
                    if pin_kinds[pin] == "output":
                        self.drivers[net] = (name, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
            self.instance_bits[name] = bits

    def cell(self, name):
        return self.module.instances[name][0]


def through_buffers(connectivity, net, inverted, stop):
    """Sinks reached from a net through buffers and inverters: (instance, pin, inverted)."""
    sinks = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            raise CheckError(f"a loop of buffers closes on net {net}")
        seen.add(net)
        for instance, pin in connectivity.loads.get(net, []):
            if instance == "port":
                if stop("port", None, pin):
                    sinks.append(("port", pin, inverted))
                continue
            cell = connectivity.cell(instance)
            if BUFFER_PATTERN.match(cell) or INVERTER_PATTERN.match(cell):
                output = next(bit_net for bit, bit_net in connectivity.instance_bits[instance].items() if bit in ("X", "Y"))
                pending.append((output, inverted ^ bool(INVERTER_PATTERN.match(cell))))
            elif stop(instance, cell, pin):
                sinks.append((instance, pin, inverted))
    return sinks


def trace_chains(connectivity, scan_inputs, submodule_chains=None):
    """Follow each scan input to the outputs that it reaches.

    A chain is a list of links (kind, name, inverted): kind 'flop' names a
    scan flop, kind 'block' names an instance pin scan_in[k] whose own chain
    runs inside, and the last link is the output port. 'inverted' tells
    whether the path into that link inverts.
    """
    submodule_chains = submodule_chains or {}

    def is_sink(instance, cell, pin):
        if instance == "port":
            return pin.startswith("scan_out")
        return (cell in SCAN_FLOPS and pin == "SCD") or (cell in submodule_chains and pin.startswith("scan_in["))

    chains = []
    for port in scan_inputs:
        paths = [([], port, False)]
        while paths:
            links, net, inverted = paths.pop()
            sinks = through_buffers(connectivity, net, False, is_sink)
            if not sinks:
                raise CheckError(f"the chain from {port} stops at net {net} after {len(links)} links")
            if len(sinks) > 1 and not all(connectivity.cell(sink[0]) in submodule_chains for sink in sinks if sink[0] != "port"):
                raise CheckError(f"the chain from {port} forks at net {net} into {len(sinks)} scan inputs")
            for instance, pin, path_inverted in sinks:
                if instance == "port":
                    if links:
                        chains.append((port, links + [("port", pin, path_inverted)]))
                    continue
                cell = connectivity.cell(instance)
                if cell in SCAN_FLOPS:
                    next_net = connectivity.instance_bits[instance]["Q"]
                    paths.append((links + [("flop", instance, path_inverted)], next_net, False))
                else:
                    index = pin[len("scan_in["):-1]
                    next_net = connectivity.instance_bits[instance].get(f"scan_out[{index}]")
                    if next_net is None:
                        raise CheckError(f"{instance} has no scan_out[{index}] connected")
                    paths.append((links + [("block", f"{instance}/{pin}", path_inverted)], next_net, False))
    return chains


def clock_gated(connectivity, instance):
    """Whether a flop's clock comes through a clock gate."""
    net = connectivity.instance_bits[instance].get("CLK")
    while net is not None:
        driver = connectivity.drivers.get(net)
        if driver is None or driver[0] == "port":
            return False
        cell = connectivity.cell(driver[0])
        if cell in CLOCK_GATES:
            return True
        if BUFFER_PATTERN.match(cell) or INVERTER_PATTERN.match(cell):
            net = connectivity.instance_bits[driver[0]]["A"]
            continue
        return False
    return False
