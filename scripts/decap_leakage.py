#!/usr/bin/env python3
# Decap cell leakage estimate

import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_support as support

KIT = Path(os.environ.get("ASAP7_KIT", "/opt/pdk/asap7"))
LIBERTY = support.PLATFORM / "lib/NLDM"
FLAVOURS = ("L", "SL", "R")
THRESHOLD = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
SIZES = (1, 2, 4, 6, 10)
CORNERS = ("TT", "SS", "FF")
REFERENCE = "TIELOx1"
DECAP = re.compile(r"DECAPx(\d+)_ASAP7_75t_(SL|L|R)$")

# The supply current is read at the 0 V rail, because at 0.7 V a double
# resolves the current in the model's 1 mOhm terminal resistors only to
# about 0.1 pA. It must match the sum of the gate currents within this.
SUM_TOLERANCE = 0.01
DEVICE_CURRENTS = ("igtot", "igidl", "igisl", "ijsb", "ijdb")
# Range of the reference cell's simulated over Liberty leakage
LIBERTY_RATIO = (0.5, 2.0)
# Largest distance of a gate from its rail, in V
GATE_TOLERANCE = 0.01
TIMEOUT_S = 120


def master_name(cell, flavour):
    return f"{cell}_ASAP7_75t_{flavour}"


def read_corner(corner):
    """Supply, temperature and reference-cell leakage of one Liberty corner."""
    figures = {}
    for flavour in FLAVOURS:
        path = LIBERTY / f"asap7sc7p5t_SIMPLE_{THRESHOLD[flavour]}_{corner}_nldm_211120.lib.gz"
        if not path.exists():
            support.fail_to_run(f"no Liberty file {path}")
        text = gzip.open(path, "rt").read()
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, re.M)
        temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)\s*;", text, re.M)
        unit = re.search(r'^\s*leakage_power_unit\s*:\s*"1pW"\s*;', text, re.M)
        if not (voltage and temperature and unit):
            support.fail_to_run(f"{path.name} lacks nom_voltage, nom_temperature or a 1pW leakage unit")
        leakage = cell_leakage(text, master_name(REFERENCE, flavour))
        if leakage is None:
            support.fail_to_run(f"{path.name} has no VDD leakage for {master_name(REFERENCE, flavour)}")
        figures[flavour] = (float(voltage.group(1)), float(temperature.group(1)), leakage, path.name)
    supplies = {(voltage, temperature) for voltage, temperature, _, _ in figures.values()}
    if len(supplies) != 1:
        support.fail_to_run(f"the {corner} Liberty files disagree on supply or temperature: {sorted(supplies)}")
    voltage, temperature = supplies.pop()
    return {"voltage": voltage, "temperature": temperature,
            "liberty_pw": {flavour: figure[2] for flavour, figure in figures.items()},
            "files": [figure[3] for figure in figures.values()]}


def cell_leakage(text, cell):
    """VDD leakage of a cell in pW: its unconditional value, else the mean over its states."""
    start = text.find(f"cell ({cell})")
    if start < 0:
        return None
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    plain, conditional = [], []
    for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.S):
        value = re.search(r"value\s*:\s*([-\d.eE+]+)", group)
        if value is None or not re.search(r"related_pg_pin\s*:\s*VDD\b", group):
            continue
        (conditional if "when" in group else plain).append(float(value.group(1)))
    values = plain or conditional
    return sum(values) / len(values) if values else None


def read_subcircuits(path):
    """Every subcircuit of a netlist, as logical lines without comments or annotations."""
    subcircuits = {}
    lines = []
    for raw in open(path):
        line = raw.rstrip("\n")
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:].strip()
        elif line.strip() and not line.startswith("*"):
            lines.append(line.strip())
    current = None
    for line in lines:
        # Drop the extractor's $X= and $w= annotations
        line = line.split(" $")[0].strip()
        words = line.split()
        if words[0].lower() == ".subckt":
            current = [line]
            subcircuits[words[1]] = current
        elif current is not None:
            current.append(line)
            if words[0].lower() == ".ends":
                current = None
    return subcircuits


