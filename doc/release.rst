Grus-SWA releases and hand-off
==============================

The release of ``grus_swa`` to chip integration is the folder that
``make handoff`` writes from a final database and its SPEF. This tree builds
release 1.6 alone (section Release 1.6), and ``make handoff`` writes it to
``build/handoff/1.6``; the releases below are built at commit 5094ac3, where
``HANDOFF_RELEASE`` chose among them as the rest of this paragraph says. Release 1.5,
release 1.4 with the change request ``start_clear`` made in metal only, is
written with ``HANDOFF_RELEASE=1.5`` to ``build/handoff/1.5``; its whole
sign-off passed in the working build, but it is not signed off by a clean
run (section Release 1.5). Release 1.4,
release 1.2 with spare cells, is written with ``HANDOFF_RELEASE=1.4`` to
``build/handoff/1.4`` from ``build/spares``, compared with release 1.2's
views, and with its figures and spare table in
``doc/integration_figures_1.4.rst``; it is signed off by a clean ``make signoff``
of the five releases and its release run (r18, commit f1c3828), and is
the current release of the 1.125 GHz product. Before it that was 1.2, the power and area recovery of
release 1.1: a new layout of release 1.1's function in release 1.1's
floorplan (``build/recovery``, runs r12 and r14), written with ``make
handoff`` (the default) to ``build/handoff/1.2``, compared with release
1.1's views, and with its figures in ``doc/integration_figures_1.2.rst``.
Release 1.3, the 1.2 GHz speed grade of release 1.2, is written with
``HANDOFF_RELEASE=1.3`` to ``build/handoff/1.3`` from ``build/grade``,
compared with release 1.2's views, and with its figures in
``doc/integration_figures_1.3.rst``. Release 1.1, the change request
``irq_enable`` on release 1.0, is written with ``HANDOFF_RELEASE=1.1`` to
``build/handoff/1.1`` from ``build/irq_enable``, and release 1.0 with
``HANDOFF_RELEASE=1.0`` to ``build/handoff/1.0``, from ``build/flow``.
Release 1.0 is the release run r7 at commit 25a7089, release 1.1 the run
r11 (``runs/r11_eco_buffers.rst``), made as r8 (``runs/r8_irq_enable.rst``)
describes with the ECO stage's read buffers added, release 1.2 the run r15
(``runs/r15_signoff.rst``) of layout D (``runs/r14_power_goal.rst``), and
release 1.3 the grade's release run in r17 (``runs/r17_grade_signoff.rst``).
The views of all four have the same ports, pins and outline; release 1.1's
netlist, SPEF, chain table and models carry the 174 cells of the change, 4
of them scan flops, and those of releases 1.2 and 1.3 are new layouts of
release 1.1's function. How the top uses the views is in
:doc:`integration`. Each view is read back before the target passes, and
the reports stay in ``build/handoff_work/RELEASE``.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - file
     - contents
     - read back by
   * - ``grus_swa.gds``
     - the routed block, a copy of ``final.gds``
     - a test that it is not empty
   * - ``grus_swa.lef``
     - abstract with the 1,825 signal pins, VDD and VSS on M9, M1 to M7
       closed and the M8 supply metal as obstructions
     - ``check_lef.txt``: pins equal to the RTL's ports, one shape each on the
       die edge, 528 feature-bus pairs at one x, and no antenna rule in the
       technology while the pins carry no areas
   * - ``grus_swa.v``
     - routed netlist, a copy of ``final.v``
     - a test for the module ``grus_swa``
   * - ``grus_swa_pg.v``
     - the same netlist with VDD and VSS on every instance, written from the
       final database
     - ``check_netlist.txt``: every instance tied to VDD and VSS, the module
       with both as ports, and every instance wired as in ``grus_swa.v``
   * - ``grus_swa.spef``
     - parasitics of the routed design from the flow's extraction, for SS
       and FF alike
     - a test for the design name
   * - ``grus_swa_func.sdc``, ``grus_swa_shift.sdc``
     - the sign-off constraints with the project's own ``at_mean_arrival``
       in place of the sign-off helper, and in release 1.3 the grade's
       budgets written in
     - ``compare_MODE_CORNER.txt``: worst setup and hold slack by path group,
       port group and clock crossing, and the least ``clk_core`` period, equal
       within 0.5 ps to those of the sign-off constraints at SS and FF; no
       reference to the sign-off installation and no sourced file left
   * - ``grus_swa_func_ss.lib``, ``grus_swa_func_ff.lib``
     - timing models of functional mode
     - ``check_func_CORNER.txt``: pins equal to the RTL's ports, exactly the
       45 expected pins without an arc, scan ports on their chains' clocks,
       and insertion delays, port figures and minimum period within 2 ps of
       flat timing
   * - ``grus_swa_shift_ss.lib``, ``grus_swa_shift_ff.lib``
     - timing models of scan shift
     - ``check_shift_CORNER.txt``: as for the functional models, with the
       reset pins among the 47 pins without an arc
   * - ``grus_swa_chains.txt``
     - order of every scan chain, flop by flop
     - not by ``make handoff``; the own check ``scan-shift`` traces every chain
       of the netlist against it and shifts it in simulation

