r14: release 1.2 meets its power goal (layout D)
================================================

r14 takes release 1.2 from layout B of r12 (93.945 mW, goal 93.5 mW) to
layout D (93.167 mW). Every layout here is ``make recovery-gds`` (8 threads)
on the working tree named, in a clone with a build folder of its own, and
every power figure is sign-off's, from ``signoff run
signoff/grus_swa_recovery.toml --only power`` with an ``--out`` of its own,
unless a line says "flow". Layout D is the flow of commit f1b42e8.

Where B's power goes
--------------------

From B's sign-off power report (``power/instances.tsv`` of r12's
candidate run), the standard cells draw 29.5 mW of B's 93.945 mW; the
memories' 64.4 mW is their Liberty power and the 4 mW each that the limits
add, which no layout changes.

=====================================  =======  ======
cells of B                             count    mW
=====================================  =======  ======
registers                              19,551   15.935
clock leaves, BUFx8                    432      5.425
clock leaves, BUFx12f (gated branches) 325      0.387
clock root, branches, memory buffers,  222      1.114
clock gates
other cells, SLVT                      5,754    3.122
other cells, LVT                       6,622    1.548
other cells, RVT                       38,981   1.978
=====================================  =======  ======

* The registers' power is the clock pin's: 11,276 registers on free or
  enabled branches draw 1.41 uW each, and the 8,192 behind clock gates that
  the workload leaves shut draw almost none. The registers' size and Vt
  are what a layout can change there; r12's candidate B already put 1,236
  scan flops back on RVT.
* The BUFx8 leaves draw 5.4 mW, 1.7 mW of it their own internal power; the
  rest is the flops' clock pins and the leaf wires, which any leaf drives.
* The SLVT and LVT cells outside the clock network draw 4.7 mW for 12,376
  cells, against 2.0 mW for the 38,981 RVT cells. r12 swapped only scan
  flops back to RVT; ``repair_timing -recover_power`` changed no cell (r12).

Two fixes follow, one for each cause.

Leaf buffers (tree stage)
-------------------------

At a leaf's load the library offers a buffer of less internal power than
BUFx8 for the same delay. Liberty, input transition 20 ps, load 23 fF:

========  ==========  ==============  ==================  ==============
cell      corner      delay (ps)      transition (ps)     internal (fJ)
========  ==========  ==============  ==================  ==============
BUFx8     TT          31.6            28.7                0.761
BUFx6f    TT          27.9            32.9                0.555
BUFx8     SS          42.4            42.4                0.625
BUFx6f    SS          38.8            49.7                0.451
========  ==========  ==============  ==================  ==============

BUFx6f's input takes 1.25 fF against 0.88 fF, which the branch above pays.
The tree stage (``flow/recovery/tree_builder.tcl``) now turns each BUFx8
leaf that the tree builder made into a BUFx6f (``clock_leaf_resize`` in
``flow/recovery/settings.tcl``), before the memories' taps are chosen.
432 leaves change, the tree's topology stays. Flow figures after the tree:

================================  ==================  ==================
figure (flow, tree stage)         B                   leaves BUFx6f
================================  ==================  ==================
registers' mean arrival at SS     276.4 ps            278.5 ps
range at SS                       267.4 to 320.6 ps   261.0 to 310.4 ps
mean arrival at FF                141.5 ps            141.9 ps
port registers from the mean, SS  64.8 ps             53.0 ps
hold cells after the tree         783                 498
================================  ==================  ==================

Giving the tree builder BUFx6f in place of BUFx8 in its buffer list was
tried first and dropped: it built 829 leaves and put the mean arrival at
287.3 ps at SS (flow), 11 ps later than B's, against the 10 ps that the
top's balance allows from release 1.1.

Threshold voltage of every cell (route repair stage)
----------------------------------------------------

After route repair (``flow/recovery/route_repair.tcl``), every cell outside
the clock network with at least 20 ps of setup slack through it goes to its
RVT twin, which has the same footprint and pins, so no wire changes. Swaps
on paths that then fall under 10 ps, and on nets that then miss a slew or
capacitance limit, are taken back, until none is left. Registers go first,
since one register's swap saves the most; other cells then take the slack
that is left, and each class takes back only its own swaps.

