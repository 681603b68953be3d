#!/usr/bin/env python3
# Power of a level by group and by unit

import argparse
import csv
import gzip
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_support as support

# The groups must add up to sign-off's total within this, in mW
TOLERANCE_MW = 0.01

TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

# Groups in the order printed, and the columns of the unit table
GROUPS = [
    ("macro_liberty", "SRAM macros, Liberty power"),
    ("macro_added", "SRAM macros, added estimates (power.macro_mw)"),
    ("partition", "partitions, own power (power.macro_mw)"),
    ("clock_tree", "clock tree buffers and inverters, internal and switching"),
    ("clock_gate", "clock gates, internal and switching"),
    ("register", "registers, internal"),
    ("register_output", "registers' outputs, switching"),
    ("logic", "combinational logic, internal and switching"),
    ("leakage", "leakage of the standard cells"),
]
UNIT_COLUMNS = [("macro_liberty", "macros"), ("macro_added", "added"), ("partition", "partition"),
                ("clock", "clock"), ("register", "reg int"), ("register_output", "reg sw"),
                ("logic", "logic"), ("leakage", "leak")]

# Name patterns that the nets and Liberty are checked against
REGISTER_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
CLOCK_TREE_INSTANCE = re.compile(r"^(clkbuf|clkload)")

NO_UNIT = "(no unit)"
REGISTER_GROUPS_SHOWN = 15

# A register whose clock pulses in fewer cycles than this counts as stopped
STOPPED = 0.01


def load_config(path):
    """The configuration with its included files, later keys over earlier ones."""
    config = {}
    text = tomllib.loads(Path(path).read_text())
    for included in text.get("include", []):
        merge(config, tomllib.loads(Path(included).read_text()))
    merge(config, text)
    return config


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def need(path, what):
    if not Path(path).exists():
        support.fail_to_run(f"no {what} in {support.shown(path)}")
    return Path(path)


def read_figures(out):
    report = need(out / "report.json", "sign-off report")
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        support.fail_to_run(f"{support.shown(report)} is not JSON: {error}")
    checks = data.get("checks", {})
    if isinstance(checks, list):
        power = next((check for check in checks if check.get("name") == "power"), None)
    else:
        power = checks.get("power")
    if power is None:
        support.fail_to_run(f"{support.shown(report)} has no power check")
    figures = {}
    for name in FIGURES:
        figure = power.get("figures", {}).get(name)
        if not isinstance(figure, dict) or not isinstance(figure.get("value"), (int, float)):
            support.fail_to_run(f"{support.shown(report)} has no power figure {name}")
        figures[name] = figure["value"]
    return figures


