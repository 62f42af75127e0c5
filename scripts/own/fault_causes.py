#!/usr/bin/env python3
# Causes of undetected stuck-at faults

import argparse
import multiprocessing
import os
import re
import subprocess
import sys
import time
from collections import Counter, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import CheckError, read_cell_directions, read_modules

Z3 = "/usr/bin/z3"
SRAM_MODEL_FOLDER = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CAUSES = ("test_mode", "ram_output", "ram_input", "latch_input", "output", "clock", "reset", "scan_path",
          "redundant", "random", "undecided")
UNKNOWN = 2
NO_DRIVER = -1
PORT_DRIVER = -2
LITERAL = re.compile(r"^1'b([01])$")

# Ports that scan test holds for the whole test, and those added for one capture or shift cycle
TEST_PORTS = {"slice": {"test_mode": 1}, "top": {"test_mode": 1, "core_clk": 0, "apb_pclk": 0}}
RESET_PORTS = {"slice": ("rst_n",), "top": ("core_rst_n", "apb_presetn")}
SCAN_ENABLE_PORT = "scan_en"
OBSERVED_ROLES = ("data", "scan_in", "scan_enable", "reset")
SHIFT_ROLES = ("scan_in", "scan_enable", "scan_out", "enable", "reset")
FIRST_POINTS = 64
FIRST_TIMEOUT = 10


def progress(text):
    print(f"causes: {text}", flush=True)


# Liberty groups and attributes

LIBERTY_TOKEN = re.compile(r'"([^"]*)"|([{}();:,])|([^\s{}();:,"]+)')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    lines = []
    line = 0
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        lines.append(line)
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)))
        elif match.group(2):
            tokens.append(("mark", match.group(2)))
        else:
            tokens.append(("word", match.group(3)))

    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        kind, name = tokens[index]
        if kind == "mark" and name == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: a brace closes with no group open")
            index += 1
            continue
        if kind == "mark" and name == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else None
        if kind == "word" and following == ("mark", ":"):
            # End a simple attribute at its semicolon or, where that is left out, at the end of its line
            end = index + 2
            values = []
            while end < count and tokens[end] != ("mark", ";") and lines[end] == lines[index]:
                values.append(tokens[end][1])
                end += 1
            stack[-1].attributes[name] = " ".join(values)
            index = end + 1 if end < count and tokens[end] == ("mark", ";") else end
        elif kind == "word" and following == ("mark", "("):
            end = index + 2
            arguments = []
            while end < count and tokens[end] != ("mark", ")"):
                if tokens[end] != ("mark", ","):
                    arguments.append(tokens[end][1])
                end += 1
            end += 1
            if end < count and tokens[end] == ("mark", "{"):
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1].attributes.setdefault(name, arguments)
                index = end
        else:
            raise CheckError(f"{path}: cannot read the Liberty text near '{name}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups are not closed")
    return root


# Boolean expressions of Liberty functions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'*&+|^()]))")


