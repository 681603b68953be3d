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
[doc/images](doc/images), with the bank's spare clusters in red over its routed layout
(`asu_bank_spares.png`) and the data SRAMs' eight clock gates marked in red over its
cells (`asu_bank_gates.png`, a read and a write gate beside each data macro's pins).

Releases, each made by one `make signoff` on a clean checkout of its commit, from an
empty build folder (records in [runs/](runs/README.rst)):

| Release | Commit | Run | What it signs off |
|---|---|---|---|
| 1.0 | caccc4b | R20 | The base revision at every level (`asu_bank`, `asu_ingress`, `asu_top`) and the ECO revision's bank `asu_bank-eco`, each SIGNOFF PASS with sign-off's release bars; the ECO top `asu_top-eco` was OPEN on `frozen` |
| 1.1 | fb38d99 | R22 | Both revisions at every level: `asu_bank`, `asu_ingress`, `asu_top`, `asu_bank-eco` and `asu_top-eco`, each SIGNOFF PASS with the release bars, every own check of both revisions passing and every own check failing on its bad input |
| 2.0 | 62ad6be | R24 | Spare cells and decap in every level's base layout, and the deferred-eviction ECO in metal alone on the base bank's spares: `asu_bank`, `asu_ingress`, `asu_top` and `asu_bank-eco` each SIGNOFF PASS with the release bars; `asu_top-eco` SIGNOFF OPEN on `slack` (the ECO bank's view gives `clk` a minimum period 4.7 ps over the period) and the ECO revision's flat timing (own check) failing by 4.6 ps, both in that commit's signoff/pending; every other own check and `make check-bad` pass |
| 2.1 | d60d0eb | R26 | The same base layouts as 2.0 and the ECO mapped by the flow of commit 0352654: `asu_bank`, `asu_ingress`, `asu_top`, `asu_bank-eco` and `asu_top-eco`, each SIGNOFF PASS with the release bars; nothing pending; every own check of both revisions, the spare-cell report and `make check-bad` pass, and the mask comparison is recorded |
| 3.0 | 8b2d414 | R32 | Power recovery: the data SRAMs' clocks gated by column and the bank's idle registers gated, with the testbench locked as in 2.1. `asu_bank`, `asu_ingress`, `asu_top`, `asu_bank-eco` and `asu_top-eco`, each SIGNOFF PASS with the release bars and every power goal met (block 89.75 mW, 2.1: 156.19); nothing pending; every own check of both revisions, the spare-cell report and `make check-bad` pass; the power breakdown, macro reports and mask comparison are recorded |
| 3.1 | 5257314 | R35 | Three faults at the ports mended at their cause (a ring write across a core reset, planes at their cap, the AXI4 valids in reset), with response pools of 23 and the ingress held in release 3.0's outline: `asu_bank`, `asu_ingress`, `asu_top`, `asu_bank-eco` and `asu_top-eco`, each SIGNOFF PASS with the release bars and every power goal met; nothing pending; every own check of both revisions, the spare-cell report and `make check-bad` pass; the power breakdown, macro reports and mask comparison are recorded |

Release 1.1 is built from its own commit, fb38d99: the flow since then gives every
level spare cells and decap and builds the ECO in metal alone, so it no longer
rebuilds 1.1's layouts. Release 2.0 (commit 62ad6be) left the ECO top open on one miss
of the ECO's timing; commit 0352654 changed the ECO's mapping to mend it, and release
2.1 (commit d60d0eb, run R26) signs off both revisions at every level from one clean
run, with nothing pending. Its base layouts are those of release 2.0: the rebuilt
DEFs have the same SHA-256 sums. Release 2.1 is built from its own commit too: the
flow since then gates the data SRAMs' clocks and holds the planned change's margin
at 420 ps, so it no longer rebuilds 2.1's layouts.

Release 3.0 (commit 8b2d414, run R32) cuts the block's power on the workload from
156.19 to 89.75 mW: each data SRAM's read and write clock passes a clock gate of its
own, opened only in a cycle in which that macro reads or writes, and registers that
clocked without changing in the bank take clock gates. One clean `make signoff` signs
off both revisions at every level with nothing pending. Its first two release runs
failed: R30 (commit 77f0b06) on the bank's record check, whose renewed figures had not
been committed, and R31 (commit ea59673) on the ingress's bench, whose design files
did not list the macro clock gate wrapper that its banks instantiate. Release 3.0 is
built from its own commit too: release 3.1 changes the RTL of every level.

Release 3.1 (commit 5257314, run R35) mends three faults that release 3.0 shows at its
ports: a ring write cut off by a core reset is carried out once, planes held at their
cap on banks of their own no longer slow the others (response pools of 23 entries),
and the AXI4 valids and readys fall with `rst_n`. Each mend has a bench run that fails
on release 3.0's RTL and passes on both revisions (R33). The ingress stays in release
3.0's outline and meets the specification's 850 ps budgets at its bank inputs, with a
repair on the routed layout; the top gives its spare setup slack to power (R34). One
clean `make signoff` signs off both revisions at every level with nothing pending.

## Targets and results

Every figure in these tables comes from run R35, release 3.1's `make signoff` at
commit 5257314 (records in [runs/](runs/README.rst)), with release 3.0's (run R32,
commit 8b2d414) in brackets where it differs, unless its last column says otherwise.
Slack is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast
corner for hold, with 5% OCV and the specification's uncertainty, from sign-off's own
extraction. SRAM timing comes from the macros' typical views, derated. Power is
sign-off's figure as the limits count it: standard cells, the SRAMs' own Liberty
power, and a full-load estimate for each SRAM added on top, so each SRAM is counted
twice and the IR drops, computed from that total, are an upper bound. Decap is not in
it, since the library's timing views hold none.

| Target | Specification | asu_bank | asu_ingress | asu_top | Source |
|---|---|---|---|---|---|
| Sign-off verdict (R35, with the release bars) | SIGNOFF PASS | **PASS** | **PASS** | **PASS** | sign-off, R35 |
| Setup slack, `clk` at 900 MHz, SS, 5% OCV | ≥ 0 | +18.4 ps (R32: +6.3) | +3.7 ps (R32: +5.6) | +99.8 ps (R32: +113.7) | sign-off `slack` |
| Hold slack, FF | ≥ 0 | +9.1 ps (R32: +8.2) | +5.9 ps (R32: +4.4) | +9.4 ps (R32: +10.1) | sign-off `slack` |
| Shift mode at 100 MHz, setup / hold | ≥ 0 | +3.08 ns / +9.1 ps (R32: +3.36 ns / +8.2 ps) | +2.67 ns / +5.9 ps (R32: +2.79 ns / +4.4 ps) | +0.13 ns / +9.4 ps (R32: +0.78 ns / +10.1 ps); the worst setup is the maximum delay from `rst_n` to `axi_wvalid` | sign-off `slack` |
| Flat timing across the levels, func: setup SS / hold FF (own check) | ≥ 0 | | | +63.6 / +9.0 ps (R32: +45.6 / +8.0) | `check-flat-timing` |
| Flat timing, shift: setup SS / hold FF (own check) | ≥ 0 | | | +124.9 / +9.0 ps (R32: +783.4 / +8.0) | `check-flat-timing` |
| Port budgets: planes 540 ps, AXI4 390 ps, ring 1.6 ns | as specified | derived, met | derived, met | met | sign-off `sdc`, `slack` |
| Clock skew at port registers, worst corner | ≤ 55.6 ps | 26.5 ps | 23.0 ps | 26.9 ps | sign-off `clocks` |
| Mean leaf clocks of the levels (own check) | ≤ 40 ps | | | 12.4 ps slow, 8.1 ps fast (R32: 17.8, 8.6) | `check-clock-tree` |
| Die | | 154.1 x 59.4 um | 154.1 x 151.5 um | L of 342.1 x 345.6 um less a 171.1 x 172.8 um notch | sign-off `placement` |
| Die area (bounding box at the top) | 9,000-9,300; 23,000-23,700; ≤ 125,000 um2 | 9,151 um2 | 23,336 um2 | 118,245 um2 | sign-off `goals` |
| Utilization at the floorplan | 52%, 50% | 52.1% (R32: 52.0%) | 52.8% in release 3.0's outline (R32: 50.0%) | 68.9% of the L | `check-utilization` |
| Utilization, routed (cells, taps and macros over the core; decap and fill apart) | | 57.9% (R32: 58.0%) | 62.1% (R32: 58.9%) | 53.2% (R32: 53.3%) | sign-off `placement` |
| Channels between partitions | ≤ 12 um | | | 11.8 to 12.0 um | `check-utilization`, `check-top-floorplan` |
| Cells, routed (taps, fill and decap apart; spares and their tie cells in) | estimate 22,000, 22,000, 9,000 | 22,459 (R32: 22,344) | 86,642 (R32: 81,065) | 21,022 own (R32: 20,901) | sign-off `placement` |
| Spare cells, clusters, farthest cell from a cluster | | 816, 30, 22.9 um | 1,168, 68, 32.2 um (R32: 1,152, 67, 24.8 um) | 1,680, 100, 71.6 um (R32: 87.0 um) | `check-spares` |
| Decap cells, share of the free area | | 14,571, 92.2% | 46,923, 88.6% (R32: 48,785, 90.3%) | 78,697, 98.6% | `check-spares` |
| Cell area, routed (macros apart) | | 3,915 um2 (R32: 3,928) | 14,198 um2 (R32: 13,459) | 2,365 um2 own (R32: 2,434) | sign-off `placement` |
| SLVT share | ≤ 25% | 11.2% (R32: 8.3%) | 6.1% | 0.2% (R32: 3.1%) | `check-vt` |
| Signal layers | M1-M6, M1-M7 | met | met | met | sign-off `routing` |
| DRC, LVS, router violations | clean | clean | clean | clean | sign-off `drc`, `lvs`, `routing` |
| Static IR drop, share of 3% | 1%, 1%, 2% | 0.85% | 0.31% (R32: 0.28%) | 0.70% VDD, 0.99% VSS | sign-off `ir` |
| IR drop of a partition under the top (own check) | ≤ 3% | 1.84% | 1.30% (R32: 1.27%) | | `check-ir` |
| Power on the workload run, as signed off (decap not counted) | ≤ 22.0, ≤ 15.17, ≤ 110 mW | 17.94 mW: 4.64 cells, 6.90 SRAMs' Liberty power, 6.40 added estimates (R32: 17.90) | 14.96 mW, all cells (R32: 15.15) | 89.75 mW: 3.03 own cells, 4 x 17.94 banks, 14.96 ingress | sign-off `power`, `goals`, `make power-breakdown` |
| SRAMs' Liberty power in a bank, top's own cells | ≤ 10.0 mW, ≤ 3.06 mW | 6.90 mW | | 3.03 mW (R32: 3.00) | sign-off `goals` |
| Data macro clock pins: lead over the registers slow / fast, slew slow | | 57.4-93.9 / 22.7-45.8 ps, 64-66 ps (R32: 41.8-87.0 / 21.3-38.7 ps, 64-65 ps) | | | `make asu_bank-macro-report` |
| Data macro clock gates' enable checks, setup slow / hold fast | ≥ 0 | +643.7 / +98.5 ps at worst (R32: +629.8 / +95.4) | | | `make asu_bank-macro-report` |
| Hold cells ahead of the macros' 612 inputs | | 115 (R32: 187) | | | `make asu_bank-macro-report` |
| Scan shift through every chain, four-state reset (own checks) | pass | pass | pass | pass (22 chains) | `check-scan`, `check-xreset` |
| Hit latency, integer / floating point | ≤ 12 / ≤ 14 cycles | | | 12 / 12 | bench `latency` |
| Hits, all planes and banks | 4 per cycle | | | 4000 per 1,000 cycles | bench `workload` |
| Hits of six planes with two planes at their cap, each on a bank of its own, worst arrangement; three capped planes | 4 per cycle | | | 3,998 and 4,000 per 1,000 cycles | bench `credits` |
| Ring writes answered from before a core reset and carried out again after it, of 90 reset offsets | 0 | | | 0 | bench `core_reset` |
| AXI4 valids low while `rst_n` is low | from its fall | | | pass | bench `axi` |
| One word, integer / FP | 1 per cycle / 1 per 3 | | | 1000 / 333 per 1,000 cycles | bench `same_address` |
| Lines / branches covered | ≥ 90% | 99.4 / 97.3% | 100 / 100% | 99.7 / 98.3% | sign-off `coverage` |
| Mutants caught, all / control draw | ≥ 85% / 70% | 97 / 95% | 100 / 95% (R32: 100 / 100%) | 97 / 95% | sign-off `mutants` |

The ECO revision, from run R35 (release 3.1, commit 5257314); release 3.0's (R32) in brackets where they differ:

| Target | Limit | ECO bank | ECO top |
|---|---|---|---|
| Sign-off verdict (R35, with the release bars) | SIGNOFF PASS | **PASS** | **PASS** |
| What its sign-off covers | | the ECO bank's routed layout, with the base bank's limits and a `[frozen]` table against the base bank | the base top's layout, read from the base top's DEF, with the ECO bank's timing views and GDS in each bank's place: both modes at both corners, IR drop with the ECO bank's power, DRC and LVS of the merged GDS, `levels`; no `[frozen]` table, since its layout is the base top's DEF itself |
| Cells added, moved, removed or resized in the bank master | 0 | 0, 0, 0, 0 | |
| Frozen base layers, placement, pins, pin order, outline, clock tree | unchanged | unchanged, no exception | the base top's DEF |
| Spares taken, of 816 | | 152: 26 XOR2, 22 AO21, 18 OA21, 15 NOR2, 14 NAND2, 9 INV, 8 AOI21, 8 buffers, 7 OR2, 6 AND4, 4 OAI21, 3 AND3, 3 AND5, 3 OA211, 2 OR4, 2 scan flops, 1 AND2, 1 OR3 (R32: 141) | |
| Nets rewired | | 336 (R32: 334) | |
| Masks remade (GDS compared layer by layer) | as few as can be | M2 to M6 and V1 to V5; every front-end layer, V0 and M1 unchanged | |
| Power grid (own check, `make asu_bank_eco-check-grid`) | unchanged | unchanged | |
| Scan shift through every chain (own check) | pass | pass, the base's chains | |
| Equivalence to the patched RTL | proved | proved | |
| Setup / hold slack | ≥ 0 | +16.4 / +9.2 ps (R32: +4.0 / +7.4) | +99.8 / +9.4 ps (R32: +113.7 / +10.1); the ECO bank's view gives `clk` a minimum period 57.7 ps under the period (R32: 45.5 ps) |
| The change's registers in the flow's extraction (margin 420 ps in the base) | ≥ 0 | +58.7 ps (base: 442.3 ps; R32: +55.4, base 453.3) | |
| Flat timing, func: setup SS / hold FF (own check), with the flow's parasitics | ≥ 0 | | +58.6 / +9.0 ps, the ECO bank in all four banks (R32: +45.7 / +8.0) |
| Mean leaf clocks of the levels (own check) | ≤ 40 ps | | 11.7 ps slow, 8.1 ps fast, the ECO bank in all four banks (R32: 17.2, 8.3) |
| IR drop | ≤ 1%, ≤ 2% | 0.85% | 0.70% VDD, 0.99% VSS |
| IR drop of a partition under the top (own check) | ≤ 3% | 1.84% | |
| Partitions' sign-off (`levels`) | PASS | | ECO bank and ingress PASS |
| DRC, LVS | clean | clean | clean |
| Power on the workload run, as signed off | ≤ 22.0, ≤ 110 mW | 17.96 mW (R32: 17.92) | 89.83 mW: 3.03 own cells, 4 x 17.96 banks, 14.96 ingress |
| Mutants, all / control | ≥ 85% / 70% | 97 / 95% | 97 / 95% |
| Hot-spot run: refills of a line with atomics waiting, per 1,000 atomics | fewer than the base's 147 | 131 | 131 |

Its other testbench figures are the base's.

## What is closed and what is open

Closed:

- Both revisions' RTL, the specification and interface guide, the review table (R1 to
  R15, S1 to S6, T1, F1 to F9 for the second floorplan, B1 to B4 for the response-pool
  bypass, E1 to E9 for the ECO, P1 to P5 for the spare cells and the ECO in metal
  alone, G1 to G4 for the gated SRAM clocks), two Murphi models and a self-checking testbench of 12 runs and 34 case files,
  which pass on both revisions.
