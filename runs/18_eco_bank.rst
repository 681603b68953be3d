R18 The deferred-eviction ECO of the bank
=========================================

The ECO revision is built from the routed base bank of R16 as a scripted change
(``make asu_bank_eco-backend``, scripts in ``eco/``). The patched copy of the RTL is
synthesized with the base's script (16,878 cells against 16,769, two flops more). The
netlist comparison simulates both netlists' logic between registers, macros and
ports, hashes every net into classes of equal function, and proves each candidate
pair with a SAT solver, adding every counterexample as a new vector. Random vectors
alone found no difference, because the deferral almost never fires on them. Of 7,139
ends, 142 change. Two routed nets take a new function in place, each proved on
every end behind it, so 120 new gates and the two flops of ``defer_count_q`` make the
change, and two cells lose their loads.

The change is applied to a copy of the routed database with every other cell locked.
New cells are placed between their fan-in and fan-out, the two flops go on the leaf
of their nearest flop clocked from ``clk`` (``clknet_leaf_66_clk``) and into scan
chain 1 between two flops of that leaf. Repair touches only the changed paths and may
only swap threshold voltages of routed cells, and 351 touched nets are routed again
incrementally. The build takes about 4.5 minutes and repeats byte for byte.

=========================  ==================  ==================
Figure                     Base bank (R16)     ECO bank
=========================  ==================  ==================
cells added / removed      --                  180 / 2
cells swapped in Vt        --                  201
cells moved                --                  0
nets routed again          --                  609
setup slack, SS            +4.2 ps             +5.3 ps
hold slack, FF             +8.1 ps             +8.1 ps
cells, routed              20,780              20,958
power on the workload      34.57 mW            34.59 mW
IR drop                    0.86%               0.86%
mutants, all / control     97 / 95%            93 / 90%
=========================  ==================  ==================

The ECO netlist is proved equal to the patched RTL by the equivalence checker, the
base netlist still to the base RTL, and the ECO netlist against the base RTL is not
proved (exit 2), as it must not be. The supply wiring is held equal to the base's by
``eco/check_grid.py``, because every layer of the grid also carries signal wires and
sign-off's ``frozen`` layers cannot tell them apart (a first try with ``layers =
["M1"]`` failed on 452 new vias of rerouted signal nets).

Sign-off's whole run of the ECO bank (``asu_bank-eco``, in the checkout of R16 at
commit 18f6bd1, on R16's base database)::

    PASS  frozen       6 of 6 items passed, 89 s
            note: placement: frozen.except allows 2 changes
            note: clock_tree: frozen.except allows 2 changes
    goals eco_cells_added_or_moved pass 180 (at most 400)
    setup/func/SS pass 0.00526 ns (at least 0), evict_grant to u_evict_buffer.grant_q$_SDFF_PP0_/D
    hold/func/FF  pass 0.008092 ns (at least 0), u_input_queue.in_data_q[75]$_DFF_P_/QN to u_input_queue.g_entry[6].data_q[93]$_DFF_P_/SI
    SIGNOFF PASS asu_bank-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not run on the ECO bank: the project's own scan check, which takes the chain lengths
from the base's stitching log and so cannot expect chain 1's two more flops (a
simulation outside the repository shifted all four chains, 1,556, 1,558, 1,556 and
1,557 flops). The names under ``frozen.except`` come from this build and hold while
the base rebuilds the same.
