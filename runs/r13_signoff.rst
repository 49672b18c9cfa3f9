r13: one make signoff of releases 1.0, 1.1 and 1.2
==================================================

r13 is ``make signoff`` on a clean clone of commit 1589280, with an empty
build folder and the locked limits beside the clone, on 8 threads, run
alone. It built release 1.0, the change request on it (release 1.1) and
release 1.2 in release 1.1's floorplan, then ran sign-off and the own checks
on each layout, one after another.

.. code-block:: text

   make signoff                                            1589280   122 min, exit 0

   SIGNOFF PASS grus_swa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks on build/flow/final.def: 5 passed
   SIGNOFF PASS grus_swa_irq_enable: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks on build/irq_enable/final.def: 5 passed
   SIGNOFF OPEN grus_swa_recovery (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   own checks on build/recovery/final.def: 5 passed

Release 1.0's and 1.1's synthesized netlist, final DEF and final netlist
are byte for byte those of the working build of this session, and
sign-off's record check passed on both against r11's rows. Release 1.2's
final DEF is byte for byte layout B of r12, on which the rows of
``grus_swa_recovery`` were recorded, and its record check passed (18 of
18). Its ``frozen`` check (ports, pins, pin order, outline against release
1.1's final DEF) passed 4 of 4. The one open item is the power goal, on the
pending list: 93.945 mW against 93.5 mW.

Release 1.2's own checks:

.. code-block:: text

   scan-shift: PASS, 17 chains, 300 bits each, 2 s
   xcheck: PASS, 7 outputs, 0 s
   vt-share: PASS, SLVT 8.1% of 71888 logic cells (limit 32%), acc_loop 26.5% SLVT, slack 11.4 ps
   clock-report: PASS at SS, 1965 port registers, farthest +32.7 ps (u_window.beat_x[10]$_DFFE_PP_), 0 beyond 44 ps
   clock-report: PASS at FF, 1965 port registers, farthest +18.1 ps (u_window.beat_x[10]$_DFFE_PP_), 0 beyond 44 ps

The scan shift check reads the chains reordered after the tree. The
``acc_loop`` group closes at +11.4 ps in the flow's extraction (release
1.1: +27.7 ps), with 26.5% SLVT in its cone.

The machine's memory in use, sampled every 30 seconds, peaked at 40.0 GB of
47 GB (at 18:41, in release 1.2's sign-off, which began at 18:31). No other job ran
beside it.

Not run: the release run of release 1.2 (it cannot pass with a goal open),
and CI on the final commit.
