r8: change request irq_enable, release 1.1
==========================================

The change request (``eco/irq_enable/request.rst``) adds ``IRQ_EN``, the
error interrupt and ``ID`` version 2. It is made on release 1.0's filled
database, and r8 is the run that judges it: three commands on a clean clone, with an empty build folder and the locked
limits beside the clone, on 8 threads (views on 4). ``make signoff`` ran at
commit 5f60408. The change's sign-off there failed only its ``record`` check,
because ``runs/signoff.csv`` had no rows for the new configuration yet, and
the testbench patch was then replaced by its final version (the same checks,
its build about 16 minutes shorter). The rows were written from the report
(commit e54d272), and the release run and ``make handoff`` ran in the same
clone at e54d272, on the same layout.

.. code-block:: text

   make signoff                                          5f60408   126 min, exit 1 (record)
   signoff run signoff/grus_swa_irq_enable.toml --release e54d272   49 min, exit 0
   make handoff                                          e54d272   3 min, exit 0

Release 1.0 rebuilt from the same commit is byte for byte r7's (synthesized
netlist, final DEF and final netlist), although the route repair stage's
script changed (it now fails on negative setup after its rounds, which r7
never reached). The change's layout is byte for byte that of the first
trial in the working tree.

The patch
---------

Synthesis of the patched RTL with release 1.0's settings gave 61,684 cells
(release 1.0: 61,836), so the netlists differ well beyond the change and no
gate or net name can be matched. ``flow/eco_diff.py`` therefore compares
the two netlists by function. Each is cut at its registers (matched by
name), memories and ports, and each endpoint's cone is simulated on the
same 131,072 random values of those leaves:

.. code-block:: text

   endpoints compared: 22292 (131072 random values each)
   endpoints changed: 10
     port irq_done
     u_cfg_port.ack_data[0]$_DFFE_PP_ D
     u_cfg_port.ack_data[1]$_DFFE_PP_ D
     u_cfg_port.ack_data[2]$_DFFE_PP_ D
     u_cfg_port.ack_data[8]$_DFFE_PP_ D
     u_cfg_port.ack_data[9]$_DFFE_PP_ D
     u_regs.irq$_DFF_P_ D (new register)
     u_regs.irq_en[0]$_DFF_P_ D (new register)
     u_regs.irq_en[1]$_DFF_P_ D (new register)
     u_regs.irq_en[2]$_DFF_P_ D (new register)
   registers added: 4
   cells copied: 142
   nets read from release 1.0: 73

The read data register's bits 0 to 2 take ``IRQ_EN`` at the new address,
bits 8 and 9 the new version, and ``irq_done`` comes from the new flop. The
cone of those ten endpoints in the patched netlist is 142 cells, and it
reads 73 nets of release 1.0 (70 register outputs, and ``test_mode``,
``rst_core_n`` and ``rst_cfg_n`` after their port buffers). Random values
could miss a difference that needs many leaves at one value. Sign-off's
``equiv`` proves the final netlist against the patched synthesis, and
``rtl`` against the patched RTL, so a missed endpoint would fail there.

The ECO stage
-------------

``flow/eco.tcl`` took 41 s on 8 threads. It copied the 142 cells and made the
four flops scan flops (``SDFHx1``), moved the ten endpoints onto the copied
cones (``irq_done`` through its port buffer), and removed the 27 gates that
then drove nothing: the old read-mux gates of the five data bits, and the
inverter that drove ``irq_done`` from ``DONE``. The new flops took the clock
and scan enable of the nearest flop on the ungated ``clk_core`` tree
(``irq`` on ``clknet_leaf_395_clk_core``, the ``IRQ_EN`` flops on
``clknet_leaf_392_clk_core``) and went into chain 14, the shortest
``clk_core`` chain within 20 um, after ``u_regs.write_error``, 3.2 um away.

Every start cell was held in place during legalization and marked so that no
repair could size or remove it. After the first routing of the touched nets
and extraction, nothing needed repair:

.. code-block:: text

   eco: release 1.0: setup 14.2 ps, hold 6.4 ps, 17480 endpoints below 30 ps of hold
   eco: 4 flops and 142 cells added, 27 cells removed
   eco: chain 14 (1216 flops) takes 4 flops after u_regs.write_error$_DFF_P_, 3.2 um away
   eco: round 0: 271 nets routed again
   eco: round 1: setup 14.1 ps, hold 6.4 ps, 0 endpoints to take to the 5 ps hold margin, slew 0, capacitance 0, fanout 0 misses
   eco: end: setup 14.1 ps, hold 6.4 ps, 271 nets routed again, 0 hold cells added

The new and changed endpoints have hold slack far above the 5 ps margin in
the flow's timing (both modes, SS and FF, extracted wires):

