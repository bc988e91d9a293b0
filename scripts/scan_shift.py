#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_SIMULATOR = os.path.join(ROOT, "tools", "scan_sim.sh")

# Kit scan flop pins
SCAN_DATA_PIN = "SI"
SCAN_ENABLE_PIN = "SE"

PERIOD_NS = 10
FUNCTION_CYCLES = 64


class CheckError(Exception):
    pass


def say(message):
    print(f"scan_shift: {message}", flush=True)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


# Liberty expressions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'()*&+|^])")


def parse_expression(text):
    text = text.strip()
    tokens = []
    position = 0
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the Liberty expression '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def is_name(token):
        return token is not None and (token[0].isalpha() or token[0] == "_")

    def operand():
        token = take()
        if token == "!":
            node = ("not", operand())
        elif token == "(":
            node = any_of()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty expression '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif is_name(token):
            node = ("pin", token)
        else:
            raise CheckError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = operand()
        while peek() == "^":
            take()
            node = ("xor", node, operand())
        return node

    # Adjacent operands are a product in Liberty
    def all_of():
        node = exclusive()
        while peek() in ("*", "&", "!", "(", "0", "1") or is_name(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def any_of():
        node = all_of()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, all_of())
        return node

    tree = any_of()
    if peek() is not None:
        raise CheckError(f"trailing text in '{text}'")
    return tree


def to_verilog(node):
    kind = node[0]
    if kind == "pin":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{to_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1])} {operator} {to_verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def names_in(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(names_in(child) for child in node[1:]))


# Cell models

BRACE = re.compile(r"[{}]")
CELL_HEADER = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
PIN_HEADER = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
STATE_HEADER = re.compile(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}")
STATE_TABLE = re.compile(r"\bstatetable\s*\(\s*\"[^\"]*\"\s*,\s*\"\s*(\w+)\s*\"")


def group_end(text, opening):
    depth = 0
    for match in BRACE.finditer(text, opening):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise CheckError("unbalanced Liberty group")


def attribute(text, name):
    match = re.search(r"(?<!\w)" + name + r"\s*:\s*\"?([^\";\n]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.state = None
        self.gate = None

    def is_scan_flop(self):
        return self.state is not None and self.state["kind"] == "ff" and SCAN_DATA_PIN in self.inputs

    # Polarity from one input to the single output, or None unless the other inputs are fixed
    def transfer(self, pin, constants):
        if self.gate is not None:
            return 0 if pin == self.gate["clock"] else None
        if self.state is not None or len(self.outputs) != 1:
            return None
        tree = self.functions[self.outputs[0]]
        values = {}
        for other in names_in(tree) - {pin}:
            if constants.get(other) is None:
                return None
            values[other] = constants[other]
        results = []
        for value in (0, 1):
            values[pin] = value
            results.append(evaluate(tree, values))
        return {(0, 1): 0, (1, 0): 1}.get(tuple(results))

    # Polarity from the scan input to each output with the scan enable high
    def shift_polarity(self):
        state = self.state
        polarity = {}
        for output in self.outputs:
            seen = set()
            for data in (0, 1):
                for scan in (0, 1):
                    values = {pin: 0 for pin in self.inputs}
                    values.update({SCAN_ENABLE_PIN: 1, SCAN_DATA_PIN: scan, "D": data})
                    stored = evaluate(state["next"], values)
                    values.update({state["name"]: stored, state["complement"]: 1 - stored})
                    seen.add((scan, evaluate(self.functions[output], values)))
            if seen == {(0, 0), (1, 1)}:
                polarity[output] = 0
            elif seen == {(0, 1), (1, 0)}:
                polarity[output] = 1
            else:
                raise CheckError(f"{self.name} output {output} does not follow {SCAN_DATA_PIN} in shift")
        return polarity

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(self.inputs + self.outputs)});"]
        lines += [f"  input {pin};" for pin in self.inputs]
        lines += [f"  output {pin};" for pin in self.outputs]
        state = self.state
        if state is not None:
            lines.append(f"  reg {state['name']};")
            lines.append(f"  wire {state['complement']} = ~{state['name']};")
            if state["kind"] == "ff":
                clock = state["clock"]
                edge = "posedge"
                if clock[0] == "not":
                    edge = "negedge"
                    clock = clock[1]
                lines.append(f"  always @({edge} {to_verilog(clock)}) "
                             f"{state['name']} <= {to_verilog(state['next'])};")
            else:
                lines.append(f"  always @* if ({to_verilog(state['enable'])}) "
                             f"{state['name']} <= {to_verilog(state['next'])};")
        gate = self.gate
        if gate is not None:
            lines.append(f"  reg {gate['name']};")
            lines.append(f"  always @* if (~{gate['clock']}) {gate['name']} <= {gate['enable']} | {gate['test']};")
        for output in self.outputs:
            lines.append(f"  assign {output} = {to_verilog(self.functions[output])};")
        lines.append("endmodule")
        return "\n".join(lines)


