Deferred-eviction ECO
=====================

The ECO revision of the bank holds off the eviction of a dirty victim line
that a request at the head of the input queue still targets, as the
specification describes in its section "Deferred eviction, ECO revision". It
is built as a metal-only change of the routed base bank: the patch is mapped
onto spare cells that the base layout already holds, and only connections
change. No cell is added, removed, moved, resized or swapped in threshold
voltage, and the fill and decap stay as they are. The base RTL, scripts and
database stay as they are, and ``make asu_bank-backend`` still rebuilds the
base revision.

The RTL change is ``deferred_eviction.patch``, which ``make eco-rtl`` applies
to a copy of ``rtl/`` in ``build/eco/src``. It touches only the issue stage
and adds the two flops of ``defer_count_q``.

Building the revision
---------------------

Every step has a make target, and each one runs the steps before it. The
results go to ``build/asu_bank_eco``.

==============================  ==================================================
Target                          Result
==============================  ==================================================
``asu_bank_eco-synth``          synthesis of the patched copy, with the base script
``asu_bank_eco-change``         change list ``eco_change.txt`` and ``eco_diff.txt``
``asu_bank_eco-route``          the change on spares, routed: ``10_route.odb``
``asu_bank_eco-final``          checks, extraction and reports (``10_final*``)
``asu_bank_eco-gds``            ``final.gds`` and ``final.png``
``asu_bank_eco-views``          LEF, netlist and Liberty views in ``12_views``
``asu_bank_eco-backend``        all of the above
``asu_bank_eco-equivalence``    proof of ``final.v`` against the patched RTL
``asu_bank_eco-check-grid``     comparison of the supply wiring with the base
``asu_bank_eco-check-scan``     scan shift through every chain of ``final.v``
``asu_bank_eco-check-spares``   spare cells used, and the rules for those left
``asu_bank_eco-masks``          the base and ECO GDS compared layer by layer
``asu_bank_eco-signoff``        sign-off with ``signoff/asu_bank_eco.toml``
==============================  ==================================================

``designs/asu_bank_eco.json`` names the patched copy for sign-off. It is
written from ``designs/asu_bank.json`` by ``design_json.py``; you rebuild it
with ``make designs/asu_bank_eco.json`` whenever the base description changes.

Deriving the change
-------------------

``netlist_diff.py`` compares the routed base netlist (``build/asu_bank/final.v``)
with the synthesis of the patched RTL. Registers, clock gates and macros keep
their names in both, so their outputs and the ports are the common inputs,
and their inputs and the output ports are the ends that must agree. The
spare cells of the base are unloaded, so no end depends on them.

Each net of both netlists gets a functional class. Gates of equal function on
equal classes share a class, which covers buffers, sizes, threshold voltages
and swapped pins. For every other net of the patched netlist the script
simulates both netlists on about 9,000 random vectors, takes a base net with
the same values, and asks the solver (``z3``, from Debian's package of that
name) to prove the two equal. A refuted pair adds the solver's
counterexample to the vectors, which matters here because the deferral is
rare under random inputs.

The ends whose function changed are then mended with as few cells as
possible:

- A base net can take a new function in place, when the vectors show which
  value it must carry for the ends behind it and a net of the patched
  netlist carries that value. The solver proves every end behind it before
  the substitution is kept. Its loads then follow without copies.
- An end that is still wrong is connected to a copy of its patched cone,
  which reuses every base net of the same class.
- The new registers and their cones are added, and base cells left without
  loads are listed as removed.

Before the list is written, the changed netlist is built in memory and every
end is proved against the patched netlist. If one fails, the vector that
showed it is kept and the change is derived again.

Synthesizing the change again for delay
---------------------------------------

The change list's gates copy the cones of the patched synthesis, which was made for
the whole bank and puts the new compare and deferral logic up to ten gates deep on
paths that already carry the input queue's read and the issue stage's selects. Before
they are mapped, they are synthesized again on their own, for speed, onto the masters
of the base's free spare gates alone:

#. ``patch_netlist.py module`` writes the gates as one Verilog module, whose inputs
   are the routed nets and register outputs that they read and whose outputs are the
   nets that routed pins and the new registers read.
#. ``patch_timing.tcl`` times the routed base with its parasitics and writes the
   module's constraints: each input arrives when its net does in the base, and each
   output is required when the routed pins that it drives are. It lists the masters
   of the free spare gates.
#. Synthesis (``$(PATCH_SYNTHESIZE)``, see ``tools/``) builds the module for speed from
   those masters alone. Its gates come out six deep on the slowest path.
#. ``patch_netlist.py merge`` puts the synthesized gates into the change list in place
   of the old ones (``eco_change_spares.txt``), with the same registers, reconnected
   pins and cells left without loads.

Sign-off's equivalence check proves the final netlist against the patched RTL, so
the new gates are proved with the rest.

Mapping the change onto spares
------------------------------

``spare_change.tcl`` reads the routed base database and maps the change list
onto its spare cells:

#. Each gate of the change takes a free spare of its function (its master
   without drive strength and flavour), and each new register a spare scan
   flop. A spare flop is already clocked from an ungated leaf and stitched into
   a scan chain, so it keeps its clock, scan enable and scan input, and its
   output net, which runs to the next scan input of its chain, becomes the
   register's output net. The ECO therefore touches no clock net and adds no
   flop to a chain.
#. Each cell sits where its neighbours want it, found by averaging the places
   of the routed cells on its nets and of the other new cells; the most
   connected cells take the nearest free spare first, LVT before SLVT.
