#!/usr/bin/env python3
"""Write the gates of a change list as a module of its own, and merge a synthesis of it back."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_diff import read_liberty


def read_change(path):
    """Lines of a change list by kind."""
    items = {"net": [], "cell": [], "register": [], "connect": [], "remove": []}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        words = line.split(" ", 1)
        items[words[0]].append(line)
    return items


def tcl_words(text):
    """Split a line of Tcl list syntax with braces into words."""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char == " " and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def parse_instance(line):
    kind, name, master, pins = tcl_words(line)
    pin_words = pins.split()
    return name, master, dict(zip(pin_words[0::2], pin_words[1::2]))


def verilog_expression(function):
    """A Liberty function in Verilog operators."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\s+", " ", text).strip()


def write_module(arguments, cells):
    items = read_change(arguments.change)
    gates = [parse_instance(line) for line in items["cell"]]
    registers = [parse_instance(line) for line in items["register"]]
    driven = {}
    for name, master, pins in gates:
        for pin, net in pins.items():
            if cells[master].pins[pin]["direction"] == "output":
                driven[net] = name
    read_elsewhere = set()
    for line in items["connect"]:
        read_elsewhere.add(line.split()[3])
    for name, master, pins in registers:
        read_elsewhere.add(pins["D"])

    inputs = []
    for name, master, pins in gates:
        for pin, net in pins.items():
            if cells[master].pins[pin]["direction"] != "output" and net not in driven and net not in inputs:
                inputs.append(net)
    outputs = [net for net in driven if net in read_elsewhere]
    missing = read_elsewhere - set(driven)
    if missing:
        print(f"FAIL: nets read outside the gates that no gate drives: {sorted(missing)[:5]}")
        return 2

    ports = {}
    lines = ["module eco_patch ("]
    port_names = []
    for index, net in enumerate(inputs):
        ports[net] = f"in_{index}"
        port_names.append(f"  input in_{index}")
    for index, net in enumerate(outputs):
        ports[net] = f"out_{index}"
        port_names.append(f"  output out_{index}")
    lines.append(",\n".join(port_names))
    lines.append(");")
    wires = {}
    for net in driven:
        if net not in ports:
            wires[net] = f"w_{len(wires)}"
            lines.append(f"  wire {wires[net]};")
    local = {**ports, **wires}
    for name, master, pins in gates:
        output = next(pin for pin in pins if cells[master].pins[pin]["direction"] == "output")
        function = cells[master].pins[output]["function"]
        expression = verilog_expression(function)
        expression = re.sub(r"[A-Za-z_]\w*", lambda found: local[pins[found.group(0)]], expression)
        lines.append(f"  assign {local[pins[output]]} = {expression};")
    lines.append("endmodule")
    Path(arguments.module).write_text("\n".join(lines) + "\n")
    with open(arguments.ports, "w") as listing:
        for net in inputs:
            listing.write(f"input {ports[net]} {net}\n")
        for net in outputs:
            listing.write(f"output {ports[net]} {net}\n")
    print(f"Wrote {arguments.module}: {len(gates)} gates, {len(inputs)} inputs, {len(outputs)} outputs.")
    return 0


def merge(arguments, cells):
    items = read_change(arguments.change)
    ports = {}
    for line in Path(arguments.ports).read_text().splitlines():
        direction, port, net = line.split()
        ports[port] = net
    text = Path(arguments.synthesized).read_text()
    body = text[text.index(";", text.index("module")) + 1:text.index("endmodule")]
    assigns = re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body)
    if assigns:
        print(f"FAIL: the synthesized patch joins ports directly ({assigns[:3]}), which no spare can carry")
        return 2
    instances = re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.M | re.S)
    if not instances:
        print(f"FAIL: no cell in {arguments.synthesized}")
        return 2
    nets = {}
    new_nets = []

    def net_of(name):
        name = name.strip().lstrip("\\")
        if name in ports:
            return ports[name]
        if name not in nets:
            nets[name] = f"eco_rnet_{len(nets) + 1}"
            new_nets.append(nets[name])
        return nets[name]

    lines = ["# Netlist change of the routed design, its gates synthesized again for delay"]
    gate_lines = []
    for index, (master, name, connections) in enumerate(instances, 1):
        if master not in cells:
            print(f"FAIL: the synthesized patch uses {master}, which no Liberty file holds")
            return 2
        pins = re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", connections)
        words = " ".join(f"{pin} {net_of(net)}" for pin, net in pins if net)
        gate_lines.append(f"cell eco_rcell_{index} {master} {{{words}}}")
    kept = set(ports.values())
    for line in items["register"]:
        kept.update(parse_instance(line)[2].values())
    for line in items["net"]:
        if line.split()[1] in kept:
            lines.append(line)
    lines += [f"net {net}" for net in new_nets]
    lines += gate_lines + items["register"] + items["connect"] + items["remove"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"Wrote {arguments.out}: {len(gate_lines)} gates in place of {len(items['cell'])}.")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["module", "merge"])
    parser.add_argument("--change", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--module", help="Verilog of the gates (module)")
    parser.add_argument("--ports", required=True, help="ports of the module and their nets")
    parser.add_argument("--synthesized", help="synthesized module (merge)")
    parser.add_argument("--out", help="change list with the synthesized gates (merge)")
    arguments = parser.parse_args()
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    if arguments.mode == "module":
        return write_module(arguments, cells)
    return merge(arguments, cells)


if __name__ == "__main__":
    sys.exit(main())
