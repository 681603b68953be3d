Deferred-eviction ECO
=====================

The ECO revision of the bank holds off the eviction of a dirty victim line
that a request at the head of the input queue still targets, as the
specification describes in its section "Deferred eviction, ECO revision". It
is built as a change of the routed base bank, so the base RTL, scripts and
database stay as they are and ``make asu_bank-backend`` still rebuilds the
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
``asu_bank_eco-route``          changed, repaired and routed ``10_route.odb``
``asu_bank_eco-final``          fill, checks, extraction and reports (``10_final*``)
``asu_bank_eco-gds``            ``final.gds`` and ``final.png``
``asu_bank_eco-views``          LEF, netlist and Liberty views in ``12_views``
``asu_bank_eco-backend``        all of the above
``asu_bank_eco-equivalence``    proof of ``final.v`` against the patched RTL
``asu_bank_eco-check-grid``     comparison of the supply wiring with the base
``asu_bank_eco-check-scan``     scan shift through every chain of ``final.v``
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
and their inputs and the output ports are the ends that must agree.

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
  loads are removed.

Before the list is written, the changed netlist is built in memory and every
end is proved against the patched netlist. If one fails, the vector that
showed it is kept and the change is derived again.

Applying the change
-------------------

``apply_change.tcl`` reads a copy of ``build/asu_bank/10_final.odb`` and
writes the changed database to the ECO folder:

#. It takes out the fill and applies the change list. Registers become scan
   flops of the same size and flavour.
#. Each new cell is placed at the middle of the cells it connects to, and
   legalized with every other cell locked. The new registers join the clock
   leaf of the nearest flop clocked straight from ``clk`` and its scan chain,
   between that flop and the next one on the same leaf. The log names that
   chain and the flops it gains (``Chain 1 gains 2 scan flops.``).
#. The touched paths, from the new cells up to registers and macros, are
   repaired on their global routes while every other cell and net is held
   as it is. The routed cells on them may only change threshold voltage, so
   that none of them moves, and hold is repaired only where it is missed.
#. The nets whose pins changed lose their wires, and the router routes them
   again incrementally.

``flow/scripts/finish.tcl`` then fills, checks and reports the layout as for
the base. ``eco_summary.txt`` gives the cells added, removed, resized and
moved, and ``eco_cells.txt`` names them.

Sign-off
--------

``signoff/asu_bank_eco.toml`` has the base's limits and port budgets, and a
``[frozen]`` table against ``build/asu_bank/final.def`` that holds the
outline, pins, placement and clock tree. The power grid shares its layers
with the rerouted signal wires, so ``asu_bank_eco-check-grid`` holds it
instead. The names under ``except`` follow from the last derived change;
when the base layout is rebuilt you must check them against
``eco_cells.txt`` and the leaf that ``10_eco.log`` reports.

``signoff/asu_top_eco.toml`` is generated by ``eco/top_config.py`` from the
base top's configuration. It reads the base top's DEF, and takes the ECO
bank's timing views, LEF, GDS and power in place of the base bank's. It has
no ``[frozen]`` table: the top's layout is the base top's DEF itself, so a
frozen check there would compare a layout with itself, and the ECO's frozen
check stands in the bank's configuration, the level that the ECO changes.

The scan check, ``asu_bank_eco-check-scan``, shifts a pattern through every
chain of ``final.v``. It takes the chain lengths from the base's stitch log
(``build/asu_bank/6_stitch.log``) and adds the flops that ``10_eco.log``
reports for each chain, so no length is measured from the netlist under
test. If the log does not put every new register on a chain, the check
cannot run and fails.