- Spare cells and decap in every level's base layout: clusters of tied-off spare gates
  and scan flops on a 20 um grid and at the control logic, sized in the bank for the
  deferred-eviction change, with the spare flops on ungated clock leaves and in the scan
  chains, and decap in every free gap of the rows. The bank keeps 420 ps of setup margin
  at the registers behind that change (350 ps up to release 2.1).
- The ECO bank as a change in metal alone on the base bank's spares: no cell added,
  moved, removed or resized, the `[frozen]` table holding base layers, placement, pins,
  pin order, outline and clock tree with no exception, proved equal to the patched RTL,
  with its scan chains shifted by the own check. It remakes the masks of M2 to M6 and V1
  to V5.
- Release 3.1 (R35, commit 5257314): one clean `make signoff` gave SIGNOFF PASS with
  the release bars for all five configurations with nothing pending and every power
  goal met, with the three faults at the ports mended and a bench run for each; every
  own check of both revisions, the spare-cell report and `make check-bad` passed, and
  the power breakdown, both banks' macro reports and the mask comparison are recorded.
- Release 3.0 (R32, commit 8b2d414): one clean `make signoff` gave SIGNOFF PASS with
  the release bars for all five configurations with nothing pending and every power
  goal met, the testbench locked as in release 2.1 with the same figures; every own
  check of both revisions, the spare-cell report and `make check-bad` passed, and the
  power breakdown, both banks' macro reports and the mask comparison are recorded.