def read_cell(name, body):
    cell = Cell(name)

    # Collect the pin groups
    pins = {}
    position = 0
    while True:
        match = PIN_HEADER.search(body, position)
        if not match:
            break
        end = group_end(body, match.end() - 1)
        pins[match.group(1)] = body[match.end():end]
        position = end

    # Sort pins by direction, leaving out internal ones
    for pin, text in pins.items():
        direction = attribute(text, "direction")
        if direction == "input":
            cell.inputs.append(pin)
        elif direction == "output":
            function = attribute(text, "function") or attribute(text, "state_function")
            if function is None:
                raise CheckError(f"{name} output {pin} has no function")
            cell.outputs.append(pin)
            cell.functions[pin] = parse_expression(function)

    # Read the flop or latch
    state = STATE_HEADER.search(body)
    if state:
        kind, stored, complement, text = state.groups()
        if attribute(text, "clear") or attribute(text, "preset"):
            raise CheckError(f"{name} has an asynchronous clear or preset, which the models leave out")
        cell.state = {"kind": kind, "name": stored, "complement": complement}
        if kind == "ff":
            cell.state["clock"] = parse_expression(attribute(text, "clocked_on"))
            cell.state["next"] = parse_expression(attribute(text, "next_state"))
        else:
            cell.state["enable"] = parse_expression(attribute(text, "enable"))
            cell.state["next"] = parse_expression(attribute(text, "data_in"))

    # Model a clock gate from its gating type, since its state table alone is pessimistic for unknown enables
    gating = attribute(body, "clock_gating_integrated_cell")
    table = STATE_TABLE.search(body)
    if gating:
        if gating != "latch_posedge_precontrol":
            raise CheckError(f"{name} is a {gating} clock gate, which the models leave out")
        roles = {}
        for pin, text in pins.items():
            for role in ("clock", "enable", "test"):
                if attribute(text, f"clock_gate_{role}_pin") == "true":
                    roles[role] = pin
        if len(roles) != 3 or not table:
            raise CheckError(f"{name} clock gate pins are incomplete")
        cell.gate = dict(roles, name=table.group(1))
    elif table:
        raise CheckError(f"{name} holds a state table, which the models leave out")
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        missing = wanted - set(cells)
        if not missing:
            break
        text = read_text(path)
        for match in CELL_HEADER.finditer(text):
            name = match.group(1)
            if name in missing and name not in cells:
                cells[name] = read_cell(name, text[match.end():group_end(text, match.end() - 1)])
    return cells


# Netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def bus_bits(name, bits):
    if bits is None:
        return [name]
    step = -1 if bits[0] >= bits[1] else 1
    return [f"{name}[{bit}]" for bit in range(bits[0], bits[1] + step, step)]


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path, top=None, blocks=()):
        self.path = path
        self.text = read_text(path)
        self.modules = {}
        self.parse(self.text, path)
        own = set(self.modules)
        for block in blocks:
            self.parse(read_text(block), block)

        # Pick the top among the modules of the netlist's own file
        used = {instance.cell for module in self.modules.values() for instance in module["instances"]}
        if top is None:
            roots = sorted(own - used)
            if len(roots) != 1:
                raise CheckError(f"cannot tell the top module of {path} among {roots}")
            top = roots[0]
        if top not in own:
            raise CheckError(f"{path} has no module {top}")
        module = self.modules[top]
        self.top = top
        self.ports = module["ports"]
        self.port_order = module["port_order"]
        self.instances = self.flatten(top, "", None)
        self.blocks = sorted({instance.cell for instance in module["instances"]} & set(self.modules))

    # Flatten a module's instances, naming those of its submodules by their path
    def flatten(self, name, prefix, connections):
        module = self.modules[name]
        outer = {}
        if connections is not None:
            for port in module["port_order"]:
                for bit, net in zip(bus_bits(port, module["ports"][port][1]), connections.get(port, [])):
                    outer[bit] = net

        def rename(bits):
            return [bit if bit.startswith("'") else outer.get(bit, prefix + bit) for bit in bits]

        found = []
        for instance in module["instances"]:
            if instance.cell in self.modules:
                pins = {pin: rename(bits) for pin, bits in instance.pins.items()}
                found += self.flatten(instance.cell, f"{prefix}{instance.name}/", pins)
            elif connections is None:
                found.append(instance)
            else:
                copy = Instance(instance.cell, prefix + instance.name, None, None)
                copy.pins = {pin: rename(bits) for pin, bits in instance.pins.items()}
                found.append(copy)
        return found

    def parse(self, source, path):
        text = COMMENT.sub(lambda match: " " * len(match.group()), source)
        tokens = [(match.group(), match.start()) for match in NETLIST_TOKEN.finditer(text)]
        module = None
        index = 0
        while index < len(tokens):
            word, start = tokens[index]
            end = index
            while end < len(tokens) and tokens[end][0] not in (";", "endmodule"):
                end += 1
            if end == len(tokens):
                raise CheckError(f"{path} ends inside a statement")
            statement = [token for token, _ in tokens[index:end]]
            stop = tokens[end][1] + 1
            if word == "endmodule":
                module = None
            elif word == "module":
                module = {"ports": {}, "port_order": [], "ranges": {}, "instances": []}
                self.modules[statement[1]] = module
            elif word in ("input", "output", "inout", "wire"):
                self.declare(module, statement)
            elif word == "assign":
                split = statement.index("=")
                instance = Instance("assign", f"assign@{start}", start, stop)
                instance.pins["Y"] = self.bits(module, statement[1:split])
                instance.pins["A"] = self.bits(module, statement[split + 1:])
                module["instances"].append(instance)
            elif module is not None and len(statement) > 2:
                self.instance(module, statement, start, stop)
            index = end + 1

    def declare(self, module, statement):
        kind = statement[0]
        rest = statement[1:]
        bits = None
        if rest and rest[0] in ("reg", "wire", "logic"):
            rest = rest[1:]
        if rest and rest[0] == "[":
            bits = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            module["ranges"][name] = bits
            if kind != "wire":
                module["ports"][name] = (kind, bits)
                module["port_order"].append(name)

    # Net bits of a connection, most significant first
    def bits(self, module, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            part = []
            depth = 0
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits += self.bits(module, part)
                    part = []
                    continue
                depth += {"{": 1, "}": -1}.get(token, 0)
                part.append(token)
            return bits + self.bits(module, part)
        name = tokens[0]
        if "'" in name:
            width, base, digits = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.*)", name).groups()
            number = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
            return [f"'{(number >> bit) & 1}" for bit in reversed(range(int(width or 32)))]
        if len(tokens) == 1:
            return bus_bits(name, module["ranges"].get(name))
        if len(tokens) == 4:
            return [f"{name}[{tokens[2]}]"]
        return bus_bits(name, (int(tokens[2]), int(tokens[4])))

    def instance(self, module, statement, start, stop):
        position = 1
        if statement[1] == "#":
            depth = 0
            position = 2
            while True:
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                position += 1
                if depth == 0:
                    break
        instance = Instance(statement[0], statement[position], start, stop)
        body = statement[position + 2:-1]
        index = 0
        while index < len(body):
            if body[index] != ".":
                index += 1
                continue
            close = index + 2
            depth = 0
            while True:
                depth += {"(": 1, ")": -1}.get(body[close], 0)
                if depth == 0:
                    break
                close += 1
            instance.pins[body[index + 1]] = self.bits(module, body[index + 3:close])
            index = close + 1
        module["instances"].append(instance)

    def port_bits(self, name):
        return bus_bits(name, self.ports[name][1])


# Chain tracing

