#!/usr/bin/env python3
# Functional patch of the routed top

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from scan_shift import CheckError, Netlist, read_liberty  # noqa: E402

PREFIX = "overrun_"
CLOCK_PORTS = ("clk", "hclk")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
INVERTER = "INVx1_ASAP7_75t_R"
SCAN_FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$")
SCAN_OUTPUT = re.compile(r"^scan_out(\[|$)")
LEF_PIN = re.compile(r"^\s*MACRO\s+(\S+)|^\s*PIN\s+(\S+)|^\s*DIRECTION\s+(\w+)", re.M)


def say(message):
    print(f"netlist_patch: {message}", flush=True)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Names in the database hold bus brackets escaped, as its netlist reader wrote them
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


def scan_twin(master):
    match = SCAN_FLOP.match(master)
    if not match:
        raise CheckError(f"no scan flop for {master}")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


# Liberty expressions on bit vectors

def vector(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ vector(node[1], values, mask)
    left = vector(node[1], values, mask)
    right = vector(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def columns(count):
    rows = 1 << count
    patterns = []
    for column in range(count):
        value = 0
        for row in range(rows):
            if row >> column & 1:
                value |= 1 << row
        patterns.append(value)
    return patterns, (1 << rows) - 1


def read_macro_pins(paths):
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        macro = pin = None
        for match in LEF_PIN.finditer(text):
            if match.group(1):
                macro = match.group(1)
                pins.setdefault(macro, {})
            elif match.group(2):
                pin = match.group(2)
            elif macro and pin:
                pins[macro][pin] = match.group(3).lower()
                pin = None
    return pins


# One netlist with its drivers, loads and cell kinds

class Side:
    def __init__(self, label, path, cells, macros):
        started = time.time()
        netlist = Netlist(path)
        self.label = label
        self.cells = cells
        self.macros = macros
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        for port, (kind, bits) in netlist.ports.items():
            for bit in netlist.port_bits(port):
                self.ports[bit] = kind
                if kind == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for instance in netlist.instances:
            name = plain(instance.name)
            master = instance.cell
            if master not in cells and master not in macros:
                if instance.pins:
                    raise CheckError(f"{label}: {name} is a {master}, which no Liberty or LEF given describes")
                continue
            self.masters[name] = master
            connections = {}
            for pin, bits in instance.pins.items():
                for index, net in enumerate(bits):
                    if master in macros and (len(bits) > 1 or pin not in macros[master]):
                        pin_name = f"{pin}[{len(bits) - 1 - index}]"
                    else:
                        pin_name = pin
                    connections[pin_name] = plain(net)
            self.pins[name] = connections
            for pin, net in connections.items():
                if net.startswith("'"):
                    raise CheckError(f"{label}: {name}.{pin} is tied to a constant, which the patch cannot copy")
                if self.direction(name, pin) == "output":
                    if net in self.driver:
                        raise CheckError(f"{label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        say(f"read {label} netlist {path}: {len(self.masters)} cells in {time.time() - started:.1f} s")

    def direction(self, name, pin):
        master = self.masters[name]
        if master in self.macros:
            if pin not in self.macros[master]:
                raise CheckError(f"{self.label}: {master} has no pin {pin}")
            return self.macros[master][pin]
        cell = self.cells[master]
        return "output" if pin in cell.outputs else "input"

    def kind(self, name):
        master = self.masters[name]
        if master in self.macros:
            return "macro"
        cell = self.cells[master]
        if cell.gate is not None:
            return "gate"
        if cell.state is not None:
            return "register"
        if not cell.outputs:
            return "physical"
        return "logic"

    def inputs(self, name):
        master = self.masters[name]
        return [pin for pin in self.cells[master].inputs if pin in self.pins[name]]

    # Buffer or inverter: its input pin and polarity
    def transparent(self, name):
        master = self.masters[name]
        cell = self.cells.get(master)
        if cell is None or cell.state is not None or cell.gate is not None:
            return None
        if len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        pin = cell.inputs[0]
        table = vector(cell.functions[cell.outputs[0]], {pin: 0b10}, 0b11)
        return {0b10: (pin, 0), 0b01: (pin, 1)}.get(table)

    def registers(self):
        found = {}
        for name in self.masters:
            if self.kind(name) == "register":
                key = register_name(name)
                if key in found:
                    raise CheckError(f"{self.label}: registers {found[key]} and {name} share the name {key}")
                found[key] = name
        return found

    # Clock gates and port behind a clock pin
    def clock_path(self, net):
        gates = []
        for _ in range(256):
            source = self.driver.get(net)
            if source is None:
                return tuple(gates), "undriven"
            name, pin = source
            if name == "port":
                return tuple(gates), pin
            kind = self.kind(name)
            if kind == "gate":
                gates.append(name)
                net = self.pins[name][self.cells[self.masters[name]].gate["clock"]]
            elif kind == "logic" and self.transparent(name):
                net = self.pins[name][self.transparent(name)[0]]
            else:
                return tuple(gates), f"cell {name}"
        raise CheckError(f"{self.label}: clock path of {net} does not end")

    # Nets and cells that carry a clock, from the clock ports through buffers, inverters and clock gates
    def clock_network(self):
        nets = set()
        cells = set()
        pending = [port for port in CLOCK_PORTS if port in self.ports]
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    continue
                kind = self.kind(name)
                through = None
                if kind == "gate" and pin == self.cells[self.masters[name]].gate["clock"]:
                    through = self.cells[self.masters[name]].outputs
                elif kind == "logic" and self.transparent(name):
                    through = self.cells[self.masters[name]].outputs
                if through:
                    cells.add(name)
                    pending += [self.pins[name][out] for out in through if out in self.pins[name]]
        return nets, cells


# Comparison of the two netlists, cut at registers, ports, macros and clock gates

class Comparison:
    def __init__(self, base, new, removed):
        self.base = base
        self.new = new
        self.base_registers = base.registers()
        self.new_registers = new.registers()
        self.removed = removed
        self.base_clock_nets, self.base_clock_cells = base.clock_network()
        self.new_clock_nets, _ = new.clock_network()
        self.root_memo = {}
        self.map_memo = {}
        self.index = None

    # Source of a net as a key shared by both netlists, or None for logic
    def source_key(self, side, net):
        source = side.driver.get(net)
        if source is None:
            raise CheckError(f"{side.label}: net {net} has loads and no driver")
        name, pin = source
        if name == "port":
            return ("port", pin)
        kind = side.kind(name)
        if kind == "register":
            return ("register", register_name(name), pin)
        if kind in ("macro", "gate"):
            return (kind, name, pin)
        return None

    # Sinks as keys: register and clock gate inputs, macro inputs and output ports, clocks aside
    def sinks(self, side, clock_nets):
        found = {}
        for net, loads in side.loads.items():
            if net in clock_nets:
                continue
            for name, pin in loads:
                if name == "port":
                    if not SCAN_OUTPUT.match(pin):
                        found[("port", pin)] = net
                    continue
                kind = side.kind(name)
                if kind == "register" and pin in ("D",):
                    found[("register", register_name(name), pin)] = net
                elif kind == "gate" and pin != side.cells[side.masters[name]].gate["clock"]:
                    found[("gate", name, pin)] = net
                elif kind == "macro":
                    found[("macro", name, pin)] = net
        return found

    # Base net behind buffers and inverter pairs, with its polarity
    def base_root(self, net):
        if net in self.root_memo:
            return self.root_memo[net]
        side = self.base
        result = (net, 0)
        source = side.driver.get(net)
        if source is not None and source[0] != "port":
            name, pin = source
            if side.kind(name) == "logic":
                through = side.transparent(name)
                cell = side.cells[side.masters[name]]
                if through:
                    inner, polarity = self.base_root(side.pins[name][through[0]])
                    result = (inner, polarity ^ through[1])
                elif not cell.inputs:
                    result = (f"'{vector(cell.functions[pin], {}, 1)}", 0)
        self.root_memo[net] = result
        return result

    # Truth table of one cell output over the roots of its inputs
    def table(self, side, name, pin, roots, mapped):
        cell = side.cells[side.masters[name]]
        patterns, mask = columns(len(roots))
        values = {}
        for input_pin in cell.inputs:
            root, polarity = mapped[input_pin]
            if root.startswith("'"):
                value = mask if int(root[1]) ^ polarity else 0
            else:
                value = patterns[roots.index(root)] ^ (mask if polarity else 0)
            values[input_pin] = value
        return vector(cell.functions[pin], values, mask)

    def build_index(self):
        self.index = defaultdict(list)
        side = self.base
        for name in side.masters:
            if side.kind(name) != "logic" or side.transparent(name):
                continue
            cell = side.cells[side.masters[name]]
            mapped = {pin: self.base_root(side.pins[name][pin]) for pin in cell.inputs if pin in side.pins[name]}
            if len(mapped) != len(cell.inputs):
                continue
            roots = sorted({root for root, _ in mapped.values() if not root.startswith("'")})
            if len(roots) > 12:
                continue
            for pin in cell.outputs:
                if pin in side.pins[name]:
                    self.index[frozenset(roots)].append((name, pin, mapped))

    # Base net that carries a new net's function by structure, with its polarity, or None
    def mapped(self, net):
        if net in self.map_memo:
            return self.map_memo[net]
        self.map_memo[net] = None
        side = self.new
        result = None
        key = self.source_key(side, net)
        if key is not None:
            result = self.base_net_of_source(key)
            if result is not None:
                result = self.base_root(result)
        else:
            name, pin = side.driver[net]
            cell = side.cells[side.masters[name]]
            through = side.transparent(name)
            if through:
                inner = self.mapped(side.pins[name][through[0]])
                if inner is not None:
                    result = (inner[0], inner[1] ^ through[1])
            else:
                inputs = {}
                for input_pin in cell.inputs:
                    inner = self.mapped(side.pins[name][input_pin]) if input_pin in side.pins[name] else None
                    if inner is None:
                        break
                    inputs[input_pin] = inner
                else:
                    if not cell.inputs:
                        result = (f"'{vector(cell.functions[pin], {}, 1)}", 0)
                    else:
                        roots = sorted({root for root, _ in inputs.values() if not root.startswith("'")})
                        wanted = self.table(side, name, pin, roots, inputs)
                        _, mask = columns(len(roots))
                        for other, other_pin, other_inputs in self.index.get(frozenset(roots), []):
                            found = self.table(self.base, other, other_pin, roots, other_inputs)
                            if found == wanted:
                                result = (self.base.pins[other][other_pin], 0)
                                break
                            if found == mask ^ wanted and result is None:
                                result = (self.base.pins[other][other_pin], 1)
        self.map_memo[net] = result
        return result

    def base_net_of_source(self, key):
        base = self.base
        kind = key[0]
        if kind == "port":
            return key[1] if base.ports.get(key[1]) == "input" else None
        if kind == "register":
            name = self.base_registers.get(key[1])
            if name is None or name in self.removed:
                return None
            return base.pins[name].get(key[2])
        if kind in ("macro", "gate"):
            if key[1] in base.pins:
                return base.pins[key[1]].get(key[2])
        return None


# Random simulation of both netlists from the same source values

class Simulation:
    def __init__(self, comparison, width=256, seed=1):
        self.comparison = comparison
        self.random = random.Random(seed)
        self.width = width
        self.mask = (1 << width) - 1
        self.sources = {}
        self.values = {"base": {}, "new": {}}

    def value(self, side, net):
        memo = self.values[side.label]
        if net in memo:
            return memo[net]
        key = self.comparison.source_key(side, net)
        if key is not None:
            # Give half the patterns sparse ones, which reach the terms of wide ORs and decoders
            if key not in self.sources:
                half = self.width // 2
                dense = self.random.getrandbits(half)
                sparse = self.random.getrandbits(half) & self.random.getrandbits(half) & self.random.getrandbits(half)
                self.sources[key] = dense | sparse << half
            result = self.sources[key]
        else:
            name, pin = side.driver[net]
            cell = side.cells[side.masters[name]]
            inputs = {input_pin: self.value(side, side.pins[name][input_pin]) for input_pin in side.inputs(name)}
            result = vector(cell.functions[pin], inputs, self.mask)
        memo[net] = result
        return result


# Combinational logic of both netlists for the equivalence checker

class LogicWriter:
    def __init__(self):
        self.count = 0

    def fresh(self):
        self.count += 1
        return f"t{self.count}"

    def expression(self, node, names, lines):
        kind = node[0]
        if kind == "pin":
            return names[node[1]]
        output = self.fresh()
        if kind == "const":
            lines.append(f".names {output}" + ("\n1" if node[1] else ""))
        elif kind == "not":
            lines.append(f".names {self.expression(node[1], names, lines)} {output}\n0 1")
        else:
            left = self.expression(node[1], names, lines)
            right = self.expression(node[2], names, lines)
            cover = {"and": "11 1", "or": "1- 1\n-1 1", "xor": "10 1\n01 1"}[kind]
            lines.append(f".names {left} {right} {output}\n{cover}")
        return output

    # One side as a model whose inputs are the sources and whose outputs are the sinks
    def write(self, path, side, comparison, source_names, sink_nets):
        net_names = {}
        lines = []

        def name_of(net):
            if net not in net_names:
                key = comparison.source_key(side, net)
                if key is not None:
                    net_names[net] = source_names[key]
                else:
                    net_names[net] = f"{side.label[0]}{len(net_names)}"
            return net_names[net]

        # Collect the logic behind the sinks
        sink_nets = {output: net if isinstance(net, tuple) else (net, 0) for output, net in sink_nets.items()}
        wanted = set()
        pending = [net for net, _ in sink_nets.values()]
        while pending:
            net = pending.pop()
            if net in wanted:
                continue
            wanted.add(net)
            if comparison.source_key(side, net) is None:
                name, _ = side.driver[net]
                pending += [side.pins[name][pin] for pin in side.inputs(name)]

        for net in sorted(wanted):
            if comparison.source_key(side, net) is not None:
                continue
            name, pin = side.driver[net]
            cell = side.cells[side.masters[name]]
            names = {input_pin: name_of(side.pins[name][input_pin]) for input_pin in side.inputs(name)}
            result = self.expression(cell.functions[pin], names, lines)
            lines.append(f".names {result} {name_of(net)}\n1 1")
        with open(path, "w") as handle:
            handle.write(f".model {side.label}\n")
            handle.write(".inputs " + " ".join(sorted(set(source_names.values()))) + "\n")
            handle.write(".outputs " + " ".join(sorted(sink_nets)) + "\n")
            for output, (net, invert) in sorted(sink_nets.items()):
                handle.write(f".names {name_of(net)} {output}\n{1 - invert} 1\n")
            handle.write("\n".join(lines) + "\n.end\n")


# Prove each pair of nets equal, and return the pairs that are not
def prove(comparison, pairs, work):
    base, new = comparison.base, comparison.new
    os.makedirs(work, exist_ok=True)
    source_names = {}
    for side in (base, new):
        for net in list(side.driver):
            key = comparison.source_key(side, net)
            if key is not None and key not in source_names:
                source_names[key] = f"s{len(source_names)}"
    outputs = {f"o{index:06d}": key for index, key in enumerate(sorted(pairs))}
    writer = LogicWriter()
    base_path = os.path.join(work, "base.blif")
    new_path = os.path.join(work, "new.blif")
    writer.write(base_path, base, comparison, source_names, {name: pairs[key][0] for name, key in outputs.items()})
    writer.write(new_path, new, comparison, source_names, {name: pairs[key][1] for name, key in outputs.items()})
    result_path = os.path.join(work, "miter.blif")
    script = "miter -m base.blif new.blif; fraig -C 100000; write_blif miter.blif"
    started = time.time()
    run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, cwd=work)
    with open(os.path.join(work, "abc.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(result_path):
        raise CheckError(f"the equivalence run failed, see {work}/abc.log")
    say(f"compared {len(pairs)} pair(s) of nets in {time.time() - started:.1f} s")

    # Read the miter: an output that is still logic is not proved equal
    with open(result_path) as handle:
        text = handle.read()
    names = re.search(r"^\.outputs(.*?)(?=^\.)", text, re.S | re.M).group(1).replace("\\", " ").split()
    constant = set()
    for match in re.finditer(r"^\.names ([^\n]*)\n((?:[01\- ]+\n)*)", text, re.M):
        signals = match.group(1).split()
        if len(signals) == 1 and match.group(2).strip() in ("", "0"):
            constant.add(signals[0])
    if len(names) != len(outputs):
        raise CheckError(f"the miter has {len(names)} outputs for {len(outputs)} sinks")
    # The miter keeps the order of the outputs, which sort as their names do
    order = sorted(outputs)
    open_outputs = [index for index, name in enumerate(names) if name not in constant]

    # Settle each output that fraiging left, alone
    results = []
    if open_outputs:
        script = "".join(f"read_blif miter.blif; strash; cone -O {index}; sat -C 1000000; " for index in open_outputs)
        run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, cwd=work)
        with open(os.path.join(work, "sat.log"), "w") as handle:
            handle.write(run.stdout + run.stderr)
        results = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)", run.stdout, re.M)
        if run.returncode != 0 or len(results) != len(open_outputs):
            raise CheckError(f"the output checks failed, see {work}/sat.log")
    changed = []
    for index, result in zip(open_outputs, results):
        if result != "UNSATISFIABLE":
            changed.append((outputs[order[index]], "differs" if result == "SATISFIABLE" else "undecided"))
    return dict(changed)


# Base nets that carry the function of new logic, found by simulation and then proved
def equal_nets(comparison, simulation, wanted, work):
    base, new = comparison.base, comparison.new
    by_value = defaultdict(list)
    for net, source in base.driver.items():
        if net in comparison.base_clock_nets or net != comparison.base_root(net)[0]:
            continue
        if source[0] != "port" and source[0] in comparison.removed:
            continue
        by_value[simulation.value(base, net)].append(net)
    candidates = {}
    for net in sorted(wanted):
        value = simulation.value(new, net)
        for other, invert in ((value, 0), (simulation.mask ^ value, 1)):
            for base_net in by_value.get(other, [])[:2]:
                candidates[(net, base_net, invert)] = (base_net, (net, invert))
    if not candidates:
        return {}
    differ = prove(comparison, candidates, work)
    equal = {}
    for key in sorted(candidates):
        net, base_net, invert = key
        if key not in differ and (net not in equal or equal[net][1] > invert):
            equal[net] = (base_net, invert)
    say(f"{len(equal)} of {len(wanted)} new nets have a proved equal in the base, "
        f"{len(candidates)} candidate pair(s)")
    return equal


# New logic behind some nets, up to the sources
def cone(comparison, nets):
    side = comparison.new
    found = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in found or comparison.source_key(side, net) is not None:
            continue
        found.add(net)
        name, _ = side.driver[net]
        pending += [side.pins[name][pin] for pin in side.inputs(name)]
    return found


# Registers that the patch may add or drop: those of modules that the RTL patch changes

def patched_modules(patch_path, sources):
    touched = set()
    with open(patch_path) as handle:
        for line in handle:
            if line.startswith("+++ "):
                path = line.split()[1]
                path = path.split("/", 1)[1] if "/" in path else path
                full = os.path.join(sources, path)
                if path.endswith(".sv") and os.path.exists(full):
                    with open(full) as source:
                        touched |= set(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
    return touched


def hierarchy(sources):
    children = defaultdict(dict)
    pattern = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^;]*?)\)\s*)?(u_\w+)\s*\(", re.M)
    for folder, _, files in os.walk(os.path.join(sources, "rtl")):
        for file_name in files:
            if not file_name.endswith(".sv"):
                continue
            with open(os.path.join(folder, file_name)) as handle:
                text = handle.read()
            for module_match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
                for match in pattern.finditer(module_match.group(2)):
                    children[module_match.group(1)][match.group(2)] = match.group(1)
    return children


def module_of(register, children, top):
    module = top
    for part in register.split("."):
        child = children.get(module, {}).get(part)
        if child is None:
            break
        module = child
    return module


# Edits for the layout stage

class Edits:
    def __init__(self, comparison):
        self.comparison = comparison
        self.base = comparison.base
        self.new = comparison.new
        self.made = {}
        self.copies = {}
        self.lines = []
        self.added_cells = []
        self.reused = defaultdict(int)
        self.equal = {}
        self.taken = set(self.base.masters) | set(self.base.driver) | set(self.base.loads)

    def unique(self, name):
        if name in self.taken:
            raise CheckError(f"the name {name} is in use in the base")
        self.taken.add(name)
        return name

    def reference(self, net):
        base = self.base
        self.reused[net] += 1
        source = base.driver.get(net)
        if source is None:
            raise CheckError(f"base net {net} has no driver to find it by")
        if source[0] == "port":
            return f"port {{{source[1]}}}"
        return f"cell {{{database_name(source[0])}}} {source[1]}"

    def add_flop(self, name):
        new = self.new
        master = scan_twin(new.masters[name])
        self.lines.append(f"patch::add_flop {{{database_name(self.unique(name))}}} {master}")
        self.added_cells.append((name, master))
        net = new.pins[name]["QN"]
        net_name = database_name(self.unique(PREFIX + net))
        self.lines.append(f"patch::add_net {{{net_name}}}")
        self.lines.append(f"patch::connect {{{database_name(name)}}} QN {{new {{{net_name}}}}}")
        self.made[net] = f"new {{{net_name}}}"

    def connect_flop_data(self, name):
        data = self.materialize(self.new.pins[name]["D"])
        self.lines.append(f"patch::connect {{{database_name(name)}}} D {{{data}}}")

    # Reference to a net of the patched base that carries a new net's function
    def materialize(self, net):
        if net in self.made:
            return self.made[net]
        new = self.new
        # Copy the new netlist's buffers and inverters rather than load the base net behind them, so that the
        # fanout stays as synthesis buffered it
        source = new.driver.get(net)
        found = None
        if source is None or source[0] == "port" or new.kind(source[0]) != "logic" or not new.transparent(source[0]):
            found = self.comparison.mapped(net)
            if found is None or found[0].startswith("'"):
                found = self.equal.get(net)
        if found is not None and found[1] == 0:
            reference = self.reference(found[0])
        elif found is not None:
            name = self.unique(f"{PREFIX}inverter_{len(self.added_cells)}")
            net_name = database_name(self.unique(f"{PREFIX}inverted_{len(self.added_cells)}"))
            self.lines.append(f"patch::add_cell {{{database_name(name)}}} {INVERTER}")
            self.added_cells.append((name, INVERTER))
            self.lines.append(f"patch::connect {{{database_name(name)}}} A {{{self.reference(found[0])}}}")
            self.lines.append(f"patch::add_net {{{net_name}}}")
            self.lines.append(f"patch::connect {{{database_name(name)}}} Y {{new {{{net_name}}}}}")
            reference = f"new {{{net_name}}}"
        else:
            source = new.driver.get(net)
            if source is None or source[0] == "port":
                raise CheckError(f"new net {net} has no counterpart in the base")
            name, pin = source
            if new.kind(name) != "logic":
                raise CheckError(f"new net {net} comes from {name}, which has no counterpart in the base")
            if name not in self.copies:
                copy = self.unique(PREFIX + name)
                self.copies[name] = database_name(copy)
                master = new.masters[name]
                self.lines.append(f"patch::add_cell {{{database_name(copy)}}} {master}")
                self.added_cells.append((copy, master))
                for input_pin in new.inputs(name):
                    inner = self.materialize(new.pins[name][input_pin])
                    self.lines.append(f"patch::connect {{{database_name(copy)}}} {input_pin} {{{inner}}}")
            net_name = database_name(self.unique(PREFIX + net))
            self.lines.append(f"patch::add_net {{{net_name}}}")
            self.lines.append(f"patch::connect {{{self.copies[name]}}} {pin} {{new {{{net_name}}}}}")
            reference = f"new {{{net_name}}}"
        self.made[net] = reference
        return reference


def main():
    parser = argparse.ArgumentParser(description="Write the edits that patch the routed top to a new netlist")
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty with the cell functions")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--rtl-patch", help="the RTL patch, whose modules may gain or lose registers")
    parser.add_argument("--sources", help="the patched copy of the sources")
    parser.add_argument("--top", default="tone_mapper")
    parser.add_argument("--edits", help="Tcl edits to write")
    parser.add_argument("--work", required=True, help="folder for the equivalence run")
    parser.add_argument("--check", action="store_true", help="only show that every sink of both netlists is equal")
    args = parser.parse_args()
    started = time.time()

    try:
        macros = read_macro_pins(args.lef)
        wanted = set()
        for path in (args.base, args.new):
            with open(path) as handle:
                wanted |= set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", handle.read(), re.M))
        cells = read_liberty(args.liberty, wanted)
        base = Side("base", args.base, cells, macros)
        new = Side("new", args.new, cells, macros)

        # Match registers by name
        base_registers = base.registers()
        new_registers = new.registers()
        added = sorted(key for key in new_registers if key not in base_registers)
        removed = sorted(key for key in base_registers if key not in new_registers)
        say(f"{len(base_registers)} base and {len(new_registers)} new registers, {len(added)} added, "
            f"{len(removed)} removed")
        if args.check:
            if added or removed:
                raise CheckError(f"registers differ: {(added + removed)[:5]}")
        else:
            touched = patched_modules(args.rtl_patch, args.sources)
            children = hierarchy(args.sources)
            strangers = [key for key in added + removed if module_of(key, children, args.top) not in touched]
            for key in strangers:
                kind = "new" if key in added else "base"
                say(f"FAIL {kind} register {key} has no match, and its module is not one that the patch changes")
            if strangers:
                raise CheckError(f"{len(strangers)} register(s) without a match")
            say(f"the patch changes the modules {', '.join(sorted(touched))}")
        comparison = Comparison(base, new, {base_registers[key] for key in removed})

        # Keep every clock as it is, and clock new registers from the clock port alone
        for key, name in new_registers.items():
            gates, port = new.clock_path(new.pins[name]["CLK"])
            if key in base_registers:
                old = base.clock_path(base.pins[base_registers[key]]["CLK"])
                if old != (gates, port):
                    raise CheckError(f"register {key} is clocked from {gates} {port} in the new netlist, "
                                     f"from {old} in the base")
            elif gates or port != "clk":
                raise CheckError(f"new register {name} is clocked through {gates} from {port}, not from clk alone")
        for name in new.masters:
            if new.kind(name) in ("gate", "macro") and name not in base.masters:
                raise CheckError(f"{new.kind(name)} {name} of the new netlist is not in the base")
        for net in comparison.new_clock_nets:
            for name, pin in new.loads.get(net, []):
                if name != "port" and new.kind(name) in ("gate", "macro"):
                    found = new.clock_path(net)
                    old = base.clock_path(base.pins[name][pin])
                    if old != found:
                        raise CheckError(f"{name}/{pin} is clocked from {found} in the new netlist, from {old} in the base")

        # Pair the sinks and prove them equal
        base_sinks = comparison.sinks(base, comparison.base_clock_nets)
        new_sinks = comparison.sinks(new, comparison.new_clock_nets)
        pairs = {key: (base_sinks[key], net) for key, net in new_sinks.items() if key in base_sinks}
        unpaired = sorted(key for key in new_sinks if key not in base_sinks and key[1] not in added)
        if unpaired:
            raise CheckError(f"{len(unpaired)} sink(s) of the new netlist are not in the base, such as {unpaired[:3]}")
        os.makedirs(args.work, exist_ok=True)
        verdicts = prove(comparison, pairs, os.path.join(args.work, "sinks"))
        changed = sorted(verdicts)
        undecided = [key for key in changed if verdicts[key] != "differs"]
        say(f"{len(pairs)} sinks compared, {len(changed)} changed, {len(undecided)} of them undecided "
            f"and taken from the new netlist")
        for key in changed:
            say(f"changed {' '.join(key[1:])} ({verdicts[key]})")
        if args.check:
            if changed:
                raise CheckError(f"{len(changed)} sink(s) differ from the new netlist")
            say(f"PASS, every sink equals the new netlist, in {time.time() - started:.0f} s")
            return 0

        # Copy the new cones of the changed sinks and of the new registers
        comparison.build_index()
        simulation = Simulation(comparison)
        edits = Edits(comparison)
        wanted = cone(comparison, [pairs[key][1] for key in changed] +
                      [new.pins[new_registers[key]]["D"] for key in added])
        edits.equal = equal_nets(comparison, simulation, wanted, os.path.join(args.work, "nets"))
        for key in added:
            edits.add_flop(new_registers[key])
        for key in added:
            edits.connect_flop_data(new_registers[key])
        rewired = []
        for key in changed:
            reference = edits.materialize(pairs[key][1])
            if key[0] == "port":
                source = base.driver[base_sinks[key]]
                if source[0] == "port" or not base.transparent(source[0]):
                    raise CheckError(f"output {key[1]} has no buffer whose input can be moved")
                name, pin = source[0], base.transparent(source[0])[0]
            else:
                name = base_registers[key[1]] if key[0] == "register" else key[1]
                pin = key[-1]
            edits.lines.append(f"patch::rewire {{{database_name(name)}}} {pin} {{{reference}}}")
            rewired.append((name, pin, base.pins[name][pin]))

        # Sweep the base cells that drive nothing any more
        loads = {net: len(items) for net, items in base.loads.items()}
        for net, count in edits.reused.items():
            loads[net] = loads.get(net, 0) + count
        for name, pin, net in rewired:
            loads[net] -= 1
        # A removed register's scan input net passes to the next flop of its chain, so it keeps its load
        gone = set(comparison.removed)
        freed = [net for name, pin, net in rewired]
        for name in comparison.removed:
            for pin, net in base.pins[name].items():
                if base.direction(name, pin) == "input" and pin != "SI":
                    loads[net] -= 1
                    freed.append(net)
        pending = [base.driver[net][0] for net in freed if base.driver.get(net, ("port",))[0] != "port"]
        while pending:
            name = pending.pop()
            if name in gone or base.kind(name) != "logic" or name in comparison.base_clock_cells:
                continue
            outputs = [net for pin, net in base.pins[name].items() if base.direction(name, pin) == "output"]
            if any(loads.get(net, 0) > 0 for net in outputs):
                continue
            gone.add(name)
            for pin in base.inputs(name):
                net = base.pins[name][pin]
                loads[net] -= 1
                if base.driver.get(net, ("port",))[0] != "port":
                    pending.append(base.driver[net][0])

        # Remove every dead cell, then drop the removed registers from their chains
        for name in sorted(gone - comparison.removed):
            edits.lines.append(f"patch::remove_cell {{{database_name(name)}}}")
        for name in sorted(comparison.removed):
            edits.lines.append(f"patch::remove_flop {{{database_name(name)}}}")

        for name, master in edits.added_cells:
            say(f"added {name} ({master})")
        for name in sorted(gone):
            say(f"removed {name} ({base.masters[name]})")
        say(f"{len(edits.added_cells)} cell(s) added, {len(added)} of them registers; {len(gone)} removed, "
            f"{len(comparison.removed)} of them registers; {len(rewired)} sink(s) rewired")
        with open(args.edits, "w") as handle:
            handle.write("# Edits of the overrun patch\n\n")
            handle.write("\n".join(edits.lines) + "\n")
        say(f"wrote {len(edits.lines)} edits to {args.edits} in {time.time() - started:.0f} s")
    except CheckError as error:
        say(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
