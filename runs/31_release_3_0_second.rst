R31 Second release run of 3.0: the ingress's bench cannot build
===============================================================

``make signoff`` ran on a fresh clone of commit ea59673 with an empty build folder,
from 18:40. It built every level of both revisions, and the sign-offs ran one at a
time with the release bars.

- ``asu_bank``: SIGNOFF PASS with the release bars.
- ``asu_ingress``: SIGNOFF FAIL. Its ``bench``, ``coverage``, ``mutants``,
  ``gatesim``, ``power``, ``ir``, ``goals`` and ``record`` checks stopped with the
  simulator's error MODMISSING on ``ICGx5_ASAP7_75t_R``. Sign-off's bench of the
  ingress builds the whole block, whose banks now instantiate the macro clock gate
  wrapper, and it takes the kit's cell models only for cells that the level's own
  design files name; the ingress's list of design files did not name
  ``rtl/common/asu_macro_clock_gate.sv``, so the wrapper's ICGx5 had no model. The
  ingress's layout and its other checks were not at fault.
- ``asu_top``, ``asu_bank-eco`` and ``asu_top-eco``: their sign-offs were under way
  when the machine was shut down, which ended the run. The top's and the ECO top's
  ``levels`` check would have failed on the ingress's report in any case.

The run's log and build folder were lost with the machine, so this record gives only
the verdicts above, which were read from the log while the run went on; no slack,
power or IR figure of R31 is quoted.

Commit 8b2d414 lists the wrapper among the ingress's design files. The ingress's
synthesized netlist is the same byte for byte with the wrapper listed, and its
``design`` and ``bench`` checks pass. R32 is the release run again, from a clean clone
of commit 8b2d414.
