r11: read buffers in the ECO stage, and one make signoff of both releases
=========================================================================

r11 is the run that judges release 1.1 as it now stands: ``make signoff`` on
a clean clone of commit e378ace, with an empty build folder and the locked
limits beside the clone, on 8 threads (views on 4). It rebuilt release 1.0,
made the change request ``irq_enable`` on it, and ran sign-off and the own
checks on both layouts. The change's release run and ``make handoff``
followed in the same clone at commit ca82e02, which adds the
change's sign-off figures to ``runs/signoff.csv`` (the record check reads
them) and changes no input of the layout.

.. code-block:: text

   make signoff                                            e378ace   100 min, exit 0
   signoff run signoff/grus_swa_irq_enable.toml --release  ca82e02    49 min, exit 0
   make handoff                                            ca82e02     2 min, exit 0

What changed since r8
---------------------

r8's layout of the change was traced at its worst output path, which had
moved to ``vox_ready`` (+113.7 ps at SS in sign-off, against +166.0 ps at
``sct_addr[12]`` in release 1.0). The copied cells read some nets of
release 1.0 straight from their drivers, with long new wires. In the flow's
timing at SS, on the extracted wires of each release:

================================  ====================  ====================
                                  release 1.0           release 1.1, r8
================================  ====================  ====================
core reset synchronizer output    1.2 fF, slew 24.8 ps  16.2 fF, slew 140.6 ps
its flop's delay (DFFHQNx1)       49.7 ps               107.2 ps
``vox_ready`` setup slack         +161.5 ps             +78.7 ps
``test_mode`` port net (wire)     0.3 fF                16.6 fF
``clk_cfg`` synchronizer output   1.2 fF (wire)         10.6 fF (wire)
================================  ====================  ====================

Paths from the core reset synchronizer were about 82 ps slower, and the
``test_mode`` pin, which the top drives, carried 16 fF more. Nothing failed
(the slews stayed far below the 320 ps limit), but the change had loaded
release 1.0's nets beyond what it needs.

The ECO stage (``flow/eco.tcl``) now keeps a read net's load. Where a new
pin lies more than 10 um from the net's driver, or from an input port's
pin, the copy reads the net through one new buffer (``BUFx2``, named
``eco_tap_N``) placed at the driver, so the driver sees one input pin more
and no long wire. At about 0.5 to 0.7 ps a micron on an x1 flop's output,
10 um keeps what the change adds to a release 1.0 path to a few
picoseconds, about the size of the hold margin. The stage's notes of r11:

.. code-block:: text

   release 1.0: setup 14.2 ps, hold 6.4 ps, 17480 endpoints below 30 ps of hold
   4 flops and 142 cells added, 27 cells removed
   tap eco_tap_0 on test_mode: 3 new pins up to 123.3 um from its driver
   tap eco_tap_12 on _017604_: 2 new pins up to 112.3 um from its driver
   tap eco_tap_15 on _017605_: 1 new pins up to 86.8 um from its driver
   (25 more, 10.0 to 48.2 um)
   chain 14 (1216 flops) takes 4 flops after u_regs.write_error$_DFF_P_, 3.2 um away
   round 0: 299 nets routed again
   round 1: setup 14.2 ps, hold 6.4 ps, 0 endpoints to take to the 5 ps hold margin, slew 0, capacitance 0, fanout 0 misses
   end: setup 14.2 ps, hold 6.4 ps, 299 nets routed again, 0 hold cells added

``_017604_`` is the core reset synchronizer's output and ``_017605_`` the
``clk_cfg`` one. The 28 buffers are the only cells that r11 adds beyond r8.
No wire of release 1.0 gains more than 2.2 fF now (16.3 fF in r8), the
``test_mode`` net is back to 0.4 fF, and the core synchronizer's to 0.4 fF.

Flow figures of the change at SS and FF (both modes, extracted wires), r8
and r11:

======================================  ===============  ===============
endpoint                                setup ps         hold ps
                                        r8 / r11         r8 / r11
======================================  ===============  ===============
``u_regs.irq`` D                        289.9 / 250.1    68.1 / 68.4
``u_regs.irq_en[0]`` to ``[2]`` D       360.4 / 335.9    58.1 / 57.6
new flops' SI                           707.3 / 704.8    23.9 / 23.3
``u_cfg_port.ack_data`` bits 0 to 2, D  280.8 / 258.1    75.0 / 75.5
``u_cfg_port.ack_data`` bits 8, 9, D    169.9 / 151.7    76.6 / 76.7
``irq_done`` (output, 355 ps budget)    293.9 / 293.1    44.2 / 44.7
``vox_ready`` (output)                  74.5 / 149.3     59.2 / 59.6
======================================  ===============  ===============

