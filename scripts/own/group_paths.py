#!/usr/bin/env python3
# Paths between scan groups in shift

import argparse
import itertools
import re
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist
from netlist import CheckError, Connectivity, read_modules

SLICE_MODULE = "sba_slice"
TOP_MODULE = "sba_top"
SCAN_ENABLE_PORT = "scan_en"
SCAN_INPUT_PORTS = ("scan_in_top", "scan_in_slice")
GROUP_MUX = re.compile(r"u_clock_reset\.u_(top|apb|slice(\d))_mux\.u_cell$")
SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable", "memory"}
LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){};:,]|(?:[^\s(){};:,"\\\[]|\[[^\]]*\])+', re.S)


def progress(text):
    print(f"group: {text}", flush=True)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def read_liberty(path):
    text = Path(path).read_text()
    tokens = []
    position = 0

    # Split into tokens, refusing any character that no rule takes
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read line {text.count(chr(10), 0, position) + 1} of {path}")
        token = match.group()
        position = match.end()
        if token.isspace():
            if "\n" in token:
                tokens.append("\n")
        elif not (token.startswith("/*") or token.startswith("\\")):
            tokens.append(token)

    # Build the group tree; a simple attribute may end at the line's end
    stack = [Group("file", [])]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "\n":
                index += 1
            elif token == "}":
                stack.pop()
                index += 1
            elif tokens[index + 1] == ":":
                end = index + 2
                while tokens[end] not in (";", "\n"):
                    end += 1
                stack[-1].attributes[token] = " ".join(unquote(part) for part in tokens[index + 2:end])
                index = end + 1
            elif tokens[index + 1] == "(":
                end = tokens.index(")", index + 2)
                names = [unquote(part) for part in tokens[index + 2:end] if part not in (",", "\n")]
                index = end + 1
                while index < len(tokens) and tokens[index] == "\n":
                    index += 1
                if index < len(tokens) and tokens[index] == "{":
                    group = Group(token, names)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index += 1
                elif index < len(tokens) and tokens[index] == ";":
                    index += 1
            else:
                raise CheckError(f"cannot read {path} at '{' '.join(tokens[index:index + 4])}'")
    except (IndexError, ValueError):
        raise CheckError(f"{path} ends inside a statement")
    if len(stack) != 1:
        raise CheckError(f"{path} has unbalanced braces")
    return stack[0]


class Function:
    """A Liberty function, evaluated on a dictionary of pin values."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"\w+|\S", text)
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise CheckError(f"cannot read function {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise CheckError(f"function {self.text} ends early")
        self.position += 1
        return token

    def either(self):
        node = self.both()
        while self.peek() in ("|", "+"):
            self.position += 1
            node = ("or", node, self.both())
        return node

    def both(self):
        node = self.exclusive()
        while self.peek() not in (None, "|", "+", ")"):
            if self.peek() in ("&", "*"):
                self.position += 1
            node = ("and", node, self.exclusive())
        return node

    def exclusive(self):
        node = self.unary()
        while self.peek() == "^":
            self.position += 1
            node = ("xor", node, self.unary())
        return node

    def unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.unary())
        elif token == "(":
            node = self.either()
            if self.take() != ")":
                raise CheckError(f"unbalanced brackets in function {self.text}")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif re.match(r"\w+$", token):
            node = ("var", token)
        else:
            raise CheckError(f"cannot read function {self.text}")
        while self.peek() == "'":
            self.position += 1
            node = ("not", node)
        return node

    def variables(self, node=None):
        node = node or self.tree
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.variables(child) for child in node[1:]))

    def value(self, values, node=None):
        node = node or self.tree
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return not self.value(values, node[1])
        left, right = self.value(values, node[1]), self.value(values, node[2])
        return {"and": left and right, "or": left or right, "xor": left != right}[kind]

    def ignores(self, variable, fixed):
        """Whether the function never depends on variable while the pins in fixed hold their values."""
        others = sorted(self.variables() - {variable} - set(fixed))
        for combination in itertools.product((False, True), repeat=len(others)):
            values = dict(zip(others, combination), **fixed)
            if self.value(dict(values, **{variable: False})) != self.value(dict(values, **{variable: True})):
                return False
        return True


class CellModel:
    def __init__(self, group):
        self.name = group.names[0]
        self.directions = {}
        self.clocks = set()
        self.scan_inputs = set()
        self.scan_enable = None
        self.scan_active = True
        self.unused_in_scan = set()
        self.unused_in_capture = set()
        self.gate_enable = None
        self.gate_test = None
        self.gate_output = None
        self.sense = None
        functions = {}
        kinds = {child.kind for child in group.groups}
        self.sequential = bool(kinds & SEQUENTIAL_GROUPS) or "clock_gating_integrated_cell" in group.attributes

        # Read pins and buses
        for pin in group.groups:
            if pin.kind not in ("pin", "bus", "bundle"):
                continue
            for name in pin.names:
                if pin.attributes.get("direction") in ("input", "output", "inout"):
                    self.directions[name] = pin.attributes["direction"]
                if pin.attributes.get("clock") == "true" or pin.attributes.get("clock_gate_clock_pin") == "true":
                    self.clocks.add(name)
                if pin.attributes.get("clock_gate_enable_pin") == "true":
                    self.gate_enable = name
                if pin.attributes.get("clock_gate_test_pin") == "true":
                    self.gate_test = name
                if pin.attributes.get("clock_gate_out_pin") == "true":
                    self.gate_output = name
                if "function" in pin.attributes:
                    functions[name] = Function(pin.attributes["function"])

        # Take clocks from the state groups and scan pins from the test view
        for child in group.groups:
            for key in ("clocked_on", "clocked_on_also", "enable", "enable_also"):
                if key in child.attributes and child.kind in SEQUENTIAL_GROUPS:
                    self.clocks |= Function(child.attributes[key]).variables()
            if child.kind == "test_cell":
                for pin in child.groups:
                    signal = pin.attributes.get("signal_type", "")
                    if signal == "test_scan_in":
                        self.scan_inputs.update(pin.names)
                    elif signal in ("test_scan_enable", "test_scan_enable_inverted"):
                        self.scan_enable = pin.names[0]
                        self.scan_active = signal == "test_scan_enable"

        # Find the pins that the next state ignores while the scan enable is active, and while it is not
        states = [child for child in group.groups if child.kind == "ff" and "next_state" in child.attributes]
        if self.scan_enable and len(states) == 1:
            next_state = Function(states[0].attributes["next_state"])
            for variable in next_state.variables() - {self.scan_enable}:
                if variable not in self.scan_inputs and next_state.ignores(variable, {self.scan_enable: self.scan_active}):
                    self.unused_in_scan.add(variable)
                if next_state.ignores(variable, {self.scan_enable: not self.scan_active}):
                    self.unused_in_capture.add(variable)

        # Mark buffers and inverters
        inputs = [name for name, kind in self.directions.items() if kind == "input"]
        outputs = [name for name, kind in self.directions.items() if kind == "output"]
        if not self.sequential and len(inputs) == 1 and len(outputs) == 1 and outputs[0] in functions:
            function = functions[outputs[0]]
            if function.variables() == set(inputs):
                low, high = (function.value({inputs[0]: level}) for level in (False, True))
                self.sense = {(False, True): False, (True, False): True}.get((low, high))
        self.input = inputs[0] if len(inputs) == 1 else None

    def launches(self, pin):
        """Whether a pin of this cell starts a data path: a register or memory output."""
        return self.sequential and self.directions.get(pin) == "output" and pin != self.gate_output


def read_cells(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"no Liberty file {path}")
        libraries = [group for group in read_liberty(path).groups if group.kind == "library"]
        if not libraries:
            raise CheckError(f"{path} holds no library")
        for group in libraries[0].groups:
            if group.kind == "cell":
                cells[group.names[0]] = CellModel(group)
    return cells


def base(bit):
    return bit.split("[")[0]


def full_name(context, instance):
    return f"{context}/{instance}" if context else instance


class Design:
    """The top with its slices, one connectivity per level, walked across the slice boundary."""

    def __init__(self, top_path, slice_path, cells):
        for path in (top_path, slice_path):
            if not Path(path).is_file():
                raise CheckError(f"no netlist {path}")
        self.cells = cells
        directions = {name: model.directions for name, model in cells.items()}
        slice_modules = read_strict(slice_path)
        top_modules = read_strict(top_path)
        if SLICE_MODULE not in slice_modules or TOP_MODULE not in top_modules:
            raise CheckError(f"{slice_path} must hold {SLICE_MODULE} and {top_path} must hold {TOP_MODULE}")
        slice_module = slice_modules[SLICE_MODULE]
        inner = Connectivity(slice_module, directions, {})
        self.top = Connectivity(top_modules[TOP_MODULE], directions, {SLICE_MODULE: slice_module})
        self.slices = sorted(name for name, (cell, _) in self.top.module.instances.items() if cell == SLICE_MODULE)
        self.levels = {"": self.top}
        self.levels.update({name: inner for name in self.slices})

    def model(self, context, instance):
        return self.cells[self.levels[context].cell(instance)]

    def outward(self, context, pin):
        """The top's net on a slice pin, or None."""
        return self.top.instance_bits[context].get(pin)

    def clock_group(self, context, net):
        """Walk a clock net back through buffers, inverters, clock gates and the slice pin to its group mux."""
        for _ in range(10000):
            connectivity = self.levels[context]
            driver = connectivity.drivers.get(net)
            if driver is None:
                return None, f"net {full_name(context, net)} has no driver"
            instance, pin = driver
            if instance == "port":
                if not context:
                    return None, f"port {pin}"
                net, context = self.outward(context, pin), ""
                if net is None:
                    return None, f"an open slice pin {pin}"
                continue
            match = GROUP_MUX.match(instance) if not context else None
            if match:
                return ("top" if match.group(1) in ("top", "apb") else f"s{match.group(2)}"), None
            model = self.model(context, instance)
            bits = connectivity.instance_bits[instance]
            if model.sense is not None:
                net = bits.get(model.input)
            elif pin == model.gate_output and model.gate_output:
                net = bits.get(next(iter(model.clocks)))
            else:
                return None, f"{model.name} {full_name(context, instance)}"
        raise CheckError(f"the clock walk from {net} does not end")

    def scan_enable_sense(self, context, net):
        """The inversion from the scan_en port to a net through buffers and inverters, or None."""
        inverted = False
        for _ in range(10000):
            driver = self.levels[context].drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "port":
                if not context:
                    return inverted if pin == SCAN_ENABLE_PORT else None
                net, context = self.outward(context, pin), ""
                continue
            model = self.model(context, instance)
            if model.sense is None:
                return None
            inverted ^= model.sense
            net = self.levels[context].instance_bits[instance].get(model.input)
        raise CheckError(f"the walk back from {net} toward {SCAN_ENABLE_PORT} does not end")


def read_strict(path):
    """Read a netlist, refusing any statement that is neither a declaration nor an instance."""
    original = netlist.read_statement

    def checked(module, statement):
        if not (netlist.DECLARATION.match(statement) or netlist.INSTANCE.match(statement) or statement.startswith("assign")):
            raise CheckError(f"cannot read a statement of {module.name} in {path}: {statement[:80]}")
        original(module, statement)

    netlist.read_statement = checked
    try:
        return read_modules(path)
    finally:
        netlist.read_statement = original


def assign_groups(design):
    """Group of every sequential element, from its clock pins."""
    registers = {}
    for context, connectivity in design.levels.items():
        for instance, (cell, _) in connectivity.module.instances.items():
            if cell == SLICE_MODULE or not design.cells[cell].sequential:
                continue
            model = design.cells[cell]
            bits = connectivity.instance_bits[instance]
            clocks = [bits[pin] for pin in sorted(model.clocks) if pin in bits]
            if not clocks:
                raise CheckError(f"{full_name(context, instance)} ({cell}) has no clock connected")
            groups = set()
            for net in clocks:
                group, reason = design.clock_group(context, net)
                if group is None:
                    raise CheckError(f"the clock of {full_name(context, instance)} comes from {reason}, not from a group mux")
                groups.add(group)
            if len(groups) != 1:
                raise CheckError(f"{full_name(context, instance)} is clocked from groups {sorted(groups)}")
            group = groups.pop()
            if context and group != f"s{context[-1]}":
                raise CheckError(f"{full_name(context, instance)} is clocked from group {group}, not from its slice's")
            registers[(context, instance)] = group
    return registers


def spread(design, registers, group):
    """Sequential input pins reached through logic from a group's registers, each with the first register found."""
    pending = []
    for (context, instance), register_group in registers.items():
        if register_group == group:
            model = design.model(context, instance)
            for bit, net in design.levels[context].instance_bits[instance].items():
                if model.launches(base(bit)):
                    pending.append((context, net, full_name(context, instance)))
    reached = set()
    endpoints = {}
    while pending:
        context, net, source = pending.pop()
        if (context, net) in reached:
            continue
        reached.add((context, net))
        connectivity = design.levels[context]
        for instance, pin in connectivity.loads.get(net, []):
            if instance == "port":
                outer = design.outward(context, pin) if context else None
                if outer is not None:
                    pending.append(("", outer, source))
                continue
            cell = connectivity.cell(instance)
            if cell == SLICE_MODULE:
                pending.append((instance, pin, source))
                continue
            model = design.cells[cell]
            if model.sequential:
                endpoints.setdefault((context, instance, pin), source)
                continue
            for bit, output in connectivity.instance_bits[instance].items():
                if model.directions.get(base(bit)) == "output":
                    pending.append((context, output, source))
    return endpoints


def scan_port_loads(design):
    """Pins reached from the scan input ports through buffers, inverters, delay cells and slice pins.

    Returns the scan flop SCD pins reached from each port and a description of every other load.
    """
    missing = [name for name in SCAN_INPUT_PORTS if design.top.module.ports.get(name) != "input"]
    if missing:
        raise CheckError(f"the top has no input port {', '.join(missing)}")
    scan_pins = {}
    others = []
    for port in (bit for name in SCAN_INPUT_PORTS for bit in design.top.module.port_bits(name)):
        scan_pins[port] = []
        pending = [("", port)]
        seen = set()
        while pending:
            context, net = pending.pop()
            if (context, net) in seen:
                continue
            seen.add((context, net))
            connectivity = design.levels[context]
            for instance, pin in connectivity.loads.get(net, []):
                # Cross a slice pin, or stop at an output of the top
                if instance == "port":
                    outer = design.outward(context, pin) if context else None
                    if outer is None:
                        others.append(f"output {full_name(context, pin)} from {port}")
                    else:
                        pending.append(("", outer))
                    continue
                cell = connectivity.cell(instance)
                if cell == SLICE_MODULE:
                    pending.append((instance, pin))
                    continue

                # Pass buffers, inverters and delay cells, and skip antenna diodes
                model = design.cells[cell]
                bits = connectivity.instance_bits[instance]
                if model.sense is not None:
                    pending += [(context, output) for bit, output in bits.items() if model.directions.get(base(bit)) == "output"]
                    continue
                if not model.sequential and "output" not in model.directions.values():
                    continue

                # Accept only a scan input that the flop ignores while scan_en is low
                if not model.sequential:
                    reason = "a logic gate"
                elif pin not in model.scan_inputs or pin not in model.unused_in_capture:
                    reason = "not a scan input"
                else:
                    sense = design.scan_enable_sense(context, bits.get(model.scan_enable))
                    if sense is None:
                        reason = f"{model.scan_enable} is not driven from {SCAN_ENABLE_PORT}"
                    elif sense == model.scan_active:
                        reason = f"{model.scan_enable} is active while {SCAN_ENABLE_PORT} is low"
                    else:
                        scan_pins[port].append((context, instance))
                        continue
                others.append(f"{full_name(context, instance)}/{pin} ({cell}) from {port}: {reason}")
    return scan_pins, others


def classify(design, context, instance, pin):
    """Kind of a crossing endpoint: 'scan data', 'gate enable', or a reason why it is neither."""
    model = design.model(context, instance)
    bits = design.levels[context].instance_bits[instance]
    if pin in model.scan_inputs:
        return "scan input"
    if pin in model.unused_in_scan:
        sense = design.scan_enable_sense(context, bits.get(model.scan_enable))
        if sense is not None and sense != model.scan_active:
            return "scan data"
        return f"{model.scan_enable} is not held active by {SCAN_ENABLE_PORT}"
    if pin == model.gate_enable and model.gate_test:
        sense = design.scan_enable_sense(context, bits.get(model.gate_test))
        if sense is False:
            return "gate enable"
        return f"{model.gate_test} is not held high by {SCAN_ENABLE_PORT}"
    return f"pin {pin} is used in shift"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()
    start = time.time()

    # Read the cells and both levels
    cells = read_cells(args.liberty)
    sequential = sorted(name for name, model in cells.items() if model.sequential)
    progress(f"{len(cells)} cells read from {len(args.liberty)} Liberty files, {len(sequential)} of them sequential")
    design = Design(args.top_netlist, args.slice_netlist, cells)
    progress(f"netlists read: {len(design.top.module.instances)} top instances, "
             f"{len(design.levels[design.slices[0]].module.instances) if design.slices else 0} in each of {len(design.slices)} slices")
    if design.slices != [f"u_slice{index}" for index in range(4)]:
        raise CheckError(f"the top holds slices {design.slices}, not u_slice0 to u_slice3")

    # Group every sequential element by its clock
    registers = assign_groups(design)
    sizes = Counter(registers.values())
    progress("sequential elements by group: " + ", ".join(f"{group} {sizes[group]}" for group in sorted(sizes)))
    if sorted(sizes) != ["s0", "s1", "s2", "s3", "top"]:
        raise CheckError(f"found groups {sorted(sizes)}, not top and s0 to s3")

    # Trace each group's fan-out and keep the pins of other groups
    crossings = []
    for group in sorted(sizes):
        endpoints = spread(design, registers, group)
        foreign = [(key, source) for key, source in endpoints.items() if registers[key[:2]] != group]
        progress(f"from {group}: {len(endpoints)} sequential input pins reached, {len(foreign)} of other groups")
        crossings += [(group, key, source) for key, source in foreign]

    # Sort the crossings by kind
    kinds = Counter()
    directions = Counter()
    misses = {"scan input": [], "other": []}
    for group, (context, instance, pin), source in crossings:
        kind = classify(design, context, instance, pin)
        directions[(group, registers[(context, instance)])] += 1
        if kind in ("scan data", "gate enable"):
            kinds[kind] += 1
            continue
        miss = f"{full_name(context, instance)}/{pin} ({design.levels[context].cell(instance)}) from {group} ({source}): {kind}"
        misses["scan input" if kind == "scan input" else "other"].append(miss)
    for (launch, capture), count in sorted(directions.items()):
        progress(f"{launch} to {capture}: {count} endpoints")
    for miss in sorted(misses["scan input"] + misses["other"]):
        progress(f"miss: {miss}")

    # Trace the scan input ports, which capture does not time
    scan_pins, port_misses = scan_port_loads(design)
    reached = sum(len(pins) for pins in scan_pins.values())
    loads = f"{reached} scan flop SCD pins, all under {SCAN_ENABLE_PORT}"
    if port_misses:
        loads = f"{reached} scan flop SCD pins under {SCAN_ENABLE_PORT} and {len(port_misses)} other pins"
    progress(f"scan inputs reach {loads}")
    port_summary = f"{len(scan_pins)} scan input ports reach {loads}"
    for miss in sorted(port_misses):
        progress(f"miss: {miss}")
    unfed = [port for port, pins in scan_pins.items() if not pins]
    unbroadcast = [port for port, pins in scan_pins.items()
                   if port.startswith("scan_in_slice") and {context for context, _ in pins} != set(design.slices)]
    progress(f"done in {time.time() - start:.1f} s")

    # Judge
    summary = (f"{len(crossings)} endpoints reached from another group: {kinds['scan data']} scan flop data pins "
               f"and {kinds['gate enable']} clock gate enables under {SCAN_ENABLE_PORT}, "
               f"{len(misses['scan input'])} scan inputs, {len(misses['other'])} others")
    reasons = []
    for kind, text in (("scan input", "scan inputs are reached from another group, so a chain crosses a group"),
                       ("other", "endpoints reached from another group are used in shift")):
        if misses[kind]:
            reasons.append(f"{len(misses[kind])} {text}, such as {min(misses[kind])}")
    if port_misses:
        reasons.append(f"{len(port_misses)} pins reached from the scan input ports are not scan flop SCD pins under "
                       f"{SCAN_ENABLE_PORT}, such as {min(port_misses)}")
    if unfed:
        reasons.append(f"{len(unfed)} scan input ports reach no scan flop, such as {unfed[0]}")
    if unbroadcast:
        reasons.append(f"{len(unbroadcast)} slice scan inputs miss a slice, such as {unbroadcast[0]}")
    if reasons:
        print(f"FAIL: {'; '.join(reasons)} ({summary}; {port_summary})")
        return 1
    one_way = [f"{a} to {b}" for slice_group in ("s0", "s1", "s2", "s3")
               for a, b in (("top", slice_group), (slice_group, "top")) if not directions[(a, b)]]
    if one_way:
        print(f"FAIL: no path found from {', '.join(one_way)}, so the walk did not cross the slice boundary")
        return 1
    print(f"PASS: {summary}; {port_summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
