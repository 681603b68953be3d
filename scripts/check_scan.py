#!/usr/bin/env python3
# Scan shift simulation

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_support as support

COMPARED_BITS = 64
SHIFT_PERIOD_NS = 10
CLOCK_PORTS = ("clk", "ring_clk")
INVERT = str.maketrans("01", "10")


def chain_record(level):
    """Chain lengths as the stitching step wrote them."""
    listing = support.ROOT / "build" / level / "scan_chains.txt"
    log = support.ROOT / "build" / level / "6_stitch.log"
    if listing.exists():
        pairs = [line.split()[:2] for line in listing.read_text().splitlines() if line.strip()]
        return {int(index): int(length) for index, length in pairs}, listing
    if log.exists():
        found = re.findall(r"^Chain (\d+)(?: on \S+)?: (\d+) flops", log.read_text(), re.M)
        return {int(index): int(length) for index, length in found}, log
    return {}, None


def eco_gains(log):
    """Scan flops that the ECO stage put on each chain, which must hold every new register."""
    if not log.exists():
        support.fail_to_run(f"no ECO log {support.shown(log)}")
    text = log.read_text()
    registers = re.search(r"^The change list adds \d+ cells, (\d+) of them registers\.$", text, re.M)
    if not registers:
        support.fail_to_run(f"{support.shown(log)} gives no count of new registers")
    gains = {}
    for index, count in re.findall(r"^Chain (\d+) gains (\d+) scan flops\.$", text, re.M):
        gains[int(index)] = gains.get(int(index), 0) + int(count)
    if sum(gains.values()) != int(registers.group(1)):
        support.fail_to_run(f"{support.shown(log)} puts {sum(gains.values())} of its "
                            f"{registers.group(1)} new registers on a chain")
    return gains


def partition_chain(index):
    """Partition and chain behind a chain of the top (Banyoles-ASU interface, Scan chains)."""
    if index < 16:
        return "asu_bank", index % 4
    if index < 20:
        return "asu_ingress", index - 16
    return None, index


def scan_cells(modules, name):
    cells = modules[name]["cells"]
    count = sum(number for master, number in cells.items() if master.startswith("SDF"))
    for master, number in cells.items():
        if master in modules:
            count += number * scan_cells(modules, master)
    return count


def write_testbench(path, top, ports, cycles, width):
    inputs = [(name, width_text) for direction, width_text, name in ports if direction == "input"]
    clocks = [name for name, _ in inputs if name in CLOCK_PORTS]
    tied = [f"    .{name}('0)" for name, _ in inputs if name not in CLOCK_PORTS + ("scan_en", "scan_in")]
    connections = [f"    .{name}({name})" for name in clocks]
    connections += ["    .scan_en(1'b1)", "    .scan_in(scan_in)", "    .scan_out(scan_out)"] + tied
    half = SHIFT_PERIOD_NS // 2
    path.write_text(f"""`timescale 1ns/1ps
module scan_tb;
  reg {', '.join(f'{name} = 0' for name in clocks)};
  reg [{width - 1}:0] scan_in = 0;
  wire [{width - 1}:0] scan_out;
  integer cycle;

  {top} dut (
{(',' + chr(10)).join(connections)}
  );

  initial begin
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = {{$urandom, $urandom}};
      #{half} {' '.join(f'{name} = 1;' for name in clocks)}
      #{half} {' '.join(f'{name} = 0;' for name in clocks)}
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("shift done");
    $finish;
  end
endmodule
""")


