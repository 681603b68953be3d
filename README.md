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

The routed top level, 342.1 x 345.6 um: the ingress under the plane pins at the
south-west with bank2 and bank3 stacked above it, bank1 and bank0 stacked in the
south-east quarter, the AXI unit in the band between bank0 and the notch, and the
notch for the HBM controller at the north-east, with the AXI4 pins on its south edge.
Placed views of every level, which show macros, halos and cells, are in
[doc/images](doc/images).

Releases, each made by one `make signoff` on a clean checkout of its commit, from an
empty build folder (records in [runs/](runs/README.rst)):

| Release | Commit | Run | What it signs off |
|---|---|---|---|
| 1.0 | caccc4b | R20 | The base revision at every level (`asu_bank`, `asu_ingress`, `asu_top`) and the ECO revision's bank `asu_bank-eco`, each SIGNOFF PASS with sign-off's release bars; the ECO top `asu_top-eco` was OPEN on `frozen` |
| 1.1 | fb38d99 | R22 | Both revisions at every level: `asu_bank`, `asu_ingress`, `asu_top`, `asu_bank-eco` and `asu_top-eco`, each SIGNOFF PASS with the release bars, every own check of both revisions passing and every own check failing on its bad input |

Release 1.1 is the current one: the design is signed off in both revisions.

## Targets and results

Every figure in these tables comes from the release run R22, one `make signoff` on a
clean checkout of commit fb38d99 (record in [runs/](runs/README.rst)), unless its last
column says otherwise. Slack is at the slow corner (SS, 0.63 V, 100 C) for setup and
the fast corner for hold, with 5% OCV and the specification's uncertainty, from
sign-off's own extraction. SRAM timing comes from the macros' typical views, derated.
Power is sign-off's figure as the limits count it: standard cells, the SRAMs' own
Liberty power, and a full-load estimate for each SRAM added on top, so each SRAM is
counted twice and the IR drops, computed from that total, are an upper bound.

| Target | Specification | asu_bank | asu_ingress | asu_top | Source |
|---|---|---|---|---|---|
| Sign-off verdict, with the release bars | SIGNOFF PASS | **PASS** | **PASS** | **PASS** | sign-off, R22 |
| Setup slack, `clk` at 900 MHz, SS, 5% OCV | ≥ 0 | +4.2 ps | +8.3 ps | +92.4 ps | sign-off `slack` |
| Hold slack, FF | ≥ 0 | +8.1 ps | +7.6 ps | +10.1 ps | sign-off `slack` |
| Shift mode at 100 MHz, setup / hold | ≥ 0 | +3.45 ns / +8.1 ps | +2.45 ns / +7.6 ps | +0.80 ns / +10.1 ps | sign-off `slack` |
| Flat timing across the levels, func: setup SS / hold FF (own check) | ≥ 0 | | | +33.6 / +4.9 ps | `check-flat-timing` |
| Flat timing, shift: setup SS / hold FF (own check) | ≥ 0 | | | +795.9 / +4.9 ps | `check-flat-timing` |
| Port budgets: planes 540 ps, AXI4 390 ps, ring 1.6 ns | as specified | derived, met | derived, met | met | sign-off `sdc`, `slack` |
| Clock skew at port registers | ≤ 55.6 ps | 13.3 ps | 27.7 ps | 21.7 ps | sign-off `clocks` |
| Mean leaf clocks of the levels (own check) | ≤ 40 ps | | | 20.7 ps slow, 7.8 ps fast | `check-clock-tree` |
| Die | | 154.1 x 59.4 um | 154.1 x 151.5 um | L of 342.1 x 345.6 um less a 171.1 x 172.8 um notch | sign-off `placement` |
| Die area (bounding box at the top) | 9,000-9,300; 23,000-23,700; ≤ 125,000 um2 | 9,151 um2 | 23,336 um2 | 118,245 um2 | sign-off `goals` |
| Utilization at the floorplan | 52%, 50% | 51.8% | 50.0% | 68.9% of the L | `check-utilization` |
| Channels between partitions | ≤ 12 um | | | 11.8 to 12.0 um | `check-utilization`, `check-top-floorplan` |
| Cells, routed (taps and fill apart) | estimate 22,000, 22,000, 9,000 | 20,780 | 79,969 | 18,709 own | sign-off `placement` |
| Cell area, routed (macros apart) | | 3,799 um2 | 13,340 um2 | 2,211 um2 own | sign-off `placement` |
| SLVT share | ≤ 25% | 1.2% | 5.9% | 3.0% | `check-vt` |
| Signal layers | M1-M6, M1-M7 | met | met | met | sign-off `routing` |
| DRC, LVS, router violations | clean | clean | clean | clean | sign-off `drc`, `lvs`, `routing` |
| Static IR drop, share of 3% | 1%, 1%, 2% | 0.86% | 0.29% | 1.35% VDD, 1.90% VSS | sign-off `ir` |
| IR drop of a partition under the top (own check) | ≤ 3% | 2.76% | 2.19% | | `check-ir` |
| Power on the workload run, as signed off | | 34.57 mW: 5.50 cells, 22.67 SRAMs' Liberty power, 6.40 added estimates | 15.02 mW, all cells | 155.82 mW: 2.52 own cells, 4 x 34.57 banks, 15.02 ingress | sign-off `power`, `make power-breakdown` |
| Scan shift through every chain, four-state reset (own checks) | pass | pass | pass | pass (22 chains) | `check-scan`, `check-xreset` |
| Hit latency, integer / floating point | ≤ 12 / ≤ 14 cycles | | | 12 / 12 | bench `latency` |
| Hits, all planes and banks | 4 per cycle | | | 4000 per 1,000 cycles | bench `workload` |
| One word, integer / FP | 1 per cycle / 1 per 3 | | | 1000 / 333 per 1,000 cycles | bench `same_address` |
| Lines / branches covered | ≥ 90% | 99.4 / 97.2% | 100 / 100% | 99.7 / 98.3% | sign-off `coverage` |
| Mutants caught, all / control draw | ≥ 85% / 70% | 97 / 95% | 100 / 100% | 97 / 95% | sign-off `mutants` |

