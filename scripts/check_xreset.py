#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_support as support

CORE_PERIOD_PS = 1111
RING_PERIOD_PS = 4000
RING_PHASE_PS = 1300
RESET_CYCLES = 8
RUN_CYCLES = 20

# Edges after the reset pin falls by which every register of the domain holds
# its reset value (Banyoles-ASU interface, Clocks, resets and test). A
# partition's reset is already synchronous and passes only the register at its pin.
CORE_EFFECT = {"asu_top": 4}
PARTITION_CORE_EFFECT = 2
RING_EFFECT = 3

CONTROL = re.compile(r"(valid|ready|credit|_req|link_up|last|^scan_out|^stat_miss)$")
QUALIFIED = {
    "plane_rsp_flit": "plane_rsp_valid",
    "bank_req_data": "bank_req_valid",
    "rsp_data": "rsp_valid",
    "fill_req_line": "fill_req_valid",
    "evict_data": "evict_valid",
    "evict_line": "evict_req",
    "axi_awid": "axi_awvalid",
    "axi_awaddr": "axi_awvalid",
    "axi_awlen": "axi_awvalid",
    "axi_awsize": "axi_awvalid",
    "axi_awburst": "axi_awvalid",
    "axi_wdata": "axi_wvalid",
    "axi_wstrb": "axi_wvalid",
    "axi_arid": "axi_arvalid",
    "axi_araddr": "axi_arvalid",
    "axi_arlen": "axi_arvalid",
    "axi_arsize": "axi_arvalid",
    "axi_arburst": "axi_arvalid",
    "ring_out_flit": "ring_out_valid",
}


