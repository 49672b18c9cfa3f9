r15: one make signoff of releases 1.0, 1.1 and 1.2, and release 1.2's release run
==================================================================================

r15 is ``make signoff`` on a clean clone of commit c0af274, with an empty
build folder and the locked limits beside the clone, on 8 threads, run
alone. It built release 1.0, the change request on it (release 1.1) and
release 1.2 (layout D of run r14), then ran sign-off and the own checks on
each layout, one after another. In the same clone, release 1.2's release
run followed, then ``make handoff``.

.. code-block:: text

   make signoff                                            c0af274   75 min, exit 0

.. code-block:: text

   SIGNOFF PASS grus_swa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks on build/flow/final.def: 5 passed
   SIGNOFF PASS grus_swa_irq_enable: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks on build/irq_enable/final.def: 5 passed
   SIGNOFF PASS grus_swa_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks on build/recovery/final.def: 5 passed

   grus_swa_irq_enable: PASS  frozen  7 of 7;  PASS  goals  5 of 5;  PASS  record  18 of 18
   grus_swa_recovery:   PASS  frozen  4 of 4;  PASS  goals  5 of 5;  PASS  record  18 of 18

Release 1.0's and 1.1's synthesized netlist, final DEF and final netlist
are byte for byte those of r13 and of the working build, and release 1.2's
final DEF and netlist are byte for byte layout D of run r14, on which the
rows of ``grus_swa_recovery`` were recorded (commit c0af274). Sign-off's
record check passed on each release against its rows. Release 1.2's
``frozen`` check (ports, pins, pin order, outline against release 1.1's
final DEF) passed 4 of 4, and its goals 5 of 5 (power 93.167 mW against
93.5 mW, cell area 12,372 against 12,500 um2).

Release 1.2's own checks:

.. code-block:: text

   scan-shift: PASS, 17 chains, 300 bits each, 2 s
   xcheck: PASS, 7 outputs, 0 s
   vt-share: PASS, SLVT 3.6% of 71508 logic cells (limit 32%), acc_loop 16.2% SLVT, slack 9.7 ps
   clock-report: PASS at SS, 1965 port registers, farthest +22.5 ps (u_window.beat_x[10]$_DFFE_PP_), 0 beyond 44 ps
   clock-report: PASS at FF, 1965 port registers, farthest +11.7 ps (u_window.beat_x[10]$_DFFE_PP_), 0 beyond 44 ps

The scan shift check reads the chains reordered after the tree. The
``acc_loop`` group closes at +9.7 ps in the flow's extraction (release 1.1:
+27.7 ps), with 16.2% SLVT in its cone.

The machine's memory in use, sampled every 30 seconds, peaked at 40.1 GB (at 21:49, in release 1.1's sign-off)
of 47 GB. No other job ran beside it.

Release run
-----------

In the same clone, pulled to commit 62d5e17 (documents only since c0af274),
release 1.2's release run and then ``make handoff``:

.. code-block:: text

   signoff run signoff/grus_swa_recovery.toml --release      62d5e17   22 min, exit 0
   SIGNOFF PASS grus_swa_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

   make handoff                                              62d5e17   2 min, exit 0
   handoff-release: PASS, LEF pins of 1.2 against 1.1, 1827 pins, 0 differences
   handoff: 12 views in build/handoff/1.2, figures in doc/integration_figures_1.2.rst

The release run's record check passed 18 of 18 against the rows of
c0af274, with the same figures as r14's run of D (power 93.167 mW, setup
+6.0 ps, hold +7.9 ps). ``make handoff`` wrote the 12 views, read each back
and compared them with release 1.1's; the figures file it wrote is byte for
byte the committed ``doc/integration_figures_1.2.rst``.

CI (``.ci/run`` on a clean clone of commit 1896cd0, which records this run,
with an empty HOME) then gave ``ci: 7 passed, 0 failed`` in 15.3 minutes.
