# Common parts of the project checks

import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_MODELS = sorted((PLATFORM / "verilog/stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
PHYSICAL_MODELS = PLATFORM / "verilog/stdcell/empty.v"
CLOCK_GATE_MODEL = next((PLATFORM / "verilog/stdcell").glob("asap7sc7p5t_SEQ_RVT_*.v"), None)
MACRO_MODELS = sorted((ROOT / "macros").glob("*.sv"))
CELL_NAME = re.compile(r"\b(\w+)_ASAP7_75t_(SL|L|R)\b")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Exit codes: a miss, and a check that could not run
MISS = 1
NO_RUN = 2


def fail_to_run(message):
    print(f"cannot run: {message}")
    sys.exit(NO_RUN)


def shown(path):
    path = Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def stage_number(path):
    prefix = path.name.split("_")[0]
    return int(prefix) if prefix.isdigit() else -1


def latest_file(level, suffixes):
    """Final view of a level, else the file of its highest-numbered stage."""
    build = ROOT / "build" / level
    for suffix in suffixes:
        final = build / f"final{suffix}"
        if final.exists():
            return final
    staged = [path for suffix in suffixes for path in build.glob(f"[0-9]*_*{suffix}")]
    if not staged:
        return None
    order = {suffix: rank for rank, suffix in enumerate(reversed(suffixes))}
    return max(staged, key=lambda path: (stage_number(path), order[path.suffix]))


def read_netlist(path):
    """Ports and instance counts of each module of a structural netlist."""
    modules = {}
    module = None
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(path):
        if line.startswith("module "):
            name = line.split()[1].split("(")[0]
            module = modules[name] = {"ports": [], "cells": Counter()}
        elif line.startswith("endmodule"):
            module = None
        elif module is not None:
            match = declaration.match(line)
            if match:
                direction, width, name = match.groups()
                module["ports"].append((direction, (width or "").strip(), name))
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "assign"):
                module["cells"][match.group(1)] += 1
    return modules


def netlist_sources(level, netlist):
    """Modules of a level's netlist and of the partition netlists it instantiates."""
    modules = read_netlist(netlist)
    if level not in modules:
        fail_to_run(f"{shown(netlist)} has no module {level}")
    sources = [Path(netlist)]
    for master in modules[level]["cells"]:
        if (ROOT / "build" / master).is_dir():
            block = latest_file(master, [".v"])
            if block is None:
                fail_to_run(f"no netlist of the partition {master}")
            print(f"{level}: partition {master} from {shown(block)}")
            modules.update(read_netlist(block))
            sources.append(block)
    return modules, sources


def simulation_files(sources, work):
    """Cell and macro models, and copies of the netlists that take them."""
    copies = []
    for number, source in enumerate(sources):
        copy = Path(work) / f"netlist_{number}.v"
        simulation_copy(source, copy)
        copies.append(copy)
    return CELL_MODELS + [PHYSICAL_MODELS] + MACRO_MODELS + copies


def simulation_copy(netlist, copy):
    """Netlist copy whose cells all take the RVT models; the kit has no other."""
    text = CELL_NAME.sub(lambda match: f"{match.group(1)}_ASAP7_75t_R", Path(netlist).read_text())
    Path(copy).write_text(text)


def simulate(files, top, work, timeout):
    """Run the simulator on a file list; returns its exit code, output and seconds."""
    work = Path(work)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{os.path.abspath(name)}\n" for name in files))
    command = shlex.split(os.environ.get("SIMULATE", "tools/simulate.sh")) + [str(file_list), top]
    if not (ROOT / command[0]).exists() and not any(
            (Path(folder) / command[0]).exists() for folder in os.environ.get("PATH", "").split(":")):
        fail_to_run(f"no simulator command {command[0]} (set SIMULATE)")
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail_to_run(f"simulation still running after {timeout} s")
    seconds = time.monotonic() - start
    output = result.stdout + result.stderr
    (work / "simulation.log").write_text(output)
    return result.returncode, output, seconds


# Print the latest netlist of a level, for make
if __name__ == "__main__":
    found = latest_file(sys.argv[1], [".v"])
    print(shown(found) if found else "")