The ECO revision, from the same run R22:

| Target | Limit | ECO bank | ECO top |
|---|---|---|---|
| Sign-off verdict, with the release bars | SIGNOFF PASS | **PASS** | **PASS** |
| What its sign-off covers | | the ECO bank's routed layout, with the base bank's limits and a `[frozen]` table against the base bank | the base top's layout, read from the base top's DEF, with the ECO bank's timing views and GDS in each bank's place: both modes at both corners, IR drop with the ECO bank's power, DRC and LVS of the merged GDS, `levels`; no `[frozen]` table, since its layout is the base top's DEF itself |
| Cells added or moved in the bank master | ≤ 400 | 180 added, 0 moved (2 removed, 201 swapped in Vt) | |
| Frozen outline, pins, pin order, placement, clock tree | unchanged | unchanged but the two new flops on an existing leaf | the base top's DEF |
| Power grid (own check, `make asu_bank_eco-check-grid`) | unchanged | unchanged | |
| Scan shift through every chain (own check) | pass | pass, chain 1 with 1,558 flops | |
| Equivalence to the patched RTL | proved | proved | |
| Setup / hold slack | ≥ 0 | +5.3 / +8.1 ps | +92.4 / +10.1 ps |
| Flat timing, func: setup SS / hold FF (own check) | ≥ 0 | | +33.6 / +4.7 ps, the ECO bank in all four banks |
| Mean leaf clocks of the levels (own check) | ≤ 40 ps | | 20.7 ps slow, 7.8 ps fast, the ECO bank in all four banks |
| IR drop | ≤ 1%, ≤ 2% | 0.86% | 1.35% VDD, 1.90% VSS |
| IR drop of a partition under the top (own check, `make asu_top_eco-check-ir`, run on R22's reports at commit 8fe1b34) | ≤ 3% | 2.76% | |
| Partitions' sign-off (`levels`) | PASS | | ECO bank and ingress PASS |
| DRC, LVS | clean | clean | clean |
| Power on the workload run, as signed off | | 34.59 mW: 5.53 cells, 22.67 SRAMs' Liberty power, 6.40 added estimates | 155.90 mW: 2.52 own cells, 4 x 34.59 banks, 15.02 ingress |
| Mutants, all / control | ≥ 85% / 70% | 97 / 95% | 97 / 95% |
| Hot-spot run: refills of a line with atomics waiting, per 1,000 atomics | fewer than the base's 147 | 131 | 131 |

Its other testbench figures are the base's five.

## What is closed and what is open

Closed:

- Both revisions' RTL, the specification and interface guide, the review table (R1 to
  R15, S1 to S6, T1, F1 to F9 for the second floorplan, B1 to B4 for the response-pool
  bypass, E1 to E9 for the ECO), two Murphi models and a self-checking testbench of 12
  runs and 34 case files, which pass on both revisions.