Each row is the worst of its endpoints. The buffers cost the new cones up to
40 ps of their wide setup slack. The worst output path at SS is
``sct_addr[12]`` again (+137.8 ps in the flow's timing, as in release 1.0),
and ``vox_ready`` has +149.3 ps.

Runs r9 and r10
---------------

r9 (``make signoff`` at 218f085, before the buffers) and r10 (at 45617c4,
with them) ran side by side on clean clones. Their two sign-off runs needed
more memory than the machine has: the kernel stopped release 1.0's
sign-off in r9 outright, and the RTL reader of the ``rtl`` check in both
runs, so that check ended in an error. Neither run gives a verdict, and both
were stopped. r11 ran alone. One whole sign-off run at a time is the rule
from here on (README, Building and testing). r10's layouts, made
before the stop, were byte for byte those of r11.

Layouts
-------

Release 1.0 is again byte for byte r7's (synthesized netlist, final DEF and
final netlist). The change's DEF, netlist and SPEF are byte for byte those
of the trial in the working tree on 8 threads.

================================  ===================  ===================
figure                            release 1.1, r8      release 1.1, r11
================================  ===================  ===================
cells added                       146                  174
  of them copied logic            142                  142
  read buffers                    (none)               28
  scan flops                      4                    4
cells removed / resized / moved   27 / 0 / 0           27 / 0 / 0
nets routed again (stage)         271                  299
nets routed again (sign-off)      327                  349
hold cells added                  0                    0
chain 14                          1,220 flops          1,220 flops
cells after the ECO, taps aside   77,221               77,249
setup at SS / hold at FF, flow    +14.1 / +6.4 ps      +14.2 / +6.4 ps
================================  ===================  ===================

Verdicts
--------

``make signoff`` at e378ace, release 1.0 and then the change, each followed
by the own checks on its layout:

.. code-block:: text

   figures: bench_lanes=16 bench_workload_cycles=82502 synth_cells=61836
   die_area_um2=40840 core_area_um2=39968 cell_area_um2=12800
   wire_length_um=7.0378e+05 power_mw=94.789 period_ns=0.8888
   setup_slack_ns=0.019891 hold_slack_ns=0.004716 timed_endpoints=83498
   exceptions=15 excepted_endpoints=1128 max_delays_ns=0.8888
   sustained_throughput_pct=99.295
   SIGNOFF PASS grus_swa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks on build/flow/final.def: 5 passed

   PASS  frozen       7 of 7 items passed, 395 s
           note: placement: frozen.except allows 27 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_lanes=16 bench_workload_cycles=82502 synth_cells=61675
   die_area_um2=40840 core_area_um2=39968 cell_area_um2=12813
   wire_length_um=7.0559e+05 power_mw=94.796 period_ns=0.8888
   setup_slack_ns=0.019738 hold_slack_ns=0.004716 timed_endpoints=83517
   exceptions=15 excepted_endpoints=1150 max_delays_ns=0.8888
   sustained_throughput_pct=99.295
   SIGNOFF PASS grus_swa_irq_enable: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan-shift: PASS, 17 chains, 300 bits each, 3 s
   xcheck: PASS, 7 outputs, 0 s
   vt-share: PASS, SLVT 6.8% of 77287 logic cells (limit 32%), acc_loop 25.5% SLVT, slack 27.7 ps
   clock-report: PASS at SS, 1965 port registers, farthest -14.3 ps (u_fbus.out_data[328]$_DFF_P_), 0 beyond 44 ps
   clock-report: PASS at FF, 1965 port registers, farthest -7.9 ps (u_gather.inflight[4]$_DFF_P_), 0 beyond 44 ps
   check: pass  chains on clk_core from 1216 to 1220 flops (within 10%)
   own checks on build/irq_enable/final.def: 5 passed