- Release 2.1 (R26, commit d60d0eb): one clean `make signoff` gave SIGNOFF PASS with
  the release bars for all five configurations (`asu_bank`, `asu_ingress`, `asu_top`,
  `asu_bank-eco`, `asu_top-eco`) with nothing pending; every own check of both
  revisions, the spare-cell report and `make check-bad`, in which every own check
  fails on its bad input, passed, and the mask comparison is recorded.
- Release 2.0 (R24, commit 62ad6be) stays as it was made: SIGNOFF PASS for the bank,
  the ingress, the top and the ECO bank, and SIGNOFF OPEN for the ECO top on the ECO
  bank's minimum period (4.7 ps over), which commit 0352654 fixed in the ECO's timing
  repair and release 2.1 signs off.
- Release 1.1 (R22, commit fb38d99) signs off both revisions of the layouts without
  spares, each level SIGNOFF PASS with the release bars from one clean `make signoff`.
- `make handoff` and `make handoff-eco` build the views of every level of both
  revisions.
- Power recovery (R29, signed off in R32): each data SRAM's read and write clock has its own clock gate
  (an ICGx5 through the macro clock gate wrapper), enabled by registers loaded at issue
  and at EX3, so a data macro is clocked only when it reads or writes. The tag macro
  stays ungated, since every atomic reads it. The bank's tag-line state and replay age
  order clock only when they can change. The bank's outline is held at release 2.1's.
  On release 3.1's layouts the block draws 89.75 mW on the workload (goal 110 mW), a
  bank 17.94 mW (22.0) with 6.90 mW of SRAM Liberty power (10.0), the ingress 14.96 mW
  (15.17) and the top's own cells 3.03 mW (3.06), R35. `make power-breakdown` takes each level's power apart by
  group and by unit (R27), and `make asu_bank-macro-report` gives the macro clocks,
  the gates' enable checks and the hold cells at the macros.