The checks are ``flow/handoff_check_lef.tcl``, ``flow/handoff_netlist.py``,
``flow/handoff_check.tcl`` (one model, timed alone in a small wrapper) and
``flow/handoff_compare.tcl`` (one mode and corner, one session for each
constraints version). The figures of the integration notes
(``doc/integration_figures.rst``, and ``doc/integration_figures_1.2.rst`` and
``doc/integration_figures_1.3.rst`` for releases 1.2 and 1.3) are written in
the same run from the flat timing of the models' sessions, the constraints
comparison, the chain table and, where one exists, the sign-off report.

What the views leave out
------------------------

* Views of the typical corner. There are SS and FF only.
* A SPEF per corner. The flow extracts once, with 8% more net capacitance
  than sign-off's own extraction.
* Capture mode. Neither SDC constrains it, and ``scan_en`` and ``test_mode``
  have no arc in any model.
* Exceptions with ``-to`` or ``-through``, which a model cannot hold. The
  reset pins' bound of one ``clk_core`` period (888.8 ps, or 833.3 ps in
  release 1.3) becomes a plain setup check against each clock.
* The on-chip variation derate on the models' delay arcs and clock tree
  paths, which the top applies.
* The memories' timing at SS and FF, and their layout. They have a typical
  view only, used at every corner with a 10% derate, and no arc of a model
  passes them. The GDS holds no layout of them, and DRC and LVS take them as
  black boxes at their LEF pins.
* Antenna areas, implant layers and threshold layers in the LEF. The kit has
  no antenna rule.
* A power intent file. The block has the one supply.

Release 1.6
-----------

Release 1.6 is a new layout of the frozen RTL with the change requests
``irq_enable``, ``start_clear`` and ``cfg_ack`` (``eco/``), in release 1.4's
floorplan with release 1.4's spare stage and a clock-leaf stage after it
(``make gds``, ``build/flow``, runs r20 and r21). ``cfg_ack`` mends the
register port, which in every earlier release could give a request raised
after a ``clk_cfg`` reset the acknowledge and data of the access that the
reset cut into. Ports, pins, pin order and outline are release 1.4's
(``frozen`` against ``flow/floorplan.def``), and ``ID`` reads version 3 as
in release 1.5.