The change's ``record`` check compared its figures with r8's rows, within
the 2% that sign-off allows, and passed; the rows were then renewed from
this report (commit ca82e02). Sign-off's ``frozen`` counted 174 cells added,
27 removed, 0 resized, 0 moved and 349 nets routed again, against the goals
of 300 and 2,000. Its worst setup path at SS is release 1.0's
(``u_gather.s1_index[9]`` to ``u_gather.s2_high[20]``), at +19.7 ps against
+19.9 ps, and hold at FF is +4.7 ps in both releases. The worst output path
at SS is ``sct_addr[12]``, +169.5 ps (+166.0 ps in release 1.0; r8 had
``vox_ready`` at +113.7 ps). ``equiv`` proved the final netlist equal to the
patched synthesis (19,551 of 19,551 registers, 886 of 886 outputs, 1,783 of
1,783 memory inputs), and ``rtl`` proved it against the patched RTL but for
254 of 61,322 compare points that rest on 20,000 random cycles, as in r8.
Mutants: 28 of 30 and 19 of 20, the survivors 12, 29 and 108. Power 94.80
mW and IR drop 0.91% on VDD and 1.41% on VSS, both estimates.

The whole ``make signoff`` took 100 minutes. Its memory use, sampled every
20 s, peaked at 42.7 GB of the machine's 47 GB, which is why r9 and r10 could
not run side by side.

``signoff run signoff/grus_swa_irq_enable.toml --release`` at ca82e02, in
the same clone and on the same layout:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 348 s
   PASS  mutants      2 of 2 items passed, 1977 s
   PASS  rtl          7 of 7 items passed, 2294 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_lanes=16 bench_workload_cycles=82502 synth_cells=61675
   die_area_um2=40840 core_area_um2=39968 cell_area_um2=12813
   wire_length_um=7.0559e+05 power_mw=94.796 period_ns=0.8888
   setup_slack_ns=0.019738 hold_slack_ns=0.004716 timed_endpoints=83517
   exceptions=15 excepted_endpoints=1150 max_delays_ns=0.8888
   sustained_throughput_pct=99.295
   SIGNOFF PASS grus_swa_irq_enable: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` at ca82e02 wrote release 1.1's views and read each back:

.. code-block:: text

   handoff-check: PASS, LEF with 1825 signal pins and 2 supply pins
   handoff-netlist: PASS, 180366 instances, 0 of them without VDD or VSS
   handoff-check: PASS, func model at ss, 1825 pins, 893 clock-to-output, 887 setup and 883 hold arcs
   handoff-check: PASS, shift model at ff, 1825 pins, 893 clock-to-output, 883 setup and 883 hold arcs
   handoff-compare: PASS, func constraints at SS, 36 figures against sign-off's, 0 failures (tolerance 0.5 ps)
   handoff-compare: PASS, shift constraints at FF, 35 figures against sign-off's, 0 failures (tolerance 0.5 ps)
   handoff: 12 views in build/handoff/1.1, figures in doc/integration_figures.rst

The integration notes' figures (``doc/integration_figures.rst``) were
written by this ``make handoff`` and committed from it. In the functional
model at SS, the ``test_mode`` pin's capacitance is 3.07 fF, against 20.46
fF in r8's model and 2.47 fF in release 1.0's: the read buffer on that
port's net gives the top back the pin that release 1.0 had, within one
buffer's input.

The route repair stage's setup failure
--------------------------------------

Release 1.0's route repair stage fails when setup is still negative after
its two rounds, but that failure had not been seen. It was forced once, by
hand, on a copy of release 1.0's routed database (``11_route_detail``) with
a functional SDC whose ``clk_core`` period was cut from 888.8 to 800.0 ps,
into a scratch folder, on 4 threads. Round 1 repaired setup as far as it
could and added 2,171 delay cells in hold repair (9,106 in all, from
6,922); round 2 added 175 more. The stage then stopped:

.. code-block:: text

   route repair: round 1, 4663 nets to route again
   check: 12_route_repair: slew 0, capacitance 0, fanout 0 misses, hold 8.2 ps
   route repair: round 2, 357 nets to route again
   check: 12_route_repair: slew 0, capacitance 0, fanout 0 misses, hold 8.2 ps
   12_route_repair: setup slack -40.5 ps remains after two rounds

The 2,171 delay cells of round 1 are the weakness that stays open: a round
of the route repair stage pads hold over the whole design, as the ECO stage
did before release 1.1 (README, Status).

Not checked
-----------

Sign-off's DRC ran on 88 of the die's 437 windows. The memories have no
layout and typical-only views, so paths through them, power and drop are
estimates, and DRC and LVS take them as black boxes. The bench's blind spot
for a one-cycle lag of ``irq_done`` after an access is unchanged (README,
Status). The 10 um distance of the read buffers was chosen from r8's wires,
not from a sweep; no trial with another distance was run.