- Release 1.1 (R22): both revisions at every level, each SIGNOFF PASS with the release
  bars from one clean `make signoff`, with nothing pending. The same run passed every
  own check of both revisions (flat timing and the clock tree across levels with the
  ECO bank in every bank among them) and `make check-bad`, in which every own check
  fails on its bad input. The L of 118,245 um2 with bank0 and bank1 stacked in the
  south-east quarter (R13), scan chains stitched again by clock leaf after the tree
  (R14), the bank's two port input registers loaded without clock gates, and bumps
  placed from the partitions' middles (R15) are the main steps of the layout.
- The ECO bank: a scripted change of the routed base bank, 180 cells added and none
  moved, proved equal to the patched RTL, with its scan chains shifted by the own
  check.
- `make handoff` and `make handoff-eco` build the views of every level of both
  revisions.

Open:

- Four mutants survive that cannot change the ports under the interface's rules (two
  in each of the bank's and the top's draws, the bank's two in the ECO bank's draw as
  well), listed with reasons in [tb/README.rst](tb/README.rst).
- Power and IR drop count each SRAM twice: sign-off counts the SRAMs' own Liberty power
  (22.67 mW a bank) and the limits add a full-load estimate on top (6.40 mW a bank), so
  the power figures hold 25.60 mW of estimates in the block's 155.82 mW, and every IR
  drop is an upper bound. SRAM timing comes from typical views only.
- Weaknesses: the bank's setup slack is 4.2 ps; the ingress's scan wire grew from 23.6
  to 62.7 mm with the leaf order; an integer hit behind an FP hit answers in 13 cycles
  when another bank's response for the same plane is served first (reported, not
  judged, since the limits are for a plane with no other response ready); a bank's
  response credits are not visible at the ports, so the testbench sees a lost credit
  only as lost throughput; the top's VSS drop leaves 0.1 points of its share; the ECO
  holds only for the head of the input queue and also for a third line of the index,
  and lets a woken replay of the victim miss (E2 to E4, E8); and the first form of
  the `axi` run's fill-fairness check fails on seeds 3, 7 and 29 of 1 to 40 on the
  base revision and 6 and 36 on the ECO revision, because dirty victims then wait for
  the write buffer and their banks have no fill request waiting (its fixed seed
  passes; the second form passes on all 40).

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, the router, the simulator and the equivalence checker), OpenROAD,
Verilator, KLayout, the ASAP7 platform under `$FLOW_HOME`, the `z3` solver for the
ECO's netlist comparison, and the `signoff` command, which is the project's sign-off.
The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | Sign-off's function checks of the top (lock, design, bench, coverage, mutants) and of both partitions (lock, design), the bank's flow through placement with its equivalence proof and floorplan check, and sign-off's early checks of every level. CI runs it through `.ci/run`. |
| `make bench` | The testbench's runs on the RTL |
| `make eco-bench` | The testbench's runs on the ECO revision's patched copy of the RTL |
| `make model` | The two protocol models (outside CI) |
| `make LEVEL-STAGE` | One stage of one level: `synth`, `floorplan`, `scan`, `pdn`, `place`, `stitch`, `detail`, `cts`, `repair`, `groute`, `route`, `final`, `gds`, `views` |
| `make asu_bank_eco-backend`, `make asu_top_eco-gds` | The ECO revision of the bank, as a change of the routed base bank, and the top with it |
| `make handoff`, `make handoff-eco` | Hand-off views of every level of the base and the ECO revision: routed database, GDS, LEF, slow and fast Liberty, netlist, SPEF and both modes' SDC, in `build/handoff/base` and `build/handoff/eco` |
| `make checks` | The project's own checks: scan shift through every chain, the four-state reset check, SLVT share, flat timing, clock tree across levels, utilization and channels, the top's floorplan, IR drop across levels; flat timing and the clock tree for both revisions |
| `make check-bad` | Each own check on its bad input, which it must fail |
| `make signoff` | Both revisions of every level from an empty build folder to GDS, then sign-off of each, with the release bars where nothing is pending, the own checks, the own checks on their bad inputs, and each level's power taken apart (`make power-breakdown`) |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels, one module per file, and shared wrappers |
| `macros/` | Behavioural models of the two SRAM macros |
| `tb/` | The self-checking top-level testbench and its reference model |
| `tests/cases/` | Case files that the testbench replays; `tests/checks/` holds the own checks' bad inputs |
| `model/` | Murphi models of the bank's messages and pipeline |
| `flow/` | Constraints by level and mode, stage scripts and settings |
| `eco/` | The deferred-eviction ECO: RTL patch, netlist comparison and change scripts |
| `tools/` | Everything that names the in-house tools, with their versions |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, the locked limits, and the open items |
| `doc/` | Specification, interface, review table and integration notes |
| `runs/` | The run table and a record of each run that decided something |
