#!/usr/bin/env python3
# Spare cell report

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_support as support

CELL_LEFS = [support.PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
DRIVE = re.compile(r"x(p?\d+)(p\d+)?(f|b|DC)?$")
SPARE = re.compile(r"spare_(c\d{2,3})_(\d+)")
TIE = re.compile(r"spare_(c\d{2,3})_tie(\d+)")
TIE_MASTER = re.compile(r"TIE(LO|HI)x1_ASAP7_75t_")
SCAN_REPEATER = re.compile(r"BUF$|HB\d$")
SCAN_OUT_GATE = re.compile(r"scan_out_gate_")
OTHER_CELL = re.compile(r"TAPCELL|FILLER|DECAP|TIE")
ROTATED = {"E", "W", "FE", "FW"}
PERCENTILE = 95


def function_of(master):
    """Master without its drive strength and threshold voltage (NAND2, SDFH)."""
    return DRIVE.sub("", STANDARD_CELL.sub("", master))


def counted(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


def read_lef(path, macros):
    """Class, size and pin directions of every macro of a LEF file."""
    macro = name = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            name = words[1]
            macro = macros[name] = {"class": "", "size": None, "pins": {}}
            pin = None
        elif macro is None:
            continue
        elif key == "CLASS" and pin is None:
            macro["class"] = " ".join(word for word in words[1:] if word != ";")
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            macro["pins"][pin] = ""
        elif key == "DIRECTION" and pin is not None:
            macro["pins"][pin] = words[1]
        elif key == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                macro = None


def cannot_parse(path, what):
    support.fail_to_run(f"{support.shown(path)}: {what}")


def read_components(stream, path, declared):
    """Master and placement (x, y, orientation) of every component."""
    components = {}
    statement = []
    for line in stream:
        if line.startswith("END COMPONENTS"):
            break
        words = line.split()
        if not words:
            continue
        statement += words
        if statement[-1] != ";":
            continue
        if statement[0] != "-" or len(statement) < 4:
            cannot_parse(path, f"unparsed component {' '.join(statement[:6])}")
        name, master = statement[1], statement[2]
        placement = None
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    placement = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                except (IndexError, ValueError):
                    cannot_parse(path, f"unparsed placement of {name}")
                break
        components[name] = (master, placement)
        statement = []
    else:
        cannot_parse(path, "COMPONENTS has no END")
    if statement:
        cannot_parse(path, f"unterminated component {' '.join(statement[:6])}")
    if len(components) != declared:
        cannot_parse(path, f"COMPONENTS declares {declared} components, {len(components)} were read")
    return components


def read_nets(stream, path, declared):
    """Connections of every net. A port stands as the component PIN."""
    nets = {}
    connections = None
    routing = False
    for line in stream:
        # Skip the wiring, which ends at the statement's semicolon
        if routing:
            if line.rstrip().endswith(";"):
                routing = False
                connections = None
            continue
        words = line.split()
        if not words:
            continue
        position = 0
        if connections is None:
            if words[0] == "END" and words[1:2] == ["NETS"]:
                break
            if words[0] != "-" or len(words) < 2:
                cannot_parse(path, f"unparsed net statement {' '.join(words[:6])}")
            connections = nets[words[1]] = []
            position = 2
        while position < len(words):
            word = words[position]
            if word == "(":
                try:
                    close = words.index(")", position)
                except ValueError:
                    cannot_parse(path, f"unparsed connection in net {' '.join(words[:6])}")
                connections.append((words[position + 1], words[position + 2]))
                position = close + 1
            elif word == ";":
                connections = None
                break
            elif word == "+":
                routing = words[-1] != ";"
                if not routing:
                    connections = None
                break
            else:
                cannot_parse(path, f"unparsed word {word} in net {' '.join(words[:6])}")
    else:
        cannot_parse(path, "NETS has no END")
    if connections is not None or routing:
        cannot_parse(path, "unterminated net before END NETS")
    if len(nets) != declared:
        cannot_parse(path, f"NETS declares {declared} nets, {len(nets)} were read")
    return nets


def read_def(path):
    """Design name, distance units, components and nets of a DEF file."""
    design = {"name": None, "units": None, "components": None, "nets": None}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "COMPONENTS":
                design["components"] = read_components(stream, path, int(words[1]))
            elif words[0] == "NETS":
                design["nets"] = read_nets(stream, path, int(words[1]))
    for key, value in design.items():
        if value is None:
            cannot_parse(path, f"no {key.upper() if key != 'units' else 'UNITS DISTANCE MICRONS'} statement")
    return design


def resolve_masters(design, macros):
    """Read the LEF of every macro and partition master; a top stands its unknown blocks."""
    unknown_blocks = set()
    for name, (master, _) in design["components"].items():
        if master in macros or master in unknown_blocks:
            continue
        if STANDARD_CELL.search(master):
            support.fail_to_run(f"{name} has the master {master}, which no cell LEF holds")
        for lef in (support.PLATFORM / "lef" / f"{master}.lef",
                    support.ROOT / "build" / master / "12_views" / f"{master}.lef"):
            if lef.exists():
                print(f"spares: master {master} from {support.shown(lef)}")
                read_lef(lef, macros)
                break
        if master in macros:
            continue
        if design["name"] != "asu_top":
            support.fail_to_run(f"{name} has the master {master}, which no LEF holds")
        print(f"spares: no LEF of {master}, so it stands as a block without pin directions")
        unknown_blocks.add(master)
    return unknown_blocks


def centre_and_box(placement, size, units):
    """Centre and outline of a placed cell in microns."""
    x, y, orientation = placement
    width, height = size
    if orientation in ROTATED:
        width, height = height, width
    left, bottom = x / units, y / units
    box = (left, bottom, left + width, bottom + height)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_file", help="default: build/LEVEL/final.def")
    parser.add_argument("--used-allowed", action="store_true",
                        help="ECO revision: a spare that breaks a rule is in use")
    parser.add_argument("--out", help="default: build/checks/spares/LEVEL")
    arguments = parser.parse_args()
    level = arguments.level
    def_path = Path(arguments.def_file or support.ROOT / "build" / level / "final.def")
    work = Path(arguments.out or support.ROOT / "build/checks/spares" / level)
    report_path = work / "spares.txt"
    work.mkdir(parents=True, exist_ok=True)
    report_path.unlink(missing_ok=True)
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    # Read the cell LEFs and the DEF
    start = time.monotonic()
    macros = {}
    for lef in CELL_LEFS:
        if not lef.exists():
            support.fail_to_run(f"no cell LEF {lef}")
        read_lef(lef, macros)
    print(f"spares {level}: {len(macros)} cell masters from {len(CELL_LEFS)} LEFs")
    if not def_path.exists():
        support.fail_to_run(f"no DEF {support.shown(def_path)}")
    print(f"spares {level}: reading {support.shown(def_path)}")
    design = read_def(def_path)
    components, nets, units = design["components"], design["nets"], design["units"]
    print(f"spares {level}: {len(components)} components and {len(nets)} nets "
          f"read in {time.monotonic() - start:.1f} s")
    unknown_blocks = resolve_masters(design, macros)

    # Map every connected pin to its net
    pin_net = {}
    for net, connections in nets.items():
        for component, pin in connections:
            if component != "PIN" and component not in components:
                support.fail_to_run(f"net {net} connects {component}, which is not a component")
            if (component, pin) in pin_net:
                support.fail_to_run(f"{component} {pin} is on both {pin_net[(component, pin)]} and {net}")
            pin_net[(component, pin)] = net

    def direction(component, pin):
        if component == "PIN":
            return "PORT"
        master = components[component][0]
        return "" if master in unknown_blocks else macros[master]["pins"].get(pin, "")

    def pins_of(component, wanted):
        master = components[component][0]
        return [pin for pin, kind in macros[master]["pins"].items() if kind == wanted]

    def shown_pins(connections):
        return ", ".join(f"port {pin}" if component == "PIN" else f"{component} {pin}"
                         for component, pin in connections)

    # Sort out spares, their ties and the other standard cells
    spares = {}
    ties = {}
    logic = []
    for name, (master, placement) in components.items():
        if name.startswith("spare_"):
            spare, tie = SPARE.fullmatch(name), TIE.fullmatch(name)
            if not spare and not tie:
                support.fail_to_run(f"{name} follows neither spare_<cluster>_<n> nor spare_<cluster>_tie<k>")
            if not STANDARD_CELL.search(master):
                support.fail_to_run(f"{name} has the master {master}, which is not a standard cell")
            if placement is None:
                support.fail_to_run(f"{name} is not placed")
            if tie:
                if not TIE_MASTER.match(master):
                    support.fail_to_run(f"{name} is named as a tie cell but has the master {master}")
                ties[name] = tie.group(1)
            else:
                spares[name] = spare.group(1)
        elif master in macros and macros[master]["class"].startswith("CORE") and not OTHER_CELL.match(master):
            if placement is None:
                support.fail_to_run(f"{name} is not placed")
            logic.append(name)
    if not spares:
        support.fail_to_run(f"no spare cell (spare_<cluster>_<n>) in {support.shown(def_path)}")
    print(f"spares {level}: {counted(len(spares), 'spare')}, {counted(len(ties), 'tie cell')}, "
          f"{counted(len(logic), 'other standard cell')}")

    # Tie nets
    tie_nets = {}
    tie_net = {}
    for tie in sorted(ties):
        outputs = pins_of(tie, "OUTPUT")
        net = pin_net.get((tie, outputs[0])) if outputs else None
        if net is None:
            print(f"spares {level}: note that {tie} drives no net")
            continue
        if net != tie:
            print(f"spares {level}: note that {tie} drives the net {net}")
        tie_nets[net] = tie
        tie_net[tie] = net

    # Judged inputs: every input of a gate, and D of a flop
    judged = {}
    for spare in spares:
        inputs = pins_of(spare, "INPUT")
        judged[spare] = ["D"] if function_of(components[spare][0]) == "SDFH" else inputs

    def scan_path(flop, output):
        """Follow a spare flop's output through single-load repeaters to a scan input."""
        net = pin_net.get((flop, output))
        driver = (flop, output)
        repeaters = []
        while True:
            if net is None:
                return None, f"output {output} reaches no scan input" + (
                    f" (repeaters {', '.join(repeaters)} end open)" if repeaters else "")
            loads = [connection for connection in nets[net] if connection != driver]
            through = f" through {', '.join(repeaters)}" if repeaters else ""
            if len(loads) != 1:
                found = shown_pins(loads) if loads else "nothing"
                return None, f"output {output} drives {found} on net {net}{through}, not exactly one scan input"
            component, pin = loads[0]
            if component == "PIN":
                return None, f"output {output} drives port {pin}{through}, not a scan input"
            function = function_of(components[component][0])
            if (function == "SDFH" and pin == "SI") or (SCAN_OUT_GATE.match(component) and pin == "A"):
                return f"{component} {pin}{through}", None
            repeater_outputs = pins_of(component, "OUTPUT") if SCAN_REPEATER.match(function) else []
            if len(repeater_outputs) != 1 or component in repeaters:
                return None, f"output {output} drives {component} {pin}{through}, not a scan input"
            repeaters.append(component)
            driver = (component, repeater_outputs[0])
            net = pin_net.get(driver)

    # Rule (a) on the spares' inputs, rule (b) on their outputs
    breaks = defaultdict(list)
    chains = {}
    for spare in sorted(spares):
        for pin in judged[spare]:
            net = pin_net.get((spare, pin))
            if net is None or net in tie_nets:
                continue
            drivers = [connection for connection in nets[net] if direction(*connection) in ("OUTPUT", "PORT")]
            source = f"driven by {shown_pins(drivers)}" if drivers else "which has no driver"
            breaks[spare].append(f"input {pin} is on net {net}, {source}, not by a spare tie")
        for pin in pins_of(spare, "OUTPUT"):
            if function_of(components[spare][0]) == "SDFH":
                reached, fault = scan_path(spare, pin)
                if fault:
                    breaks[spare].append(fault)
                else:
                    chains[spare] = reached
                continue
            net = pin_net.get((spare, pin))
            loads = [connection for connection in nets[net] if connection != (spare, pin)] if net else []
            if loads:
                breaks[spare].append(f"output {pin} drives {shown_pins(loads)} on net {net}")

    # Rule (a) on the tie nets: spare inputs only
    tie_faults = []
    for net, tie in sorted(tie_nets.items()):
        tie_output = pins_of(tie, "OUTPUT")[0]
        strays = [(component, pin) for component, pin in nets[net]
                  if (component, pin) != (tie, tie_output) and pin not in judged.get(component, ())]
        if strays:
            tie_faults.append(f"tie {tie} net {net} feeds {shown_pins(strays)}, "
                              "which is not a spare gate input or spare flop D")

    # Counts by function, master and cluster
    function_counts = Counter(function_of(components[spare][0]) for spare in spares)
    master_counts = Counter(components[spare][0] for spare in spares)
    clusters = defaultdict(lambda: {"spares": 0, "ties": 0, "centres": [], "boxes": []})
    for name, cluster in list(spares.items()) + list(ties.items()):
        master, placement = components[name]
        centre, box = centre_and_box(placement, macros[master]["size"], units)
        entry = clusters[cluster]
        entry["spares" if name in spares else "ties"] += 1
        entry["centres"].append(centre)
        entry["boxes"].append(box)

    say(f"Spare cells of {level} in {support.shown(def_path)}")
    say()
    say(f"{counted(len(spares), 'spare')} in {counted(len(clusters), 'cluster')}, "
        f"with {counted(len(ties), 'tie cell')}")
    say()
    say(f"{'Function':<12}{'Spares':>8}")
    for function, count in sorted(function_counts.items()):
        say(f"{function:<12}{count:>8}")
    say()
    say(f"{'Master':<24}{'Spares':>8}")
    for master, count in sorted(master_counts.items()):
        say(f"{master:<24}{count:>8}")
    say()
    say(f"{'Cluster':<9}{'Spares':>7}{'Ties':>6}{'Centre x':>11}{'Centre y':>11}"
        f"{'Left':>11}{'Bottom':>11}{'Right':>11}{'Top':>11}  (um)")
    centres = {}
    for cluster in sorted(clusters):
        entry = clusters[cluster]
        x = sum(centre[0] for centre in entry["centres"]) / len(entry["centres"])
        y = sum(centre[1] for centre in entry["centres"]) / len(entry["centres"])
        centres[cluster] = (x, y)
        boxes = entry["boxes"]
        outline = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                   max(box[2] for box in boxes), max(box[3] for box in boxes))
        say(f"{cluster:<9}{entry['spares']:>7}{entry['ties']:>6}{x:>11.3f}{y:>11.3f}"
            + "".join(f"{value:>11.3f}" for value in outline))
    say()
    say(f"{'Tie cell':<20}{'Master':<24}{'Net':<20}{'Loads':>6}")
    for tie in sorted(ties):
        net = tie_net.get(tie)
        loads = len(nets[net]) - 1 if net else 0
        say(f"{tie:<20}{components[tie][0]:<24}{net or '(none)':<20}{loads:>6}")
    say()

    # Distance from every other standard cell to the nearest cluster centre
    distances = []
    farthest = (-1.0, None)
    points = list(centres.values())
    for name in logic:
        master, placement = components[name]
        (x, y), _ = centre_and_box(placement, macros[master]["size"], units)
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in points)
        distances.append(distance)
        if distance > farthest[0]:
            farthest = (distance, name)
    if distances:
        distances.sort()
        percentile = distances[(PERCENTILE * len(distances) + 99) // 100 - 1]
        say(f"Manhattan distance from a standard cell to the nearest cluster centre ({len(distances)} cells)")
        say(f"  maximum          {farthest[0]:10.3f} um  ({farthest[1]})")
        say(f"  mean             {sum(distances) / len(distances):10.3f} um")
        say(f"  {PERCENTILE}th percentile  {percentile:10.3f} um")
    else:
        say("No other standard cell to measure distances from")
    say()

    # Decap and fill in the free sites of the rows
    decap = Counter()
    decap_area = fill_area = 0.0
    for name, (master, placement) in components.items():
        if master.startswith("DECAP") or master.startswith("FILLER"):
            width, height = macros[master]["size"]
            if master.startswith("DECAP"):
                decap[master] += 1
                decap_area += width * height
            else:
                fill_area += width * height
    say(f"{'Decap':<24}{'Cells':>8}")
    for master, count in sorted(decap.items()):
        say(f"{master:<24}{count:>8}")
    free_area = decap_area + fill_area
    share = 100.0 * decap_area / free_area if free_area else 0.0
    say(f"Decap: {sum(decap.values())} cells, {decap_area:.1f} um2, {share:.1f}% of the free area of "
        f"{free_area:.1f} um2 that decap and fill take")
    say()

    # Scan links of the spare flops
    for flop in sorted(chains):
        say(f"Scan: {flop} QN reaches {chains[flop]}")
    if chains:
        say()

    # Judge the rules, or count the spares in use in an ECO revision
    failures = list(tie_faults)
    if arguments.used_allowed:
        used = Counter(function_of(components[spare][0]) for spare in breaks)
        say(f"{'Function':<12}{'Used':>6}{'Unused':>8}")
        for function, count in sorted(function_counts.items()):
            say(f"{function:<12}{used[function]:>6}{count - used[function]:>8}")
        say(f"{'All':<12}{len(breaks):>6}{len(spares) - len(breaks):>8}")
        say()
        for spare in sorted(breaks):
            say(f"USED: {spare} {function_of(components[spare][0])} in {spares[spare]}: {'; '.join(breaks[spare])}")
        if breaks:
            say()
    else:
        for spare in sorted(breaks):
            for fault in breaks[spare]:
                failures.append(f"{spare} {function_of(components[spare][0])} in {spares[spare]}: {fault}")
    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        say(f"spares {level}: FAIL, {counted(len(failures), 'rule break')}")
    elif arguments.used_allowed:
        say(f"spares {level}: PASS, {len(breaks)} of {len(spares)} spares in use")
    else:
        say(f"spares {level}: PASS, every spare input tied and every spare output free")
    report_path.write_text("\n".join(lines) + "\n")
    print(f"spares {level}: report in {support.shown(report_path)}, {time.monotonic() - start:.1f} s in all")
    return support.MISS if failures else 0


if __name__ == "__main__":
    sys.exit(main())