def measured_length(columns, outputs):
    """Input, length and inversion at which the output repeats an input, if any."""
    count = len(outputs)
    for delay in range(count - COMPARED_BITS):
        for index, inputs in enumerate(columns):
            for parity in (0, 1):
                source = inputs.translate(INVERT) if parity else inputs
                if outputs[delay:] == source[:count - delay]:
                    return index, delay + 1, parity
    return None, None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--netlist")
    parser.add_argument("--eco-log", help="ECO stage log whose new scan flops add to the recorded lengths")
    parser.add_argument("--out")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    level = arguments.level
    work = Path(arguments.out or support.ROOT / "build/checks" / f"scan_{level}")
    work.mkdir(parents=True, exist_ok=True)

    # Read the netlist and the partitions it holds
    netlist = Path(arguments.netlist) if arguments.netlist else support.latest_file(level, [".v"])
    if netlist is None or not netlist.exists():
        support.fail_to_run(f"no stitched netlist of {level} in build/{level}")
    print(f"scan {level}: netlist {support.shown(netlist)}")
    modules, sources = support.netlist_sources(level, netlist)
    ports = modules[level]["ports"]
    scan_port = [width for direction, width, name in ports if name == "scan_in"]
    if not scan_port:
        support.fail_to_run(f"{level} has no scan_in port")
    width = int(re.match(r"\[(\d+):", scan_port[0]).group(1)) + 1 if scan_port[0] else 1

    # Expected length of each chain
    expected, record = chain_record(level)
    for index in range(width):
        partition, chain = partition_chain(index) if level == "asu_top" else (None, index)
        if partition:
            lengths, _ = chain_record(partition)
            if chain in lengths:
                expected[index] = lengths[chain]
    missing = [index for index in range(width) if index not in expected]
    if missing:
        support.fail_to_run(f"no recorded length for chains {missing} (record: {record})")
    lengths_from = support.shown(record)

    # Add the flops of an ECO to the chains they joined
    if arguments.eco_log:
        eco_log = Path(arguments.eco_log)
        gains = eco_gains(eco_log)
        for index, count in sorted(gains.items()):
            if index not in range(width):
                support.fail_to_run(f"{support.shown(eco_log)} adds flops to chain {index}, which {level} lacks")
            expected[index] += count
        added = " ".join(f"{index}:+{count}" for index, count in sorted(gains.items())) or "none"
        lengths_from = f"{lengths_from} and {support.shown(eco_log)} ({added})"
    total = scan_cells(modules, level)
    print(f"scan {level}: {width} chains, {total} scan cells, lengths from {lengths_from}")
    print(f"scan {level}: expected lengths " + " ".join(f"{index}:{expected[index]}" for index in range(width)))

    # Shift a random pattern through every chain
    cycles = max(expected.values()) + COMPARED_BITS
    testbench = work / "scan_tb.sv"
    write_testbench(testbench, level, ports, cycles, width)
    files = support.simulation_files(sources, work) + [testbench]
    print(f"scan {level}: shifting {cycles} cycles at {SHIFT_PERIOD_NS} ns")
    status, output, seconds = support.simulate(files, "scan_tb", work, arguments.timeout)
    rows = re.findall(r"^shift \d+ ([01xz]+) ([01xz]+)$", output, re.M)
    if status != 0 or "shift done" not in output or len(rows) != cycles:
        print("\n".join(output.splitlines()[-20:]))
        support.fail_to_run(f"simulation ended with status {status} after {len(rows)} of {cycles} cycles")
    print(f"scan {level}: simulation took {seconds:.1f} s")

    # Compare each output with its input, delayed by the chain length
    failed = 0
    columns = ["".join(row[0][width - 1 - index] for row in rows) for index in range(width)]
    for index in range(width):
        inputs = columns[index]
        outputs = "".join(row[1][width - 1 - index] for row in rows)
        length = expected[index]
        parity = length % 2
        source = inputs.translate(INVERT) if parity else inputs
        sense = "inverted" if parity else "true"
        if outputs[length - 1:] == source[:cycles - length + 1]:
            print(f"chain {index:2}: {length} cells, output {sense}, pass")
            continue
        failed += 1
        found_input, found, found_parity = measured_length(columns, outputs)
        if found is None:
            unknown = outputs.count("x") + outputs.count("z")
            print(f"chain {index:2}: FAIL, output repeats no scan input ({unknown} of {cycles} samples unknown), "
                  f"expected {length} cells")
        else:
            print(f"chain {index:2}: FAIL, output repeats scan_in[{found_input}] after {found} cells, "
                  f"{'inverted' if found_parity else 'true'}, expected {length} cells, {sense}")
    covered = total == sum(expected.values())
    if not covered:
        print(f"scan {level}: FAIL, {total} scan cells but the chains hold {sum(expected.values())}")

    print(f"scan {level}: {width - failed} of {width} chains pass, {total} scan cells, simulation {seconds:.1f} s")
    sys.exit(support.MISS if failed or not covered else 0)


if __name__ == "__main__":
    main()