#. A routed net that gains more than eight new loads drives them through spare
   buffers, a group of at most eight loads each.
#. Setup is repaired on the routed base's own extraction for every net that
   the change leaves as it is (``held_spef.py`` copies those nets out of the
   base's SPEF), and on placement estimates for the rewired nets alone, with the
   wire values of the routing layers times 1.15: the routed change's rewired
   nets extracted with 1.14 times the wire capacitance that the placement
   estimate gave them (median 1.15, over 264 nets). With every net estimated,
   the repair's figure read 21 ps better than the extraction of the routed
   change on its worst path; in this way it reads 6 ps better. The worst path through the spares is gathered into the one
   cluster that can hold all its spares, nearest to where the path enters and
   leaves them, SLVT first, and a spare of the worst path moves to a faster free
   spare of its function, of a higher drive or SLVT. A move stays only if the
   path's end gains and no other path through the spares loses.
#. Hold is repaired with spare delay cells, and spare buffers once those run
   out, ahead of each end that misses, one at a time.
#. Cells that the change leaves without loads stay in place, their inputs on
   their nets.

The script stops if any cell was added, removed, moved or resized, and lists
the spare that each part of the change took in ``eco_spares.txt``.

Routing in metal alone
----------------------

``spare_route.tcl`` reads the rewired layout from its DEF in a session of its
own. Every net whose pins did not change is made special, its wires and vias
becoming special wiring that the router passes around and never moves. The
rewired nets are routed on M2 to M6. Where violations are left, the held signal
nets within 0.5 um of them whose wires all lie on M1 to M3 are freed and routed
again too. If violations are still left at a spare's pin, that spare is left out
and the change is mapped and routed again, up to four times.
``splice_routes.py`` then puts the routes of the rewired and freed nets into the
layout's DEF in place of their old ones, and every other net keeps its wiring
exactly. ``flow/scripts/finish.tcl`` checks, extracts and reports the layout as
for the base.

No metal is held whole. Every rewired cell pin takes a new V1 via, and the rewired
nets use M2 to M6. A net that only gains pins keeps its wires into the route, and
the router kept them whole on 76 of the 135 such nets and routed the others again;
a net that lost a pin is routed anew. A route kept to M2 and M3 missed setup by 31 ps
more and still changed M4 to M6, because the router routes again every net with wires
above its top layer, and about half of the routed nets that the change reads reach
M4 or above. The front-end layers, V0 and M1 stay as they are, since no cell changes. ``make
asu_bank_eco-masks`` compares the base and ECO GDS layer by layer and names the
layers that changed.

Sign-off
--------

``signoff/asu_bank_eco.toml`` has the base's limits and port budgets, and a
``[frozen]`` table against ``build/asu_bank/final.def`` that holds the base
layers (the same cells in the same places, fill and decap too), the
placement, pins, pin order, outline and clock tree, with no exception. Its
goals allow no cell added, moved, removed or resized. The power grid shares
its layers with the rerouted signal wires, so ``asu_bank_eco-check-grid``
holds it.

``signoff/asu_top_eco.toml`` is generated by ``eco/top_config.py`` from the
base top's configuration. It reads the base top's DEF, and takes the ECO
bank's timing views, LEF, GDS and power in place of the base bank's. It has
no ``[frozen]`` table: the top's layout is the base top's DEF itself, so a
frozen check there would compare a layout with itself, and the ECO's frozen
check stands in the bank's configuration, the level that the ECO changes.

The scan check, ``asu_bank_eco-check-scan``, shifts a pattern through every
chain of ``final.v``, with the chain lengths of the base's stitch record
(``build/asu_bank/6_stitch.log``), since the ECO adds no flop to any chain.

Figures
-------

From run R26, release 2.1 (one clean ``make signoff`` of commit d60d0eb, which holds
the mapping of commit 0352654; record in ``runs/26_release_2_1.rst``). Every figure
equals that of R25, where the ECO bank and the ECO top were each signed off in a run
of its own, and the ECO bank's DEF is the same byte for byte:

- 132 of the base bank's 788 spares used: XOR2 28, AO21 28, OA21 22, BUF 8 for new
  loads, OAI21 6, INV 6, AND4 6, OR4 5, NOR2 5, AND3 5, NAND2 3, AO32 3, the two scan
  flops of ``defer_count_q``, OR2 2, AOI21 1, AND5 1, AND2 1; no delay cell for hold.
- 309 nets rewired; no cell added, removed, moved or resized.
- Masks remade: M2 to M6 and V1 to V5; every front-end layer, V0 and M1 unchanged
  (vias: 3,070 added and 717 removed of the base's 249,727).
- Sign-off, with the release bars: the ECO bank +5.9 ps setup, +9.4 ps hold, SIGNOFF
  PASS; the ECO top +82.8 / +8.1 ps, the ECO bank's view giving ``clk`` a minimum
  period 5.5 ps under the period, SIGNOFF PASS. Flat timing of the ECO revision +5.7 /
  +6.8 ps.
- The ECO build, from the patched RTL to the views: 5 minutes 55 seconds in R26, 4
  minutes 46 seconds of them the netlist comparison (R25, on a loaded machine: 8
  minutes 13 seconds).

Release 2.0 (R24, commit 62ad6be) holds the mapping before commit 0352654, whose ECO
top was open on the minimum period (4.7 ps over) and whose flat timing missed by
4.6 ps.