class Design:
    def __init__(self, netlist, cells, scan_in, scan_out, shift_constants):
        self.netlist = netlist
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.constants = dict(shift_constants)
        self.memo = {}

        # Index drivers and loads, keeping pins of unmodelled blocks apart
        self.drivers = {}
        self.loads = {}
        self.block_pins = {}
        self.output_ports = set()
        for name, (kind, _) in netlist.ports.items():
            for bit in netlist.port_bits(name):
                if kind == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.output_ports.add(bit)
        for instance in netlist.instances:
            if instance.cell == "assign":
                for source, target in zip(instance.pins["A"], instance.pins["Y"]):
                    self.drivers[target] = ("alias", source)
                    self.loads.setdefault(source, []).append((instance, target))
                continue
            cell = cells.get(instance.cell)
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    if cell is None:
                        self.block_pins.setdefault(bit, []).append((instance, pin, len(bits) - 1 - position))
                    elif pin in cell.outputs:
                        self.drivers[bit] = ("cell", instance, pin)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin))

    # Value that shift mode gives a net, or None
    def constant(self, net):
        if net.startswith("'"):
            return int(net[1])
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = None
        value = None
        driver = self.drivers.get(net)
        if driver is None:
            value = None
        elif driver[0] == "port":
            value = self.constants.get(driver[1])
        elif driver[0] == "alias":
            value = self.constant(driver[1])
        else:
            _, instance, pin = driver
            cell = self.cells[instance.cell]
            if cell.state is None and cell.gate is None:
                tree = cell.functions[pin]
                values = {name: self.constant(instance.pins[name][0]) for name in names_in(tree)}
                if None not in values.values():
                    value = evaluate(tree, values)
        self.memo[net] = value
        return value

    def pin_constants(self, instance):
        return {pin: self.constant(bits[0]) for pin, bits in instance.pins.items() if len(bits) == 1}

    # Chain ends reached through buffers, inverters and gates that shift mode holds open
    def forward(self, net, polarity):
        ends = []
        stack = [(net, polarity)]
        seen = set()
        while stack:
            net, polarity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance.cell == "assign":
                    stack.append((pin, polarity))
                    continue
                cell = self.cells[instance.cell]
                if cell.is_scan_flop() and pin == SCAN_DATA_PIN:
                    ends.append(("flop", instance, polarity))
                    continue
                if cell.gate is not None:
                    continue
                step = cell.transfer(pin, self.pin_constants(instance))
                if step is not None:
                    stack.append((instance.pins[cell.outputs[0]][0], polarity ^ step))
            if net in self.output_ports and net.split("[")[0] == self.scan_out:
                ends.append(("port", net, polarity))
            for instance, pin, bit in self.block_pins.get(net, []):
                if pin == self.scan_in:
                    ends.append(("block", (instance, pin, bit), polarity))
        return ends

    # Source of a net, looking back through the same cells and through clock gates
    def backward(self, net):
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                return ("blocks", self.block_pins.get(net, []))
            if driver[0] == "port":
                return driver
            if driver[0] == "alias":
                net = driver[1]
                continue
            _, instance, _ = driver
            cell = self.cells[instance.cell]
            if cell.gate is not None:
                net = instance.pins[cell.gate["clock"]][0]
                continue
            constants = self.pin_constants(instance)
            passing = [pin for pin in cell.inputs
                       if pin in instance.pins and cell.transfer(pin, constants) is not None]
            if len(passing) != 1:
                return ("cell", instance)
            net = instance.pins[passing[0]][0]
        return ("none", net)

    def clock_of(self, flop):
        clock_pin = sorted(names_in(self.cells[flop.cell].state["clock"]))[0]
        source = self.backward(flop.pins[clock_pin][0])
        return source[1] if source[0] == "port" else None

    # Follow every scan_in bit to its scan_out bit
    def trace(self):
        chains = []
        passing = []
        chained = set()
        in_bits = self.netlist.port_bits(self.scan_in)
        out_bits = self.netlist.port_bits(self.scan_out)
        if len(in_bits) != len(out_bits):
            raise CheckError(f"{self.scan_in} has {len(in_bits)} bits and {self.scan_out} {len(out_bits)}")
        for head, tail in zip(sorted(in_bits, key=bit_index), sorted(out_bits, key=bit_index)):
            index = bit_index(head)
            flops = []
            polarity = 0
            net = head
            while True:
                ends = self.forward(net, polarity)
                place = f"after {flops[-1].name}" if flops else f"from {head}"
                if not ends:
                    raise CheckError(f"chain {index} is cut {place}: no scan input or port follows")
                if len(ends) > 1:
                    names = ", ".join(describe(end) for end in ends[:4])
                    raise CheckError(f"chain {index} forks {place} into {names}")
                kind, item, polarity = ends[0]
                if kind == "port":
                    if item != tail:
                        raise CheckError(f"chain {index} leaves on {item}, not {tail}")
                    break
                if kind == "block":
                    instance, pin, bit = item
                    if flops:
                        raise CheckError(f"chain {index} enters {instance.name}.{pin}[{bit}] {place}")
                    source = self.backward(tail)
                    if source[0] != "blocks" or (instance, self.scan_out, bit) not in source[1]:
                        raise CheckError(f"chain {index} enters {instance.name}.{pin}[{bit}] but {tail} "
                                         f"does not come from its {self.scan_out}[{bit}]")
                    passing.append((index, instance.name, bit))
                    break
                if item.name in chained:
                    raise CheckError(f"chain {index} loops back to {item.name}")
                chained.add(item.name)
                flops.append(item)
                outputs = [(pin, step) for pin, step in self.cells[item.cell].shift_polarity().items()
                           if item.pins.get(pin)]
                if len(outputs) != 1:
                    raise CheckError(f"{item.name} has {len(outputs)} connected outputs")
                net = item.pins[outputs[0][0]][0]
                polarity ^= outputs[0][1]
            if kind == "port":
                chains.append({"index": index, "head": head, "tail": tail, "flops": flops,
                               "polarity": polarity, "domains": sorted({self.clock_of(flop) for flop in flops})})

        # Check coverage and clock domains
        unchained = [instance.name for instance in self.netlist.instances
                     if instance.cell in self.cells and self.cells[instance.cell].state is not None
                     and instance.name not in chained]
        if unchained:
            raise CheckError(f"{len(unchained)} flop(s) on no chain, such as {', '.join(unchained[:3])}")
        for chain in chains:
            if len(chain["domains"]) != 1 or chain["domains"][0] is None:
                raise CheckError(f"chain {chain['index']} is clocked from {chain['domains']}")
        return chains, passing


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def describe(end):
    kind, item, _ = end
    if kind == "flop":
        return item.name
    if kind == "block":
        return f"{item[0].name}.{item[1]}[{item[2]}]"
    return item