def read_instances(table):
    """Each instance's cell and its internal, switching and leakage power in mW."""
    lines = need(table, "instances table").read_text().splitlines()
    if not lines or lines[0].split("\t") != TABLE_COLUMNS:
        support.fail_to_run(f"{support.shown(table)} does not have the columns {' '.join(TABLE_COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(TABLE_COLUMNS):
                raise ValueError(f"{len(fields)} fields")
            internal, switching, leakage, total = (float(value) * 1000 for value in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise ValueError("its parts do not add up to its total")
        except ValueError as error:
            support.fail_to_run(f"unparsed line {number} of {support.shown(table)} ({error}): {line!r}")
        if fields[0] in rows:
            support.fail_to_run(f"{support.shown(table)} lists {fields[0]} twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    return rows


def read_liberty_paths(script):
    """The Liberty files that the power check read, from its own script."""
    for line in need(script, "power script").read_text().splitlines():
        if line.startswith("set ::so::libs "):
            return re.findall(r'"([^"]+)"', line)
    support.fail_to_run(f"{support.shown(script)} names no Liberty files")


class LibertyCell:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.clock_energy = {}
        self.register = False
        self.clock_gate = False
        self.picojoules = 1.0

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.register:
            return "register"
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                return "inverter"
        return "logic"


LIBERTY_LINE = re.compile(r"^\s*(cell|pin|bus|ff|latch|direction|function|clock|clock_gating_integrated_cell"
                          r"|rise_power|fall_power|values)\s*(\(([^)]*)\)|:\s*(.*?)\s*;)")
NUMBER = re.compile(r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
LOAD_UNIT = re.compile(r"^\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)")
PICOFARADS = {"pf": 1.0, "ff": 1e-3}


def read_liberty(paths, wanted):
    """Pin directions, functions, clock pins and clock-pin energy of the cells in use."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = pin = power = None
        cell_depth = pin_depth = 0
        picojoules = None
        try:
            with opener(need(path, "Liberty file"), "rt") as handle:
                for line in handle:
                    unit = LOAD_UNIT.match(line)
                    if unit and unit.group(2).lower() in PICOFARADS:
                        picojoules = float(unit.group(1)) * PICOFARADS[unit.group(2).lower()]
                    match = LIBERTY_LINE.match(line)
                    if match:
                        keyword = match.group(1)
                        argument = (match.group(3) or match.group(4) or "").strip().strip('"')
                        if keyword == "cell" and depth <= 1:
                            cell = cells.setdefault(argument, LibertyCell()) if argument in wanted else None
                            cell_depth, pin = depth, None
                            if cell is not None and picojoules is not None:
                                cell.picojoules = picojoules
                        elif cell is None:
                            pass
                        elif keyword in ("pin", "bus") and depth == cell_depth + 1:
                            pin, pin_depth = argument, depth
                        elif keyword in ("ff", "latch"):
                            cell.register = True
                        elif keyword == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                        elif pin is not None and depth == pin_depth + 1 and keyword == "direction":
                            cell.directions.setdefault(pin, argument)
                        elif pin is not None and depth == pin_depth + 1 and keyword == "function":
                            cell.functions[pin] = argument
                        elif pin is not None and depth == pin_depth + 1 and keyword == "clock":
                            if argument == "true":
                                cell.clock_pins.add(pin)
                        elif pin in cell.clock_pins and keyword in ("rise_power", "fall_power"):
                            power = keyword
                        elif power is not None and keyword == "values":
                            values = [float(value) for value in NUMBER.findall(line.split("(", 1)[1])]
                            cell.clock_energy.setdefault(pin, {})[power] = values
                            power = None
                    depth += line.count("{") - line.count("}")
                    if cell is not None and depth <= cell_depth:
                        cell = None
                    if pin is not None and depth <= pin_depth:
                        pin = None
        except (OSError, EOFError, ValueError) as error:
            support.fail_to_run(f"cannot read {path}: {error}")
    return cells


NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*$", re.S)


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_netlist(path):
    """Ports, and each instance's cell and pin connections, of a flat netlist."""
    text = need(path, "netlist").read_text()
    ports = {}
    instances = {}
    modules = 0
    for statement in text.split(";"):
        body = re.sub(r"//[^\n]*", "", statement).strip()
        if body.startswith("module "):
            modules += 1
            body = body.split(")", 1)[1].strip() if ")" in body else ""
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
        if not body or body.startswith(("wire ", "assign ")):
            continue
        match = PORT.match(body)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = INSTANCE.match(body)
        if not match:
            support.fail_to_run(f"unparsed statement in {support.shown(path)}: {body[:120]!r}")
        cell, name, connections = match.groups()
        pins = []
        for pin, nets in CONNECTION.findall(connections):
            pins.extend((pin, plain(token)) for token in NET_TOKEN.findall(nets) if "'" not in token)
        instances[plain(name)] = (cell, pins)
    if modules != 1:
        support.fail_to_run(f"{support.shown(path)} holds {modules} modules, where one flat module was expected")
    return ports, instances


def read_activity(path):
    """Toggle rate (per second) and share of time high of each pin."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(need(path, "activity file").read_text().splitlines(), start=1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        try:
            if not match:
                raise ValueError
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            support.fail_to_run(f"unparsed line {number} of {support.shown(path)}: {line[:120]!r}")
    return activity


def read_clock_group(path):
    """Instances that sign-off's power check puts in its clock group."""
    lines = need(path, "clock group log").read_text().splitlines()
    return {line.split(" ", 2)[2] for line in lines if line.startswith("GROUP clock ")}


def fold(parts):
    return tuple(re.sub(r"\[\d+\]", "[*]", part) for part in parts)


class Scopes:
    """The first and second unit of each hierarchical name, array indices
    folded. An array of generate blocks around one instance each is joined
    with that instance, and a second-level scope that holds a single cell
    (a clock gate or a macro wrapper) counts as its parent's own."""

    def __init__(self, names):
        self.children = defaultdict(set)
        self.own = set()
        raw_sizes = Counter()
        raw_scopes = defaultdict(set)
        for name in names:
            raw = tuple(name.split(".")[:-1])
            scope = fold(raw)
            self.own.add(scope)
            for depth in range(1, len(scope) + 1):
                self.children[scope[:depth - 1]].add(scope[:depth])
                raw_sizes[raw[:depth]] += 1
                raw_scopes[scope[:depth]].add(raw[:depth])
        self.wrappers = {scope for scope, raws in raw_scopes.items() if all(raw_sizes[raw] == 1 for raw in raws)}
        self.units = {}

    def extend(self, node):
        while node[-1].endswith("[*]") and node not in self.own and len(self.children[node]) == 1:
            node = next(iter(self.children[node]))
        return node

    def unit(self, name):
        scope = fold(name.split(".")[:-1])
        if not scope:
            return None
        if scope not in self.units:
            first = self.extend(scope[:1])
            second = None
            if len(scope) > len(first):
                second = self.extend(scope[:len(first) + 1])
                if second in self.wrappers:
                    second = None
            self.units[scope] = (".".join(first), ".".join(second) if second else None)
        return self.units[scope]


class Level:
    def __init__(self, config_path, out):
        config = load_config(config_path)
        self.out = out
        self.name = config["name"].replace("$variant", config.get("vars", {}).get("variant", ""))
        self.macros = {macro["name"] for macro in config.get("macro", [])}
        self.partitions = {macro for macro in self.macros if (support.ROOT / "signoff" / f"{macro}.toml").exists()}
        self.added_mw = config.get("power", {}).get("macro_mw", {})
        design = json.loads(need(support.ROOT / config["design"], "design file").read_text())
        self.clock_ports = [clock["port"] for clock in design.get("clocks", [])]

        self.figures = read_figures(out)
        self.rows = read_instances(out / "power" / "instances.tsv")
        self.ports, self.instances = read_netlist(out / "layout" / "final.v")
        wanted = {cell for cell, _ in self.instances.values()}
        self.liberty = read_liberty(read_liberty_paths(out / "power" / "power.tcl"), wanted)
        self.activity = read_activity(out / "activity" / "activity.tcl")
        self.signoff_clock_group = read_clock_group(out / "power" / "clocks.log")
        unmodelled = sorted({cell for cell, pins in self.instances.values() if pins and cell not in self.liberty})
        if unmodelled:
            support.fail_to_run(f"no Liberty cell for {', '.join(unmodelled[:5])}")
        self.scopes = Scopes(self.instances)
        self.clock_rate = max((self.activity.get(port, (0.0, 0.0))[0] for port in self.clock_ports), default=0.0)

    def power(self, instance):
        """Internal, switching and leakage power of an instance, zero where the table has no row."""
        return self.rows.get(instance, (None, 0.0, 0.0, 0.0))[1:]

    def rate(self, instance, pin):
        return self.activity.get(f"{instance}.{pin}", (0.0, 0.0))[0]

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = None
            else:
                self.loads[port].append((None, port))
        for instance, (cell, pins) in self.instances.items():
            for pin, net in pins:
                if self.liberty[cell].directions.get(pin) == "output":
                    self.driver[net] = instance
                else:
                    self.loads[net].append((instance, pin))

    def output_nets(self, instance):
        cell = self.liberty[self.instances[instance][0]]
        return [net for pin, net in self.instances[instance][1] if cell.directions.get(pin) == "output"]

    def input_nets(self, instance):
        cell = self.liberty[self.instances[instance][0]]
        return [net for pin, net in self.instances[instance][1] if cell.directions.get(pin) != "output"]

    def trace_clocks(self):
        """Clock network from the clock ports: buffers, inverters and clock
        gates carry the clock on, and any other pin ends it."""
        if any(port not in self.ports for port in self.clock_ports):
            support.fail_to_run(f"the netlist lacks a clock port of {', '.join(self.clock_ports)}")
        self.clock_cells = {}
        self.behind_gate = set()
        self.leaf_depths = []
        self.clocked_data_pins = []
        pending = [(port, 0, False) for port in self.clock_ports]
        seen = set(self.clock_ports)
        while pending:
            net, depth, gated = pending.pop()
            for instance, pin in self.loads[net]:
                if instance is None:
                    continue
                cell = self.liberty[self.instances[instance][0]]
                kind = cell.kind()
                if kind == "clock_gate" and pin in cell.clock_pins or kind in ("buffer", "inverter"):
                    self.clock_cells[instance] = "clock_gate" if kind == "clock_gate" else "clock_tree"
                    if gated:
                        self.behind_gate.add(instance)
                    for output in self.output_nets(instance):
                        if output not in seen:
                            seen.add(output)
                            pending.append((output, depth + (kind != "clock_gate"), gated or kind == "clock_gate"))
                elif pin in cell.clock_pins:
                    self.leaf_depths.append(depth)
                else:
                    self.clocked_data_pins.append(f"{instance}/{pin}")
        self.tree = {instance for instance, kind in self.clock_cells.items() if kind == "clock_tree"}
        self.gates = {instance for instance, kind in self.clock_cells.items() if kind == "clock_gate"}

    def sort_groups(self):
        """Each instance's kind and its power in each group."""
        self.kind_of = {}
        self.parts = {}
        self.macro_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for instance in set(self.rows) | set(self.instances):
            cell_name = self.instances[instance][0] if instance in self.instances else self.rows[instance][0]
            internal, switching, leakage = self.power(instance)
            if cell_name in self.macros:
                kind = "partition" if cell_name in self.partitions else "macro"
                entry = self.macro_rows[cell_name]
                entry[0] += 1
                entry[1] += internal
                entry[2] += switching
                entry[3] += leakage
                added = self.added_mw.get(cell_name, 0.0)
                if kind == "partition":
                    parts = {"partition": internal + switching + leakage + added}
                else:
                    parts = {"macro_liberty": internal + switching + leakage, "macro_added": added}
            else:
                cell = self.liberty.get(cell_name)
                kind = self.clock_cells.get(instance) or ("register" if cell and cell.register else "logic")
                if kind in ("clock_tree", "clock_gate"):
                    parts = {kind: internal + switching, "leakage": leakage}
                elif kind == "register":
                    parts = {"register": internal, "register_output": switching, "leakage": leakage}
                else:
                    parts = {"logic": internal + switching, "leakage": leakage}
            self.kind_of[instance] = kind
            self.parts[instance] = parts
        self.group_mw = defaultdict(float)
        for parts in self.parts.values():
            for group, value in parts.items():
                self.group_mw[group] += value
        self.registers = {instance for instance, kind in self.kind_of.items() if kind == "register"}

    def stop_unit(self, instance):
        """Unit of an instance that has one of its own: by its hierarchical
        name, or a register, macro or partition at the top of the level."""
        unit = self.scopes.unit(instance)
        if unit is not None:
            return unit
        kind = self.kind_of.get(instance)
        if kind == "partition":
            return instance, None
        if kind in ("register", "macro"):
            return NO_UNIT, None
        return None

    def reach(self, start, forward, memo):
        """Units reached from an instance through cells without a unit. In the
        clock tree each unit counts with its clock pins; in logic, which
        reconverges, each load pin counts once, shared among what it reaches."""
        stack = [(start, False)]
        active = set()
        while stack:
            instance, expanded = stack.pop()
            if instance in memo:
                continue
            if forward:
                neighbours = [other for net in self.output_nets(instance) for other, _ in self.loads[net] if other]
            else:
                neighbours = [self.driver[net] for net in self.input_nets(instance) if self.driver.get(net)]
            if not expanded:
                active.add(instance)
                stack.append((instance, True))
                stack.extend((other, False) for other in neighbours
                             if other not in memo and other not in active and self.stop_unit(other) is None)
                continue
            reached = defaultdict(float)
            for other in neighbours:
                unit = self.stop_unit(other)
                if unit is not None:
                    reached[unit] += 1
                elif memo.get(other):
                    weight = 1.0 if other in self.tree else sum(memo[other].values())
                    for key, value in memo[other].items():
                        reached[key] += value / weight
            memo[instance] = reached
            active.discard(instance)
        return memo[start]

    def share_units(self):
        """Power of each unit. A cell without a hierarchical name is shared
        among the units that it reaches forward, else among those that drive it."""
        self.unit_mw = defaultdict(lambda: defaultdict(float))
        self.shared_mw = 0.0
        forward, backward = {}, {}
        for instance, parts in self.parts.items():
            if instance not in self.instances:
                continue
            unit = self.stop_unit(instance)
            if unit is not None:
                shares = {unit: 1.0}
            else:
                reached = self.reach(instance, True, forward) or self.reach(instance, False, backward)
                weight = sum(reached.values())
                shares = {key: value / weight for key, value in reached.items()} if weight else {(NO_UNIT, None): 1.0}
                self.shared_mw += sum(parts.values())
            for key, share in shares.items():
                for group, value in parts.items():
                    column = "clock" if group in ("clock_tree", "clock_gate") else group
                    self.unit_mw[key][column] += value * share

    def gate_activity(self):
        """Each clock gate's share of clock edges passed, and the registers and
        power behind it."""
        self.gate_rows = []
        for gate in self.gates:
            cell = self.liberty[self.instances[gate][0]]
            pins = dict(self.instances[gate][1])
            clock_pin = next(iter(cell.clock_pins & set(pins)))
            output_pin = cell.outputs()[0]
            rate_in = self.rate(gate, clock_pin)
            flops = 0
            behind_mw = 0.0
            nets = [pins[output_pin]]
            while nets:
                for instance, _ in self.loads[nets.pop()]:
                    if instance in self.tree:
                        nets.extend(self.output_nets(instance))
                        behind_mw += sum(self.power(instance))
                    elif instance is not None:
                        flops += self.kind_of[instance] == "register"
                        behind_mw += sum(self.power(instance))
            passed = self.rate(gate, output_pin) / rate_in if rate_in else 0.0
            self.gate_rows.append((gate, passed, flops, behind_mw))

        # Fold the gates of an array into one row
        groups = defaultdict(list)
        for row in self.gate_rows:
            groups[re.sub(r"\[\d+\]", "[*]", row[0])].append(row)
        self.gate_groups = sorted(
            ((name, len(rows), sum(row[1] for row in rows) / len(rows), max(row[1] for row in rows),
              sum(row[2] for row in rows), sum(row[3] for row in rows)) for name, rows in groups.items()),
            key=lambda group: (-group[5], group[0]))

    def register_activity(self):
        """Clock pulses and output toggles per cycle of the registers, by unit
        and by register group (a register's name without its bit index)."""
        self.register_units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        self.register_groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        cycles = self.clock_rate / 2
        for instance in self.registers:
            if instance not in self.instances:
                continue
            cell = self.liberty[self.instances[instance][0]]
            pulses = sum(self.rate(instance, pin) for pin in cell.clock_pins) / 2 / cycles if cycles else 0.0
            toggles = max((self.rate(instance, pin) for pin in cell.outputs()), default=0.0) / cycles if cycles else 0.0
            internal = self.parts[instance]["register"]
            unit = (self.scopes.unit(instance) or (NO_UNIT, None))[0]
            group = re.sub(r"\[\d+\]$", "[*]", instance.split("$")[0])
            for entry in (self.register_units[unit], self.register_groups[group]):
                entry[0] += 1
                entry[1] += pulses
                entry[2] += toggles
                entry[3] += internal
            if pulses < STOPPED:
                self.register_units[unit][4] += internal

    def check(self):
        """Faults that make the breakdown wrong."""
        problems = []
        missing = sorted(set(self.instances) - set(self.rows))
        physical = [instance for instance in self.rows if instance not in self.instances]
        drawing = sorted(instance for instance in physical if any(self.power(instance)))
        if missing:
            problems.append(f"{len(missing)} instances of the netlist have no row in the power table, such as {missing[0]}")
        if drawing:
            problems.append(f"{len(drawing)} rows of the power table name no instance of the netlist "
                            f"and draw power, such as {drawing[0]}")
        parts_sum = sum(self.group_mw.values())
        if abs(parts_sum - self.figures["power_mw"]) > TOLERANCE_MW:
            problems.append(f"the groups add up to {parts_sum:.3f} mW, not to sign-off's {self.figures['power_mw']:.3f} mW")
        self.physical = len(physical)
        return problems


def report(level, problems):
    """The breakdown as text, and its rows for the CSV file."""
    lines = []
    rows = []
    emit = lines.append
    total = level.figures["power_mw"]
    parts_sum = sum(level.group_mw.values())
    emit(f"power breakdown of {level.name} (sign-off run in {support.shown(level.out)}), in mW")
    emit("")

    # Groups
    emit(f"  {'by group':64} {'mW':>9} {'share':>7}")
    for group, label in GROUPS:
        if group in level.group_mw:
            emit(f"  {label:64} {level.group_mw[group]:9.2f} {100 * level.group_mw[group] / total:6.1f} %")
            rows.append(("group", group, "", f"{level.group_mw[group]:.4f}"))
        if group == "logic" and group in level.group_mw:
            repeaters = [instance for instance, kind in level.kind_of.items() if kind == "logic"
                         and instance in level.instances
                         and level.liberty[level.instances[instance][0]].kind() in ("buffer", "inverter")]
            emit(f"  {f'    of which buffers and inverters ({len(repeaters)})':64} "
                 f"{sum(sum(level.power(i)[:2]) for i in repeaters):9.2f}")
            emit(f"  {'    of which switching':64} "
                 f"{sum(level.power(i)[1] for i, kind in level.kind_of.items() if kind == 'logic'):9.2f}")
    emit(f"  {'sum of the groups':64} {parts_sum:9.2f}")
    emit(f"  {'sign-off total':64} {total:9.2f}")
    rows.append(("group", "total", "", f"{total:.4f}"))
    emit("")

    # Standard cells and each macro's Liberty and added power, as before
    standard_mw = sum(sum(parts.values()) for instance, parts in level.parts.items()
                      if level.kind_of[instance] not in ("macro", "partition"))
    emit("  by kind of cell")
    emit(f"  {'standard cells':64} {standard_mw:9.2f}")
    for cell_name in sorted(level.macro_rows):
        number, internal, switching, leakage = level.macro_rows[cell_name]
        added = level.added_mw.get(cell_name, 0.0)
        emit(f"  {f'{number} x {cell_name}, Liberty power':64} {internal + switching + leakage:9.2f}")
        clock_pins_mw = macro_clock_pins_mw(level, cell_name)
        if clock_pins_mw is not None:
            emit(f"  {'    of which clock pins (Liberty energy x toggle rate)':64} {clock_pins_mw:9.2f}")
        emit(f"  {f'{number} x {cell_name}, added {added:g} mW each':64} {number * added:9.2f}")
    emit("")

    # Sign-off's own groups count whole instances, leakage in
    emit("  against sign-off's own figures, which count whole instances with their leakage")
    group = level.group_mw
    leakage = defaultdict(float)
    for instance, parts in level.parts.items():
        leakage[level.kind_of[instance]] += parts.get("leakage", 0.0)
    comparisons = [
        ("clock_power_mw", "clock tree + clock gates + their leakage",
         [group["clock_tree"], group["clock_gate"], leakage["clock_tree"] + leakage["clock_gate"]]),
        ("sequential_power_mw", "registers' internal + outputs + leakage",
         [group["register"], group["register_output"], leakage["register"]]),
        ("combinational_power_mw", "combinational logic + its leakage", [group["logic"], leakage["logic"]]),
        ("macro_power_mw", "macros' Liberty + added + partitions",
         [group["macro_liberty"], group["macro_added"], group["partition"]]),
        ("internal_power_mw", "internal power of the table", [sum(row[1] for row in level.rows.values())]),
        ("switching_power_mw", "switching power of the table", [sum(row[2] for row in level.rows.values())]),
        ("leakage_power_mw", "leakage of the table", [sum(row[3] for row in level.rows.values())]),
    ]
    for figure, what, terms in comparisons:
        difference = sum(terms) - level.figures[figure]
        verdict = "equal" if abs(difference) <= TOLERANCE_MW else f"{difference:+.3f} mW apart"
        emit(f"  {figure:23} {level.figures[figure]:8.3f} = {what:40} "
             f"{' + '.join(f'{term:.3f}' for term in terms):28} {verdict}")
    traced = set(level.clock_cells)
    if traced == level.signoff_clock_group:
        emit(f"  the traced clock network, {len(level.tree)} tree cells and {len(level.gates)} clock gates, "
             f"is sign-off's clock group")
    else:
        emit(f"  the traced clock network, {len(level.tree)} tree cells and {len(level.gates)} clock gates, differs from "
             f"sign-off's clock group: {len(traced - level.signoff_clock_group)} only traced, "
             f"{len(level.signoff_clock_group - traced)} only in sign-off's")
    emit(f"  the clocks reach {len(level.leaf_depths)} clock pins and {len(level.clocked_data_pins)} other pins"
         + (f", such as {level.clocked_data_pins[0]}" if level.clocked_data_pins else ""))
    patterns = [
        ("clock tree cells", level.tree, {i for i in level.instances if CLOCK_TREE_INSTANCE.match(i)},
         "named clkbuf* or clkload*"),
        ("clock gates", level.gates, {i for i, (c, _) in level.instances.items() if CLOCK_GATE_CELL.match(c)},
         "of cells ICG*"),
        ("registers", level.registers & set(level.instances),
         {i for i, (c, _) in level.instances.items() if REGISTER_CELL.match(c)}, "of cells SDF*, DFF*, DHL* or DLL*"),
    ]
    for label, found, named, pattern in patterns:
        agreement = "the pattern agrees" if found == named else \
            f"{len(found - named)} only by the nets or Liberty, {len(named - found)} only by name"
        emit(f"  {label}: {len(found)} by the nets or Liberty, {len(named)} {pattern}; {agreement}")
    emit("")

    # Units
    columns = [(column, label) for column, label in UNIT_COLUMNS
               if column == "clock" or any(values[column] for values in level.unit_mw.values())]
    first_levels = defaultdict(lambda: defaultdict(float))
    children = defaultdict(list)
    for (first, second), values in level.unit_mw.items():
        for column, value in values.items():
            first_levels[first][column] += value
        if second is not None:
            children[first].append(second)
    emit(f"  by unit; {level.shared_mw:.2f} mW of cells without a hierarchical name are shared out by the pins they reach")
    emit(f"  {'unit':44} {'total':>8}" + "".join(f" {label:>8}" for _, label in columns))

    def unit_line(label, values, indent):
        emit(f"  {' ' * indent}{label:{44 - indent}} {sum(values.values()):8.3f}"
             + "".join(f" {values[column]:8.3f}" for column, _ in columns))
        rows.extend(("unit", label, column, f"{values[column]:.4f}") for column, _ in columns)

    for first in sorted(first_levels, key=lambda unit: (unit == NO_UNIT, -sum(first_levels[unit].values()))):
        unit_line(first, first_levels[first], 0)
        if children[first]:
            for second in sorted(children[first], key=lambda key: -sum(level.unit_mw[(first, key)].values())):
                unit_line(second, level.unit_mw[(first, second)], 2)
            if any(level.unit_mw[(first, None)].values()):
                unit_line(f"{first} (own)", level.unit_mw[(first, None)], 2)
    emit("")

    # Activity behind the register and clock power
    emit(f"  registers by unit, per cycle of the workload's clock ({level.clock_rate / 2e6:.0f} MHz)")
    emit(f"  {'unit':44} {'flops':>6} {'clocked':>8} {'toggling':>8} {'reg int':>8} {'stopped':>8}")
    for unit in sorted(level.register_units, key=lambda unit: -level.register_units[unit][3]):
        number, pulses, toggles, internal, stopped = level.register_units[unit]
        emit(f"  {unit:44} {number:6d} {pulses:8.1f} {toggles:8.1f} {internal:8.3f} {stopped:8.3f}")
    emit("  (clocked: registers whose clock pulses, toggling: registers whose output changes, each a mean per")
    emit(f"   cycle; stopped: internal power of the registers whose clock pulses in under {100 * STOPPED:g}% of cycles)")
    emit("")
    emit("  register groups with the most internal power")
    emit(f"  {'register group':50} {'flops':>6} {'clocked':>8} {'toggling':>8} {'reg int':>8}")
    for group in sorted(level.register_groups, key=lambda key: -level.register_groups[key][3])[:REGISTER_GROUPS_SHOWN]:
        number, pulses, toggles, internal = level.register_groups[group]
        emit(f"  {group:50} {number:6d} {pulses:8.1f} {toggles:8.1f} {internal:8.3f}")
    emit("")
    emit("  clock tree")
    for gated, label in ((False, "ahead of the clock gates"), (True, "behind the clock gates")):
        cells = [instance for instance in level.tree if (instance in level.behind_gate) == gated]
        internal = sum(level.power(instance)[0] for instance in cells)
        switching = sum(level.power(instance)[1] for instance in cells)
        emit(f"  {f'{len(cells)} cells {label}, internal + switching':64} {internal:6.3f} + {switching:.3f}")
    if level.leaf_depths:
        depths = level.leaf_depths
        emit(f"  {'buffers and inverters from a clock port to a clock pin':64} "
             f"{min(depths)} to {max(depths)}, mean {sum(depths) / len(depths):.1f}")
    emit("")
    if level.gate_groups:
        emit("  clock gates, by the power behind them")
        emit(f"  {'clock gate':50} {'gates':>5} {'enabled':>8} {'at most':>8} {'flops':>6} {'mW':>8}")
        for name, number, mean, most, flops, behind_mw in level.gate_groups:
            emit(f"  {name:50} {number:5d} {100 * mean:7.1f}% {100 * most:7.1f}% {flops:6d} {behind_mw:8.3f}")
        emit("  (enabled: share of clock edges let through, the mean of the gates and the highest;")
        emit("   mW: power of the tree cells and registers behind the gates)")
    for problem in problems:
        emit(f"  FAIL: {problem}")
    return "\n".join(lines) + "\n", rows


def macro_clock_pins_mw(level, cell_name):
    """Internal power of a macro's clock pins, where its Liberty gives a
    flat energy for each clock edge; None where it does not."""
    cell = level.liberty.get(cell_name)
    if cell_name in level.partitions or cell is None or not cell.clock_energy:
        return None
    total = 0.0
    for instance, (instance_cell, _) in level.instances.items():
        if instance_cell != cell_name:
            continue
        for pin, energy in cell.clock_energy.items():
            rise, fall = energy.get("rise_power", [0.0]), energy.get("fall_power", [0.0])
            if max(rise) != min(rise) or max(fall) != min(fall):
                return None
            # Half the edges rise; energy in the library's load unit times volts squared
            total += level.rate(instance, pin) / 2 * (rise[0] + fall[0]) * cell.picojoules * 1e-9
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("out", help="sign-off's output folder of a run that included the power check")
    arguments = parser.parse_args()
    out = Path(arguments.out)

    # Read sign-off's figures, its instances table, the netlist it judged and the activity
    print(f"power breakdown: reading the sign-off run in {support.shown(out)}")
    level = Level(arguments.config, out)
    print(f"  {len(level.rows)} rows in the power table, {len(level.instances)} instances in the netlist, "
          f"{len(level.liberty)} Liberty cells, {len(level.activity)} pins with activity")

    # Trace the clocks, sort the instances into groups and units, and sum the activity
    level.connect()
    level.trace_clocks()
    level.sort_groups()
    problems = level.check()
    print(f"  {level.physical} rows of physical cells (decap, fill, taps) outside the netlist")
    level.share_units()
    level.gate_activity()
    level.register_activity()

    # Print and write the breakdown
    text, rows = report(level, problems)
    print(text, end="")
    (out / "power_breakdown.txt").write_text(text)
    with open(out / "power_breakdown.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["section", "name", "column", "mw"])
        writer.writerows(rows)
    print(f"power breakdown of {level.name}: written to {support.shown(out / 'power_breakdown.txt')} and .csv")
    if problems:
        sys.exit(support.MISS)


if __name__ == "__main__":
    # A crash is a run that could not be judged, never a miss
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        support.fail_to_run(f"{type(error).__name__}: {error}")