def rtl_ports(path, top):
    """Ports of a module in the project's RTL style, with their width text."""
    text = Path(path).read_text()
    header = re.search(rf"module\s+{top}\b.*?\((.*?)\);", text, re.S).group(1)
    header = re.sub(r"//[^\n]*|/\*.*?\*/", "", header, flags=re.S)
    return [(direction, width or "", name) for direction, width, name in
            re.findall(r"(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header)]


def domain(name):
    return "ring" if name.startswith("ring_out") else "core"


def write_testbench(path, top, ports, core_effect, package):
    inputs = [(width, name) for direction, width, name in ports if direction == "input"]
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    widths = {name: width for _, width, name in ports}
    has_ring = "ring_clk" in widths
    controls = [name for _, name in outputs if CONTROL.search(name)]
    data = [(name, QUALIFIED[name]) for _, name in outputs if name in QUALIFIED]
    lines = ["`timescale 1ps/100fs", "module xreset_tb;"]
    if package:
        lines.append(f"  import {package}::*;")

    # Inputs at zero, resets low, outputs free
    for width, name in inputs:
        lines.append(f"  logic {width + ' ' if width else ''}{name} = '0;")
    for width, name in outputs:
        lines.append(f"  logic {width + ' ' if width else ''}{name};")
    lines += ["  int core_edges = 0;", "  int ring_edges = 0;", "  int misses = 0;", "  int valid_samples = 0;"]
    for name in controls:
        lines.append(f"  int unknown_{name} = -1;")
    lines += ["", f"  {top} dut (.*);", ""]

    # Clocks and resets
    lines += [f"  always #{CORE_PERIOD_PS / 2:g} clk = ~clk;",
              "  always @(posedge clk) core_edges <= core_edges + 1;",
              f"  always @(negedge clk) if (core_edges == {RESET_CYCLES}) rst_n <= 1'b1;"]
    if has_ring:
        lines += [f"  initial #{RING_PHASE_PS} forever #{RING_PERIOD_PS / 2:g} ring_clk = ~ring_clk;",
                  "  always @(posedge ring_clk) ring_edges <= ring_edges + 1;",
                  f"  always @(negedge ring_clk) if (ring_edges == {RESET_CYCLES}) ring_rst_n <= 1'b1;"]

    # Sample the outputs between the edges of their clock
    for clock, counter, effect, kind in (("clk", "core_edges", core_effect, "core"),
                                         ("ring_clk", "ring_edges", RING_EFFECT, "ring")):
        names = [name for name in controls if domain(name) == kind]
        pairs = [(name, valid) for name, valid in data if domain(name) == kind]
        if not names and not pairs:
            continue
        lines.append(f"  always @(negedge {clock}) begin")
        for name in names:
            lines += [f"    if ($isunknown({name})) begin",
                      f"      unknown_{name} = {counter};",
                      f"      if ({counter} >= {effect}) begin",
                      "        misses++;",
                      f"        $display(\"unknown %s edge %0d value %b\", \"{name}\", {counter}, {name});",
                      "      end",
                      "    end"]
        for name, valid in pairs:
            if widths[valid]:
                lane = f"lane * ($bits({name}) / $bits({valid})) +: ($bits({name}) / $bits({valid}))"
                lines += [f"    for (int lane = 0; lane < $bits({valid}); lane++) begin",
                          f"      if ({counter} >= {effect} && {valid}[lane] === 1'b1) begin",
                          "        valid_samples++;",
                          f"        if ($isunknown({name}[{lane}])) begin",
                          "          misses++;",
                          f"          $display(\"unknown %s lane %0d edge %0d\", \"{name}\", lane, {counter});",
                          "        end",
                          "      end",
                          "    end"]
            else:
                lines += [f"    if ({counter} >= {effect} && {valid} === 1'b1) begin",
                          "      valid_samples++;",
                          f"      if ($isunknown({name})) begin",
                          "        misses++;",
                          f"        $display(\"unknown %s edge %0d\", \"{name}\", {counter});",
                          "      end",
                          "    end"]
        lines.append("  end")

    # Report when both domains have run their cycles after reset
    finish = [f"core_edges >= {RESET_CYCLES + RUN_CYCLES}"]
    if has_ring:
        finish.append(f"ring_edges >= {RESET_CYCLES + RUN_CYCLES}")
    lines += ["", "  initial begin", f"    wait ({' && '.join(finish)});"]
    for name in controls:
        kind = domain(name)
        lines.append(f"    $display(\"output %s {kind} known after edge %0d\", \"{name}\", unknown_{name} + 1);")
    lines += ["    $display(\"summary misses %0d valid_samples %0d core_edges %0d ring_edges %0d\", "
              "misses, valid_samples, core_edges, ring_edges);",
              "    $finish;", "  end", "endmodule", ""]
    path.write_text("\n".join(lines))
    return controls, data, [name for _, name in outputs if name not in controls and name not in QUALIFIED]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--netlist", help="a netlist of the level; default: its RTL")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--out")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    level = arguments.level
    work = Path(arguments.out or support.ROOT / "build/checks" / f"xreset_{level}")
    work.mkdir(parents=True, exist_ok=True)
    replaced = dict(item.split("=", 1) for item in arguments.replace)

    # Gather the sources: RTL from the design description, or a netlist
    if arguments.netlist:
        netlist = Path(arguments.netlist)
        if not netlist.exists():
            support.fail_to_run(f"no netlist {netlist}")
        print(f"xreset {level}: netlist {support.shown(netlist)}")
        modules, sources = support.netlist_sources(level, netlist)
        ports = modules[level]["ports"]
        files = support.simulation_files(sources, work)
        package = None
    else:
        description = support.ROOT / ("design.json" if level == "asu_top" else f"designs/{level}.json")
        sources = json.loads(description.read_text())["files"]
        for name in replaced:
            if name not in sources:
                support.fail_to_run(f"{name} is not a source of {level}")
        rtl = [support.ROOT / replaced.get(name, name) for name in sources if not name.startswith("macros/")]
        top_file = next(path for path in rtl if path.stem == level)
        ports = rtl_ports(top_file, level)
        files = [support.CLOCK_GATE_MODEL] + support.MACRO_MODELS + rtl
        package = "asu_pkg"
        print(f"xreset {level}: RTL from {support.shown(description)}")
        for name, copy in replaced.items():
            print(f"xreset {level}: {name} replaced by {copy}")
    core_effect = CORE_EFFECT.get(level, PARTITION_CORE_EFFECT)

    # Run from an all-X start with both resets held
    testbench = work / "xreset_tb.sv"
    controls, data, unchecked = write_testbench(testbench, level, ports, core_effect, package)
    print(f"xreset {level}: {len(controls)} control outputs, {len(data)} data outputs checked while valid")
    if unchecked:
        print(f"xreset {level}: not checked: {' '.join(unchecked)}")
    print(f"xreset {level}: resets held {RESET_CYCLES} cycles, then {RUN_CYCLES} cycles; "
          f"checked from core edge {core_effect} and ring edge {RING_EFFECT}")
    status, output, seconds = support.simulate(files + [testbench], "xreset_tb", work, arguments.timeout)
    summary = re.search(r"^summary misses (\d+) valid_samples (\d+) core_edges (\d+) ring_edges (\d+)", output, re.M)
    if status != 0 or summary is None:
        print("\n".join(output.splitlines()[-20:]))
        support.fail_to_run(f"simulation ended with status {status} and no summary")

    # Report each output and the first miss of each
    edges = {"core": int(summary.group(3)), "ring": int(summary.group(4))}
    effect = {"core": core_effect, "ring": RING_EFFECT}
    for name, kind, edge in re.findall(r"^output (\S+) (\S+) known after edge (-?\d+)", output, re.M):
        known = int(edge)
        verdict = "pass" if known <= effect[kind] else "FAIL"
        when = f"after {kind} edge {known}" if known < edges[kind] else "never"
        print(f"  {name:18} known {when}, {verdict}")
    first = {}
    for line in re.findall(r"^unknown .*$", output, re.M):
        first.setdefault(line.split()[1], line)
    for line in first.values():
        print(f"  first miss: {line}")
    misses, valid_samples = int(summary.group(1)), int(summary.group(2))
    print(f"xreset {level}: {misses} unknown samples after reset, {valid_samples} data samples with valid high, "
          f"simulation {seconds:.1f} s")
    sys.exit(support.MISS if misses else 0)


if __name__ == "__main__":
    main()