def parse_expression(text):
    tokens = []
    text = text.strip()
    position = 0
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the function '{text}'")
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        else:
            tokens.append(("op", match.group(3)))
        position = match.end()
    place = [0]

    def peek():
        return tokens[place[0]] if place[0] < len(tokens) else None

    def take():
        place[0] += 1
        return tokens[place[0] - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        factors = [parse_xor()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                factors.append(parse_xor())
            elif token is not None and (token[0] in ("var", "const") or token in (("op", "("), ("op", "!"))):
                factors.append(parse_xor())
            else:
                break
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        token = peek()
        if token == ("op", "!"):
            take()
            return ("not", parse_unary())
        if token is None:
            raise CheckError(f"the function '{text}' ends early")
        take()
        if token[0] in ("var", "const"):
            node = token
        elif token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced parentheses in the function '{text}'")
        else:
            raise CheckError(f"unexpected '{token[1]}' in the function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if place[0] != len(tokens):
        raise CheckError(f"cannot read the end of the function '{text}'")
    return tree


def expression_names(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    children = node[1] if node[0] in ("and", "or") else node[1:]
    return set().union(*(expression_names(child) for child in children))


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    if kind == "and":
        return int(all(evaluate(child, values) for child in node[1]))
    if kind == "or":
        return int(any(evaluate(child, values) for child in node[1]))
    return evaluate(node[1], values) ^ evaluate(node[2], values)


def smt(node, terms):
    kind = node[0]
    if kind == "var":
        return terms[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt(node[1], terms)})"
    if kind in ("and", "or"):
        return f"({kind} " + " ".join(smt(child, terms) for child in node[1]) + ")"
    return f"(xor {smt(node[1], terms)} {smt(node[2], terms)})"


# Cell models

class CellModel:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = []
        self.outputs = []
        self.functions = []
        self.tables = []
        self.roles = {}
        self.error = None
        self.evaluations = {}
        self.sensitivities = {}

    def finish(self):
        for function in self.functions:
            missing = expression_names(function) - set(self.inputs)
            if missing:
                raise CheckError(f"the function of {self.name} names {sorted(missing)}, which are not its inputs")
        count = len(self.inputs)
        self.tables = []
        for function in self.functions:
            table = 0
            for index in range(1 << count):
                values = {pin: (index >> position) & 1 for position, pin in enumerate(self.inputs)}
                table |= evaluate(function, values) << index
            self.tables.append(table)

    def evaluate(self, pattern):
        """Output values for input values 0, 1 or UNKNOWN."""
        result = self.evaluations.get(pattern)
        if result is None:
            indices = completions(pattern)
            result = []
            for table in self.tables:
                seen = {(table >> index) & 1 for index in indices}
                result.append(seen.pop() if len(seen) == 1 else UNKNOWN)
            result = tuple(result)
            self.evaluations[pattern] = result
        return result

    def sensitivity(self, pattern):
        """For each output, the inputs whose change can change it while the known inputs hold."""
        result = self.sensitivities.get(pattern)
        if result is None:
            result = []
            for table in self.tables:
                sensitive = set()
                for position in range(len(pattern)):
                    free = pattern[:position] + (0,) + pattern[position + 1:]
                    for index in completions(free):
                        if ((table >> index) & 1) != ((table >> (index | (1 << position))) & 1):
                            sensitive.add(position)
                            break
                result.append(frozenset(sensitive))
            result = tuple(result)
            self.sensitivities[pattern] = result
        return result


def completions(pattern):
    indices = [0]
    for position, value in enumerate(pattern):
        if value == UNKNOWN:
            indices = indices + [index | (1 << position) for index in indices]
        elif value:
            indices = [index | (1 << position) for index in indices]
    return indices


def model_from_liberty(cell):
    name = cell.arguments[0]
    pins = {pin.arguments[0]: pin for pin in cell.find("pin")}
    if cell.find("memory"):
        model = CellModel(name, "macro")
        for group in cell.find("pin") + cell.find("bus"):
            direction = group.attributes.get("direction")
            if direction is None:
                direction = next((pin.attributes["direction"] for pin in group.find("pin") if "direction" in pin.attributes), None)
            if direction == "input":
                model.inputs.append(group.arguments[0])
            elif direction == "output":
                model.outputs.append(group.arguments[0])
        return model
    if cell.find("bus") or cell.find("bundle"):
        model = CellModel(name, "unsupported")
        model.error = "it has bus pins"
        return model
    inputs = [pin for pin, group in pins.items() if group.attributes.get("direction") == "input"]
    outputs = [pin for pin, group in pins.items() if group.attributes.get("direction") == "output"]
    others = [pin for pin, group in pins.items() if group.attributes.get("direction") not in ("input", "output", "internal")]

    if "clock_gating_integrated_cell" in cell.attributes:
        model = CellModel(name, "gate")
        model.inputs = inputs
        model.outputs = outputs
        clock = [pin for pin in inputs if pins[pin].attributes.get("clock_gate_clock_pin") == "true"]
        enables = [pin for pin in inputs if pins[pin].attributes.get("clock_gate_enable_pin") == "true"
                   or pins[pin].attributes.get("clock_gate_test_pin") == "true"]
        tables = cell.find("statetable")
        if len(clock) != 1 or len(outputs) != 1 or not tables or set(clock + enables) != set(inputs):
            model.kind = "unsupported"
            model.error = "its clock gate pins or state table are not the usual ones"
            return model
        model.roles = {pin: "enable" for pin in enables}
        model.roles[clock[0]] = "clock"
        model.clock = clock[0]
        model.enable = gate_enable(cell.arguments[0], tables[0], clock[0], enables)
        model.functions = [("and", [("var", clock[0]), model.enable])]
        model.used = sorted(expression_names(model.enable))
        model.finish()
        return model

    flops = cell.find("ff")
    latches = cell.find("latch")
    if flops:
        model = CellModel(name, "flop")
        model.inputs = inputs
        model.outputs = outputs
        state = flops[0].arguments
        attributes = flops[0].attributes
        if len(flops) != 1 or "clear" in attributes and "preset" in attributes:
            model.kind = "unsupported"
            model.error = "it has more than one flop or both clear and preset"
            return model
        model.next_state = parse_expression(attributes["next_state"])
        model.clear = parse_expression(attributes["clear"]) if "clear" in attributes else ("const", 0)
        model.preset = parse_expression(attributes["preset"]) if "preset" in attributes else ("const", 0)
        model.used = sorted(expression_names(model.next_state) | expression_names(model.clear) | expression_names(model.preset))
        model.state_outputs = []
        for pin in outputs:
            function = pins[pin].attributes.get("function", "").replace(" ", "")
            if function == state[0]:
                model.state_outputs.append(False)
            elif len(state) > 1 and function == state[1]:
                model.state_outputs.append(True)
            else:
                model.kind = "unsupported"
                model.error = f"its output {pin} is not the flop state"
                return model
        tests = cell.find("test_cell")
        signals = {}
        for test in tests:
            for pin in test.find("pin"):
                if "signal_type" in pin.attributes:
                    signals[pin.arguments[0]] = pin.attributes["signal_type"]
        clocks = expression_names(parse_expression(attributes["clocked_on"]))
        resets = expression_names(model.clear) | expression_names(model.preset)
        for pin in inputs:
            if pin in clocks:
                model.roles[pin] = "clock"
            elif pin in resets:
                model.roles[pin] = "reset"
            elif signals.get(pin) == "test_scan_in":
                model.roles[pin] = "scan_in"
            elif signals.get(pin) == "test_scan_enable":
                model.roles[pin] = "scan_enable"
            else:
                model.roles[pin] = "data"
        if "scan_in" not in model.roles.values():
            model.kind = "unsupported"
            model.error = "it is a flop without scan, which the full-scan model does not hold"
        return model
    if latches:
        model = CellModel(name, "latch")
        model.inputs = inputs
        model.outputs = outputs
        return model
    if cell.find("statetable") or others:
        model = CellModel(name, "unsupported")
        model.error = "it has a state table or pins that are neither inputs nor outputs"
        return model
    if not outputs:
        model = CellModel(name, "passive")
        model.inputs = inputs
        return model

    model = CellModel(name, "comb")
    model.inputs = inputs
    model.outputs = outputs
    for pin in outputs:
        attributes = pins[pin].attributes
        if "three_state" in attributes or "function" not in attributes:
            model.kind = "unsupported"
            model.error = f"its output {pin} is three-state or has no function"
            return model
        model.functions.append(parse_expression(attributes["function"]))
    model.finish()
    return model


def gate_enable(name, table, clock, enables):
    """Enable of an integrated clock gate, from the state table rows with its clock low."""
    columns = table.arguments[0].split()
    rows = [row.split(":") for row in table.attributes.get("table", "").split(",") if row.strip()]
    terms = []
    for index in range(1 << len(enables)):
        values = {pin: (index >> position) & 1 for position, pin in enumerate(enables)}
        values[clock] = 0
        result = None
        for row in rows:
            levels = row[0].split()
            if len(levels) != len(columns) or len(row) != 3:
                raise CheckError(f"cannot read the state table of {name}")
            if all(level == "-" or (level == "H") == bool(values[column]) for level, column in zip(levels, columns)):
                result = row[2].strip()
                break
        if result not in ("H", "L"):
            raise CheckError(f"the state table of {name} gives no enable for {values}")
        if result == "H":
            terms.append(("and", [("var", pin) if values[pin] else ("not", ("var", pin)) for pin in enables]))
    if not terms:
        return ("const", 0)
    return terms[0] if len(terms) == 1 else ("or", terms)


def read_models(liberty_paths):
    models = {}
    for path in liberty_paths:
        root = read_liberty(path)
        libraries = root.find("library")
        if not libraries:
            raise CheckError(f"{path} holds no library group")
        for cell in libraries[0].find("cell"):
            try:
                models[cell.arguments[0]] = model_from_liberty(cell)
            except CheckError as error:
                models[cell.arguments[0]] = CellModel(cell.arguments[0], "unsupported")
                models[cell.arguments[0]].error = str(error)
    port = CellModel("boundary", "port")
    port.inputs = ["A"]
    port.outputs = ["X"]
    port.functions = [("var", "A")]
    port.finish()
    models[port.name] = port
    for value in (0, 1):
        tie = CellModel(f"literal{value}", "comb")
        tie.outputs = ["X"]
        tie.functions = [("const", value)]
        tie.finish()
        models[tie.name] = tie
    return models


# Flat netlist

class Design:
    def __init__(self):
        self.names = []
        self.models = []
        self.inputs = []
        self.input_pins = []
        self.outputs = []
        self.output_pins = []
        self.cell_ids = {}
        self.boundary = {}
        self.net_names = []
        self.net_ids = {}
        self.input_ports = {}
        self.output_ports = {}

    def net(self, name):
        index = self.net_ids.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_ids[name] = index
            self.net_names.append(name)
        return index

    def add_cell(self, name, model, input_pins, input_nets, output_pins, output_nets):
        index = len(self.names)
        self.names.append(name)
        self.models.append(model)
        self.input_pins.append(input_pins)
        self.inputs.append(input_nets)
        self.output_pins.append(output_pins)
        self.outputs.append(output_nets)
        return index

    def connect(self):
        self.driver = [NO_DRIVER] * len(self.net_names)
        self.driver_position = [0] * len(self.net_names)
        self.loads = [[] for _ in self.net_names]
        for net in self.input_ports.values():
            self.driver[net] = PORT_DRIVER
        for cell, nets in enumerate(self.outputs):
            for position, net in enumerate(nets):
                if self.driver[net] != NO_DRIVER:
                    raise CheckError(f"net {self.net_names[net]} has two drivers, one of them {self.names[cell]}")
                self.driver[net] = cell
                self.driver_position[net] = position
        for cell, nets in enumerate(self.inputs):
            for position, net in enumerate(nets):
                self.loads[net].append((cell, position))

    def pin_name(self, cell, position):
        return f"{self.names[cell]}.{self.input_pins[cell][position]}"


def bit_names(pin, count):
    return [pin] if count == 1 else [f"{pin}[{count - 1 - index}]" for index in range(count)]


def outer_net(design, prefix, name):
    literal = LITERAL.match(name)
    if literal:
        net = design.net(name)
        design.literals[name] = net
        return net
    return design.net(prefix + name)


def add_module(design, module, prefix, modules, models):
    for name, (cell, pins) in module.instances.items():
        full = prefix + name
        if cell in modules:
            sub = modules[cell]
            unknown = set(pins) - set(sub.ports)
            if unknown:
                raise CheckError(f"{full} ({cell}) has no port {sorted(unknown)[0]}")
            for port, kind in sub.ports.items():
                bits = sub.port_bits(port)
                nets = pins.get(port)
                if nets is not None and len(nets) != len(bits):
                    raise CheckError(f"{full}.{port} joins {len(nets)} nets to {len(bits)} bits")
                for index, bit in enumerate(bits):
                    inner = design.net(f"{full}/{bit}")
                    outer = outer_net(design, prefix, nets[index]) if nets else design.net(f"{full}:{bit}~open")
                    source, target = (outer, inner) if kind == "input" else (inner, outer)
                    boundary = design.add_cell(f"{full}:{bit}", models["boundary"], ["A"], [source], ["X"], [target])
                    design.boundary[(full, bit)] = boundary
            add_module(design, sub, full + "/", modules, models)
            continue

        model = models.get(cell)
        if model is None:
            raise CheckError(f"no Liberty or memory model gives cell {cell} ({full})")
        if model.error:
            raise CheckError(f"cell {cell} ({full}) cannot be modelled: {model.error}")
        connected = {}
        for pin, nets in pins.items():
            for bit, net in zip(bit_names(pin, len(nets)), nets):
                connected[bit] = outer_net(design, prefix, net)
        if model.kind == "macro":
            input_pins = [bit for pin in model.inputs for bit in sorted(connected) if bit == pin or bit.startswith(pin + "[")]
            output_pins = [bit for pin in model.outputs for bit in sorted(connected) if bit == pin or bit.startswith(pin + "[")]
            if len(input_pins) + len(output_pins) != len(connected):
                raise CheckError(f"{full} ({cell}) has a pin that its memory model lacks")
        else:
            unknown = set(connected) - set(model.inputs) - set(model.outputs)
            if unknown:
                raise CheckError(f"{full} ({cell}) has no pin {sorted(unknown)[0]}")
            input_pins = model.inputs
            output_pins = model.outputs
        input_nets = [connected.get(pin) if pin in connected else design.net(f"{full}.{pin}~open") for pin in input_pins]
        output_nets = [connected.get(pin) if pin in connected else design.net(f"{full}.{pin}~open") for pin in output_pins]
        design.cell_ids[full] = design.add_cell(full, model, input_pins, input_nets, output_pins, output_nets)


def add_memory_models(models, modules, paths):
    used = {cell for module in modules.values() for cell, _ in module.instances.values()}
    missing = sorted(used - set(models) - set(modules))
    if not missing:
        return
    if paths is None:
        root = os.environ.get("PDK_ROOT")
        if not root:
            raise CheckError(f"no Liberty gives {missing[0]}: give --memory-models or set PDK_ROOT")
        paths = [str(Path(root) / SRAM_MODEL_FOLDER / f"{cell}.v") for cell in missing
                 if (Path(root) / SRAM_MODEL_FOLDER / f"{cell}.v").is_file()]
    for name, pins in read_cell_directions(paths).items():
        if name in missing:
            model = CellModel(name, "macro")
            model.inputs = [pin for pin, kind in pins.items() if kind == "input"]
            model.outputs = [pin for pin, kind in pins.items() if kind == "output"]
            models[name] = model


def read_design(args, models):
    design = Design()
    design.literals = {}
    modules = read_modules(args.slice_netlist)
    if "sba_slice" not in modules:
        raise CheckError(f"{args.slice_netlist} holds no module sba_slice")
    if args.level == "top":
        top_modules = read_modules(args.top_netlist)
        if "sba_top" not in top_modules:
            raise CheckError(f"{args.top_netlist} holds no module sba_top")
        modules.update(top_modules)
        top = modules["sba_top"]
    else:
        top = modules["sba_slice"]
    submodules = {name: module for name, module in modules.items() if name != top.name}
    add_memory_models(models, modules, args.memory_models)

    for port, kind in top.ports.items():
        for bit in top.port_bits(port):
            net = design.net(bit)
            if kind == "input":
                design.input_ports[bit] = net
            else:
                design.output_ports.setdefault(net, []).append(bit)
    add_module(design, top, "", submodules, models)
    for name, net in design.literals.items():
        design.add_cell(name, models[f"literal{name[-1]}"], [], [], ["X"], [net])
    design.connect()
    return design


# Constants and sensitivity

def propagate(design, fixed):
    values = bytearray([UNKNOWN]) * len(design.net_names)
    pending = deque()
    for port, value in fixed.items():
        net = design.input_ports.get(port)
        if net is None:
            raise CheckError(f"the netlist has no input port {port}")
        values[net] = value
        pending.extend(cell for cell, _ in design.loads[net])
    pending.extend(cell for cell, nets in enumerate(design.inputs) if not nets and design.outputs[cell])
    while pending:
        cell = pending.popleft()
        model = design.models[cell]
        if model.kind not in ("comb", "port", "gate"):
            continue
        result = model.evaluate(tuple(values[net] for net in design.inputs[cell]))
        for net, value in zip(design.outputs[cell], result):
            if value != UNKNOWN and values[net] == UNKNOWN:
                values[net] = value
                pending.extend(load for load, _ in design.loads[net])
    return values


def trace_clocks(design, values):
    """Live scan flops and the clock gates that enable each, with the test constants."""
    memo = {}
    gates_of = {}
    live = bytearray(len(design.names))
    oddities = Counter()

    def follow(net):
        path = []
        while True:
            if net in memo:
                base = memo[net]
                break
            if values[net] != UNKNOWN:
                base = (False, (), "constant")
                break
            driver = design.driver[net]
            if driver == PORT_DRIVER:
                base = (True, (), design.net_names[net])
                break
            if driver == NO_DRIVER:
                base = (False, (), "undriven")
                break
            model = design.models[driver]
            if model.kind == "gate":
                path.append((net, driver))
                net = design.inputs[driver][model.inputs.index(model.clock)]
                continue
            if model.kind in ("comb", "port"):
                pattern = tuple(values[input_net] for input_net in design.inputs[driver])
                sensitive = [position for position in model.sensitivity(pattern)[design.driver_position[net]]
                             if pattern[position] == UNKNOWN]
                if len(sensitive) == 1:
                    path.append((net, None))
                    net = design.inputs[driver][sensitive[0]]
                    continue
            base = (True, (), f"{model.kind} {design.names[driver]}")
            break
        for step, gate in reversed(path):
            if gate is not None:
                base = (base[0], base[1] + (gate,), base[2])
            memo[step] = base
        return base

    for cell, model in enumerate(design.models):
        if model.kind != "flop":
            continue
        clock = next(position for position, pin in enumerate(model.inputs) if model.roles[pin] == "clock")
        alive, gates, source = follow(design.inputs[cell][clock])
        if alive and source not in design.input_ports:
            oddities[source] += 1
        live[cell] = alive
        gates_of[cell] = gates
    flops_of = {}
    for flop, gates in gates_of.items():
        for gate in gates:
            flops_of.setdefault(gate, []).append(flop)
    return live, gates_of, flops_of, oddities


class Reach:
    def __init__(self):
        self.nets = []
        self.sinks = []
        self.blocked = None


def reach(design, start, values, live, gated):
    """Sinks that a fault can reach through pins left sensitive by the constants.

    start is ("net", net) for a fault on a driving pin, or ("pin", cell, position)
    for a fault on one input pin. live is None to take every flop as clocked.
    A clock gate that clocks no flop (gated) is followed like logic.
    """
    result = Reach()
    seen = set()
    pending = deque()

    def visit_pin(cell, position):
        model = design.models[cell]
        pin = design.input_pins[cell][position]
        if model.kind in ("comb", "port", "gate"):
            # Take inputs already reached as unknown, so that faulty values that meet again are followed
            pattern = tuple(UNKNOWN if net in seen else values[net] for net in design.inputs[cell])
            sensitivity = model.sensitivity(pattern)
            if model.kind == "gate" and cell in gated:
                if position in sensitivity[0]:
                    result.sinks.append((model.roles[pin], cell, pin))
                elif result.blocked is None:
                    result.blocked = design.pin_name(cell, position)
                return
            reached = False
            for output, sensitive in enumerate(sensitivity):
                if position in sensitive:
                    reached = True
                    pending.append(design.outputs[cell][output])
            if not reached and result.blocked is None:
                result.blocked = design.pin_name(cell, position)
        elif model.kind == "flop":
            if live is None or live[cell]:
                result.sinks.append((model.roles[pin], cell, pin))
            elif result.blocked is None:
                result.blocked = f"{design.pin_name(cell, position)} (flop without a clock in test mode)"
        elif model.kind == "latch":
            result.sinks.append(("latch", cell, pin))
        elif model.kind == "macro":
            result.sinks.append(("ram", cell, pin))

    if start[0] == "pin":
        visit_pin(start[1], start[2])
    else:
        pending.append(start[1])
    while pending:
        net = pending.popleft()
        if net in seen:
            continue
        seen.add(net)
        result.nets.append(net)
        for port in design.output_ports.get(net, []):
            result.sinks.append(("scan_out" if port.startswith("scan_out") else "output", None, port))
        for cell, position in design.loads[net]:
            visit_pin(cell, position)
    return result


def ram_fed(design, values):
    """Nets in the combinational fan-out of an SRAM output, each with that output."""
    sources = {}
    pending = deque()
    for cell, model in enumerate(design.models):
        if model.kind == "macro":
            pending.extend((net, f"{design.names[cell]}.{pin}") for net, pin in zip(design.outputs[cell], design.output_pins[cell]))
    while pending:
        net, source = pending.popleft()
        if net in sources:
            continue
        sources[net] = source
        for cell, position in design.loads[net]:
            model = design.models[cell]
            if model.kind not in ("comb", "port"):
                continue
            sensitivity = model.sensitivity(tuple(values[input_net] for input_net in design.inputs[cell]))
            for output, sensitive in enumerate(sensitivity):
                if position in sensitive:
                    pending.append((design.outputs[cell][output], source))
    return sources


# Miter of one capture or one shift cycle

class Miter:
    def __init__(self, design, context, site, values, found, mode, limit=None):
        self.design = design
        self.context = context
        self.site = site
        self.values = values
        self.mode = mode
        self.faulty = set(found.nets)
        self.declared = set()
        self.free = []
        self.pending = deque()
        self.lines = []
        self.assertions = []
        self.flops = {}
        self.ports = {}
        for kind, cell, pin in found.sinks:
            if kind in OBSERVED_ROLES:
                self.flops.setdefault(cell, len(self.flops) + len(self.ports))
            elif kind == "enable":
                for flop in context.flops_of.get(cell, []):
                    if context.live[flop]:
                        self.flops.setdefault(flop, len(self.flops) + len(self.ports))
            elif kind == "scan_out" and mode == "shift":
                net = next(net for net, names in design.output_ports.items() if pin in names)
                self.ports.setdefault(net, len(self.flops) + len(self.ports))
        self.total = len(self.flops) + len(self.ports)
        if limit is not None:
            self.flops = {flop: index for flop, index in self.flops.items() if index < limit}
            self.ports = {net: index for net, index in self.ports.items() if index < limit}
        self.prune()

    def prune(self):
        """Keep the faulty nets that have a path to a kept capture point."""
        design = self.design
        feeders = {}
        useful = deque()
        for net in self.faulty:
            for cell, position in design.loads[net]:
                for successor in self.successors(cell, position):
                    if successor.startswith("p"):
                        feeders.setdefault(int(successor[1:]), []).append(net)
                    else:
                        useful.append(net)
            if net in self.ports:
                useful.append(net)
        kept = set()
        while useful:
            net = useful.popleft()
            if net not in kept:
                kept.add(net)
                useful.extend(feeders.get(net, []))
        if self.site.stem is not None:
            kept.add(self.site.stem)
        self.faulty = kept

    def literal(self, value):
        return "true" if value else "false"

    def good(self, net):
        if self.values[net] != UNKNOWN:
            return self.literal(self.values[net])
        if net not in self.declared:
            self.declared.add(net)
            self.pending.append(net)
        return f"g{net}"

    def faulty_net(self, net):
        if self.site.stem == net:
            return self.literal(self.site.value)
        if net in self.faulty:
            return f"f{net}"
        return self.good(net)

    def faulty_pin(self, cell, position):
        if self.site.branch == (cell, position):
            return self.literal(self.site.value)
        return self.faulty_net(self.design.inputs[cell][position])

    def pin_terms(self, cell, faulty):
        model = self.design.models[cell]
        positions = [model.inputs.index(pin) for pin in model.used]
        if faulty:
            return {model.inputs[position]: self.faulty_pin(cell, position) for position in positions}
        return {model.inputs[position]: self.good(self.design.inputs[cell][position]) for position in positions}

    def captured(self, flop, faulty):
        design = self.design
        model = design.models[flop]
        terms = self.pin_terms(flop, faulty)
        enables = []
        for gate in self.context.gates_of[flop]:
            enables.append(smt(design.models[gate].enable, self.pin_terms(gate, faulty)))
        enable = enables[0] if len(enables) == 1 else f"(and {' '.join(enables)})" if enables else "true"
        state = self.state(flop)
        hold = f"(ite {enable} {smt(model.next_state, terms)} {state})"
        return f"(ite {smt(model.clear, terms)} false (ite {smt(model.preset, terms)} true {hold}))"

    def state(self, flop):
        design = self.design
        model = design.models[flop]
        for net, inverted in zip(design.outputs[flop], model.state_outputs):
            if design.loads[net] or net in design.output_ports:
                term = self.good(net)
                return f"(not {term})" if inverted else term
        name = f"s{flop}"
        if name not in self.declared:
            self.declared.add(name)
            self.free.append(name)
            self.lines.append(f"(declare-const {name} Bool)")
        return name

    def successors(self, cell, position):
        design = self.design
        model = design.models[cell]
        pin = design.input_pins[cell][position]
        if model.kind in ("comb", "port") or model.kind == "gate" and cell not in self.context.flops_of:
            return {f"p{output}" for output in design.outputs[cell] if output in self.faulty}
        if model.kind == "flop" and cell in self.flops and pin in model.used:
            return {f"d{self.flops[cell]}"}
        if model.kind == "gate" and pin in model.used:
            return {f"d{self.flops[flop]}" for flop in self.context.flops_of.get(cell, []) if flop in self.flops}
        return set()

    def text(self):
        design = self.design
        observed = {}
        for flop, index in self.flops.items():
            observed[index] = f"(xor {self.captured(flop, False)} {self.captured(flop, True)})"
        for net, index in self.ports.items():
            observed[index] = f"(xor {self.good(net)} {self.faulty_net(net)})"

        # Copy the fan-out cone with the fault
        for net in self.faulty:
            if net == self.site.stem:
                continue
            cell = design.driver[net]
            model = design.models[cell]
            terms = {pin: self.faulty_pin(cell, position) for position, pin in enumerate(model.inputs)}
            self.lines.append(f"(declare-const f{net} Bool)")
            self.assertions.append(f"(assert (= f{net} {smt(model.functions[design.driver_position[net]], terms)}))")

        # Require a path of differences from the fault to a capture point
        for net in self.faulty:
            self.lines.append(f"(declare-const x{net} Bool)")
            self.lines.append(f"(declare-const p{net} Bool)")
            self.assertions.append(f"(assert (= x{net} (xor {self.good(net)} {self.faulty_net(net)})))")
            successors = set()
            for cell, position in design.loads[net]:
                successors.update(self.successors(cell, position))
            if net in self.ports:
                successors.add(f"d{self.ports[net]}")
            self.assertions.append(f"(assert (=> p{net} (and x{net} (or false {' '.join(sorted(successors))}))))")
        if self.site.stem is not None:
            self.assertions.append(f"(assert p{self.site.stem})")
        else:
            self.assertions.append(f"(assert (or false {' '.join(sorted(self.successors(*self.site.branch)))}))")

        while self.pending:
            net = self.pending.popleft()
            self.lines.append(f"(declare-const g{net} Bool)")
            cell = design.driver[net]
            if cell >= 0 and design.models[cell].kind in ("comb", "port", "gate"):
                model = design.models[cell]
                terms = {pin: self.good(input_net) for pin, input_net in zip(model.inputs, design.inputs[cell])}
                self.assertions.append(f"(assert (= g{net} {smt(model.functions[design.driver_position[net]], terms)}))")
            else:
                self.free.append(f"g{net}")

        differences = []
        for index, term in sorted(observed.items()):
            self.lines.append(f"(declare-const d{index} Bool)")
            self.assertions.append(f"(assert (= d{index} {term}))")
            differences.append(f"d{index}")
        if not differences:
            return None
        goal = differences[0] if len(differences) == 1 else f"(or {' '.join(differences)})"
        body = self.lines + self.assertions + [f"(assert {goal})", "(check-sat)",
                                               f"(get-value ({' '.join(differences + self.free)}))"]
        return "\n".join(body) + "\n"

    def replay(self, model_values):
        """Evaluate both copies from the solver's free values and list the observed points that differ."""
        design = self.design
        good_values = {}
        faulty_values = {}

        def good(net):
            if self.values[net] != UNKNOWN:
                return self.values[net]
            if net not in good_values:
                cell = design.driver[net]
                if cell >= 0 and design.models[cell].kind in ("comb", "port", "gate"):
                    model = design.models[cell]
                    index = sum(good(input_net) << position for position, input_net in enumerate(design.inputs[cell]))
                    good_values[net] = (model.tables[design.driver_position[net]] >> index) & 1
                else:
                    good_values[net] = model_values[f"g{net}"]
            return good_values[net]

        def faulty_pin(cell, position):
            if self.site.branch == (cell, position):
                return self.site.value
            return faulty(design.inputs[cell][position])

        def faulty(net):
            if self.site.stem == net:
                return self.site.value
            if net not in self.faulty:
                return good(net)
            if net not in faulty_values:
                cell = design.driver[net]
                model = design.models[cell]
                index = sum(faulty_pin(cell, position) << position for position in range(len(design.inputs[cell])))
                faulty_values[net] = (model.tables[design.driver_position[net]] >> index) & 1
            return faulty_values[net]

        def captured(flop, copy):
            model = design.models[flop]
            values = {pin: copy(flop, model.inputs.index(pin)) for pin in model.used}
            enable = 1
            for gate in self.context.gates_of[flop]:
                gate_model = design.models[gate]
                gate_values = {pin: copy(gate, gate_model.inputs.index(pin)) for pin in gate_model.used}
                enable &= evaluate(gate_model.enable, gate_values)
            state = None
            for net, inverted in zip(design.outputs[flop], model.state_outputs):
                if design.loads[net] or net in design.output_ports:
                    state = good(net) ^ inverted
                    break
            if state is None:
                state = model_values[f"s{flop}"]
            if evaluate(model.clear, values):
                return 0
            if evaluate(model.preset, values):
                return 1
            return evaluate(model.next_state, values) if enable else state

        def good_pin(cell, position):
            return good(design.inputs[cell][position])

        differing = []
        for flop in self.flops:
            if captured(flop, good_pin) != captured(flop, faulty_pin):
                differing.append(design.names[flop])
        for net in self.ports:
            if good(net) != faulty(net):
                differing.append(design.output_ports[net][0])
        return differing


def solve(text, seconds):
    if seconds <= 0:
        return "timeout", {}, 0.0
    started = time.monotonic()

    # Stop the search with the soft limit, and the whole run with the hard one as a backstop
    command = [Z3, "-in", "-smt2", f"-t:{max(1, int(seconds * 1000))}", f"-T:{int(seconds) + 10}"]
    try:
        result = subprocess.run(command, input=text, capture_output=True, text=True, timeout=seconds + 30)
    except subprocess.TimeoutExpired:
        return "timeout", {}, time.monotonic() - started
    elapsed = time.monotonic() - started
    lines = result.stdout.splitlines()
    verdict = lines[0].strip() if lines else ""
    if verdict == "sat":
        values = dict(re.findall(r"\((\w+) (true|false)\)", result.stdout))
        return "sat", {name: int(value == "true") for name, value in values.items()}, elapsed
    if verdict == "unknown" and elapsed >= 0.9 * seconds:
        return "timeout", {}, elapsed
    if verdict in ("unsat", "unknown", "timeout"):
        return verdict, {}, elapsed
    error = (result.stderr.strip() or result.stdout.strip() or f"exit {result.returncode}").splitlines()[0]
    return f"error {error[:80]}", {}, elapsed


# Classification of one fault

class Site:
    def __init__(self, design, instance, pin, value):
        self.value = value
        self.stem = None
        self.branch = None
        cell = design.cell_ids.get(instance)
        if cell is None:
            boundary = design.boundary.get((instance, pin))
            if boundary is None:
                if any(name == instance for name, _ in design.boundary):
                    raise CheckError(f"instance {instance} has no port {pin}")
                raise CheckError(f"no instance {instance} in the netlist")
            self.cell = boundary
            self.stem = design.outputs[boundary][0]
            return
        self.cell = cell
        if pin in design.input_pins[cell]:
            position = design.input_pins[cell].index(pin)
            self.branch = (cell, position)
            self.net = design.inputs[cell][position]
        elif pin in design.output_pins[cell]:
            self.stem = design.outputs[cell][design.output_pins[cell].index(pin)]
        else:
            raise CheckError(f"cell {design.models[cell].name} of {instance} has no pin {pin}")

    @property
    def site_net(self):
        return self.stem if self.stem is not None else self.net

    def start(self):
        return ("net", self.stem) if self.stem is not None else ("pin",) + self.branch


class Context:
    pass


def pins_text(sinks, kinds):
    chosen = [sink for sink in sinks if sink[0] in kinds]
    kind, cell, pin = chosen[0]
    where = pin if cell is None else f"{CONTEXT.design.names[cell]}.{pin}"
    return f"1 pin, {where}" if len(chosen) == 1 else f"{len(chosen)} pins, first {where}"


def run_miter(site, mode, deadline):
    context = CONTEXT
    values = context.values[mode]
    found = reach(context.design, site.start(), values, context.live, context.flops_of)

    # Try the capture points nearest the fault first, since most faults show there
    limits = [None]
    total = Miter(context.design, context, site, values, found, mode).total
    if total > FIRST_POINTS:
        limits.insert(0, FIRST_POINTS)
    points = f"{total} {mode} point" + ("" if total == 1 else "s")
    elapsed = 0.0
    for limit in limits:
        seconds = deadline - time.monotonic()
        if limit is not None:
            seconds = min(seconds, FIRST_TIMEOUT)
        miter = Miter(context.design, context, site, values, found, mode, limit)
        text = miter.text()
        if text is None:
            return "unsat", f"no {mode} point reached", elapsed
        if context.smt_folder:
            name = re.sub(r"[^\w.-]", "_", site.identifier)
            (context.smt_folder / f"{name}_{mode}_{limit or 'all'}.smt2").write_text(text)
        verdict, model_values, spent = solve(text, seconds)
        elapsed += spent
        if verdict == "sat":
            differing = miter.replay(model_values)
            if not differing:
                return "error", f"the solver's test did not replay on the netlist, {points}", elapsed
            return "sat", f"seen at {differing[0]}, {points}", elapsed
    return verdict, points, elapsed


def classify(fault):
    identifier, instance, pin, value = fault
    context = CONTEXT
    design = context.design
    site = Site(design, instance, pin, value)
    site.identifier = identifier
    net = site.site_net
    model = design.models[site.cell]

    # Rule out constant and blocked sites
    if model.kind == "passive":
        return identifier, "redundant", f"pin of {model.name}, which has no logic"
    if context.values["design"][net] == value:
        return identifier, "redundant", f"tied to {value} in every mode"
    if context.values["test"][net] == value:
        return identifier, "test_mode", f"not excited, constant {value} in test mode"
    found = reach(design, site.start(), context.values["test"], context.live, context.flops_of)
    if not found.sinks:
        anywhere = reach(design, site.start(), context.values["design"], None, context.flops_of)
        if not anywhere.sinks:
            where = f", blocked by tie cells at {anywhere.blocked}" if anywhere.blocked else ""
            return identifier, "redundant", f"no path to a flop, latch, SRAM or output{where}"
        return identifier, "test_mode", f"not observed, blocked in test mode at {found.blocked}"

    # Sort out memories, latches, clocks and unstrobed outputs
    if net in context.ram_fed:
        return identifier, "ram_output", f"behind SRAM output {context.ram_fed[net]}"
    kinds = {kind for kind, _, _ in found.sinks}
    if kinds <= {"ram"}:
        return identifier, "ram_input", f"every path ends at SRAM inputs, {pins_text(found.sinks, {'ram'})}"
    if kinds <= {"ram", "latch"}:
        return identifier, "latch_input", f"every path ends at latch or SRAM inputs, {pins_text(found.sinks, {'latch'})}"
    if "clock" in kinds:
        return identifier, "clock", f"reaches scan flop clocks, outside the one-capture model, {pins_text(found.sinks, {'clock'})}"
    if kinds <= {"ram", "latch", "output"}:
        return identifier, "output", f"every path ends at outputs that scan test does not strobe, {pins_text(found.sinks, {'output'})}"

    # Solve one capture
    deadline = time.monotonic() + context.timeout
    verdict, detail, elapsed = run_miter(site, "capture", deadline)
    if verdict == "sat":
        return identifier, "random", f"one-capture test exists, {detail}, {elapsed:.2f} s"
    if verdict != "unsat":
        return identifier, "undecided", f"capture model {verdict}, {detail}, {elapsed:.2f} s"

    # Try one shift, then name what else the site reaches
    if kinds & set(SHIFT_ROLES):
        shift_verdict, shift_detail, shift_elapsed = run_miter(site, "shift", deadline)
        if shift_verdict == "sat":
            cause = "scan_path" if kinds & {"scan_in", "scan_enable", "scan_out", "enable"} else "reset"
            return identifier, cause, f"no capture test, a shift test exists, {shift_detail}, {shift_elapsed:.2f} s"
        if shift_verdict != "unsat":
            return identifier, "undecided", f"no capture test, shift model {shift_verdict}, {shift_detail}, {shift_elapsed:.2f} s"
    if "reset" in kinds:
        return identifier, "reset", f"no capture or shift test while the resets are held high, {pins_text(found.sinks, {'reset'})}"
    if "latch" in kinds:
        return identifier, "latch_input", f"no capture test, also reaches latches, {pins_text(found.sinks, {'latch'})}"
    if "ram" in kinds:
        return identifier, "ram_input", f"no capture test, also reaches SRAM inputs, {pins_text(found.sinks, {'ram'})}"
    if "output" in kinds:
        return identifier, "output", f"no capture test, also reaches unstrobed outputs, {pins_text(found.sinks, {'output'})}"
    return identifier, "redundant", f"no test in the full-scan one-capture model, unsat over {detail}, {elapsed:.2f} s"


# Fault list and report

def read_faults(path):
    faults = []
    identifiers = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or words[3] not in ("0", "1"):
            raise CheckError(f"{path}:{number}: expected '<id> <instance> <pin> <0|1>', read '{line.strip()}'")
        if words[0] in identifiers:
            raise CheckError(f"{path}:{number}: fault {words[0]} is listed twice")
        identifiers.add(words[0])
        faults.append((words[0], words[1].lstrip("\\"), words[2], int(words[3])))
    if not faults:
        raise CheckError(f"{path} lists no fault")
    return faults


CONTEXT = Context()


def prepare(design, level, timeout, smt_folder):
    test = dict(TEST_PORTS[level])
    resets = {port: 1 for port in RESET_PORTS[level]}
    CONTEXT.design = design
    CONTEXT.values = {
        "design": propagate(design, {}),
        "test": propagate(design, test),
        "capture": propagate(design, {**test, **resets, SCAN_ENABLE_PORT: 0}),
        "shift": propagate(design, {**test, **resets, SCAN_ENABLE_PORT: 1}),
    }
    CONTEXT.live, CONTEXT.gates_of, CONTEXT.flops_of, oddities = trace_clocks(design, CONTEXT.values["test"])
    CONTEXT.ram_fed = ram_fed(design, CONTEXT.values["test"])
    CONTEXT.timeout = timeout
    CONTEXT.smt_folder = None
    if smt_folder:
        CONTEXT.smt_folder = Path(smt_folder)
        CONTEXT.smt_folder.mkdir(parents=True, exist_ok=True)
    return oddities


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--memory-models", nargs="+")
    parser.add_argument("--faults", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=60.0)
    parser.add_argument("--smt-folder")
    args = parser.parse_args()

    if args.level == "top" and not args.top_netlist:
        raise CheckError("--level top needs --top-netlist")
    if args.jobs < 1 or args.timeout <= 0:
        raise CheckError("--jobs and --timeout must be positive")
    if not os.access(Z3, os.X_OK):
        raise CheckError(f"no solver at {Z3}")
    for path in [args.slice_netlist, args.top_netlist, args.faults] + args.liberty + (args.memory_models or []):
        if path and not Path(path).is_file():
            raise CheckError(f"no input {path}")
    started = time.monotonic()

    # Read the cells, the netlists and the faults
    models = read_models(args.liberty)
    faults = read_faults(args.faults)
    design = read_design(args, models)
    kinds = Counter(model.kind for model in design.models)
    progress(f"read {len(design.names)} cells ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}) "
             f"and {len(design.net_names)} nets in {time.monotonic() - started:.1f} s")
    for identifier, instance, pin, value in faults:
        try:
            Site(design, instance, pin, value)
        except CheckError as error:
            raise CheckError(f"fault {identifier}: {error}")
    progress(f"{len(faults)} faults found in the netlist")

    # Propagate the constants of test mode, one capture and one shift
    oddities = prepare(design, args.level, args.timeout, args.smt_folder)
    flops = sum(1 for model in design.models if model.kind == "flop")
    constant = sum(1 for value in CONTEXT.values["test"] if value != UNKNOWN)
    progress(f"test mode: {constant} constant nets, {sum(CONTEXT.live)} of {flops} scan flops clocked, "
             f"{len(CONTEXT.flops_of)} clock gates, {len(CONTEXT.ram_fed)} nets behind SRAM outputs")
    for source, count in oddities.most_common(5):
        progress(f"  {count} flops take their clock from {source}, taken as clocked")

    # Classify the faults
    results = []
    last = time.monotonic()
    if args.jobs == 1:
        iterator = map(classify, faults)
        pool = None
    else:
        pool = multiprocessing.get_context("fork").Pool(args.jobs)
        iterator = pool.imap(classify, faults)
    try:
        for result in iterator:
            results.append(result)
            if time.monotonic() - last > 10 or len(results) == len(faults):
                last = time.monotonic()
                progress(f"{len(results)} of {len(faults)} faults classified")
    finally:
        if pool:
            pool.terminate()

    counts = Counter(cause for _, cause, _ in results)
    lines = [f"{identifier} {cause} {detail}" for identifier, cause, detail in results]
    lines += [f"# {cause} {counts[cause]}" for cause in CAUSES]
    lines.append(f"# total {len(results)}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    summary = ", ".join(f"{counts[cause]} {cause}" for cause in CAUSES if counts[cause])
    print(f"DONE: {len(results)} faults in {time.monotonic() - started:.0f} s: {summary}")


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    try:
        main()
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL: the classifier stopped on {type(error).__name__}: {error}")
        sys.exit(1)