**Release 1.6 is signed off.** ``make signoff`` on a clean clone of commit
9df5af8 gave ``SIGNOFF PASS grus_swa_cfg_ack: 28 passed`` (run r21,
``runs/r21_clock_leaves.rst``), with ``lock``, ``antenna``, ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable (the clone had no
locked copy to compare; ``lock`` passed in the working tree), and the own
checks passed 6 of 6. Its power, 93.549 mW after r20, is 93.488 mW after
the clock-leaf stage, which changes 16 free-running BUFx12f clock leaves to
BUFx6f on the routed design. It replaces release 1.4 as the release of the
1.125 GHz product. Its release run, ``make signoff SIGNOFF_FLAGS="--release
-j 8"`` on a clean clone of commit 00d7b05 with the locked limits beside it,
rebuilt the same final DEF and gave ``SIGNOFF PASS grus_swa_cfg_ack: 30
passed``, with ``lock`` passing and ``record`` matching r21's figures 18 of
18 (run r23, ``runs/r23_release_slow_sweep.rst``; run r22 at commit 33c1f1d,
before the testbench's slow sweep, had passed alike).

Release 1.6's figures beside release 1.4's (sign-off, whole runs):

==========================================  ==============  ==============
figure                                      release 1.4     release 1.6
==========================================  ==============  ==============
setup at SS                                 +2.2 ps         +0.3 ps
hold at FF, both modes                      +8.0 ps         +6.0 ps
workload power at TT, limit 93.5 mW         93.435 mW       93.488 mW
clock network power                         6.801 mW        6.871 mW
standard cell area, limit 12,500 um2        12,494 um2      12,497 um2
IR drop VDD, VSS                            1.00%, 1.56%    0.91%, 1.72%
port registers from the mean arrival        23.9 ps (own)   34.0 ps
spare clusters, all complete                78, 28.1 um     77, 28.8 um
==========================================  ==============  ==============

The views are written by ``make handoff`` to ``build/handoff/1.6`` and
compared with release 1.4's, made at commit 5094ac3; the figures are in
``doc/integration_figures_1.6.rst``. The chain comparison lists seven flops
that are in one release only, each with its reason in
``flow/handoff_changed_1.6.txt``: ``u_cfg_port.dropped`` (``cfg_ack``),
``IRQ_EN.START_CLR`` (``start_clear``) and five spare flops, since the
spare stage placed its clusters again and a cluster on another grid point
has another name.

Left open for release 1.6:

* Setup at SS is +0.3 ps: the clock-leaf stage made the capture branch of a
  lane's multiplier path 2.3 ps earlier (``runs/r21_clock_leaves.rst``),
  where the flow's own timing saw 0.8 ps.
* The power goal is met by 0.012 mW, on the memories' typical-only power
  views (*estimate*).
* The two figures of the port registers are not alike: release 1.4's is
  the own clock report's, release 1.6's sign-off's ``port_skew``.
* The testbench sweep's gaps (``eco/cfg_ack/request.rst``): "executed
  once" is checked only as not lost and not late, only ``rst_cfg_n`` alone
  is swept, and ``clk_core`` only at the rated period and at 21.5 ns. The
  sweep's slow part (commit 00d7b05) catches a lost ``!dropped`` term,
  which the rated part alone did not.
* The spare stage's 2 ps loss rule, which release 1.6's spare stage misses
  as release 1.4's did.
* No grade of release 1.6 was made; release 1.3, the 1.2 GHz grade, is not
  mended.

Release 1.5
-----------

Release 1.5 is release 1.4 with the change request ``start_clear``
(``eco/start_clear``): ``IRQ_EN`` bit 3, ``START_CLR``, makes a ``START``
that opens a tile clear ``DROP`` and ``WERR`` with ``DONE``, and ``ID``
reads version 3. It is made in metal only by rewiring 12 of release 1.4's
spares (``make start-clear-gds``, ``build/start_clear``), as
``eco/README.rst`` describes; ports, pins, pin order, outline, base layers,
placement, fill and clock tree are release 1.4's, and so are the scan
chains. Its views are written with ``HANDOFF_RELEASE=1.5`` to
``build/handoff/1.5``, compared with release 1.4's, with the claimed spares
marked in the spare table (``doc/integration_figures_1.5.rst``).

Its whole sign-off run in r19 (``runs/r19_start_clear.rst``, flow of commit
50d425a, recorded at commit bd5a0d9, in the working build) gave ``SIGNOFF
PASS grus_swa_start_clear: 29 passed``, with ``frozen`` on ports, pins, pin
order, outline, base layers and clock tree (0 changes), no cell added,
removed, moved or resized and 32 nets rerouted. The own checks passed 6 of
6, and the hand-off wrote its 12 views and read each back (LEF pins and
chains equal to release 1.4's, mean arrival unchanged, largest arc change
-2.06 ps). **Release 1.5 is not signed off**: the clean ``make signoff`` of
the six releases and its release run have not been run, so release 1.4
stays the release of the 1.125 GHz product.

Release 1.5's figures beside release 1.4's:

==========================================  ==============  ==============
figure                                      release 1.4     release 1.5
==========================================  ==============  ==============
setup at SS (sign-off)                      +2.2 ps         +2.2 ps
hold at FF, both modes (sign-off)           +8.0 ps         +8.0 ps
workload power at TT, limit 93.5 mW         93.435 mW       93.436 mW
standard cell area, limit 12,500 um2        12,494 um2      12,494 um2
IR drop VDD, VSS                            1.00%, 1.56%    1.00%, 1.56%
mean ``clk_core`` arrival, SS and FF        225.2, 137.4    225.2, 137.4
spares claimed, clusters left complete      none, 78        12, 74
largest distance of logic to a cluster      28.1 um         28.7 um
nets rerouted (``frozen``)                  506             32
==========================================  ==============  ==============

Left open for release 1.5:

* The clean ``make signoff`` of six releases, ``signoff run
  signoff/grus_swa_start_clear.toml --release`` and a clean ``make handoff
  HANDOFF_RELEASE=1.5``: not run. A clean clone rebuilt release 1.5's final
  DEF and netlist byte for byte.
* The stage's rule that no release 1.4 endpoint outside the change's cone
  loses more than 2 ps is not met: 43 setup checks lose more (the largest
  36.3 ps at ``irq_en[0]``, 281 ps left; the least slack left among them
  146.1 ps), behind the taps on the ``IRQ_EN`` decode, its write enable and
  a leaf copy of the reset. Every hold loss is under 2 ps. The three
  attempts are in r19.
* ``drc`` drew windows holding 680 of the 686 changed shapes over eleven
  draws; six shapes in two windows near the east edge have not been drawn.
* The change's random comparison in ``flow/start_clear/change.py`` once
  passed a netlist that ``equiv`` failed; ``equiv`` is the proof.

Release 1.4
-----------

Release 1.4 is release 1.2 with 78 clusters of spare cells, so that a
later functional fix can be made in metal only (``make spares-gds``,
``build/spares``). Function, ports, pins, pin order, outline, constraints,
placement and clock tree are release 1.2's, and its scan chains gain
exactly the spare flops. The spares, their clocking, scan and naming, and
how a change claims one, are in the specification's section Spare cells.
Release 1.4 is the release of the 1.125 GHz product since its clean
``make signoff``, release run and hand-off from that build in r18 (commit
f1c3828), all passing. Its column of the README's table, which release 1.5
took over, follows the figures below.

Its whole sign-off run in r18 (``runs/r18_spares.rst``, flow of commit
10acfcc, recorded at commit a902cc4) gave ``SIGNOFF PASS grus_swa_spares:
29 passed``, with ``frozen`` on ports, pins, pin order, outline, placement
and clock tree (0 changes beside the ``spare_*`` cells), 0 cells moved,
removed or resized and 506 nets rerouted. The own checks, with the spare
check, passed 6 of 6, and ``make handoff HANDOFF_RELEASE=1.4`` wrote the 12
views, read each back and compared them with release 1.2's
(``doc/integration_figures_1.4.rst``).

Release 1.4's figures beside release 1.2's:

==========================================  ==============  ==============
figure                                      release 1.2     release 1.4
==========================================  ==============  ==============
setup at SS (sign-off)                      +6.0 ps         +2.2 ps
hold at FF, both modes (sign-off)           +7.9 ps         +8.0 ps
workload power at TT, limit 93.5 mW         93.167 mW       93.435 mW
standard cell area, limit 12,500 um2        12,372 um2      12,494 um2
IR drop VDD, VSS                            1.00%, 1.56%    1.00%, 1.56%
mean ``clk_core`` arrival, SS and FF        225.0, 137.3    225.2, 137.4
spare cells, clusters                       none            1,135, 78
largest distance of logic to a cluster      none            28.1 um
==========================================  ==============  ==============

Release 1.4 against the targets, from its whole sign-off run in r18 (the README's former column):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - target
     - limit, release 1.4
     - result, release 1.4
   * - setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty
     - ``clk_core`` at 888.8 ps, port budgets of 400 ps west, 355 ps east and 445 ps on the feature bus
     - met, +2.2 ps (lane 11 ``product[15]``; release 1.2: +6.0 ps), worst output +57.2 ps (``gth_rsp_ready``)
   * - hold at FF, 8 ps uncertainty, both modes
     - met, and at least release 1.2's floor of +4.7 ps
     - met, +8.0 ps
   * - ``acc_loop`` group at SS, slack and SLVT share of its cone
     - closes in its own group, no exception
     - +9.6 ps, 16.2% SLVT (own check)
   * - SLVT share of cells
     - at most 32%
     - 3.5% of 72,643 logic cells (own check)
   * - port registers from the mean clock arrival
     - within 44 ps
     - 23.9 ps at SS, 12.7 ps at FF (own check)
   * - static IR drop per rail, each SRAM at 4 mW
     - under 2.5%
     - 1.00% on VDD, 1.56% on VSS (*estimate*)
   * - sustained workload throughput
     - at least 95%
     - 99.3% (82,502 cycles at 16 lanes)
   * - die area and outline
     - 40,835 to 40,845 um2, release 1.2's outline, ports, pins, pin order, placement and clock tree
     - 40,840 um2, 184.464 x 221.400 um, 0 changes but the ``spare_*`` cells
   * - power, workload at TT
     - at most 93.5 mW at 888.8 ps
     - 93.435 mW (*estimate*; release 1.2: 93.167 mW, spares 0.27 mW)
   * - standard cell area
     - at most 12,500 um2
     - 12,494 um2 (release 1.2: 12,372 um2, spares 122 um2)
   * - spare cells
     - a complete cluster within 30 um of every logic cell, release 1.2's cells not moved, removed or resized
     - 78 clusters, 1,135 cells, largest distance 28.1 um; 0 moved, removed or resized, 506 nets rerouted
   * - routing layers
     - signals M1 to M7, power M8 and M9
     - as stated

Left open for release 1.4:

* The stage's rule that no release 1.2 endpoint loses more than 2 ps is
  not met: 3,243 endpoint checks lose more than 2 ps of setup at SS (the
  largest 19.2 ps, ``u_fbus.out_ctrl[7]``) and 752 more than 2 ps of hold
  at FF (the largest 8.0 ps, at port ``fbus_s_data[210]``). A quarter of
  them are port paths that follow the constraints' mean-arrival register,
  which the spares changed; the rest come from the 24 scan hops cut on a
  net that carries function, which is routed again whole, and from 29
  leaves routed whole because a branch would have put a second via on its
  anchor pin. What was tried is in r18. Setup at sign-off fell from +6.0
  to +2.2 ps.
* 13 spare flops far from every allowed leaf hang on a clock buffer of
  their own and arrive up to 52 ps after the mean of the port registers at
  SS. Their leaves keep the arrival rule, and the hand-off's latest clock
  path is 25.2 ps later at SS (296.7 ps) for that reason.
* Power and area meet their goals by 0.065 mW and 6 um2, so a claim that
  adds cells has almost no room.
* Release 1.4 claims no spare; release 1.5 is the first claim, with its
  own list.
* The items carried from releases 1.0 to 1.2 hold for release 1.4 too
  (the memories' typical-only views, DRC on 88 of 437 windows, mutants 12,
  29 and 108, 252 rtl points on random cycles).

Release 1.3
-----------

Release 1.3 is the 1.2 GHz speed grade of release 1.2, with ``clk_core`` at
833.3 ps instead of 888.8 ps. It has release 1.1's function, synthesized
again at the grade's period and laid out in release 1.2's outline with the
same ports, pins and pin order (``make grade-gds``, ``build/grade``). Its
port budgets keep their share of the cycle, and both of the grade's
constraints files derive every budget and bound from the one period in
``constraints/grus_swa_1200_budgets.tcl``. Release 1.2 stays the release of
the 1.125 GHz product, and both build from one checkout.

The grade's targets and results are in ``README.md``, section Targets and
results. Run r16 (``runs/r16_grade_period.rst``) has where the period goes
and the grade's layout runs, and run r17 (``runs/r17_grade_signoff.rst``)
the clean ``make signoff`` of all four releases and the grade's release run.

Left open for release 1.3:

* The clock tree has 1,178 buffers against release 1.2's 948 (989 leaves
  against 753), built by the tree builder on the grade's placement, and
  draws 0.97 mW more than release 1.2's would at 833.3 ps. On the grade's
  placement the tree builder reached its leaf slew aim of 33.1 ps (largest
  slew at a register 33.1 ps, against 39.8 ps in release 1.2's tree) with
  236 more leaves. A looser aim or fewer leaves were not tried.
* On the worst ``acc_loop`` path the launch register is clocked 43 ps after
  the capture register of the same lane. The loop meets without that time;
  the lanes' placement and the loop's skew were not changed.
* Hold at FF is +6.4 ps at sign-off, 1.7 ps above the +4.7 ps the grade
  must keep, on the register port's ``cfg_addr`` inputs.
* The input ports take 756 HB cells (release 1.2: 693), since their paths
  now keep LVT, and 50 output-port HB cells put in before routing are no
  longer needed on the routed database. Neither was revisited.
* The class tables read the flow's extraction, which reads port paths
  about 10 ps better than sign-off's.
* CI places the grade in release 1.0's floorplan, which equals release
  1.2's in die, rows, pins, macros and grid today; nothing checks that they
  stay equal. Sign-off's early check in CI does not judge slack.
* The items carried from releases 1.0 to 1.2, listed below, hold for the
  grade too: the memories' typical-only views, DRC on 88 of the die's 437
  windows, mutants 12, 29 and 108, rtl points resting on random cycles
  (252 of 61,322 in the grade's sign-off), ``scan_en`` reaching its last
  flop 2.05 ns after the pin at SS with capture mode unconstrained, and the
  routing reserve (121 gcell edges, 115 of them at the west memories'
  pins).

Targets and results of release 1.2 beside release 1.3
------------------------------------------------------

This table stood in ``README.md`` while release 1.2 was the current release of the 1.125 GHz product; its sources are those given there: release 1.2's whole sign-off run in r14 (layout D), rebuilt and passed again in r15, and release 1.3's in r16 (layout B), rebuilt and passed again in r17.

.. list-table::
   :header-rows: 1

   * - target
     - limit, release 1.2
     - result, release 1.2
     - limit, release 1.3
     - result, release 1.3
   * - setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty
     - ``clk_core`` at 888.8 ps, port budgets of 400 ps west, 355 ps east and 445 ps on the feature bus
     - met, +6.0 ps (``fbus_n_data[203]``), worst output +60.6 ps (``gth_rsp_ready``)
     - ``clk_core`` at 833.3 ps, port budgets of 375 ps west, 333 ps east and 417.2 ps on the feature bus
     - met, +11.8 ps (requantizer); ``acc_loop`` +17.7 ps, feature-bus input +83.4 ps and west inputs +32.2 ps on the flow's extraction
   * - hold at FF, 8 ps uncertainty, both modes
     - met, and at least release 1.1's +4.7 ps
     - met, +7.9 ps
     - met, and at least +4.7 ps
     - met, +6.4 ps in both modes
   * - ``acc_loop`` group at SS, slack and SLVT share of its cone
     - closes in its own group, no exception
     - +9.7 ps, 16.2% SLVT
     - closes in its own group, no exception
     - +11.5 ps, 20.2% SLVT (own check; sign-off +17.7 ps)
   * - SLVT share of cells
     - at most 32%
     - 3.6% of 71,508 logic cells
     - at most 32%
     - 4.9% of 72,076 logic cells
   * - port registers from the mean clock arrival
     - within 44 ps
     - 24.6 ps at SS, 15.2 ps at FF
     - within 41.7 ps (5% of the period)
     - 24.5 ps at SS (sign-off); 24.4 ps at SS, 17.4 ps at FF (own check)
   * - static IR drop per rail, each SRAM at 4 mW
     - under 2.5%
     - 1.00% on VDD, 1.56% on VSS (*estimate*)
     - under 2.5%
     - 0.94% on VDD, 1.51% on VSS (*estimate*)
   * - sustained workload throughput
     - at least 95%
     - 99.3% (82,502 cycles at 16 lanes)
     - at least 95%
     - 99.3% (82,502 cycles at 16 lanes)
   * - die area and outline
     - 40,835 to 40,845 um2, height 1.2 times width, release 1.1's outline, ports, pins and pin order
     - 40,840 um2, 184.464 x 221.400 um (1.2002), 0 changes
     - 40,835 to 40,845 um2, release 1.2's outline, ports, pins and pin order
     - 40,840 um2, 184.464 x 221.400 um, 0 changes
   * - power, workload at TT
     - at most 93.5 mW at 888.8 ps
     - 93.167 mW (*estimate*)
     - none, reported at 833.3 ps
     - 98.355 mW (*estimate*): 3.65 mW of the rise from the clock, 1.54 mW from the Vt mix and sizing
   * - standard cell area
     - at most 12,500 um2
     - 12,372 um2
     - none, reported
     - 12,474 um2
   * - routing layers
     - signals M1 to M7, power M8 and M9
     - as stated
     - signals M1 to M7, power M8 and M9
     - as stated

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function in release 1.1's
floorplan, with the same ports, pins, pin order and outline, made to take
back the power and cell area that closure spent (``make recovery-gds``,
``flow/recovery/``). Its hold cells were classed by cause first (``make
causes``). The flow then orders each scan chain after the clock tree so
that neighbours share a leaf, clocks each memory early on a buffer of its
own, turns the tree builder's BUFx8 leaves into BUFx6f, repairs hold to the
5 ps margin after routing, and puts every cell outside the clock network
back on RVT where setup allows. Runs r12 (``runs/r12_recovery.rst``) and r14
(``runs/r14_power_goal.rst``) have the candidates and what was tried.

.. figure:: images/grus_swa_layout_1.2.png
   :width: 60%

   Layout of release 1.2 (layout D of run r14, rebuilt byte for byte by
   r15).

The layout keeps release 1.1's floorplan, with key, query and value
memories on the west, score and probability memories in the middle column,
window memories on the east, and the feature-bus register band along the
south edge, and has a new placement, clock tree and routing. The picture is
made by ``make recovery-gds`` (``flow/picture.tcl``) and scaled down.

Status of release 1.2
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is signed off. Run r15 (``runs/r15_signoff.rst``) ran ``make
signoff`` on a clean clone of commit c0af274, with an empty build folder, in
75 minutes, and gave::

   SIGNOFF PASS grus_swa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grus_swa_irq_enable: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS grus_swa_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``frozen`` applied and passing on release 1.1 (7 of 7 against release
1.0) and on release 1.2 (4 of 4 against release 1.1), ``record`` passing on
all three, and the five own checks passing on each layout. Releases 1.0 and
1.1 were rebuilt byte for byte as in r13, and release 1.2 byte for byte as
layout D of r14. In the same clone, at commit 62d5e17 (documents only since
c0af274), ``signoff run signoff/grus_swa_recovery.toml --release`` gave
``SIGNOFF PASS grus_swa_recovery: 30 passed; not applicable: antenna,
rebuilt, levels, faults``, and ``make handoff`` wrote release 1.2's 12 views
in ``build/handoff/1.2`` and read each back. ``signoff/pending`` is empty.
CI (``.ci/run`` on a clean clone of commit 1896cd0, empty HOME) passed 7 of
7 steps in 15.3 minutes.

Targets and results of releases 1.0 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's figures are from its whole sign-off run in r14
(``runs/r14_power_goal.rst``, layout D, flow of commit f1b42e8, recorded in
``runs/signoff.csv`` at commit c0af274), which r15 rebuilt byte for byte and
passed again, unless a row names another source. Release 1.1's are from run
r11 (``runs/r11_eco_buffers.rst``). Release 1.0's figures are in
``runs/r7_release.rst`` and ``runs/r11_eco_buffers.rst``.
``runs/runs.rst`` has every run, and ``runs/signoff.csv`` the sign-off
figures. Figures marked *estimate* rest on the memories' typical-only
timing and power views.

.. list-table::
   :header-rows: 1
   :widths: 22 18 24 20 16

   * - target
     - specification
     - release 1.2 (r14, D)
     - release 1.1 (r11)
     - source
   * - clock ``clk_core`` at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty
     - 888.8 ps
     - met, +6.0 ps setup slack (``fbus_n_data[203]``)
     - met, +19.7 ps
     - sign-off slack
   * - hold at FF, 8 ps uncertainty, both modes
     - met, and at least release 1.1's +4.7 ps for release 1.2
     - met, +7.9 ps
     - met, +4.7 ps
     - sign-off slack
   * - ``clk_cfg``, scan shift at 100 MHz
     - 5.0 ns, 10 ns
     - met
     - met
     - sign-off slack
   * - port budgets: west 400 ps, east 355 ps, register port 2.0 ns, feature
       bus 445 ps each way
     - met
     - met; worst output setup +60.6 ps at SS (``gth_rsp_ready``)
     - met; worst output setup +169.5 ps at SS (``sct_addr[12]``)
     - sign-off slack
   * - full scan and clock gating
     - both
     - 32 clock gates (ICG), scan as below
     - the same
     - synthesis, own checks
   * - ``acc_loop`` group at SS, its own group, no exception
     - closes
     - +9.7 ps, 16.2% SLVT in its cone
     - +27.7 ps, 25.5%
     - own check vt-share, flow extraction
   * - SLVT share of cells
     - at most 32%
     - 3.6% of 71,508 logic cells
     - 6.8% of 77,287
     - own check vt-share
   * - sustained workload throughput
     - at least 95%
     - 99.3% (82,502 cycles at 16 lanes)
     - the same
     - testbench ``workload``, sign-off goals
   * - feature bus through the block
     - exactly one cycle
     - one cycle, every cycle of every run
     - the same
     - testbench, all runs
   * - power, workload at 888.8 ps, TT
     - release 1.2: at most 93.5 mW
     - 93.167 mW (*estimate*), met
     - 94.796 mW (*estimate*)
     - sign-off power and goals
   * - standard cell area
     - release 1.2: at most 12,500 um2
     - 12,372 um2, met
     - 12,813 um2
     - sign-off goals
   * - static IR drop per rail, each SRAM at 4 mW
     - under 2.5%
     - 1.00% on VDD, 1.56% on VSS (*estimate*)
     - 0.91% on VDD, 1.41% on VSS (*estimate*)
     - sign-off ir
   * - outline, height over width
     - 1.2, 40,835 to 40,845 um2
     - 184.464 x 221.400 um (1.2002), 40,840 um2, release 1.1's
     - the same
     - sign-off frozen and goals
   * - ports, pins, pin order, outline
     - release 1.2: release 1.1's
     - 0 changes each; LEF pins equal (1,827)
     - \-
     - sign-off frozen, ``make handoff``
   * - mean ``clk_core`` arrival at the flops
     - release 1.2: within 10 ps of release 1.1's
     - 225.0 ps at SS, 137.3 ps at FF (+5.6, +2.8)
     - 219.4 ps, 134.5 ps
     - ``make handoff``
   * - routing layers
     - signals M1 to M7, power M8 and M9
     - as stated
     - as stated
     - sign-off routing
   * - port registers from the mean clock arrival
     - within 44 ps
     - 24.6 ps at SS, 15.2 ps at FF
     - 14.5 ps at SS, 8.6 ps at FF
     - sign-off clocks
   * - slew, capacitance at every corner
     - within Liberty's limits
     - 0 pins over; worst slew 247 ps of 320
     - 0 pins over; worst slew 246 ps of 320
     - sign-off electrical
   * - cells
     - about 50,000 (limit 100,000)
     - release 1.1's synthesized netlist (61,684 cells); 71,508 logic cells
       after routing
     - 61,684 synthesized from the patched RTL; 77,249 after the ECO (taps
       aside)
     - synthesis, own check vt-share, flow report
   * - testbench coverage of lines and branches
     - 90%
     - 100% and 100%
     - 100% and 100%
     - sign-off coverage
   * - mutants caught
     - 85% of all, 70% of control
     - 28 of 30, 19 of 20 (the same survivors)
     - 28 of 30, 19 of 20
     - sign-off mutants
   * - hand-off to the top
     - GDS, abstract, netlist, timing models at SS and FF, pin order as written
     - 12 views, each read back, and compared with release 1.1's
     - 12 views, each read back
     - ``make handoff``
   * - DRC and LVS
     - clean
     - pass (DRC samples 88 of 437 windows; memories are black boxes)
     - the same
     - sign-off drc and lvs
   * - scan
     - every flop but the reset synchronizers, 16 chains on ``clk_core`` and
       one on ``clk_cfg``
     - 19,543 flops in 17 chains (1,216 to 1,217 on ``clk_core``), all shifted
       through
     - 19,543 flops (1,216 to 1,220)
     - own checks scan-shift and floorplan

Release 1.2 against release 1.1, more figures (sign-off unless marked):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (r11)
     - release 1.2 (r14, D)
   * - clock network, sequential, combinational power
     - 7.428, 16.278, 6.654 mW
     - 6.646, 15.915, 6.170 mW
   * - hold cells (flow)
     - 6,796
     - 1,779
   * - HB cells serving scan inputs, register D, memory inputs, input ports
       (``make causes``)
     - 5,544, 3, 744, 631
     - 975, 32, 251, 693
   * - repair buffers (flow)
     - 5,740
     - 5,486
   * - clock tree buffers (flow), leaf cells
     - 1,114
     - 948; 432 BUFx6f and 325 BUFx12f leaves
   * - gcell edges using the routing reserve (flow)
     - 113 (release 1.0)
     - 148
   * - routed wire
     - 705,594 um
     - 694,101 um
   * - chains whose length or pattern-out polarity changed (hand-off)
     - \-
     - lengths of 1, 5, 9, 13 and 14; polarity of 1, 5, 9 and 13
   * - median move of the models' arcs at SS: clock to output, input setup,
       input hold (hand-off)
     - \-
     - +33.9, +33.4, -22.6 ps

Closed with release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 closed the request of ``runs/r12_recovery.rst`` and
``runs/r14_power_goal.rst``:

* the floorplan read from release 1.1's final layout, with the ``frozen``
  check of ports, pins, pin order and outline, and the die-area goal;
* hold cells and repair buffers by cause (``make causes``), on release
  1.1's and release 1.2's routed databases, with the fix of each class;
* the chains ordered after the tree, neighbours on one leaf, with the chain
  table, scan shift check and hand-off chain table in step;
* each memory clocked early on a buffer of its own;
* the power goal (93.167 mW against 93.5 mW) and the area goal (12,372
  against 12,500 um2), with BUFx6f leaves and the threshold-voltage
  recovery of every cell outside the clock network, judged by sign-off's
  power check on each candidate;
* the hand-off of release 1.2, compared with release 1.1's (LEF pins,
  arcs, chains, mean arrival), and the integration notes of what moved;
* ``make signoff`` for the three releases, one after another, and the rows
  of ``grus_swa_recovery`` in ``runs/signoff.csv``;
* the review rows P1 to P7 (:doc:`design_review`).

Left open for release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* The designed clock tree of the request: a tree with a placed trunk and
  one tap for each group of registers that exchange data came out 50 ps
  and more later than the tree builder's tree on the same placement, where
  the top's balance allows 10 ps (run r12). The release keeps the tree
  builder's tree, so the lane groups share no branch by design.
* The input ports' hold cells stay above release 1.1's (693 against 631,
  611 of them on ``gth_rsp_data``); moving their registers a level up made
  them later (run r12). The repair buffers were not changed at their cause:
  the feature bus's share is its 220 um wires, and 148 gcell edges at the
  west memories' pins use part of the routing reserve (113 in release 1.0).
* The power recovery puts the cells of port paths on RVT wherever they have
  the slack, so the block takes more of each input's budget than release
  1.1 did (setup arcs +33.4 ps at SS, median; ``fbus_n_data[286]`` from
  -49.7 to 145.9 ps) and setup at SS is +6.0 ps on a feature-bus input
  (release 1.1: +19.7 ps). Every port meets its budget.
* The table memory has no early tap within reach and is clocked about 50 ps
  after the registers' mean (flow).
* The chains 1, 5, 9 and 13 have 1,217 flops (their pattern out flips) and
  chain 14 has 1,216.

Release 1.1
-----------

Release 1.1 is release 1.0 with one change request, ``irq_enable``
(``eco/irq_enable/``): a register ``IRQ_EN`` at 0x03C that masks
``irq_done`` and lets a dropped beat or a rejected configuration write raise
it, and version 2 in ``ID`` (:doc:`interface`, section Interrupt). The
change is made as an ECO on release 1.0's filled database. Release 1.0's
RTL, testbench and cases are kept as released, and ``make`` still rebuilds
release 1.0's and release 1.1's layouts byte for byte. Release 1.1's layout,
from run r11, is ``doc/images/grus_swa_layout.png``.

Closed with release 1.1: the change request ``irq_enable`` and its ECO flow
(``eco/README.rst``, ``runs/r8_irq_enable.rst``,
``runs/r11_eco_buffers.rst``).

Release 1.0
-----------

Closed with release 1.0: the specification, interface, integration notes
and review table, the reference model and the testbench, the RTL frozen at
16 lanes, constraints, flow, own checks and the hand-off views
(``runs/r7_release.rst``).

Left open from releases 1.1 and 1.0
-----------------------------------

* The bench cannot see a one-cycle lag of ``irq_done`` after a clear, a
  ``START`` or an enable write, because the register access is served in a
  core cycle that the ports don't show. Two broken copies of the patched RTL
  with such a lag pass all twelve runs; the other twelve broken copies fail.
  "Setting wins" in the cycle that a status bit rises can't be set up from
  the ports either.
* The bench holds the tile's end to release 1.0's measured latencies (3
  cycles after the last scatter write, 15 after ``vox_last`` of a tile with no
  writes) and ``DROP`` to 4 cycles after the dropped beat. The specification
  does not state these figures.
* ``cfg_reset`` checks that ``IRQ_EN`` keeps its value only across ``clk_cfg``
  resets between tiles, not across the resets inside ``START`` and read
  accesses, which run with ``IRQ_EN`` at 1.
* When the route repair stage runs a round, its hold repair still pads the
  whole design: the 800 ps trial's first round added 2,171 delay cells.
  Release 1.0's flow needs no round, so this was left as it is, to keep
  release 1.0's scripts.
* The read buffers' 10 um distance was set from r8's wires; no other
  distance was tried.
* Runs r9 and r10 ran side by side and ran out of memory, so neither gives
  a verdict. A whole sign-off run peaks at about 40 GB of the machine's
  47 GB: run one at a time.
* The memories have typical-only timing and no layout, so their paths,
  power and drop are estimates, and DRC and LVS take them as black boxes.
* The sign-off command's DRC samples 88 of the die's 437 windows.
* Three mutants survive in every release (12, 29 and 108). No port
  behaviour can expose them, as the specification's Verification section
  explains.
* Sign-off's equivalence of the RTL and the routed netlist rests 254 of the
  change's 61,322 compare points (252 of 61,310 in release 1.0; 253 of
  release 1.2's 19,551 registers' next states) on 20,000 random cycles
  rather than a proof (the accumulator products of the lanes).
* The cell count (61,836 at synthesis) is above the planned 50,000.
* ``scan_en`` reaches its last flop 1.97 ns after the pin at SS, through a
  chain of buffers; capture-mode timing is not constrained.
* 113 gcell edges at the west memories' pins use part of release 1.0's
  routing reserve (``runs/r6_route_repair.rst``); release 1.2's figure is
  above.