# Simulation

def width_of(netlist, name):
    return len(netlist.port_bits(name))


def declare(netlist, name):
    kind, bits = netlist.ports[name]
    size = "" if bits is None else f" [{bits[0]}:{bits[1]}]"
    return f"  {'reg' if kind == 'input' else 'wire'}{size} {name};"


def clock_lines(clocks, value, indent):
    return [indent + " ".join(f"{clock} = 1'b{value};" for clock in clocks)]


def write_bench(netlist, clocks, controls, work, shift_cycles):
    scan_enable, test_mode, scan_in, scan_out = controls
    inputs = [name for name in netlist.port_order if netlist.ports[name][0] == "input"]
    functional = [name for name in inputs if name not in clocks + [scan_enable, test_mode, scan_in]]
    in_width = width_of(netlist, scan_in)
    functional_width = sum(width_of(netlist, name) for name in functional) or 1
    half = PERIOD_NS // 2

    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    lines += [declare(netlist, name) for name in netlist.port_order]
    lines += [
        f"  reg [{in_width - 1}:0] shift_pattern [0:{shift_cycles - 1}];",
        f"  reg [{in_width - 1}:0] function_pattern [0:{FUNCTION_CYCLES - 1}];",
        f"  reg [{functional_width - 1}:0] function_inputs [0:{FUNCTION_CYCLES - 1}];",
        "  integer cycle;",
        "",
        f"  {netlist.top} dut (" + ", ".join(f".{name}({name})" for name in netlist.port_order) + ");",
        "",
        "  initial begin",
        '    $readmemh("shift.hex", shift_pattern);',
        '    $readmemh("function.hex", function_pattern);',
        '    $readmemh("inputs.hex", function_inputs);',
    ]
    lines += clock_lines(clocks, 0, "    ")
    lines += [f"    {scan_enable} = 1'b1;", f"    {test_mode} = 1'b1;"]
    lines += [f"    {name} = 'bx;" for name in functional]

    # Shift with every other input unknown, sampling just before each rising edge
    lines += [
        "",
        "    // Shift with the function's inputs unknown",
        f"    for (cycle = 0; cycle < {shift_cycles}; cycle = cycle + 1) begin",
        f"      {scan_in} = shift_pattern[cycle];",
        f"      #{half - 1};",
        f'      $display("SHIFT %0d %b", cycle, {scan_out});',
        "      #1;",
    ]
    lines += clock_lines(clocks, 1, "      ")
    lines += [f"      #{half};"]
    lines += clock_lines(clocks, 0, "      ")
    lines += ["    end"]

    # Run the function from random inputs
    lines += [
        "",
        "    // Run the function with random inputs",
        f"    {scan_enable} = 1'b0;",
        f"    {test_mode} = 1'b0;",
        f"    for (cycle = 0; cycle < {FUNCTION_CYCLES}; cycle = cycle + 1) begin",
        f"      {scan_in} = function_pattern[cycle];",
    ]
    if functional:
        lines.append("      {" + ", ".join(functional) + "} = function_inputs[cycle];")
    lines += [
        f"      #{half - 1};",
        f'      $display("FUNCTION %0d %b", cycle, {scan_out});',
        "      #1;",
    ]
    lines += clock_lines(clocks, 1, "      ")
    lines += [f"      #{half};"]
    lines += clock_lines(clocks, 0, "      ")
    lines += [
        "    end",
        '    $display("BENCH DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(os.path.join(work, "bench.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return functional_width


def write_models(design, work):
    lines = ["`timescale 1ns/1ps"]
    for name in sorted({instance.cell for instance in design.netlist.instances} - {"assign"}):
        if name in design.cells:
            lines.append(design.cells[name].verilog())
            continue

        # Leave blocks and macros empty with inout ports, so their outputs float unknown
        widths = {}
        for instance in design.netlist.instances:
            if instance.cell == name:
                for pin, bits in instance.pins.items():
                    widths[pin] = max(widths.get(pin, 0), len(bits))
        ports = sorted(widths)
        lines.append(f"module {name} ({', '.join(ports)});")
        for pin in ports:
            size = f" [{widths[pin] - 1}:0]" if widths[pin] > 1 else ""
            lines.append(f"  inout{size} {pin};")
        lines.append("endmodule")
    with open(os.path.join(work, "cells.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_hex(path, values, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.writelines(f"{value:0{digits}x}\n" for value in values)


def write_patterns(work, width, shift_cycles, functional_width, seed):
    generator = random.Random(seed)
    shift = [generator.getrandbits(width) for _ in range(shift_cycles)]
    write_hex(os.path.join(work, "shift.hex"), shift, width)
    write_hex(os.path.join(work, "function.hex"),
              [generator.getrandbits(width) for _ in range(FUNCTION_CYCLES)], width)
    write_hex(os.path.join(work, "inputs.hex"),
              [generator.getrandbits(functional_width) for _ in range(FUNCTION_CYCLES)], functional_width)
    return shift


def simulate(simulator, netlist_path, blocks, work, label):
    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([os.path.join(work, "cells.v"), os.path.abspath(netlist_path)]
                               + [os.path.abspath(block) for block in blocks]
                               + [os.path.join(work, "bench.v")]) + "\n")
    log = os.path.join(work, f"{label}.log")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call([simulator, files, "scan_shift_bench"], stdout=handle,
                                 stderr=subprocess.STDOUT, cwd=work)
    with open(log) as handle:
        text = handle.read()
    say(f"{label}: simulated in {time.time() - start:.1f} s, log in {log}")
    if status != 0 or "BENCH DONE" not in text:
        tail = "\n".join(text.strip().splitlines()[-8:])
        raise CheckError(f"the simulation of {label} did not finish (exit {status}):\n{tail}")
    samples = {"SHIFT": {}, "FUNCTION": {}}
    for line in text.splitlines():
        parts = line.split()
        if len(parts) == 3 and parts[0] in samples:
            samples[parts[0]][int(parts[1])] = parts[2]
    return samples


# Mismatches of each chain in shift and function
def compare(samples, chains, shift, netlist, scan_in, scan_out, shift_cycles):
    in_bits = netlist.port_bits(scan_in)
    out_bits = netlist.port_bits(scan_out)
    faults = {}
    for chain in chains:
        length = len(chain["flops"])
        source = len(in_bits) - 1 - in_bits.index(chain["head"])
        column = out_bits.index(chain["tail"])
        wrong = []
        for cycle in range(length, shift_cycles):
            observed = samples["SHIFT"].get(cycle)
            expected = str(((shift[cycle - length] >> source) & 1) ^ chain["polarity"])
            seen = observed[column] if observed else "?"
            if seen != expected:
                wrong.append((f"shift cycle {cycle}", expected, seen))
        for cycle in range(FUNCTION_CYCLES):
            observed = samples["FUNCTION"].get(cycle)
            seen = observed[column] if observed else "?"
            if seen != "0":
                wrong.append((f"function cycle {cycle}", "0", seen))
        if wrong:
            faults[chain["index"]] = wrong
    return faults


# Runs

def check(args, netlist_path, work, label, chains_from=None):
    start = time.time()
    os.makedirs(work, exist_ok=True)
    netlist = Netlist(netlist_path, args.top, args.block_netlist)
    wanted = {instance.cell for instance in netlist.instances} - {"assign"}
    say(f"{label}: read {netlist.top}, {len(netlist.instances)} instances of {len(wanted)} cells "
        f"in {time.time() - start:.1f} s")
    if netlist.blocks:
        say(f"{label}: {', '.join(netlist.blocks)} taken from {', '.join(args.block_netlist)} and flattened")
    cells = read_liberty(args.liberty, wanted)
    blocks = sorted(wanted - set(cells))
    if blocks:
        say(f"{label}: no Liberty model for {', '.join(blocks)}, kept as empty blocks")
    design = Design(netlist, cells, args.scan_in, args.scan_out, {args.scan_enable: 1, args.test_mode: 1})

    # Trace the chains, or take them from the good netlist
    traced = True
    if chains_from is None:
        chains, passing = design.trace()
        for chain in chains:
            say(f"{label}: chain {chain['index']} in {chain['domains'][0]}: {len(chain['flops'])} flops, "
                f"{'inverting' if chain['polarity'] else 'not inverting'} end to end")
        for index, block, bit in passing:
            say(f"{label}: chain {index} passes through {block} chain {bit}, which that level checks")
    else:
        chains, passing = chains_from
        try:
            design.trace()
        except CheckError as error:
            traced = False
            say(f"{label}: trace FAILED: {error}")
    if not chains:
        raise CheckError("this level has no chain of its own to simulate")

    # Simulate shift and function
    clocks = sorted({chain["domains"][0] for chain in chains} | set(args.clock))
    shift_cycles = 2 * max(len(chain["flops"]) for chain in chains) + 8
    controls = (args.scan_enable, args.test_mode, args.scan_in, args.scan_out)
    functional_width = write_bench(netlist, clocks, controls, work, shift_cycles)
    write_models(design, work)
    shift = write_patterns(work, width_of(netlist, args.scan_in), shift_cycles, functional_width, args.seed)
    say(f"{label}: shifting {shift_cycles} cycles on {', '.join(clocks)}, then {FUNCTION_CYCLES} "
        f"function cycles")
    samples = simulate(args.simulator, netlist_path, args.block_netlist, work, label)
    faults = compare(samples, chains, shift, netlist, args.scan_in, args.scan_out, shift_cycles)
    for index, wrong in sorted(faults.items()):
        first = ", ".join(f"{cycle} wanted {expected} saw {seen}" for cycle, expected, seen in wrong[:3])
        say(f"{label}: chain {index} FAILED in {len(wrong)} sample(s): {first}")
    return {"chains": chains, "passing": passing, "faults": faults, "traced": traced,
            "cycles": shift_cycles, "netlist": netlist}


# Copy the netlist text with two scan inputs of a chain swapped, one link cut or one scan enable cut
def mutate(netlist, chain, kind):
    flops = chain["flops"]
    pin = SCAN_ENABLE_PIN if kind == "enable" else SCAN_DATA_PIN
    if kind == "swap":
        first, second = flops[2], flops[len(flops) // 2]
        edits = [(first, second.pins[pin][0]), (second, first.pins[pin][0])]
    elif kind == "cut":
        edits = [(flops[len(flops) // 3], None)]
    else:
        edits = [(flops[len(flops) // 4], None)]
    if any(instance.start is None for instance, _ in edits):
        raise CheckError("the self-test edits the netlist's own file, so its chain must not pass through a block")
    text = netlist.text
    pattern = re.compile(r"\.\s*" + pin + r"\s*\([^()]*\)")
    for instance, net in sorted(edits, key=lambda edit: -edit[0].start):
        replacement = f".{pin}()" if net is None else f".{pin}({net} )"
        statement, count = pattern.subn(lambda match: replacement, text[instance.start:instance.end])
        if count != 1:
            raise CheckError(f"cannot find pin {pin} of {instance.name}")
        text = text[:instance.start] + statement + text[instance.end:]
    return text, pin, [instance.name for instance, _ in edits]


# The trace can't see a scan enable, so only the simulation is expected to catch that fault
def self_test(args, work):
    good = check(args, args.netlist, os.path.join(work, "good"), "good")
    if good["faults"]:
        print("SCAN SELFTEST FAIL: the netlist fails before any fault is put in")
        return 1
    chain = max(good["chains"], key=lambda item: len(item["flops"]))
    faults = {"swap": True, "cut": True, "enable": False}
    caught = 0
    for kind, by_trace in faults.items():
        folder = os.path.join(work, kind)
        os.makedirs(folder, exist_ok=True)
        text, pin, names = mutate(good["netlist"], chain, kind)
        path = os.path.join(folder, "design.v")
        with open(path, "w") as handle:
            handle.write(text)
        say(f"{kind}: chain {chain['index']}, pin {pin} of {' and '.join(names)}")
        result = check(args, path, folder, kind, chains_from=(good["chains"], good["passing"]))
        trace = "failed" if not result["traced"] else "passed"
        if result["faults"] and (not by_trace or not result["traced"]):
            caught += 1
            say(f"{kind}: caught, the trace {trace} and {len(result['faults'])} chain(s) mismatched")
        else:
            say(f"{kind}: NOT caught, the trace {trace} and {len(result['faults'])} chain(s) mismatched")
    if caught != len(faults):
        print(f"SCAN SELFTEST FAIL: {caught} of {len(faults)} faults caught")
        return 1
    print(f"SCAN SELFTEST PASS: {caught} of {len(faults)} faults caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Shift every scan chain of a placed netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, searched in order")
    parser.add_argument("--top")
    parser.add_argument("--block-netlist", action="append", default=[],
                        help="netlist of a block that the top instantiates, simulated and traced in place")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan"))
    parser.add_argument("--simulator", default=DEFAULT_SIMULATOR)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--clock", action="append", default=[], help="clock port toggled beside the chains' own")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect-chains", type=int, help="number of chains traced from scan_in to scan_out")
    parser.add_argument("--selftest", action="store_true",
                        help="show that a swapped link, a cut link and a cut scan enable are caught")
    args = parser.parse_args()
    sys.setrecursionlimit(20000)

    work = os.path.abspath(args.work)
    start = time.time()
    try:
        if args.selftest:
            return self_test(args, work)
        result = check(args, args.netlist, work, "shift")
    except (CheckError, OSError) as error:
        print(f"SCAN FAIL: {error}")
        return 1

    # Summarize
    chains = result["chains"]
    lengths = [len(chain["flops"]) for chain in chains]
    summary = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops ({sum(lengths)} in all), "
               f"{result['cycles']} shift and {FUNCTION_CYCLES} function cycles")
    if result["passing"]:
        summary += f", {len(result['passing'])} chains through blocks not simulated"
    summary += f", {time.time() - start:.0f} s"
    if args.expect_chains is not None and len(chains) != args.expect_chains:
        print(f"SCAN FAIL: {len(chains)} chains traced, not {args.expect_chains}; {summary}")
        return 1
    if result["faults"]:
        print(f"SCAN FAIL: {len(result['faults'])} chain(s) mismatched; {summary}")
        return 1
    print(f"SCAN PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