A single round over all cells was tried first: its reverts took back
registers with the other cells on their paths, so that it kept only 819
registers on RVT (B kept 1,236), and its registers drew 0.10 mW more than
B's.

Candidates
----------

====  ========================================================================
B     r12's layout: tree builder's tree, memories on early taps, chains
      ordered by leaf, route repair, scan flops back to RVT
B1    B, with every cell (registers and other cells in one round) back to RVT
B2    B, with registers first and then other cells back to RVT
D1    B1, with BUFx6f leaves
D     B2, with BUFx6f leaves
====  ========================================================================

=======================  =======  =======  =======  =======  =======
sign-off power, mW       B        B1       B2       D1       D
=======================  =======  =======  =======  =======  =======
workload power (TT)      93.945   93.683   93.582   93.226   93.167
clock network            6.926    6.931    6.926    6.650    6.646
sequential               15.935   16.036   15.932   15.977   15.915
combinational            6.649    6.280    6.288    6.163    6.170
leakage                  1.247    1.220    1.215    1.212    1.211
memories (estimate)      64.436   64.436   64.436   64.437   64.437
=======================  =======  =======  =======  =======  =======

The leaves take 0.28 mW off the clock network (the leaves themselves 0.37
mW, the branches above them 0.09 mW more), and the threshold-voltage
recovery 0.36 to 0.48 mW off the other cells. D meets the goal by 0.33 mW
and is the release's layout.

By instance, D's leaves draw 5.054 mW (B: 5.425), its SLVT and LVT cells
outside the clock network 1.300 mW (B: 4.670) and its RVT cells 4.870 mW
(B: 1.978).

Flow figures of D
-----------------

Route repair swapped 917 of 1,024 registers with 20 ps of slack and then
4,166 of 9,235 other cells, leaving setup at +9.7 ps and hold at +7.9 ps
(flow).

==========================  ===============  ===============
figure (flow)               B                D
==========================  ===============  ===============
setup at SS                 +11.4 ps         +9.7 ps
hold at FF                  +8.2 ps          +7.9 ps
acc_loop slack, SLVT share  +11.4 ps, 26.5%  +9.7 ps, 16.2%
port registers, SS and FF   54.1, 17.5 ps    43.8, 19.1 ps
cell area                   12,442.9 um2     12,370.2 um2
SLVT share of cells         8.1%             3.6%
hold cells                  2,215            1,779
repair buffers              5,475            5,486
clock tree                  948              948
logic                       41,894           41,939
==========================  ===============  ===============

Hold cells by class (``make causes``, after route repair), against release
1.1 and B:

==============  ===========  =====  =====
class           release 1.1  B      D
==============  ===========  =====  =====
scan input      5,544        1,028  975
register D      3            30     32
memory input    744          491    251
input port      631          878    693
output port     0            2      0
total (HB)      6,922        2,429  1,951
==============  ===========  =====  =====

The skew classes (scan input and register D) hold 1,007 cells, under the
half of release 1.1's 5,547. The memory inputs fall to a third of release
1.1's. The input ports stay above release 1.1's (693 against 631), 611 of
them on ``gth_rsp_data``.

Clock tree of D (``clk_core``; flow figures on the routed database with
its extraction, registers only, late arrivals at SS and early ones at FF,
with the derates):

==================================  ==========================================
levels (tree builder)               6 to 8
buffers                             948 with ``clk_cfg``'s and the memories'
leaves                              432 BUFx6f, 325 BUFx12f, 1 BUFx4
memory buffers                      9
arrival at SS                       212.6 to 294.1 ps, mean 261.3 ps
arrival at FF                       112.5 to 149.7 ps, mean 133.0 ps
mean arrival, hand-off measure      225.0 ps at SS, 137.3 ps at FF
port registers from the mean        24.6 ps at SS, 15.2 ps at FF (sign-off)
clock slew at the registers, TT     at most 31.1 ps (sign-off)
clock network power                 6.646 mW (sign-off)
==================================  ==========================================

