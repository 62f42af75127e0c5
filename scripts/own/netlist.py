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


GATE_PATTERN = re.compile(r"sg13g2_s?lgcp_\d+$")
MUX_PATTERN = re.compile(r"sg13g2_mux2_\d+$")


def driving_port(connectivity, net):
    """The input port that drives a net through buffers and inverters: (port bit, inverted), or None."""
    inverted = False
    while True:
        driver = connectivity.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1], inverted
        cell = connectivity.cell(driver[0])
        if not (BUFFER_PATTERN.match(cell) or INVERTER_PATTERN.match(cell)):
            return None
        inverted ^= bool(INVERTER_PATTERN.match(cell))
        net = connectivity.instance_bits[driver[0]]["A"]


class ClockTracer:
    """Input port whose clock or reset reaches a net, through buffers,
    inverters, clock gates and muxes whose select is the test_mode port, with
    test_mode at the value given."""

    def __init__(self, connectivity, test_mode="test_mode", value=1):
        self.connectivity = connectivity
        self.test_mode = test_mode
        self.value = value
        self.known = {}

    def source(self, net):
        if net in self.known:
            return self.known[net]
        path = []
        inverted = False
        result = None
        while result is None:
            if net in self.known:
                port, known_inverted = self.known[net]
                result = (port, known_inverted ^ inverted)
                break
            path.append((net, inverted))
            driver = self.connectivity.drivers.get(net)
            if driver is None:
                raise CheckError(f"net {net} has no driver")
            if driver[0] == "port":
                result = (driver[1], inverted)
                break
            instance = driver[0]
            cell = self.connectivity.cell(instance)
            bits = self.connectivity.instance_bits[instance]
            if BUFFER_PATTERN.match(cell) or INVERTER_PATTERN.match(cell):
                inverted ^= bool(INVERTER_PATTERN.match(cell))
                net = bits["A"]
            elif GATE_PATTERN.match(cell):
                net = bits["CLK"]
            elif MUX_PATTERN.match(cell):
                select = driving_port(self.connectivity, bits.get("S"))
                if select is None or select[0] != self.test_mode:
                    raise CheckError(f"mux {instance} is not selected by {self.test_mode}")
                net = bits["A1"] if self.value ^ select[1] else bits["A0"]
            else:
                raise CheckError(f"net {net} is driven by {instance} ({cell}), which the tracer does not follow")
        port, end_inverted = result
        for path_net, path_inverted in path:
            self.known[path_net] = (port, end_inverted ^ path_inverted)
        return self.known[path[0][0]] if path else result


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


def bit_index(port_bit):
    return int(port_bit[port_bit.index("[") + 1:-1]) if "[" in port_bit else 0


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