======================================  ==============  =============
endpoint                                setup ps        hold ps
======================================  ==============  =============
``u_regs.irq`` D / SI                   289.9 / 707.3   68.1 / 28.1
``u_regs.irq_en[0]`` D / SI             362.6 / 723.0   72.0 / 28.0
``u_regs.irq_en[1]`` D / SI             382.7 / 727.2   58.1 / 26.3
``u_regs.irq_en[2]`` D / SI             360.4 / 732.3   77.7 / 23.9
``u_cfg_port.ack_data`` bits 0 to 2, D  280.8 at least  75.0 at least
``u_cfg_port.ack_data`` bits 8, 9, D    169.9 at least  76.6 at least
``irq_done`` (output, 355 ps budget)    293.9           44.2
======================================  ==============  =============

Figures
-------

================================  ===================  ================================
figure                            release 1.0 (r8)     release 1.1 (r8)
================================  ===================  ================================
cells at synthesis                61,836               61,684 (sign-off's count 61,675)
cells after routing, taps aside   77,102               77,221
cells added / removed / resized   (none)               146 / 27 / 0
start cells moved                 (none)               0
nets routed again                 (none)               327 (sign-off), 271 (stage)
hold cells added by the change    (none)               0
scan flops, chains on clk_core    19,539, 1,216-1,217  19,543, 1,216-1,220
setup at SS, sign-off             +19.9 ps             +19.9 ps
hold at FF, sign-off              +4.7 ps              +4.7 ps
setup at SS / hold at FF, flow    +14.2 / +6.4 ps      +14.1 / +6.4 ps
worst output setup at SS          +166.0 ps            +113.7 ps (vox_ready)
acc_loop slack, SLVT in its cone  +27.7 ps, 25.5%      +27.7 ps, 25.5%
SLVT share of logic cells         6.8% of 77,140       6.8% of 77,259
port registers, SS / FF           14.3 / 8.6 ps        14.5 / 8.6 ps
power at TT (*estimate*)          94.79 mW             94.79 mW
IR drop VDD / VSS (*estimate*)    0.91% / 1.41%        0.91% / 1.41%
================================  ===================  ================================

Cells by kind after fill, from the stage reports: logic 42,134 to 42,249
(142 copied, 27 removed), registers 19,547 to 19,551, and clock gates, clock
tree, hold cells, port buffers, repair buffers and taps unchanged. Filler
and decap cells are placed again around the new cells (39,581 to 39,572
fillers, 59,050 to 58,998 decaps); sign-off's frozen check does not count
them. The removed cells are listed in ``signoff/grus_swa_irq_enable.toml``
under ``[frozen] except``, with the four new flops.

Verdicts
--------

``make signoff`` at 5f60408, release 1.0 and then the change:

.. code-block:: text

   figures: bench_lanes=16 bench_workload_cycles=82502 synth_cells=61836
   die_area_um2=40840 core_area_um2=39968 cell_area_um2=12800
   wire_length_um=7.0378e+05 power_mw=94.789 period_ns=0.8888
   setup_slack_ns=0.019891 hold_slack_ns=0.004716 timed_endpoints=83498
   exceptions=15 excepted_endpoints=1128 max_delays_ns=0.8888
   sustained_throughput_pct=99.295
   SIGNOFF PASS grus_swa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks on build/flow/final.def: 5 passed

   PASS  frozen       7 of 7 items passed, 557 s
           note: placement: frozen.except allows 27 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for grus_swa_irq_enable: run once with --record, and commit it
   figures: bench_lanes=16 bench_workload_cycles=82502 synth_cells=61675
   die_area_um2=40840 core_area_um2=39968 cell_area_um2=12811
   wire_length_um=7.0536e+05 power_mw=94.795 period_ns=0.8888
   setup_slack_ns=0.019898 hold_slack_ns=0.004716 timed_endpoints=83517
   exceptions=15 excepted_endpoints=1150 max_delays_ns=0.8888
   sustained_throughput_pct=99.295
   SIGNOFF FAIL grus_swa_irq_enable (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   scan-shift: PASS, 17 chains, 300 bits each, 3 s
   xcheck: PASS, 7 outputs, 0 s
   vt-share: PASS, SLVT 6.8% of 77259 logic cells (limit 32%), acc_loop 25.5% SLVT, slack 27.7 ps
   clock-report: PASS at SS, 1965 port registers, farthest -14.4 ps (u_fbus.out_data[328]$_DFF_P_), 0 beyond 44 ps
   clock-report: PASS at FF, 1965 port registers, farthest -7.9 ps (u_gather.inflight[4]$_DFF_P_), 0 beyond 44 ps
   own checks on build/irq_enable/final.def: 5 passed

Sign-off's ``equiv`` proved the change's final netlist equal to the patched
synthesis (19,551 of 19,551 registers, 886 of 886 outputs, 1,783 of 1,783
memory inputs), and ``rtl`` proved it against the patched RTL but for 254 of
61,322 compare points that rest on 20,000 random cycles, the lanes'
products as in release 1.0. ``frozen`` found 0 changes in ports, pins, pin
order, outline, placement and clock tree beyond the 27 removed cells and 4
added flops that the configuration lists.

The worst output path at SS is now ``vox_ready`` from
``u_reset.u_core_sync.q[0]``, +113.7 ps, against +166.0 ps at
``sct_addr[12]`` in release 1.0. The copied cone reads that synchronizer
output too, so its net carries more load. The path was not traced further.

``signoff run signoff/grus_swa_irq_enable.toml --release`` at e54d272, with
the final testbench patch:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 2235 s
   PASS  rtl          7 of 7 items passed, 2585 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_lanes=16 bench_workload_cycles=82502 synth_cells=61675
   die_area_um2=40840 core_area_um2=39968 cell_area_um2=12811
   wire_length_um=7.0536e+05 power_mw=94.795 period_ns=0.8888
   setup_slack_ns=0.019898 hold_slack_ns=0.004716 timed_endpoints=83517
   exceptions=15 excepted_endpoints=1150 max_delays_ns=0.8888
   sustained_throughput_pct=99.295
   SIGNOFF PASS grus_swa_irq_enable: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` at e54d272 wrote release 1.1's views and read each back:

.. code-block:: text

   handoff-check: PASS, LEF with 1825 signal pins and 2 supply pins
   handoff-netlist: PASS, 180344 instances, 0 of them without VDD or VSS
   handoff-check: PASS, func model at ss, 1825 pins, 893 clock-to-output, 887 setup and 883 hold arcs
   handoff-check: PASS, shift model at ff, 1825 pins, 893 clock-to-output, 883 setup and 883 hold arcs
   handoff-compare: PASS, func constraints at SS, 36 figures against sign-off's, 0 failures (tolerance 0.5 ps)
   handoff-compare: PASS, shift constraints at FF, 35 figures against sign-off's, 0 failures (tolerance 0.5 ps)
   handoff: 12 views in build/handoff/1.1, figures in doc/integration_figures.rst

The figures of the integration notes (``doc/integration_figures.rst``) were
written by this ``make handoff`` and committed from it. Release 1.0's views
were written from the same build folder with ``HANDOFF_RELEASE=1.0`` (in the
working build, whose release 1.0 layout is byte for byte r7's) and read back
as well.

Not checked
-----------

Sign-off's DRC ran on 88 of the die's 437 windows. The memories have no
layout and typical-only views, so paths through them, power and drop are
estimates, and DRC and LVS take them as black boxes. The bench cannot see a
one-cycle lag of ``irq_done`` after a clear or an enable write: two broken
copies of the patched RTL with such a lag passed all twelve runs, and the
other twelve broken copies failed (README, Status). The ECO stage found no
endpoint to repair, so its hold and setup repairs did not run on the change
itself; they were tried on copies instead. The stage was run by hand on release
1.0's database with the same patch and a shorter ``clk_core`` period in a
copy of the functional SDC, into a scratch folder. At 870 ps (setup -4.7 ps
after the first routing) and 860 ps (-14.7 ps), one round of setup repair
on new cells and buffers closed it (+7.7 and +0.1 ps), with no start cell
moved or resized. At 840 ps it failed as it must:

.. code-block:: text

   eco: round 1: setup -34.7 ps, hold 6.4 ps, 0 endpoints to take to the 5 ps hold margin, slew 0, capacitance 0, fanout 0 misses
   eco: round 2: setup -6.4 ps, hold 6.4 ps, 0 endpoints to take to the 5 ps hold margin, slew 0, capacitance 0, fanout 0 misses
   eco: round 3: setup -3.6 ps, hold 6.4 ps, 0 endpoints to take to the 5 ps hold margin, slew 0, capacitance 0, fanout 0 misses
   Error: eco.tcl, 618 14_eco: setup, hold or electrical misses remain after three rounds

The stage judges a round's result at the start of the next one, so the
third round's repair is not judged before the stage fails.

The targeted hold repair found nothing to do in the change or in these
trials, so it was forced with a 30 ps margin in place of 5 ps (a hook file
of the trial only). Its first try stopped with RSZ-3017: a delay cell can't
be put before a pin of a cell marked so that no repair touches it, and the
flop behind the new ones in chain 14 is such a start cell. The stage now
lifts the mark around that one insertion, which changes no place or master.
Run again, it put 18 delay cells at new, changed and pushed endpoints in
round 1 and one more in round 2, and ended with no endpoint below 30 ps,
setup +14.0 ps and no start cell moved. Release 1.0's trial of the old stage
had added about 2,200 delay cells for a one-cell edit. With that change in
place the ECO stage gives r8's DEF and netlist byte for byte. The route
repair stage's new failure on negative setup was not forced.
