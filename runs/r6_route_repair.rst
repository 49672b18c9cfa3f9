r6: slew repair after hold repair, and the first SIGNOFF PASS
=============================================================

r6 is ``make signoff`` run once, as one command, on a clean clone of commit
8164b61 with an empty build folder, on 8 threads. It built synthesis, the
layout to GDS, the whole sign-off run and the own checks in 57 minutes, and
gave SIGNOFF PASS with all five own checks passing.

Cause of the r4 slew miss
-------------------------

In r4, sign-off's only miss was ``hold20876``, an HB1xp67 delay cell driving
its net at 447 ps against the 320 ps limit at SS. Reading r4's databases
again showed where it came from. The cell already existed after the clock
tree stage, whose hold repair added 4,069 HB cells, and the last slew repair
of the flow was the one at detailed placement, before any of them. Nothing
after hold repair looked at slew, so a weak delay cell on a long net stayed
as it was. The slow corner's slew on its output, at each point:

=====================================  ===========
r4, ``hold20876/Y`` at SS              slew
=====================================  ===========
after the tree (placement estimate)    444.7 ps
after global route (router estimate)   499.2 ps
routed, the flow's extraction          435.8 ps
routed, sign-off                       447 ps
=====================================  ===========

The r5 ECO repaired slew on the routed design and then hold again, which
is the same order, so it was clean only because that second hold repair
happened to leave no weak cell on a long net.

Fix
---

Every hold repair in the flow (tree, global route, and the new route repair
stage) is now followed by slew and capacitance repair with a 10% margin, and
hold is judged again. If hold has gone negative, both repairs run once more,
and the stage fails if hold is still negative. The route repair stage
(``flow/route_repair.tcl``, ``12_route_repair``) works on the extracted wires
of the routed design. It repairs only while a slew, capacitance or fanout
miss, negative hold or negative setup is left, routes only the touched nets
again, extracts again, and fails unless the result has no electrical miss
and no negative hold. Fill became ``13_fill``, the final stage. The ECO stage
is kept for change requests (``eco/``) and the slew ECO script is gone.

Delay cells after each step, from ``reports/STAGE.hold_cells.txt`` (the
worst slew is the largest over all scenes, which is the SS figure):

=============================================  ========  ==================  ==================
step                                           HB cells  worst HB slew       on
=============================================  ========  ==================  ==================
tree, after hold repair                        4,240     444.7 ps            ``hold20876/Y``
tree, after slew and capacitance repair        4,239     148.1 ps            ``hold21272/Y``
global route, after hold repair                6,922     155.2 ps            ``hold21301/Y``
global route, after slew and capacitance       6,922     155.2 ps            ``hold21301/Y``
routed, the flow's extraction                  6,922     154.5 ps            ``hold21370/Y``
=============================================  ========  ==================  ==================

The routed design had no electrical miss, hold at +6.4 ps and setup at
+14.2 ps in the flow's own timing, so the route repair stage needed no
round. In r4 the same count was 6,920 HB cells after routing and 8,821 after
the ECO. Sign-off's worst HB-driven pin is now ``hold21294/Y`` at 6.5 fF
against 23.0 fF, and its worst slew anywhere is 246 ps at SS (a clock gate's
enable).

Since r6 needed no repair round, the rounds were run once on purpose, after
r7, on a copy of the routed database in which the 265 LVT and SLVT cells of
the 20 worst setup paths were swapped to RVT (``build/rr_test``, not part of
any run). The stage took two rounds and 93 s, and ended clean:

.. code-block:: text

   check: 12_route_repair: slew 0, capacitance 0, fanout 0 misses, hold 6.4 ps
   route repair: round 1, 4622 nets to route again
   check: 12_route_repair: slew 0, capacitance 0, fanout 0 misses, hold 8.2 ps
   route repair: round 2, 946 nets to route again
   check: 12_route_repair: slew 0, capacitance 0, fanout 0 misses, hold 8.2 ps
   report: setup wns -1.0 ps, tns -1.0 ps