- The flow's reports time functional mode from the functional constraints as they
  stand (`scan_en` held at 0) and shift mode from the shift constraints, each at both
  corners, and its repairs alone time `scan_en` free. The bank's planned-change margin
  holds at the issue stage's clock gate's enable alone and no longer reaches the
  registers that the gate clocks (R28, commits c37471e and 0076cf0, after release 2.1).

Open:

- The top's own cells drew 3.15 mW on the workload on the first top of R34, over the
  goal of 3.06 mW (release 2.1's) and release 3.0's 3.00, with about the same cells:
  why the buses' repeaters drew more was not found. The top's flow now gives its spare
  setup slack to power (3.03 mW, +99.8 ps setup, R35), which covers the rise without
  explaining it.
- The ingress's setup slack at sign-off is +3.7 ps (R35), at the pools' input
  registers, whose window between the 850 ps budget and hold at the fast corner is a
  few ps wide on each side.
- The ingress's cells fill its held outline to 52.8% at the floorplan, 2.8 points over
  the starting utilization of 50%: at 50% the 23-entry pools would need a 24,667 um2
  die, over the die-area goal of 23,700 um2. The utilization checks hold a held outline
  to at least its starting utilization less two points.

- The ECO bank built on R28's base layout (release 2.1's RTL with the flow of R28)
  missed setup by 2.0 ps at sign-off, with 350 ps of margin at the change's registers.
  The gated bank's flow holds 420 ps there and opens the issue register's payload gate
  whenever an op waits; on release 3.1's layouts the ECO bank leaves the change's
  registers +58.7 ps in the flow's extraction and passes sign-off at +16.4 ps (R35).
  The 420 ps is 70 ps more than release 2.1's margin, and it is not known whether a
  different change of the same size would fit.
