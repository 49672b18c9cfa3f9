r7: release 1.0
===============

The release run is three commands on a clean clone of commit 25a7089, with
an empty build folder and the locked limits beside the clone, on 8 threads
(views on 4):

.. code-block:: text

   make signoff                                      52 min, exit 0
   signoff run signoff/grus_swa.toml --release       45 min, exit 0
   make handoff                                      3 min, exit 0

Commit 25a7089 differs from r6's 8164b61 by the two assertions in the
sequencer, the testbench's extra tile in ``back_to_back``, the cell count
after fill, the hand-off rules and documents. The synthesized netlist, the final DEF
and the final netlist are byte for byte those of r6, and so are the
sign-off figures and the own checks' figures.

Verdicts
--------

``make signoff``:

.. code-block:: text

   figures: bench_lanes=16 bench_workload_cycles=82502 synth_cells=61836
   die_area_um2=40840 core_area_um2=39968 cell_area_um2=12800
   wire_length_um=7.0378e+05 power_mw=94.789 period_ns=0.8888
   setup_slack_ns=0.019891 hold_slack_ns=0.004716 timed_endpoints=83498
   exceptions=15 excepted_endpoints=1128 max_delays_ns=0.8888
   sustained_throughput_pct=99.295
   SIGNOFF PASS grus_swa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan-shift: PASS, 17 chains, 300 bits each, 3 s
   xcheck: PASS, 7 outputs, 0 s
   vt-share: PASS, SLVT 6.8% of 77140 logic cells (limit 32%), acc_loop 25.5% SLVT, slack 27.7 ps
   clock-report: PASS at SS, 1965 port registers, farthest -14.3 ps (u_fbus.out_data[328]$_DFF_P_), 0 beyond 44 ps
   clock-report: PASS at FF, 1965 port registers, farthest -7.9 ps (u_gather.inflight[4]$_DFF_P_), 0 beyond 44 ps
   check: 0 failed
   check: 0 failed
   own checks: 5 passed

``signoff run signoff/grus_swa.toml --release``:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2620 s
   PASS  constrained  19 of 19 items passed, 2621 s
   PASS  clocks       16 of 16 items passed, 2621 s
   PASS  sdc          21 of 21 items passed, 2624 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS grus_swa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks that had nothing to judge: no change request freezes the
design, the kit has no antenna rule, no committed view is compared with a
rebuilt one, the block holds no hardened block of its own, and the
project plants no fault of its own.

Views
-----

``make handoff`` wrote 12 views in ``build/handoff`` and read each back:

.. code-block:: text

   handoff-check: PASS, LEF with 1825 signal pins and 2 supply pins
   handoff-netlist: PASS, 180286 instances, 0 of them without VDD or VSS
   handoff-check: PASS, func model at ss, 1825 pins, 893 clock-to-output, 887 setup and 883 hold arcs
   handoff-check: PASS, func model at ff, 1825 pins, 893 clock-to-output, 887 setup and 883 hold arcs
   handoff-check: PASS, shift model at ss, 1825 pins, 893 clock-to-output, 883 setup and 883 hold arcs
   handoff-check: PASS, shift model at ff, 1825 pins, 893 clock-to-output, 883 setup and 883 hold arcs
   handoff-compare: PASS, func constraints at SS, 36 figures against sign-off's, 0 failures (tolerance 0.5 ps)
   handoff-compare: PASS, func constraints at FF, 36 figures against sign-off's, 0 failures (tolerance 0.5 ps)
   handoff-compare: PASS, shift constraints at SS, 35 figures against sign-off's, 0 failures (tolerance 0.5 ps)
   handoff-compare: PASS, shift constraints at FF, 35 figures against sign-off's, 0 failures (tolerance 0.5 ps)
   handoff: 12 views in build/handoff, figures in doc/integration_figures.rst

=========================  ========  ==========================================
view                       size      read back by
=========================  ========  ==========================================
``grus_swa.gds``           115 MB    a test that it is not empty
``grus_swa.lef``           0.9 MB    pins against the RTL, edges, antenna rules
``grus_swa.v``             15 MB     module name
``grus_swa_pg.v``          20 MB     supplies on every instance
``grus_swa.spef``          112 MB    design name
``grus_swa_func.sdc``      8 kB      142 slacks against the sign-off SDC
``grus_swa_shift.sdc``     7 kB      (with the functional one)
``grus_swa_func_ss.lib``   4.9 MB    arcs and figures against flat timing
``grus_swa_func_ff.lib``   4.9 MB    as above
``grus_swa_shift_ss.lib``  4.9 MB    as above
``grus_swa_shift_ff.lib``  4.9 MB    as above
``grus_swa_chains.txt``    1.2 MB    the own check scan-shift
=========================  ========  ==========================================

The figures of the integration notes (``doc/integration_figures.rst``) were
written by this ``make handoff`` and committed from it.

Not checked
-----------

Sign-off's DRC ran on 88 of the die's 437 windows. The memories have no
layout and typical-only timing and power views, so the paths through them,
the power and the drop are estimates, and DRC and LVS take them as black
boxes. Capture mode is not constrained, and ``scan_en`` reaches its last
flop 1.97 ns after the pin at SS. The equivalence check of the RTL against
the routed netlist rests 252 of its 61,310 compare points on 20,000 random
cycles instead of a proof (sign-off's note, which the check passes with).
