#!/usr/bin/env python3
# Logic difference of a routed netlist against a patched one

import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict
from functools import cached_property
from pathlib import Path

# Random vectors in groups. A source bit is 1 with the chance of its group, so
# that wide gates see both values. Vectors from the solver's counterexamples
# are added as the comparison goes on.
GROUP_BITS = 1024
GROUP_CHANCES = ((1, 2), (1, 4), (3, 4), (1, 8), (7, 8), (1, 32), (31, 32), (1, 256), (255, 256))
SOLVER_SECONDS = 30
CANDIDATES_TRIED = 4
ROUNDS = 5


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.sequential = False

    def direction(self, pin):
        if pin in self.pins:
            return self.pins[pin]["direction"]
        return self.buses.get(pin.split("[")[0])

    def is_clock(self, pin):
        return self.pins.get(pin, {}).get("clock", False)

    @cached_property
    def inputs(self):
        return sorted(name for name, pin in self.pins.items() if pin["direction"] == "input")

    @cached_property
    def outputs(self):
        return sorted(name for name, pin in self.pins.items() if pin["direction"] == "output")

    @cached_property
    def combinational(self):
        outputs = self.outputs
        return bool(outputs) and not self.sequential and not self.buses \
            and all(self.pins[pin]["function"] for pin in outputs)


# Read the cells of the Liberty files: pins, directions, functions
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    group_start = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    stack = []
    cell = None
    with opener(path, "rt") as text:
        for line in text:
            found = group_start.match(line)
            if found:
                kind, name = found.groups()
                name = name.strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif cell is not None and kind in ("ff", "latch", "statetable"):
                    cell.sequential = True
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    cell.pins.setdefault(name, {"direction": None, "function": None, "clock": False})
                continue
            found = attribute.match(line)
            if found and cell is not None and stack:
                key, value = found.groups()
                kind, name = stack[-1]
                value = value.strip()
                if kind == "cell" and key == "clock_gating_integrated_cell":
                    cell.sequential = True
                elif kind == "pin" and name in cell.pins:
                    if key in ("direction", "function"):
                        cell.pins[name][key] = value
                    elif key == "clock" and value == "true":
                        cell.pins[name]["clock"] = True
                elif kind == "bus" and key == "direction":
                    cell.buses[name] = value
            for _ in range(line.count("}")):
                if stack and stack.pop()[0] == "cell":
                    cell = None


# Turn a Liberty function into a function of Python integers
COMPILED = {}


def cell_function(cell, pin):
    key = (cell.name, pin)
    if key in COMPILED:
        return COMPILED[key]
    text = cell.pins[pin]["function"]
    pins = cell.inputs
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|^()]|[01]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"{cell.name}/{pin}: unread function {text!r}")
    words = []
    previous_operand = False
    for token in tokens:
        if previous_operand and (token[0].isalnum() or token in "(!"):
            raise ValueError(f"{cell.name}/{pin}: implied AND in {text!r}")
        if token[0].isalpha() or token[0] == "_":
            words.append(f"v[{pins.index(token)}]")
        else:
            words.append({"0": "0", "1": "M", "!": "~", "*": "&", "&": "&", "+": "|", "|": "|"}.get(token, token))
        previous_operand = token[0].isalnum() or token == ")"
    COMPILED[key] = eval("lambda v, M: (" + " ".join(words) + ") & M")
    return COMPILED[key]


# Netlist reading
def database_name(identifier):
    if identifier.startswith("\\"):
        return identifier[1:].replace("[", "\\[").replace("]", "\\]")
    return identifier


def bit_names(name, bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;.:]", text)
        self.position = 0
        self.port_bits = []
        self.vectors = {}
        self.instances = {}
        self.parse()
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise ValueError(f"expected {token!r}, found {found!r} at token {self.position}")

    def parse(self):
        while self.next() != "module":
            pass
        self.name = database_name(self.next())
        self.expect("(")
        while self.next() != ")":
            pass
        self.expect(";")
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            else:
                self.instance(token)

    def declaration(self, kind):
        bounds = None
        if self.peek() == "[":
            self.expect("[")
            high = int(self.next())
            self.expect(":")
            bounds = (high, int(self.next()))
            self.expect("]")
        names = [database_name(self.next())]
        while self.next() == ",":
            names.append(database_name(self.next()))
        for name in names:
            if bounds:
                self.vectors[name] = bounds
            if kind != "wire":
                self.port_bits.extend((kind, bit) for bit in (bit_names(name, bounds) if bounds else [name]))

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.next() == "}":
                    return bits
        name = database_name(token)
        if self.peek() == "[":
            self.expect("[")
            high = int(self.next())
            if self.peek() == ":":
                self.expect(":")
                low = int(self.next())
                self.expect("]")
                return bit_names(name, (high, low))
            self.expect("]")
            return [f"{name}[{high}]"]
        return bit_names(name, self.vectors[name]) if name in self.vectors else [name]

    def instance(self, master):
        name = database_name(self.next())
        self.expect("(")
        connections = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            bits = self.expression() if self.peek() != ")" else []
            self.expect(")")
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (master, connections)