- The bank has 115 hold cells ahead of its macro inputs (90 in release 2.1, before
  the gated clocks; 187 in release 3.0): 64 on the write data of data macro 2, whose
  write-data cells lie 2.9 to 14.7 um from its pins, 18 on data macro 0's (44 to 61 um
  away), 28 on the tag macro's write data and 5 on enables and addresses. Data macro
  1's write-data cells lie as close as macro 2's and need none (macro report, R35), so
  distance alone does not explain them; the cause was not looked into.
- The ingress's request buffers' age order and its response lists' state clock only
  when they can change (release 3.1, R33), which the 23-entry pools needed to stay
  inside the ingress's power goal (14.96 mW against 15.17, R34). The top's
  own cells are not changed: their power is in the repeaters of the buses between the
  partitions and in the clock tree that matches the partitions' insertion delay and
  reaches the spare flops of the spare-cell plan (R29).
- The flow reads output-port setup 50 to 66 ps lower than sign-off, since the router
  times the reference clock of an output delay at its early arrival (R28).
- No metal layer is held whole by the ECO, since every rewired pin takes a V1 via and
  the router routes many of the rewired nets, which run on M4 to M6, again whole.
- Five mutants survive that cannot change the ports under the interface's rules (two
  in each of the bank's and the top's draws, the bank's two in the ECO bank's draw as
  well, and in the ingress's control draw a response list entry's state clock gate
  with its enable stuck at 1, R34), listed with reasons in [tb/README.rst](tb/README.rst).