def trace_scan(slice_netlist, top_netlist, model_paths, progress=print):
    """Scan chains of the slice alone (top_netlist None) or of the top with its slices.

    Returns a dict with the level's name ('level'), its module ('module'),
    its modules by name ('modules'), the connectivity of the level ('') and
    of each slice instance ('connectivities'), and the chains ('chains') in
    index order. A chain is a dict with index, scan_in, scan_out, clock (the
    shift clock port in test mode), group, flops (a list of (instance,
    inverted) from scan-in to scan-out, slice flops named u_sliceN/flop at the
    top) and out_inverted. Every scan flop must lie on exactly one chain.
    """
    for path in [slice_netlist, top_netlist] + list(model_paths):
        if path and not Path(path).is_file():
            raise CheckError(f"no input {path}")
    directions = read_cell_directions(model_paths)

    # Trace the slice's chains and their clocks
    slice_modules = read_modules(slice_netlist)
    if "sba_slice" not in slice_modules:
        raise CheckError(f"{slice_netlist} holds no module sba_slice")
    slice_connectivity, slice_traced, slice_flops = trace_level(slice_modules, directions, "sba_slice")
    slice_clocks = ClockTracer(slice_connectivity)
    slice_chains = {}
    for port, links in slice_traced:
        if links[-1][1] != port.replace("scan_in", "scan_out"):
            raise CheckError(f"slice chain from {port} ends at {links[-1][1]}")
        slice_chains[port] = flatten(links, {})
    on_chains = {flop for flops, _ in slice_chains.values() for flop, _ in flops}
    off_chains = [flop for flop in slice_flops if flop not in on_chains]
    ordered = sorted(slice_chains, key=bit_index)
    progress(f"slice: {len(slice_chains)} chains of {', '.join(str(len(slice_chains[port][0])) for port in ordered)} flops, "
             f"{len(slice_flops)} scan flops, {len(off_chains)} off the chains")
    if off_chains:
        raise CheckError(f"{len(off_chains)} slice scan flops are on no chain, such as {off_chains[0]}")

    def chain_clock(connectivity, tracer, flops):
        ports = set()
        for flop in flops:
            port, inverted = tracer.source(connectivity.instance_bits[flop]["CLK"])
            if inverted:
                raise CheckError(f"the clock of {flop} is inverted from {port}")
            ports.add(port)
        if len(ports) != 1:
            raise CheckError(f"the flops of one chain take the clocks {', '.join(sorted(ports))}")
        return ports.pop()

    slice_clock = {port: chain_clock(slice_connectivity, slice_clocks, [flop for flop, _ in flops])
                   for port, (flops, _) in slice_chains.items()}

    if top_netlist is None:
        chains = [{"index": index, "scan_in": port, "scan_out": port.replace("scan_in", "scan_out"),
                   "clock": slice_clock[port], "group": slice_clock[port],
                   "flops": slice_chains[port][0], "out_inverted": slice_chains[port][1]}
                  for index, port in enumerate(ordered)]
        return {"level": "sba_slice", "module": slice_modules["sba_slice"], "modules": slice_modules,
                "connectivities": {"": slice_connectivity}, "chains": chains}

    # Trace the top's chains through the slices
    modules = read_modules(top_netlist)
    if "sba_top" not in modules:
        raise CheckError(f"{top_netlist} holds no module sba_top")
    modules["sba_slice"] = slice_modules["sba_slice"]
    top_connectivity, top_traced, top_flops = trace_level(modules, directions, "sba_top", slice_chains)
    top_clocks = ClockTracer(top_connectivity)
    slices = sorted(name for name, (cell, _) in modules["sba_top"].instances.items() if cell == "sba_slice")
    if slices != [f"u_slice{index}" for index in range(4)]:
        raise CheckError(f"the top holds the slices {', '.join(slices)}, not u_slice0 to u_slice3")
    own_chains = []
    slice_chain_list = []
    for port, links in top_traced:
        flops, out_inverted = flatten(links, slice_chains)
        blocks = [name for kind, name, _ in links if kind == "block"]
        chain = {"scan_in": port, "scan_out": links[-1][1], "flops": flops, "out_inverted": out_inverted}
        if not blocks:
            if not chain["scan_out"].startswith("scan_out_top"):
                raise CheckError(f"the top chain from {port} ends at {chain['scan_out']}")
            chain["clock"] = chain_clock(top_connectivity, top_clocks, [flop for flop, _ in flops])
            chain["group"] = "top"
            own_chains.append(chain)
            continue
        instance, pin = blocks[0].split("/")
        number = int(instance[len("u_slice"):])
        expected = f"scan_out_s{number}{pin[len('scan_in'):]}"
        if len(blocks) != 1 or chain["scan_out"] != expected or any(kind == "flop" for kind, _, _ in links):
            raise CheckError(f"the chain through {blocks[0]} ends at {chain['scan_out']}, not {expected}, "
                             "or holds flops outside the slice")
        # The slice's clock pin takes the chain's clock from the top
        inner_port = slice_clock[pin]
        net = top_connectivity.instance_bits[instance].get(inner_port)
        if net is None:
            raise CheckError(f"{instance} has no {inner_port} connected")
        chain["clock"], inverted = top_clocks.source(net)
        if inverted:
            raise CheckError(f"the clock of {instance} is inverted from {chain['clock']}")
        chain["group"] = f"slice{number}"
        slice_chain_list.append(chain)

    on_chains = {flop for chain in own_chains + slice_chain_list for flop, _ in chain["flops"]}
    off_chains = [flop for flop in top_flops if flop not in on_chains]
    off_chains += [f"{instance}/{flop}" for instance in slices for flop in slice_flops if f"{instance}/{flop}" not in on_chains]
    progress(f"top: {len(own_chains)} chains of its own, {len(slice_chain_list)} through {len(slices)} slices, "
             f"{len(top_flops)} scan flops of its own, {len(off_chains)} flops off the chains")
    if off_chains:
        raise CheckError(f"{len(off_chains)} scan flops are on no chain, such as {off_chains[0]}")
    expected_outputs = {f"scan_out_s{number}[{index}]" for number in range(4) for index in range(len(slice_chains))}
    found_outputs = {chain["scan_out"] for chain in slice_chain_list}
    if found_outputs != expected_outputs or len(slice_chain_list) != len(expected_outputs):
        raise CheckError(f"the slice chains end at {sorted(found_outputs - expected_outputs)[:4]} "
                         f"and miss {sorted(expected_outputs - found_outputs)[:4]}")

    own_chains.sort(key=lambda chain: bit_index(chain["scan_in"]))
    slice_chain_list.sort(key=lambda chain: (chain["group"], bit_index(chain["scan_in"])))
    chains = own_chains + slice_chain_list
    for index, chain in enumerate(chains):
        chain["index"] = index
    connectivities = {"": top_connectivity}
    connectivities.update({instance: slice_connectivity for instance in slices})
    return {"level": "sba_top", "module": modules["sba_top"], "modules": modules,
            "connectivities": connectivities, "chains": chains}


def scan_enable(connectivity, flops):
    """The input port that drives the scan enable of every flop, and its shift value."""
    ports = set()
    for flop in flops:
        net = connectivity.instance_bits[flop].get("SCE")
        found = driving_port(connectivity, net) if net else None
        if found is None:
            raise CheckError(f"the scan enable of {flop} comes from no input port")
        ports.add((found[0], 0 if found[1] else 1))
    if len(ports) != 1:
        raise CheckError(f"the scan enables come from {', '.join(f'{port} ({value})' for port, value in sorted(ports))}")
    return ports.pop()