Two things showed. A round's hold repair adds about 2,200 HB cells (6,922 to
9,105), because the 5 ps hold margin is applied again on the extracted wires,
as in the r5 ECO. Setup was left at -1.0 ps after the second round, which the
stage allows, since only electrical misses and negative hold stop it and
setup is left to sign-off. The hold-cell report then labelled each step
with the round of the repair procedure alone, so the second stage round
also read "round 1". It now names the stage round too. With that change
and the rerouting steps moved into procedures shared with the ECO stage,
the forced run repeated the same figures, and a rebuild of the whole flow
gave a final DEF and netlist byte-identical to r7's.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 525 s
   PASS  slack        36 of 36 items passed, 540 s
   PASS  drc          3 of 3 items passed, 1889 s
   PASS  routing      6 of 6 items passed, 1900 s
   PASS  gatesim      24 of 24 items passed, 1931 s
   PASS  power        4 of 4 items passed, 2027 s
   PASS  ir           2 of 2 items passed, 2213 s
   PASS  clocks       16 of 16 items passed, 2763 s
   figures: ... power_mw=94.789 period_ns=0.8888 setup_slack_ns=0.019891
   hold_slack_ns=0.004716 ... sustained_throughput_pct=99.295
   SIGNOFF PASS grus_swa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own checks: 5 passed

=============================  ==================  ==================
figure                         r4                  r6
=============================  ==================  ==================
slew pins over the limit       1                   0
setup slack, SS                +24.8 ps            +19.9 ps
hold slack, FF, both modes     +5.6 ps             +4.7 ps
IR drop, VDD                   0.91 %              0.91 %
IR drop, VSS                   1.40 %              1.41 %
power, workload at TT          94.8 mW             94.8 mW
port register skew, SS / FF    not recorded        14.3 / 8.6 ps
SLVT share of logic cells      7.1 %               6.8 %
``acc_loop`` slack, SS         +22.0 ps            +27.7 ps
=============================  ==================  ==================

Setup is 4.9 ps lower than r4's because r4 ran on 6 threads and r6 on 8, so
their placements differ. The worst setup path is now in the gather address
stage (``u_gather.s1_index[9]`` to ``u_gather.s2_high[20]``). No exception
was added (15 exceptions over 1,128 endpoints, as in r4), and the
uncertainty and OCV are the locked ones.

The ``lock`` check had nothing to compare in r6, because the clone stood in
a folder without the locked limits beside it. The release run (r7) is made
in a clone where they are.

Cells by kind
-------------

Synthesis gives 61,836 cells. After routing and fill, from
``reports/13_fill.cells.txt``:

=================  ========
kind               cells
=================  ========
logic              42,134
registers          19,547
clock gates        32
clock tree         1,114
hold cells         6,796
port buffers       1,777
repair buffers     5,740
taps               4,506
total              81,646
fill               39,581
decaps             59,050
macros             9
=================  ========

Logic, registers and clock gates (61,713) are the synthesized netlist after
resizing. The growth to 81,646 is hold cells (6,796, plus 126 port buffers
that hold repair turned into HB cells), repair buffers of setup and slew
repair (5,740), port buffers (1,777), taps and row end caps (4,506) and the
clock tree (1,114, nine of them the SRAM clock buffers). The flow's stage
summaries count 77,102: they leave out the 4,506 taps and end caps and the
38 tie cells, whose LEF class is not plain CORE. Sign-off's size check
counts 61,735, buffers and ties aside.

Routing reserve
---------------

Global routing left no overflow, but 113 gcell edges use part of the
quarter of each layer that global routing keeps back (121 in r4). Nearly
all lie in one column of gcells, x = 32.5 to 33.6 um, at the east edge of the
west macro column, where the key and query memories' M4 pins are reached
(y = 120 to 200 um). The nets are ``gth_rsp_data`` and the buffers of its
repair. One line of ``reports/10_route_global.congestion.rpt``:

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: net:gth_rsp_data[167] net:net2769 net:net2904 net:net3001 net:net3081
   	comment: capacity:3 usage:5 congestion:2
   	bbox = (33.0600, 143.0700) - (33.6300, 143.6400) on Layer -

A few more lie at the west edge of the score column (x = 110 to 120 um).
None lies in the west port pin field or where the feature bus crosses the
macro columns. An ECO that must route near the west memories' pins will
meet this first.

Not checked
-----------

Sign-off's DRC ran on 88 of the die's 437 windows. The memories have no
layout and typical-only timing, so their paths, power and drop are
estimates, and DRC and LVS take them as black boxes.