# Connectivity of one netlist, with its gates in topological order
class Design:
    def __init__(self, name, netlist, cells):
        self.name = name
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_nets = set()
        self.inputs = []
        self.outputs = []
        for kind, bit in netlist.port_bits:
            self.port_nets.add(bit)
            if kind == "input":
                self.driver[bit] = ("port", bit)
                self.inputs.append(bit)
            else:
                self.loads[bit].append(("port", bit))
                self.outputs.append(bit)
        for instance, (master, connections) in netlist.instances.items():
            if not connections:
                continue
            cell = cells.get(master)
            if cell is None:
                raise ValueError(f"{master} of {instance} has no Liberty view")
            for pin, net in connections.items():
                direction = cell.direction(pin)
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"{self.name}: {net} has two drivers")
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
                else:
                    raise ValueError(f"{master}/{pin} has no direction")
        self.order = self.gate_order()

    def master(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def connections(self, instance):
        return self.netlist.instances[instance][1]

    def is_gate(self, instance):
        return instance != "port" and self.master(instance).combinational

    def gate_order(self):
        gates = [name for name, (master, connections) in self.netlist.instances.items()
                 if connections and self.cells[master].combinational]
        waiting = {}
        ready = []
        for gate in gates:
            count = 0
            for pin, net in self.connections(gate).items():
                if self.master(gate).direction(pin) == "input":
                    driver = self.driver.get(net)
                    if driver and self.is_gate(driver[0]):
                        count += 1
            waiting[gate] = count
            if count == 0:
                ready.append(gate)
        order = []
        while ready:
            gate = ready.pop()
            order.append(gate)
            for pin, net in self.connections(gate).items():
                if self.master(gate).direction(pin) != "output":
                    continue
                for load, _pin in self.loads.get(net, []):
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(order) != len(gates):
            stuck = [gate for gate, count in waiting.items() if count > 0][:5]
            raise ValueError(f"{self.name}: {len(gates) - len(order)} gates lie on loops, such as {stuck}")
        return order


# Functional classes of nets shared by the designs. A net is a literal: a
# class and a phase. Gates of equal function on equal literals share a class;
# other pairs are proved equal by the solver, or told apart by a new vector.
class Engine:
    def __init__(self, constants):
        self.constants = constants
        self.width = GROUP_BITS * len(GROUP_CHANCES)
        self.mask = (1 << self.width) - 1
        self.values = [0]
        self.definitions = [None]
        self.source_keys = {}
        self.table = {}
        self.literals = {}
        self.patterns = {}
        self.solver_calls = 0
        self.proved = 0
        self.refuted = 0
        self.undecided = 0

    def new_class(self, value, definition):
        self.values.append(value)
        self.definitions.append(definition)
        return len(self.values) - 1

    def source(self, key):
        if key not in self.source_keys:
            value = 0
            seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
            generator = random.Random(seed)
            for index, (top, bottom) in enumerate(GROUP_CHANCES):
                word = generator.getrandbits(GROUP_BITS)
                for _ in range(bottom.bit_length() - 2):
                    extra = generator.getrandbits(GROUP_BITS)
                    word = word & extra if top == 1 else word | extra
                value |= word << (index * GROUP_BITS)
            self.source_keys[key] = self.new_class(value, None)
        return (self.source_keys[key], 0)

    def value(self, literal):
        klass, phase = literal
        return self.values[klass] ^ (self.mask if phase else 0)

    def variable_patterns(self, count):
        if count not in self.patterns:
            size = 1 << count
            self.patterns[count] = [sum(1 << minterm for minterm in range(size) if minterm >> j & 1)
                                    for j in range(count)]
        return self.patterns[count]

    # Canonical form of a gate output: its support classes and truth table
    def gate(self, function, literals):
        classes = sorted({klass for klass, _phase in literals if klass != 0})
        while True:
            count = len(classes)
            full = (1 << (1 << count)) - 1
            patterns = self.variable_patterns(count)
            position = {klass: j for j, klass in enumerate(classes)}
            arguments = []
            for klass, phase in literals:
                pattern = patterns[position[klass]] if klass in position else 0
                arguments.append(pattern ^ (full if phase else 0))
            table = function(arguments, full)
            support = [klass for j, klass in enumerate(classes)
                       if (table & patterns[j]) >> (1 << j) != table & ~patterns[j] & full]
            if len(support) == count:
                break
            classes = support
        if count == 0:
            return (0, table & 1)
        phase = table & 1
        if phase:
            table ^= full
        if count == 1 and table == patterns[0]:
            return (classes[0], phase)
        key = (tuple(classes), table)
        if key not in self.table:
            value = function([self.value(literal) for literal in literals], self.mask)
            if phase:
                value ^= self.mask
            self.table[key] = (self.new_class(value, key), 0)
        klass, known_phase = self.table[key]
        return (klass, known_phase ^ phase)

    def add_design(self, design, gate_hook=None):
        literals = {}
        for net in design.inputs:
            port = net.split("[")[0]
            if net in self.constants or port in self.constants:
                literals[net] = (0, self.constants.get(net, self.constants.get(port)))
            else:
                literals[net] = self.source(f"port/{net}")
        for instance, (master, connections) in design.netlist.instances.items():
            if not connections or design.cells[master].combinational:
                continue
            cell = design.cells[master]
            for pin, net in connections.items():
                if cell.direction(pin) == "output":
                    literals[net] = self.source(f"{instance}/{pin}")
        for instance in design.order:
            cell = design.master(instance)
            connections = design.connections(instance)
            inputs = [literals.get(connections.get(pin), (0, 0)) for pin in cell.inputs]
            for pin in cell.outputs:
                if pin not in connections:
                    continue
                literal = self.gate(cell_function(cell, pin), inputs)
                if gate_hook:
                    literal = gate_hook(design, connections[pin], literal)
                literals[connections[pin]] = literal
        for net in design.loads:
            literals.setdefault(net, (0, 0))
        self.literals[design.name] = literals
        return literals

    # Give every class one more vector, as the solver found it
    def add_vector(self, assignment):
        generator = random.Random(self.width)
        for klass, definition in enumerate(self.definitions):
            if klass == 0:
                bit = 0
            elif definition is None:
                bit = assignment.get(klass, generator.getrandbits(1))
            else:
                classes, table = definition
                index = sum((self.values[member] & 1) << j for j, member in enumerate(classes))
                bit = table >> index & 1
            self.values[klass] = self.values[klass] << 1 | bit
        self.width += 1
        self.mask = (1 << self.width) - 1

    # Prove two literals equal, or find a vector that tells them apart
    def prove(self, first, second):
        if first[0] == second[0]:
            return first[1] == second[1]
        if self.value(first) != self.value(second):
            return False
        numbers = {}
        clauses = []
        stack = [first[0], second[0]]
        while stack:
            klass = stack.pop()
            if klass in numbers:
                continue
            numbers[klass] = len(numbers) + 1
            definition = self.definitions[klass]
            if klass == 0:
                clauses.append([-numbers[0]])
            elif definition:
                stack.extend(definition[0])
        for klass, number in numbers.items():
            definition = self.definitions[klass]
            if not definition:
                continue
            inputs = [numbers[member] for member in definition[0]]
            table = definition[1]
            for minterm in range(1 << len(inputs)):
                clause = [-variable if minterm >> j & 1 else variable for j, variable in enumerate(inputs)]
                clause.append(number if table >> minterm & 1 else -number)
                clauses.append(clause)
        a, b = numbers[first[0]], numbers[second[0]]
        if first[1] == second[1]:
            clauses += [[a, b], [-a, -b]]
        else:
            clauses += [[a, -b], [-a, b]]
        text = f"p cnf {len(numbers)} {len(clauses)}\n" + "".join(" ".join(map(str, clause)) + " 0\n" for clause in clauses)
        self.solver_calls += 1
        result = subprocess.run(["z3", "-dimacs", f"-T:{SOLVER_SECONDS}", "-in"], input=text,
                                capture_output=True, text=True)
        lines = result.stdout.split("\n")
        if any(line.startswith("s UNSATISFIABLE") for line in lines):
            self.proved += 1
            return True
        if not any(line.startswith("s SATISFIABLE") for line in lines):
            self.undecided += 1
            return None
        model = set()
        for line in lines:
            if line.startswith("v "):
                model.update(int(word) for word in line.split()[1:] if word != "0")
        sources = {klass: int(number in model) for klass, number in numbers.items()
                   if self.definitions[klass] is None and klass != 0}
        self.add_vector(sources)
        self.refuted += 1
        if self.value(first) & 1 == self.value(second) & 1:
            raise RuntimeError("a counterexample of the solver does not tell the literals apart")
        return False


def tcl_word(text):
    if re.fullmatch(r"[\w.\-/]+", text):
        return text
    return "{" + text + "}"


class Difference:
    def __init__(self, base, patched, cells, constants):
        self.base = base
        self.patched = patched
        self.cells = cells
        self.engine = Engine(constants)
        self.reset()

    def reset(self):
        self.new_nets = []
        self.new_cells = []
        self.new_registers = []
        self.reconnections = []
        self.substitutions = []
        self.removed = []
        self.memo = {}
        self.created = {}
        self.used_base_nets = set()
        self.tainted = set()
        self.chosen = {}

    # Classes of the routed design, then those of the patched one, with the
    # solver asked about each patched gate that finds no equal routed net
    def compare(self):
        engine = self.engine
        print(f"Classing the nets of {self.base.name}")
        self.base_literals = engine.add_design(self.base)
        self.index_base_nets()
        print(f"Classing the nets of {self.patched.name}, with the solver")
        self.patched_literals = engine.add_design(self.patched, self.match_gate)
        print(f"Solver: {engine.solver_calls} calls, {engine.proved} proved, {engine.refuted} refuted, "
              f"{engine.undecided} undecided, {engine.width} vectors")

    # Sort the base nets by class, leaving out the clock tree and test nets
    def index_base_nets(self):
        base = self.base
        clock_nets = set()
        for instance, (master, connections) in base.netlist.instances.items():
            if not connections:
                continue
            cell = self.cells[master]
            for pin, net in connections.items():
                if cell.is_clock(pin) or (cell.sequential and pin == "GCLK"):
                    clock_nets.add(net)
        frontier = list(clock_nets)
        while frontier:
            net = frontier.pop()
            driver = base.driver.get(net)
            if driver and base.is_gate(driver[0]) and len(base.master(driver[0]).inputs) == 1:
                upper = base.connections(driver[0]).get(base.master(driver[0]).inputs[0])
                if upper and upper not in clock_nets:
                    clock_nets.add(upper)
                    frontier.append(upper)
        self.clock_nets = clock_nets
        self.base_nets = defaultdict(list)
        for net, literal in self.base_literals.items():
            if net in clock_nets or (literal[0] == 0 and not self.is_tie_net(base, net)):
                continue
            self.base_nets[literal[0]].append((net, literal[1]))
        self.refresh_index()

    def refresh_index(self):
        engine = self.engine
        self.by_value = defaultdict(list)
        for klass in self.base_nets:
            value = engine.values[klass]
            self.by_value[value if not value & 1 else value ^ engine.mask].append(klass)
        self.indexed_width = engine.width

    def is_tie_net(self, design, net):
        driver = design.driver.get(net)
        return bool(driver) and driver[0] != "port" and design.master(driver[0]).name.startswith("TIE")

    def match_gate(self, design, net, literal):
        engine = self.engine
        if literal[0] in self.base_nets or literal[0] == 0:
            return literal
        tried = 0
        while tried < CANDIDATES_TRIED:
            if self.indexed_width != engine.width:
                self.refresh_index()
            value = engine.value(literal)
            key = value if not value & 1 else value ^ engine.mask
            candidates = [klass for klass in self.by_value.get(key, []) if klass != literal[0]]
            if not candidates:
                return literal
            klass = candidates[0]
            phase = int(engine.values[klass] & 1 != value & 1)
            tried += 1
            verdict = engine.prove(literal, (klass, phase))
            if verdict:
                return (klass, phase)
            if verdict is None:
                return literal
        return literal

    def rank(self, net):
        base = self.base
        driver = base.driver.get(net)
        if net in base.port_nets:
            return (3, net)
        master = base.master(driver[0]).name if driver else ""
        if master.startswith("HB"):
            return (2, net)
        if master.startswith("BUF"):
            return (1, net)
        return (0, net)

    def base_net(self, literal):
        nets = [(net, phase) for net, phase in self.base_nets.get(literal[0], []) if net not in self.tainted]
        same = [net for net, phase in nets if phase == literal[1]]
        if same:
            return min(same, key=self.rank), False
        other = [net for net, phase in nets if phase != literal[1]]
        if other:
            return min(other, key=self.rank), True
        return None, False

    # Ends: register and macro inputs, clock gate enables and output ports
    def ends(self):
        base = self.base
        found = []
        for instance, (master, connections) in self.patched.netlist.instances.items():
            if not connections or self.cells[master].combinational:
                continue
            cell = self.cells[master]
            for pin, net in connections.items():
                if cell.direction(pin) != "input" or cell.is_clock(pin):
                    continue
                if instance not in base.netlist.instances:
                    continue
                base_net = base.connections(instance).get(pin)
                if base_net is None:
                    raise ValueError(f"{instance}/{pin} is not connected in the routed design")
                found.append((instance, pin, base_net, net))
        for net in self.patched.outputs:
            if not net.startswith("scan_out"):
                found.append(("port", net, net, net))
        return found

    def changed_ends(self, base_literals):
        changed = []
        same = 0
        for instance, pin, base_net, net in self.ends():
            wanted = self.patched_literals[net]
            literal = base_literals[base_net]
            if literal == wanted or self.engine.prove(literal, wanted):
                same += 1
            else:
                changed.append((instance, pin, base_net, net))
        return same, changed

    def new_net(self):
        name = f"eco_net_{len(self.new_nets) + 1}"
        self.new_nets.append(name)
        return name

    def add_cell(self, master, pins, origin):
        name = f"eco_cell_{len(self.new_cells) + 1}"
        self.new_cells.append([name, master, pins, origin])
        return name

    # Give a patched net a net of the routed design, building what is missing
    def realize(self, net):
        if net in self.memo:
            return self.memo[net]
        literal = self.patched_literals[net]
        found, inverted = self.base_net(literal)
        if found and not inverted:
            self.used_base_nets.add(found)
            self.memo[net] = found
            return found
        driver = self.patched.driver.get(net)
        if found:
            self.used_base_nets.add(found)
            output = self.new_net()
            self.add_cell("INVx1_ASAP7_75t_L", [("A", found), ("Y", output)], f"complement of {found}")
            self.memo[net] = output
            return output
        if driver is None or driver[0] == "port":
            raise ValueError(f"patched net {net} has no counterpart, and no cell drives it")
        instance, pin = driver
        cell = self.patched.master(instance)
        if not cell.combinational:
            if instance in self.base.netlist.instances:
                raise ValueError(f"{instance}/{pin} has no counterpart in the routed design")
            return self.register(instance)
        connections = self.patched.connections(instance)
        outputs = {}
        for output_pin in cell.outputs:
            if output_pin in connections:
                outputs[output_pin] = self.new_net()
                self.memo[connections[output_pin]] = outputs[output_pin]
        pins = [(input_pin, self.realize(connections[input_pin])) for input_pin in cell.inputs
                if input_pin in connections]
        self.add_cell(cell.name, pins + sorted(outputs.items()), instance)
        return self.memo[net]

    # Add a register that only the patched design has
    def register(self, instance):
        connections = self.patched.connections(instance)
        if instance in self.created:
            return self.memo[connections["QN"]]
        self.created[instance] = instance
        output = self.new_net()
        self.memo[connections["QN"]] = output
        record = [instance, self.patched.netlist.instances[instance][0], []]
        self.new_registers.append(record)
        record[2] = [("D", self.realize(connections["D"])), ("QN", output)]
        return output

    # Follow buffers back from an end while they serve it alone
    def attach_point(self, instance, pin, net):
        base = self.base
        while True:
            driver = base.driver.get(net)
            if not driver or not base.is_gate(driver[0]):
                return instance, pin, net
            cell = base.master(driver[0])
            alone = len(base.loads[net]) == 1 and net not in base.port_nets
            if not (alone and cell.inputs == ["A"] and cell.pins[driver[1]]["function"] == "A"):
                return instance, pin, net
            instance, pin = driver[0], "A"
            net = base.connections(instance)["A"]

    # Values of the routed nets behind some nets, with those nets forced
    def forced_values(self, values, forced):
        base = self.base
        mask = self.engine.mask
        local = dict(forced)
        gates = set()
        frontier = list(forced)
        while frontier:
            net = frontier.pop()
            for instance, _pin in base.loads.get(net, []):
                if instance == "port" or instance in gates or not base.is_gate(instance):
                    continue
                gates.add(instance)
                for pin in base.master(instance).outputs:
                    output = base.connections(instance).get(pin)
                    if output and output not in forced:
                        frontier.append(output)
        for instance in sorted(gates, key=self.gate_index.get):
            cell = base.master(instance)
            connections = base.connections(instance)
            arguments = []
            for pin in cell.inputs:
                net = connections.get(pin)
                arguments.append(local[net] if net in local else values.get(net, 0))
            for pin in cell.outputs:
                net = connections.get(pin)
                if net and net not in forced:
                    local[net] = cell_function(cell, pin)(arguments, mask)
        return local

    # Routed nets within a few gates of the ends that differ
    def rectification_candidates(self, wrong, depth=12):
        base = self.base
        found = set()
        frontier = [(end[2], 0) for end in wrong]
        while frontier:
            net, level = frontier.pop()
            if net in found or net in base.port_nets or net in self.clock_nets:
                continue
            if self.base_literals.get(net, (0, 0))[0] == 0:
                continue
            found.add(net)
            driver = base.driver.get(net)
            if level < depth and driver and base.is_gate(driver[0]):
                for pin in base.master(driver[0]).inputs:
                    upper = base.connections(driver[0]).get(pin)
                    if upper:
                        frontier.append((upper, level + 1))
        return sorted(found)

    # New functions of the patched design, one net for each
    def rectification_pool(self):
        pool = {}
        for net, literal in self.patched_literals.items():
            if literal[0] in self.base_nets or literal[0] == 0:
                continue
            driver = self.patched.driver.get(net)
            if driver and driver[0] != "port":
                pool.setdefault(literal, net)
        return sorted(pool.values())

    # Cells that realize() would add for a patched net
    def realize_cost(self, net, seen):
        if net in seen or net in self.memo:
            return 0
        seen.add(net)
        found, inverted = self.base_net(self.patched_literals[net])
        if found:
            return int(inverted)
        driver = self.patched.driver.get(net)
        if not driver or driver[0] == "port" or not self.patched.is_gate(driver[0]):
            return 1
        connections = self.patched.connections(driver[0])
        return 1 + sum(self.realize_cost(connections[pin], seen)
                       for pin in self.patched.master(driver[0]).inputs if pin in connections)

    # Literals of the routed nets behind substituted ones
    def substituted_literals(self, substitutions):
        base = self.base
        engine = self.engine
        overlay = {}
        for net, (source, inverted) in substitutions.items():
            klass, phase = self.patched_literals[source]
            overlay[net] = (klass, phase ^ inverted)
        gates = set()
        for net in self.fanout(list(substitutions)):
            driver = base.driver.get(net)
            if driver and net not in substitutions and base.is_gate(driver[0]):
                gates.add(driver[0])
        for instance in sorted(gates, key=self.gate_index.get):
            cell = base.master(instance)
            connections = base.connections(instance)
            inputs = []
            for pin in cell.inputs:
                net = connections.get(pin)
                inputs.append(overlay[net] if net in overlay else self.base_literals.get(net, (0, 0)))
            for pin in cell.outputs:
                if pin in connections:
                    overlay[connections[pin]] = engine.gate(cell_function(cell, pin), inputs)
        return overlay

    # Prove that the substitutions mend the given ends and keep the others
    def prove_substitutions(self, substitutions, mended, ends):
        engine = self.engine
        overlay = self.substituted_literals(substitutions)
        for end in ends:
            if end[2] not in overlay:
                continue
            wanted = self.patched_literals[end[3]]
            got = overlay[end[2]]
            if end not in mended and self.base_literals[end[2]] != wanted:
                continue
            if not (got == wanted or engine.prove(got, wanted)):
                return False
        return True

    # Give routed nets new functions where that mends ends without copying
    # their loads. For each candidate net the vectors tell which value it must
    # take to mend the ends behind it while keeping the others; a patched net
    # with that value, or its complement, then replaces it once the solver
    # has proved every end behind it.
    def find_substitutions(self, wrong_ends):
        base = self.base
        engine = self.engine
        self.gate_index = {instance: index for index, instance in enumerate(base.order)}
        ends = self.ends()
        ends_at = defaultdict(list)
        for end in ends:
            ends_at[end[2]].append(end)
        candidates = self.rectification_candidates(wrong_ends)
        downstream = {}
        for net in candidates:
            downstream[net] = [end for inner in self.fanout([net]) for end in ends_at.get(inner, [])]
        pool_nets = self.rectification_pool()
        print(f"{len(candidates)} routed nets near the changed ends, {len(pool_nets)} new functions to draw on.")
        substitutions = {}
        width = None
        while True:
            if width != engine.width:
                width = engine.width
                mask = engine.mask
                forced = {net: engine.value(self.patched_literals[source]) ^ (mask if inverted else 0)
                          for net, (source, inverted) in substitutions.items()}
                values = {net: engine.value(literal) for net, literal in self.base_literals.items()}
                values.update(self.forced_values(values, forced))
                target = {end: engine.value(self.patched_literals[end[3]]) for end in ends}
                pool = [(engine.value(self.patched_literals[source]), source) for source in pool_nets]
            wrong = {end for end in ends if values[end[2]] != target[end]}
            if not wrong:
                break
            # Scan the nets behind the most differing ends first
            bounds = {net: sum(end in wrong for end in downstream[net]) for net in candidates
                      if net not in substitutions}
            options = []
            for net in sorted(bounds, key=lambda net: (-bounds[net], net)):
                if bounds[net] == 0 or (options and bounds[net] < max(option[0][0] for option in options)):
                    break
                zero = self.forced_values(values, {net: 0})
                one = self.forced_values(values, {net: mask})
                need_one = need_zero = 0
                mended = []
                for end in sorted(downstream[net], key=lambda end: end in wrong):
                    wanted = target[end]
                    good_zero = ~(zero[end[2]] ^ wanted) & mask
                    good_one = ~(one[end[2]] ^ wanted) & mask
                    if end in wrong and (good_zero | good_one) != mask:
                        continue
                    one_more = need_one | (good_one & ~good_zero)
                    zero_more = need_zero | (good_zero & ~good_one)
                    if one_more & zero_more:
                        if end in wrong:
                            continue
                        mended = []
                        break
                    need_one, need_zero = one_more, zero_more
                    if end in wrong:
                        mended.append(end)
                if not mended:
                    continue
                care = need_one | need_zero
                self.tainted = self.fanout(list(substitutions) + [net])
                for value, source in pool:
                    if (value ^ need_one) & care == 0:
                        inverted = 0
                    elif (value ^ need_one ^ mask) & care == 0:
                        inverted = 1
                    else:
                        continue
                    cost = self.realize_cost(source, set()) + inverted
                    options.append(((len(mended), -cost), net, source, inverted, mended))
            options.sort(key=lambda option: option[0], reverse=True)
            accepted = None
            for option in options[:CANDIDATES_TRIED]:
                (count, cost), net, source, inverted, mended = option
                trial = dict(substitutions)
                trial[net] = (source, inverted)
                if self.prove_substitutions(trial, set(mended), ends):
                    accepted = option
                    break
                if engine.width != width:
                    break
            if accepted:
                (count, cost), net, source, inverted, mended = accepted
                substitutions[net] = (source, inverted)
                values.update(self.forced_values(values, {net: engine.value(self.patched_literals[source]) ^ (mask if inverted else 0)}))
                print(f"  {net} takes the function of patched net {source}{' inverted' if inverted else ''}"
                      f" for {-cost} cells, proved on {count} ends")
            elif engine.width == width:
                break
        self.tainted = self.fanout(list(substitutions))
        return substitutions

    def apply(self, substitute=True):
        same, changed = self.changed_ends(self.base_literals)
        self.same_ends = same
        self.first_changed = changed
        print(f"{same} ends keep their function and {len(changed)} change.")
        substitutions = self.find_substitutions(changed) if substitute and changed else {}
        self.chosen = substitutions
        for target, (net, inverted) in substitutions.items():
            source = self.realize(net)
            if inverted:
                output = self.new_net()
                self.add_cell("INVx1_ASAP7_75t_L", [("A", source), ("Y", output)], f"complement of {net}")
                source = output
            for instance, pin in self.base.loads[target]:
                self.reconnections.append((instance, pin, source, target))
            self.substitutions.append((target, net, source))
        self.rebuild_ends(changed)
        for instance in list(self.patched.netlist.instances):
            master = self.patched.master(instance)
            if master.sequential and instance not in self.base.netlist.instances:
                self.register(instance)
        self.sweep()

    # Connect each end that still differs to a copy of its patched cone
    def rebuild_ends(self, ends):
        overlay = self.substituted_literals(self.chosen) if self.chosen else {}
        for instance, pin, base_net, net in ends:
            if base_net in overlay:
                got = overlay[base_net]
                wanted = self.patched_literals[net]
                if got == wanted or self.engine.prove(got, wanted):
                    continue
            source = self.realize(net)
            if instance == "port":
                driver = self.base.driver[base_net]
                if not self.base.is_gate(driver[0]) or self.base.master(driver[0]).inputs != ["A"]:
                    raise ValueError(f"output {pin} has no port buffer")
                instance, pin = driver[0], "A"
                base_net = self.base.connections(instance)["A"]
            instance, pin, base_net = self.attach_point(instance, pin, base_net)
            self.reconnections.append((instance, pin, source, base_net))

    # Routed nets whose function follows from the given ones
    def fanout(self, nets):
        base = self.base
        found = set(nets)
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            for instance, _pin in base.loads.get(net, []):
                if instance == "port" or not base.is_gate(instance):
                    continue
                for pin in base.master(instance).outputs:
                    output = base.connections(instance).get(pin)
                    if output and output not in found:
                        found.add(output)
                        frontier.append(output)
        return found

    # Remove the routed cells that the reconnections leave without loads
    def sweep(self):
        base = self.base
        lost = defaultdict(int)
        for instance, pin, source, old_net in self.reconnections:
            lost[old_net] += 1
        frontier = list(lost)
        removed = []
        while frontier:
            net = frontier.pop()
            if net in self.used_base_nets or net in base.port_nets or lost[net] < len(base.loads[net]):
                continue
            driver = base.driver.get(net)
            if not driver or not base.is_gate(driver[0]) or driver[0] in removed:
                continue
            instance = driver[0]
            connections = base.connections(instance)
            outputs = [connections[pin] for pin in base.master(instance).outputs if pin in connections]
            if any(n in self.used_base_nets or lost[n] < len(base.loads[n]) for n in outputs):
                continue
            removed.append(instance)
            for pin in base.master(instance).inputs:
                if pin in connections:
                    lost[connections[pin]] += 1
                    frontier.append(connections[pin])
        self.removed = removed

    # Build the changed netlist in memory and prove every end against the
    # patched design
    def check(self):
        base = self.base
        instances = {name: (master, dict(connections)) for name, (master, connections) in base.netlist.instances.items()}
        for instance, pin, source, _old in self.reconnections:
            instances[instance][1][pin] = source
        for name in self.removed:
            del instances[name]
        for name, master, pins, _origin in self.new_cells:
            instances[name] = (master, dict(pins))
        for name, master, pins in self.new_registers:
            instances[name] = (master, dict(pins))
        netlist = Netlist.__new__(Netlist)
        netlist.name = base.netlist.name
        netlist.port_bits = base.netlist.port_bits
        netlist.vectors = base.netlist.vectors
        netlist.instances = instances
        changed = Design("changed", netlist, self.cells)
        literals = self.engine.add_design(changed)
        same, left = self.changed_ends_of(changed, literals)
        for name, _master, pins in self.new_registers:
            wanted = self.patched_literals[self.patched.connections(name)["D"]]
            got = literals[dict(pins)["D"]]
            if not (got == wanted or self.engine.prove(got, wanted)):
                left.append((name, "D"))
        return same, left

    def changed_ends_of(self, design, literals):
        same = 0
        left = []
        for instance, pin, base_net, net in self.ends():
            if instance == "port":
                design_net = net
            else:
                design_net = design.connections(instance)[pin]
            wanted = self.patched_literals[net]
            got = literals.get(design_net, (0, 0))
            if got == wanted or self.engine.prove(got, wanted):
                same += 1
            else:
                left.append((instance, pin))
        return same, left

    def write(self, path):
        lines = ["# Netlist change of the routed design"]
        lines += [f"net {tcl_word(name)}" for name in self.new_nets]
        for name, master, pins, _origin in self.new_cells:
            words = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins)
            lines.append(f"cell {tcl_word(name)} {master} {{{words}}}")
        for name, master, pins in self.new_registers:
            words = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins)
            lines.append(f"register {tcl_word(name)} {master} {{{words}}}")
        for instance, pin, net, _old in self.reconnections:
            lines.append(f"connect {tcl_word(instance)} {pin} {tcl_word(net)}")
        lines += [f"remove {tcl_word(name)}" for name in self.removed]
        Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Derive the change that takes a routed netlist to a patched one.")
    parser.add_argument("--base", required=True, help="netlist of the routed design")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--out", required=True, help="change list for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--no-substitution", action="store_true", help="rebuild each changed end from its cone")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    print(f"Read {len(cells)} cells from {len(arguments.liberty)} Liberty files.")
    constants = {}
    for item in arguments.constant:
        port, value = item.split("=")
        constants[port] = int(value)

    print(f"Reading {arguments.base}")
    base = Design("routed", Netlist(arguments.base), cells)
    print(f"Reading {arguments.patched}")
    patched = Design("patched", Netlist(arguments.patched), cells)

    difference = Difference(base, patched, cells, constants)
    difference.compare()

    # Derive the change and prove it. Each failed proof adds the vector that
    # showed the difference, and the change is derived again from the start.
    for attempt in range(1, ROUNDS + 1):
        difference.reset()
        difference.apply(substitute=not arguments.no_substitution)
        print(f"Proving the changed netlist against the patched one, round {attempt}")
        same, left = difference.check()
        if not left:
            break
        print(f"{len(left)} ends differ, such as {left[:3]}")
    engine = difference.engine
    lines = [
        f"ends with the same function: {difference.same_ends}",
        f"ends with a new function: {len(difference.first_changed)}",
        f"routed nets given a new function in place: {len(difference.substitutions)}",
        f"pins reconnected: {len(difference.reconnections)}",
        f"cells added: {len(difference.new_cells)}",
        f"registers added: {len(difference.new_registers)}",
        f"cells removed: {len(difference.removed)}",
        f"routed nets reused by new cells: {len(difference.used_base_nets)}",
        f"solver calls: {engine.solver_calls} ({engine.proved} proved, {engine.refuted} refuted, "
        f"{engine.undecided} undecided)",
        f"ends of the changed netlist proved equal to the patched ones: {same}",
        f"ends left different or unproved: {len(left)}",
        "",
        "changed ends:",
    ]
    lines += [f"  {instance}/{pin}" if instance != "port" else f"  port {pin}"
              for instance, pin, _base, _net in difference.first_changed]
    lines += ["", "nets given a new function:"]
    lines += [f"  {target} from patched net {net}" for target, net, _source in difference.substitutions]
    lines += ["", "removed cells:"] + [f"  {name}" for name in difference.removed]
    lines += ["", "ends left different:"] + [f"  {instance}/{pin}" for instance, pin in left]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:11]))
    if left:
        print("FAIL: the changed netlist differs from the patched one")
        return 1
    difference.write(arguments.out)
    print(f"Wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