def extract_cell(subcircuits, cell):
    """Deck text of a cell and of the parasitic subcircuits it instantiates."""
    order = []

    def visit(name):
        if name in order:
            return
        if name not in subcircuits:
            support.fail_to_run(f"the kit's netlist has no subcircuit {name}")
        for line in subcircuits[name][1:]:
            if line[0] in "xX":
                visit(line.split()[-1])
        order.append(name)

    visit(cell)
    devices = []
    text = []
    for name in order:
        for line in subcircuits[name]:
            words = line.split()
            if line[0] in "mM":
                # Device names take the N prefix for the OSDI model, and the
                # layout width goes because the model takes no W parameter
                words = ["N" + words[0]] + [word for word in words[1:] if not word.upper().startswith("W=")]
                if name == cell:
                    devices.append({"name": words[0], "gate": words[2], "model": words[5],
                                    "parameters": {word.split("=")[0].upper() for word in words[6:] if "=" in word}})
                line = " ".join(words)
            text.append(line)
    pins = subcircuits[cell][0].split()[2:]
    return "\n".join(text), pins, devices


def write_deck(path, cell, corner, setting, models, cell_text, pins, devices):
    voltage = setting["voltage"]
    deck = [f"{cell} leakage at {corner}, {voltage:.2f} V, {setting['temperature']:g} C",
            f".include {models}",
            cell_text,
            f".temp {setting['temperature']:g}",
            # The VDD branch current jitters by picoamperes from rounding and
            # stalled the Newton iterations of some cells at the default ABSTOL
            ".option abstol=1e-11",
            "vss vss 0 0",
            f"vdd vdd 0 {voltage:g}"]
    nodes = ["vss" if pin.upper() == "VSS" else "vdd" if pin.upper() == "VDD" else f"open_{pin.lower()}"
             for pin in pins]
    deck.append(f"x1 {' '.join(nodes)} {cell}")
    probes = ["i(vss)", "i(vdd)"]
    for device in devices:
        node = f"x1.{device['gate'].lower()}"
        level = voltage if device["model"].lower().startswith("nmos") else 0
        deck.append(f".nodeset v({node})={level:g}")
        probes.append(f"v({node})")
        probes += [f"@n.x1.{device['name'].lower()}[{current}]" for current in DEVICE_CURRENTS]
    deck += [".control", "op", f"print {' '.join(probes)}", ".endc", ".end", ""]
    path.write_text("\n".join(deck))


