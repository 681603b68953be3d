# Banyoles-ASU

Banyoles-ASU is the memory-side atomic serializer of a scale-up GPU fabric, one per
HBM stack. It takes 32-bit atomics (integer add, min, max, logic, exchange,
compare-and-swap, FP32 and BF16x2 add) from eight credit-based fabric planes, hashes
each line to one of four banks, executes it against a direct-mapped cache of hot
lines beside the bank's SRAMs, and returns the old value. Misses are filled and dirty
lines written back over a 256-bit AXI4 port, and control registers sit on a
daisy-chained ring. It is built in ASAP7 at 900 MHz as a two-level hierarchy: an
L-shaped top with one ingress partition and four copies of the bank partition.

<img src="doc/images/asu_top.png" alt="Routed top level" width="320">

The routed top level: the ingress under the plane pins at the south-west, bank0 above
it, bank2 and bank3 in the north-west quarter, bank1 in the south-east corner, and the
notch for the HBM controller at the north-east, with the AXI4 pins on its south edge.

**The design is not signed off.** Every level is routed and has its GDS. Both
partitions give SIGNOFF PASS; the top does not yet, and what fails is listed in
[signoff/pending](signoff/pending) and below.

## Targets and results

Figures are from commit bb82000 (whose RTL is that of e200d77), except the
mutant scores of the ingress and the top, which are from the testbench of 0a0e334,
and the top's IR drop, which is from its power grid of f1a39bc; each comes from the
run named in the last column ([runs/](runs/README.rst) has the records). Slack is at the slow corner (SS,
0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV and the
specification's uncertainty, from sign-off's own extraction. SRAM timing is an
estimate, because the macros have a typical view only.

| Target | Specification | asu_bank | asu_ingress | asu_top | Run |
|---|---|---|---|---|---|
| Setup slack, `clk` at 900 MHz, SS, 5% OCV | ≥ 0 | +19.1 ps | +15.4 ps | +108.5 ps | sign-off, each level |
| Hold slack, FF | ≥ 0 | +3.8 ps | +8.5 ps | +7.9 ps | sign-off, each level |
| Setup TNS, SS | 0 | 0 | 0 | 0 | sign-off, each level |
| Stage reached | GDS | routed, GDS, views | routed, GDS, views | routed, GDS | runs R07 to R09 |
| Global-route overflow | 0 | 0 | 0 | 0 | runs R07 to R09 |
| Cell area, routed (macros apart) | | 4,006 um2 | 13,515 um2 | 2,516 um2 own | sign-off `placement` |
| Die | | 154.1 x 59.4 um | 154.1 x 151.5 um | L of 342.1 x 483.8 um less a 171.1 x 241.9 um notch | sign-off `placement` |
| Shift mode at 100 MHz, setup and hold | ≥ 0 | met | met | met | sign-off, each level |
| Flat timing across the levels, func and shift (own check) | ≥ 0 | | | setup +49.8 ps, hold +2.1 ps | `check-flat-timing` |
| Port budgets: planes 540 ps, AXI4 390 ps, ring 1.6 ns | as specified | derived, met | derived, met | met | sign-off `sdc`, `slack` |
| SLVT share | ≤ 25% | 3.2% | 5.6% | 3.4% | `check-vt` |
| Utilization at the floorplan | 52%, 50% | 51.8% | 50.0% | 49.2% of the L | `check-utilization` |
| Scan shift through every chain, four-state reset (own checks) | pass | pass | pass | pass (22 chains) | `check-scan`, `check-xreset` |
| Clock skew of the levels' mean leaf clocks (own check) | ≤ 40 ps | | | 18.1 ps slow, 18.9 ps fast | `check-clock-tree` |
| Channels between partitions | ≤ 12 um | | | 11.8 to 12.0 um | `check-utilization` |
| Signal layers | M1-M6, M1-M7 | met | met | met | sign-off `routing` |
| Static IR drop, share of 3% | 1%, 1%, 2% | 0.86% | 0.24% | **2.006%** with the partitions' power, on the M7 grid of f1a39bc (3.36% before it) | sign-off `ir`, runs R12, R09 |
| Hit latency, integer | ≤ 12 cycles | | | 12 | bench `latency` |
| Hit latency, floating point | ≤ 14 cycles | | | 12 | bench `latency` |
| Hits, all planes and banks | 4 per cycle | | | 4000 per 1,000 cycles | bench `workload` |
| One word, integer / FP | 1 per cycle / 1 per 3 | | | 1000 / 333 per 1,000 cycles | bench `same_address` |
| Cells (estimate) | 22,000, 22,000, 9,000 | 16,732 | 60,787 | 6,339 own | synthesis |
| `REPLAY_DEPTH` | 4 to 16 | 16 | | | runs R02 |
| Placed WNS / TNS, ideal clocks | ≥ −56 ps | +76 / 0 ps | +12 / 0 ps | +182 / 0 ps | runs R03, R06, R04 |
| DRC, LVS, router violations | clean | clean | clean | clean | sign-off `drc`, `lvs`, `routing` |
| Lines / branches covered | ≥ 90% | 99.4 / 97.2% | 100 / 100% | 99.7 / 98.3% | sign-off `coverage` |
| Mutants caught, all / control draw | ≥ 85% / 70% | 97 / 95% | 93 / 90% | 90 / 80% | sign-off `mutants`, runs R10, R11, `fn` |
| Power of the workload | | 34.2 mW | 14.6 mW | 3.3 mW own | sign-off `power` |
| Sign-off verdict | SIGNOFF PASS | **PASS** | **PASS** | FAIL | runs R10, R11, R09 |

## What is closed and what is open

**RTL freeze.** The RTL is frozen at commit e200d77. From there on, an RTL change needs
a reason from a sign-off report, a review or a failing test, written in its commit.

Closed:

- Every level is synthesized at full size, placed on its designed floorplan, given its
  clock tree, routed and merged to GDS, with LEF and Liberty views of both partitions
  for the top. The top is the L of the specification, pins on the edges it names.
- Setup and hold are met at the slow and fast corners in both modes at every level,
  and across the hierarchy by flat timing. DRC, LVS and routing are clean at every
  level, and the partitions' IR drop is within their share.
- The testbench's eleven runs pass, and its five figures meet their goals. The two
  protocol models pass (`make model`). Every own check passes but the IR drop across
  the levels, which cannot run until the top's whole run counts the partitions'
  power.
- Both partitions are signed off: whole runs on clean checkouts give SIGNOFF PASS,
  the bank on bb82000 (run R10) and the ingress on c5c3e30 (run R11). The top's
  mutant draw is caught at 27 of 30.

Open (each row is in [signoff/pending](signoff/pending) with its figure):

- `asu_top`: IR drop 2.006% on VDD against its 2% share with the partitions' power
  drawn at their pins, on the M7 grid of f1a39bc (run R12; 3.36% before it), whose
  layout shows -0.6 ps of hold in the router's own report and has not been timed by
  sign-off; `constrained` on the 20 partition scan outputs, fixed in the partitions'
  views and not yet judged again by a whole run; `record`.
- The IR check across levels (own check) cannot run until the top's whole run counts
  the partitions' power; with the figures of run R12 the bank and the top together
  drop 2.86%, within the specification's 3%.
- `make signoff` exists but has not yet been run whole from a clean checkout; the
  figures above come from the stage targets and separate sign-off runs.
- The deferred-eviction ECO revision is not started.
- Weaknesses seen and not yet acted on: about a quarter of the partitions' cells are
  hold buffers on scan-shift paths between flops on different clock branches; two
  clock-gate enables of the bank come straight from ports, so the back end delays
  those gates' clocks; 109 um of the north-west quarter above bank3 is unused,
  because the ingress sets the L's height; the response pool bypass, which fixed the
  latency, has had no independent review of its own.
- SRAM timing and power are estimates, because the macros have typical views only.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, the router, the simulator and the equivalence checker), OpenROAD,
Verilator, KLayout, the ASAP7 platform under `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off. The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | Sign-off's function checks of the top (lock, design, bench, coverage, mutants) and of both partitions (lock, design), the bank's flow through placement with its equivalence proof and floorplan check, and sign-off's early checks of every level. CI runs it through `.ci/run`. |
| `make bench` | The testbench's runs on the RTL |
| `make model` | The two protocol models (outside CI) |
| `make LEVEL-STAGE` | One stage of one level: `synth`, `floorplan`, `scan`, `pdn`, `place`, `stitch`, `detail`, `cts`, `repair`, `groute`, `route`, `final`, `gds`; `views` for the partitions |
| `make checks` | The project's own checks: scan shift through every chain, the four-state reset check, SLVT share, flat timing, clock tree across levels, utilization and channels, IR drop across levels |
| `make check-bad` | Each own check on its bad input, which it must fail |
| `make signoff` | Every level from an empty build folder to GDS, then sign-off of each level and the own checks |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels, one module per file, and shared wrappers |
| `macros/` | Behavioural models of the two SRAM macros |
| `tb/` | The self-checking top-level testbench and its reference model |
| `tests/cases/` | Case files that the testbench replays; `tests/checks/` holds the own checks' bad inputs |
| `model/` | Murphi models of the bank's messages and pipeline |
| `flow/` | Constraints by level and mode, stage scripts and settings |
| `tools/` | Everything that names the in-house tools, with their versions |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, the locked limits, and the open items |
| `doc/` | Specification, interface, review table and integration notes |
| `runs/` | The run table and a record of each run that decided something |
