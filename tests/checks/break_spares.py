#!/usr/bin/env python3
# Spare gate taken off its tie or loaded

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_spares as spares

SEQUENTIAL = re.compile(r"SDF|DFF|DHL|DLL|ICG")

parser = argparse.ArgumentParser()
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--live-input", action="store_true", help="move a spare gate input onto a logic net")
fault.add_argument("--load", action="store_true", help="give a spare gate output a logic load")
parser.add_argument("source")
parser.add_argument("copy")
arguments = parser.parse_args()

# Read the cells and the connectivity
macros = {}
for lef in spares.CELL_LEFS:
    spares.read_lef(lef, macros)
design = spares.read_def(Path(arguments.source))
components, nets = design["components"], design["nets"]
pin_net = {}
for net, connections in nets.items():
    for connection in connections:
        pin_net[connection] = net


def pins(component, wanted):
    master = components[component][0]
    return [pin for pin, kind in macros.get(master, {"pins": {}})["pins"].items() if kind == wanted]


def is_spare(component):
    return component.startswith("spare_")


def is_logic(component):
    master = components[component][0] if component in components else ""
    return (not is_spare(component) and master in macros and spares.STANDARD_CELL.search(master)
            and not re.match(r"TAPCELL|FILLER|DECAP|TIE", master) and not SEQUENTIAL.match(master))


tie_nets = {net for net, connections in nets.items()
            if any(spares.TIE.fullmatch(component) for component, _ in connections)}
near_spares = {net for net, connections in nets.items() if any(is_spare(component) for component, _ in connections)}
gates = sorted(name for name in components
               if spares.SPARE.fullmatch(name) and spares.function_of(components[name][0]) != "SDFH")
if not gates:
    sys.exit(f"no spare gate in {arguments.source}")

# Logic cells whose every net stays clear of the spares, and the nets they drive
clear = [name for name in sorted(components) if is_logic(name)
         and not any(pin_net.get((name, pin)) in near_spares for pin in pins(name, "INPUT") + pins(name, "OUTPUT"))]
logic_nets = [pin_net[(name, pins(name, "OUTPUT")[0])] for name in clear
              if pins(name, "OUTPUT") and (name, pins(name, "OUTPUT")[0]) in pin_net]
if not logic_nets:
    sys.exit(f"no logic net clear of the spares in {arguments.source}")

text = Path(arguments.source).read_text()
nets_start = re.search(r"^NETS (\d+) ;", text, re.M)


def statement(net):
    """Start, end of the name and end of a net's statement in the NETS section."""
    found = re.compile(r"^\s*-\s+" + re.escape(net) + r"(?=\s)", re.M).search(text, nets_start.end())
    return found.start(), found.end(), text.index(";", found.end())


def connection(component, pin):
    return re.compile(r"\s*\(\s*" + re.escape(component) + r"\s+" + re.escape(pin) + r"\s*\)")


def take_off(net, component, pin):
    start, _, end = statement(net)
    found = connection(component, pin).search(text, start, end)
    return (found.start(), found.end(), "")


def put_on(net, component, pin):
    _, name_end, _ = statement(net)
    return (name_end, name_end, f" ( {component} {pin} )")


edits = []
if arguments.live_input:
    # Move the first tied input of the first spare gate onto a logic net
    spare, pin = next(((gate, pin) for gate in gates for pin in pins(gate, "INPUT")
                       if pin_net.get((gate, pin)) in tie_nets), (None, None))
    if spare is None:
        sys.exit(f"no spare gate input on a tie net in {arguments.source}")
    tie_net, logic_net = pin_net[(spare, pin)], logic_nets[0]
    edits += [take_off(tie_net, spare, pin), put_on(logic_net, spare, pin)]
    message = f"moved {spare} {pin} from the tie net {tie_net} onto the logic net {logic_net}"
else:
    # Move the first input of a clear logic cell onto the first spare gate's output
    spare = gates[0]
    output = pins(spare, "OUTPUT")[0]
    cell, pin = next((name, pin) for name in clear for pin in pins(name, "INPUT") if (name, pin) in pin_net)
    old_net = pin_net[(cell, pin)]
    edits.append(take_off(old_net, cell, pin))
    spare_net = pin_net.get((spare, output))
    if spare_net:
        edits.append(put_on(spare_net, cell, pin))
    else:
        # Give the output a net of its own, ahead of END NETS
        spare_net = f"{spare}_{output}"
        end = text.index("\nEND NETS", nets_start.end()) + 1
        edits.append((end, end, f"    - {spare_net} ( {spare} {output} ) ( {cell} {pin} ) + USE SIGNAL ;\n"))
        count = int(nets_start.group(1))
        edits.append((nets_start.start(), nets_start.end(), f"NETS {count + 1} ;"))
    message = f"moved {cell} {pin} from {old_net} onto {spare_net}, the output {output} of {spare}"

# Apply the edits from the end of the file backwards
for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
Path(arguments.copy).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.copy).write_text(text)
print(message)
print(f"wrote {arguments.copy}")