def simulate(deck, setting, devices):
    """Supply current of one deck and its gate tunnelling part in A, or the reason there is none."""
    log = deck.with_suffix(".log")
    try:
        result = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent, capture_output=True,
                                text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, f"ngspice ran past {TIMEOUT_S} s"
    except FileNotFoundError:
        return None, "no ngspice on PATH"
    output = result.stdout + result.stderr
    log.write_text(output)
    where = f"(see {support.shown(log)})"
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^\s*([iv]\([\w.#%]+\)|@[\w.#%]+\[\w+\])\s*=\s*([-+\d.eE]+)\s*$", line)
        if match:
            values[match.group(1).lower()] = float(match.group(2))
    errors = [line.strip() for line in output.splitlines() if re.search(r"error|could not|cannot", line, re.I)]
    if result.returncode != 0 or "i(vss)" not in values:
        reason = errors[0] if errors else f"exit {result.returncode} and no supply current"
        return None, f"{reason} {where}"

    # Trust only a plain Newton solution, because the fall-backs were seen to end on wrong currents
    fallback = [line.strip() for line in output.splitlines() if re.search(r"stepping|transient op", line, re.I)]
    if fallback:
        return None, f"the operating point needed {fallback[0]!r} {where}"

    # Check that every transistor is on, its gate at the opposite rail
    for device in devices:
        node = f"v(x1.{device['gate'].lower()})"
        level = setting["voltage"] if device["model"].lower().startswith("nmos") else 0
        if node not in values:
            return None, f"no voltage {node} {where}"
        if abs(values[node] - level) > GATE_TOLERANCE:
            return None, f"{node} is {values[node]:.3f} V, not {level:g} V {where}"

    # Check the supply current against the sum of the gate currents
    supply = values["i(vss)"]
    gate = 0.0
    other = 0.0
    for device in devices:
        for current in DEVICE_CURRENTS:
            key = f"@n.x1.{device['name'].lower()}[{current}]"
            if key not in values:
                return None, f"no device current {key} {where}"
            if current == "igtot":
                gate += abs(values[key])
            else:
                other += abs(values[key])
    if supply <= 0:
        return None, f"supply current {supply:.4g} A, not positive {where}"
    if abs(supply - gate) > SUM_TOLERANCE * supply:
        return None, (f"supply current {supply:.4g} A against {gate:.4g} A of gate tunnelling "
                      f"and {other:.4g} A of GIDL and junction current {where}")
    ignored = set(re.findall(r"unrecognized parameter \((\w+)\) - ignored", output))
    return {"supply": supply, "gate": gate, "other": other, "ignored": ignored}, None


def read_model_switches(models):
    """Leakage switches of every model card of a model file."""
    switches = {}
    model = None
    for line in open(models):
        words = line.split()
        if words[:1] == [".model"]:
            model = words[1]
            switches[model] = {}
        elif model and line.startswith("+"):
            for key, value in re.findall(r"(\w+)\s*=\s*([-\w.+]+)", line):
                if key.lower() in ("igcmod", "igbmod", "gidlmod", "jss", "jsws", "jswgs"):
                    switches[model][key.lower()] = value
    return switches


def read_def(path):
    """Design name and the number of components of each master."""
    design = None
    declared = None
    masters = Counter()
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if words[0] == "-":
                if len(words) < 3:
                    support.fail_to_run(f"unparsed component line in {support.shown(path)}: {line.strip()!r}")
                masters[words[2]] += 1
    if declared is None:
        support.fail_to_run(f"{support.shown(path)} has no COMPONENTS section")
    if sum(masters.values()) != declared:
        support.fail_to_run(f"{support.shown(path)} declares {declared} components, {sum(masters.values())} were read")
    return design or path.stem, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs="+", action="extend", default=[], metavar="FILE",
                        help="layouts whose decap components are counted")
    parser.add_argument("--out", default=str(support.ROOT / "build/checks/decap_leakage"))
    parser.add_argument("--models", default=str(KIT / "models/ngspice"),
                        help="folder of the ngspice model cards 7nm_TT.pm, 7nm_SS.pm, 7nm_FF.pm")
    parser.add_argument("--osdi", default=str(KIT / "models/osdi/bsimcmg.osdi"))
    parser.add_argument("--netlists", default=str(KIT / "netlist"))
    arguments = parser.parse_args()
    work = Path(arguments.out)
    decks = work / "decks"
    decks.mkdir(parents=True, exist_ok=True)
    report_path = work / "decaps.txt"
    report_path.unlink(missing_ok=True)
    start = time.monotonic()

    # Count the components of each layout
    layouts = []
    for def_file in arguments.defs:
        path = Path(def_file)
        if not path.exists():
            support.fail_to_run(f"no DEF {support.shown(path)}")
        design, masters = read_def(path)
        decaps = sum(count for master, count in masters.items() if master.startswith("DECAP"))
        print(f"decap leakage: {design}: {sum(masters.values())} components, {decaps} decaps in {support.shown(path)}")
        layouts.append((design, masters, path))

    # Read the corners from the Liberty headers
    settings = {corner: read_corner(corner) for corner in CORNERS}
    for corner, setting in settings.items():
        print(f"decap leakage: {corner} at {setting['voltage']:.2f} V, {setting['temperature']:g} C "
              f"from {', '.join(setting['files'])}")

    # Load the compact model before any deck is read
    osdi = Path(arguments.osdi)
    if not osdi.exists():
        support.fail_to_run(f"no compiled BSIM-CMG model {osdi}")
    (decks / ".spiceinit").write_text(f"osdi {osdi.resolve()}\n")

    # Read the leakage switches of the model cards
    switches = {}
    for corner in CORNERS:
        models = Path(arguments.models) / f"7nm_{corner}.pm"
        if models.exists():
            switches[corner] = read_model_switches(models)
    for corner, cards in switches.items():
        used = {card: cards.get(card, {}) for card in cards if re.match(r"[np]mos_(lvt|rvt|slvt)$", card)}
        without = [card for card, values in used.items() if values.get("igcmod", "0") != "1"]
        if without:
            support.fail_to_run(f"7nm_{corner}.pm models no gate tunnelling (IGCMOD=0) in {', '.join(without)}, "
                                f"which leaves a decap no leakage to estimate")

    # Simulate every decap and the reference cell at every corner
    cells = [f"DECAPx{size}" for size in SIZES] + [REFERENCE]
    parameters = set()
    current = {}
    failures = []
    for flavour in FLAVOURS:
        netlist = Path(arguments.netlists) / f"asap7sc7p5t_28_{flavour}.sp"
        if not netlist.exists():
            support.fail_to_run(f"no cell netlist {netlist}")
        subcircuits = read_subcircuits(netlist)
        print(f"decap leakage: {len(subcircuits)} subcircuits in {netlist}")
        for cell in cells:
            master = master_name(cell, flavour)
            cell_text, pins, devices = extract_cell(subcircuits, master)
            if not devices:
                support.fail_to_run(f"{master} has no transistor in {netlist.name}")
            parameters.update(*(device["parameters"] for device in devices))
            for corner in CORNERS:
                deck = decks / f"{master}_{corner}.cir"
                models = Path(arguments.models) / f"7nm_{corner}.pm"
                write_deck(deck, master, corner, settings[corner], models, cell_text, pins, devices)
                figures, reason = simulate(deck, settings[corner], devices)
                if reason:
                    failures.append(f"{master} {corner}: {reason}")
                    print(f"decap leakage: {master} {corner}: FAILED, {reason}")
                    continue
                current[master, corner] = figures
            done = [f"{corner} {current[master, corner]['supply'] * 1e12:.3f} pA" for corner in CORNERS
                    if (master, corner) in current]
            print(f"decap leakage: {master} ({len(devices)} transistors): {', '.join(done) or 'no figure'}")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        support.fail_to_run(f"{len(failures)} of {len(cells) * len(FLAVOURS) * len(CORNERS)} simulations gave no figure")

    power_nw = {key: figures["supply"] * settings[key[1]]["voltage"] * 1e9 for key, figures in current.items()}
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    # Report the figure per cell
    say("Estimated leakage of the decap cells")
    say("")
    say("These figures are estimates, because the Liberty views hold no decap cell. Each comes from a DC")
    say("operating point of the cell's transistor netlist in the ASAP7 kit, simulated with the kit's")
    say("BSIM-CMG model cards in ngspice. Only gate tunnelling remains in a decap, because each of its")
    say("transistors is on with no drain-source voltage.")
    say("")
    for corner, cards in switches.items():
        sample = cards.get("nmos_lvt", {})
        junction = sorted({key.upper() for card in cards.values() for key in card if key.startswith("js")})
        say(f"Model card 7nm_{corner}.pm: IGCMOD={sample.get('igcmod', '?')} (gate to channel, source and drain), "
            f"IGBMOD={sample.get('igbmod', '?')} (gate to body), GIDLMOD={sample.get('gidlmod', '?')}, "
            + (f"junction currents {', '.join(junction)}." if junction else "no junction current parameter."))
    areas = sorted(parameters & {"ASEJ", "ADEJ", "PSEJ", "PDEJ"})
    if areas:
        say(f"The cell netlists give the junction geometry {', '.join(areas)}.")
    else:
        say("The cell netlists give no junction areas, so junction leakage is zero and is not included.")
    if any(card.get("igbmod", "0") == "0" for cards in switches.values() for card in cards.values()):
        say("Gate to body tunnelling is off in the model cards and is not included either.")
    ignored = sorted({name.upper() for figures in current.values() for name in figures["ignored"]})
    if ignored:
        say(f"The compiled model ignored these model card parameters: {', '.join(ignored)}.")
    spread = max(abs(figures["supply"] - figures["gate"]) / figures["supply"] for figures in current.values())
    other = max(figures["other"] for figures in current.values())
    say(f"In every simulation the VSS current matches the sum of the transistors' gate currents within "
        f"{spread * 100:.2g}%, and GIDL and junction currents add up to {other:.2g} A at most.")
    say("")
    header = f"{'master':<24}" + "".join(f"{corner + ' (nW)':>14}" for corner in CORNERS)
    say(header)
    say("-" * len(header))
    for flavour in FLAVOURS:
        for size in SIZES:
            master = master_name(f"DECAPx{size}", flavour)
            say(f"{master:<24}" + "".join(f"{power_nw[master, corner]:>14.5f}" for corner in CORNERS))
    say("")
    say("Corner settings, from the Liberty headers:")
    for corner, setting in settings.items():
        say(f"  {corner}: {setting['voltage']:.2f} V, {setting['temperature']:g} C")

    # Compare the reference cell with its Liberty leakage
    say("")
    say(f"{REFERENCE} is simulated the same way and compared with its Liberty leakage (pW):")
    header = f"{'cell':<24}{'corner':>8}{'simulated':>12}{'Liberty':>12}{'ratio':>8}"
    say(header)
    say("-" * len(header))
    outside = []
    ratios = []
    for flavour in FLAVOURS:
        master = master_name(REFERENCE, flavour)
        for corner in CORNERS:
            simulated = power_nw[master, corner] * 1000
            liberty = settings[corner]["liberty_pw"][flavour]
            ratio = simulated / liberty if liberty > 0 else float("inf")
            say(f"{master:<24}{corner:>8}{simulated:>12.3f}{liberty:>12.3f}{ratio:>8.2f}")
            ratios.append(ratio)
            if not LIBERTY_RATIO[0] <= ratio <= LIBERTY_RATIO[1]:
                outside.append(f"{master} {corner}")

    say(f"The simulated {REFERENCE} leakage is {min(ratios):.2f} to {max(ratios):.2f} times its Liberty figure, "
        f"so the decap figures may be low by a similar factor.")

    # Add up the decaps of each layout, and of the partitions it instantiates
    own = {}
    for design, masters, path in layouts:
        decaps = {master: count for master, count in masters.items() if master.startswith("DECAP")}
        unknown = [master for master in decaps if not DECAP.match(master) or (master, CORNERS[0]) not in power_nw]
        if unknown:
            support.fail_to_run(f"{support.shown(path)} has decap masters without a figure: {', '.join(sorted(unknown))}")
        own[design] = (sum(decaps.values()),
                       [sum(count * power_nw[master, corner] for master, count in decaps.items()) / 1000
                        for corner in CORNERS])
    if layouts:
        say("")
        say("Estimated decap leakage of each layout (uW):")
        header = f"{'design':<26}{'decaps':>9}" + "".join(f"{corner:>10}" for corner in CORNERS) + "  DEF"
        say(header)
        say("-" * len(header))
    for design, masters, path in layouts:
        count, totals = own[design]
        say(f"{design:<26}{count:>9}" + "".join(f"{total:>10.4f}" for total in totals) + f"  {support.shown(path)}")
        partitions = {master: number for master, number in masters.items() if master in own and master != design}
        if partitions:
            count += sum(number * own[master][0] for master, number in partitions.items())
            totals = [total + sum(number * own[master][1][index] for master, number in partitions.items())
                      for index, total in enumerate(totals)]
            label = f"{design} with partitions"
            say(f"{label:<26}{count:>9}" + "".join(f"{total:>10.4f}" for total in totals) + "  "
                + ", ".join(f"{number} x {master}" for master, number in sorted(partitions.items())))
    empty = [design for design, (count, _) in own.items() if count == 0]
    if empty:
        say(f"No decap component in {', '.join(empty)}.")

    print(f"decap leakage: {len(current)} simulations in {time.monotonic() - start:.1f} s")
    if outside:
        support.fail_to_run(f"{REFERENCE} is outside {LIBERTY_RATIO[0]:g} to {LIBERTY_RATIO[1]:g} times "
                            f"its Liberty leakage at {', '.join(outside)}, so the method is not trusted")
    report_path.write_text("\n".join(lines) + "\n")
    print(f"decap leakage: table in {support.shown(report_path)}")


if __name__ == "__main__":
    main()
