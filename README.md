# Banyoles-ASU

Banyoles-ASU is the memory-side atomic serializer of a scale-up GPU fabric, one per
HBM stack. It takes 32-bit atomics (integer add, min, max, logic, exchange,
compare-and-swap, FP32 and BF16x2 add) from eight credit-based fabric planes, hashes
each line to one of four banks, executes it against a direct-mapped cache of hot
lines beside the bank's SRAMs, and returns the old value. Misses are filled and
dirty lines written back over a 256-bit AXI4 port, and control registers sit on a
daisy-chained ring. It is built in ASAP7 at 900 MHz as a two-level hierarchy: an
L-shaped top with one ingress partition and four copies of the bank partition.

![Placed top level](doc/images/asu_top_placed.png)

The design is **not signed off**. This revision reaches placement at every level and
routing of the bank; see [What is closed and what is open](#what-is-closed-and-what-is-open).

## Targets and results

FIGURES_TABLE

## What is closed and what is open

OPEN_LIST

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, the router, the simulator and the equivalence checker), OpenROAD,
Verilator, KLayout, the ASAP7 platform under `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks (lock, design, bench, mutants), the bank's flow through placement with its equivalence proof and floorplan check, and sign-off's early checks of every level. CI runs it through `.ci/run`. |
| `make bench` | The testbench's runs on the RTL |
| `make model` | The two protocol models (outside CI) |
| `make LEVEL-STAGE` | One stage of one level: `synth`, `floorplan`, `scan`, `pdn`, `place`, `stitch`, `detail`, `picture`; for partitions also `cts`, `repair`, `groute`, `route`, `final`, `gds`, `views` |
| `make checks` | The project's own checks: scan shift through every chain, the four-state reset check, SLVT share |
| `make signoff` | Every level from a clean checkout to GDS, then sign-off |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels, one module per file, and shared wrappers |
| `macros/` | Behavioural models of the two SRAM macros |
| `tb/` | The self-checking top-level testbench and the reference model |
| `tests/cases/` | Case files that the testbench replays |
| `model/` | Murphi models of the bank's messages and pipeline |
| `flow/` | Constraints by level and mode, stage scripts and settings |
| `tools/` | Everything that names the in-house tools |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, the locked limits, and the list of open items |
| `doc/` | Specification, interface, review table and integration notes |
| `runs/` | The run table and a record of each run that decided something |