Repair buffers by repair (``make causes``): setup 5,462 (B: 5,449), slew 24
(26), ports 1,773 (1,773). Global routing leaves no overflow; 148 gcell
edges use part of the reserve (B: 143), 143 of them at the west memories'
pins.

Whole sign-off run of D
-----------------------

``signoff run signoff/grus_swa_recovery.toml --record`` on layout D, built
by the flow of commit f1b42e8 in the working build folder, took 22 minutes
and wrote the release's 16 figures to ``runs/signoff.csv`` (commit c0af274).
Commit 438da9e, which changes only how the power recovery takes back swaps
for slew and capacitance and what it prints, rebuilt D's final DEF and
netlist byte for byte (no swap was taken back for slew or capacitance).

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 248 s
   PASS  slack        36 of 36 items passed, 310 s
   PASS  power        4 of 4 items passed, 1231 s
   PASS  clocks       16 of 16 items passed, 1256 s
   PASS  ir           2 of 2 items passed, 1338 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS grus_swa_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   frozen ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   goals power_mw 93.167 (at most 93.5), cell_area_um2 12372 (at most 12500)
   port_skew/func/SS/clk_core 0.024568 ns (at most 0.04444), u_window.beat_x[10]$_DFFE_PP_/CLK at 0.2679, mean 0.2433
   port_skew/func/FF/clk_core 0.015225 ns (at most 0.04444), u_engine.u_softmax.score_buffer[0][110]$_DFFE_PP_/CLK
   setup/func/SS 0.005975 ns (at least 0), fbus_n_data[203] to u_fbus.out_data[203]$_DFF_P_/D
   hold/func/FF 0.007865 ns (at least 0), cfg_addr[9] to u_cfg_port.reg_addr[7]$_DFFE_PP_/D
   hold/shift/FF 0.007865 ns (at least 0)
   ir drop/VDD 0.99643 %, ir drop/VSS 1.5567 % (at most 2.5)
   slew/func/TT 31.128 ps (at most 60)

Setup at SS falls from B's +13.1 ps to +6.0 ps, now on a feature-bus input.
The recovery leaves no path under 10 ps in the flow's extraction (its worst
is an ``acc_loop`` path at +9.7 ps), and sign-off, with its own extraction
and the port's driver, reads this input lower. Hold at FF, +7.9 ps in both
modes, stays above release 1.1's +4.7 ps.

Hand-off of D
-------------

``make handoff`` (release 1.2, 4 threads, 2 minutes) wrote the 12 views of
D, read each back, and compared them with release 1.1's
(``doc/integration_figures_1.2.rst``):

.. code-block:: text

   handoff-release: PASS, LEF pins of 1.2 against 1.1, 1827 pins, 0 differences
   handoff-release: PASS, 17 chains of 1.2 against 1.1, 19543 flops, length changed in chains 1, 5, 9, 13, 14, polarity in 1, 5, 9, 13, 11606 flops in another chain
   handoff-release: REPORT, mean clk_core arrival of 1.2 against 1.1, within 10 ps at SS and FF
   handoff-release: PASS, func model at ss, 3564 arcs of 1825 pins against 1.1, 0 only in one model, 10453 of 10700 tables moved, largest +195.60 ps (fbus_n_data[286] setup_rising from clk_core, fall_constraint)

The mean ``clk_core`` arrival moves from 219.4 to 225.0 ps at SS and from
134.5 to 137.3 ps at FF. Against release 1.1's models, the median
clock-to-output arc is 33.9 ps later at SS (10.4 ps at FF), the median
input setup arc 33.4 ps larger at SS (12.5 ps at FF) and the median input
hold arc 22.6 ps smaller at SS (8.5 ps at FF). The recovery put the cells
of port paths on RVT wherever they had the slack, so the block now takes
more of each input's budget: the setup of ``fbus_n_data[286]`` grows from
-49.7 to 145.9 ps at SS. Every port still meets its budget in sign-off.