- Power and IR drop count each SRAM twice: sign-off counts the SRAMs' own Liberty power
  and the limits add a full-load estimate on top, so every IR drop is an upper bound.
  Sign-off's power holds no decap, whose leakage is estimated apart (0.19 uW a bank,
  gate tunnelling only). SRAM timing comes from typical views only.
- Weaknesses: the ingress's scan wire grew with the leaf order; an integer hit behind
  an FP hit answers in 13 cycles when another bank's response for the same plane is
  served first (reported, not judged, since the limits are for a plane with no other
  response ready); a bank's response credits are not visible at the ports, so the
  testbench sees a lost credit only as lost throughput; the ECO holds only for the head of the input queue and also for a third
  line of the index, and lets a woken replay of the victim miss (E2 to E4, E8); the
  first form of the `axi` run's fill-fairness check fails on a few random seeds of both
  revisions (its fixed seed passes; the second form passes on all 40); and the top's
  farthest cell lies 71.6 um from a spare cluster, in a long channel (R35). The top's VSS
  drop, which left little of its share, fell from 1.90% to 0.99% of its 2% with the
  banks' power in release 3.0.
- The spare, decap and power figures in this README, the integration notes and the
  specification are those of release 3.1's run R35.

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
| `make asu_bank_eco-backend`, `make asu_top_eco-gds` | The ECO revision of the bank, as a change in metal alone on the routed base bank's spare cells, and the top with it |
| `make asu_bank-macro-report`, `make asu_bank_eco-macro-report` | The bank's macro clocks against its registers, the enable checks of the data macros' clock gates, the hold cells ahead of the macros' inputs and the paths out of the macros, from the routed layout |
| `make power-breakdown` | Each level's sign-off power taken apart by group and by unit, from its whole sign-off run (`POWER_CONFIGS` narrows the levels) |
| `make handoff`, `make handoff-eco` | Hand-off views of every level of the base and the ECO revision: routed database, GDS, LEF, slow and fast Liberty, netlist, SPEF and both modes' SDC, in `build/handoff/base` and `build/handoff/eco` |
| `make checks` | The project's own checks: scan shift through every chain, the four-state reset check, SLVT share, flat timing, clock tree across levels, utilization and channels, the top's floorplan, IR drop across levels, the spare-cell report of every level; flat timing, the clock tree and IR for both revisions |
| `make check-bad` | Each own check on its bad input, which it must fail |
| `make signoff` | Both revisions of every level from an empty build folder to GDS, then sign-off of each, with the release bars where nothing is pending, the own checks, the own checks on their bad inputs, each level's power taken apart (`make power-breakdown`), the macro reports of both banks, the ECO's masks against the base (`make asu_bank_eco-masks`) and the decap's leakage estimate (`make decap-leakage`) |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels, one module per file, and shared wrappers |
| `macros/` | Behavioural models of the two SRAM macros |
| `tb/` | The self-checking top-level testbench and its reference model |
| `tests/cases/` | Case files that the testbench replays; `tests/checks/` holds the own checks' bad inputs |
| `model/` | Murphi models of the bank's messages and pipeline |
| `flow/` | Constraints by level and mode, stage scripts and settings |
| `eco/` | The deferred-eviction ECO: RTL patch, netlist comparison, the patch's synthesis onto spares, and the mapping and routing scripts |
| `tools/` | Everything that names the in-house tools, with their versions |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, the locked limits, and the open items |
| `doc/` | Specification, interface, review table and integration notes |
| `runs/` | The run table and a record of each run that decided something |
