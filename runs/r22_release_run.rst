r22: release 1.6's release run on a clean clone
===============================================

r22 is ``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean clone of
commit 33c1f1d (documents only since r21's commit 9df5af8), with an empty
build folder, an empty HOME and the locked limits beside the clone, run
alone on a 15-core machine that had replaced r21's. It built release 1.6
from nothing (``make gds``), then ran sign-off with the release bars and
the own checks. No layout setting changed, so it makes no row of the run
table.

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release -j 8"            33c1f1d   46 min, exit 0

The flow's steps took 9 minutes together (route repair 133 s, the tree 85 s,
the GDS 52 s) and sign-off 44 minutes. The final DEF is byte for byte r21's
(sha256 eb5eeaf69f9d1a6c...), on the new machine as on the old.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  frozen       4 of 4 items passed, 120 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  lvs          7 of 7 items passed, 250 s
   PASS  parasitics   3 of 3 items passed, 270 s
   PASS  electrical   13 of 13 items passed, 271 s
   PASS  slack        36 of 36 items passed, 273 s
   PASS  corners      11 of 11 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 385 s
   PASS  crossings    7 of 7 items passed, 500 s
   PASS  exceptions   3 of 3 items passed, 1970 s
   PASS  constrained  19 of 19 items passed, 1970 s
   PASS  clocks       16 of 16 items passed, 1970 s
   PASS  sdc          21 of 21 items passed, 1972 s
   PASS  rtl          7 of 7 items passed, 2016 s
   PASS  bench        16 of 16 items passed, 2020 s
   PASS  coverage     3 of 3 items passed, 2079 s
   PASS  macros       15 of 15 items passed, 2083 s
   PASS  routing      6 of 6 items passed, 2153 s
   PASS  power        4 of 4 items passed, 2186 s
   PASS  ir           2 of 2 items passed, 2427 s
   PASS  gatesim      24 of 24 items passed, 2441 s
   PASS  drc          3 of 3 items passed, 2472 s
   PASS  mutants      2 of 2 items passed, 2636 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS grus_swa_cfg_ack: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check: 0 failed
   own checks on build/flow/final.def: 6 passed

- The report marks the run as a release run (``"release": true``) with no
  check left out.
- ``lock`` compared the clone's 41 locked files and passed, which r21's clone
  could not do.
- ``record`` compared the run's figures with the row that r21 wrote to
  ``runs/signoff.csv`` and passed 18 of 18; the figures are r21's: power
  93.488 mW, setup +0.3 ps at SS, hold +6.0 ps at FF, cell area 12,497 um2,
  IR drop 1.72% (VSS), port registers 34.0 ps from the mean arrival,
  mutants 93.3% (control logic 95.0%), DRC 0 violations.

Hand-off
--------

Release 1.4's views, which the hand-off compares against, were made again
on this machine at commit 5094ac3 in a clone of their own (``make
HANDOFF_RELEASE=1.4`` of the LEF, chains, four timing models and flat
figures; 14 minutes). Then, in the release run's clone pulled to commit
645b2e9 (documents only since 33c1f1d), ``make handoff`` with
``HANDOFF_PREVIOUS_DIR`` and ``HANDOFF_PREVIOUS_WORK`` naming them:

.. code-block:: text

   handoff-release: PASS, LEF pins of 1.6 against 1.4, 1827 pins, 0 differences
   handoff-release: PASS, func model at ss, 3564 arcs of 1825 pins against 1.4, 0 only in one model, 10404 of 10700 tables moved, largest +176.89 ps (scan_out[4] rising_edge from clk_core, cell_fall)
   spares: PASS, 77 clusters, all complete, largest distance 28.83 um (input6539 to spare_x04_y16), 77 spare flops on clock leaves, 77 in the chains
   handoff: 12 views in build/handoff/1.6, figures in doc/integration_figures_1.6.rst

The four models read back and the chain, arrival and model comparisons with
release 1.4 passed as in r21, and the figures file it wrote is byte for
byte the committed ``doc/integration_figures_1.6.rst``.
