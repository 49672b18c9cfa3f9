r17: one make signoff of the four releases, and release 1.3's release run
==========================================================================

r17 is one ``make signoff`` on a clean clone of commit 9d66c45, with an
empty build folder and the committed limits, alone on the machine, then
release 1.3's release run and ``make handoff HANDOFF_RELEASE=1.3`` in the
same clone. ``make signoff`` built the four layouts one after another, then
ran the sign-off command and the own checks of each release. It took
110 minutes (6,602 s) and exited 0; the machine's memory in use peaked at
37.2 GB.

.. code-block:: text

   SIGNOFF PASS grus_swa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks on build/flow/final.def: 5 passed
   SIGNOFF PASS grus_swa_irq_enable: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks on build/irq_enable/final.def: 5 passed
   SIGNOFF PASS grus_swa_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks on build/recovery/final.def: 5 passed
   SIGNOFF PASS grus_swa_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks on build/grade/final.def: 5 passed
   make signoff exit 0 after 6602 s

``frozen`` was applied and passed on each change: release 1.1 against
release 1.0 (7 of 7), release 1.2 against release 1.1 (4 of 4) and release
1.3 against release 1.2's final DEF (4 of 4: ports, pins, pin order,
outline). ``record`` passed on all four (release 1.3: 18 of 18 against the
rows of commit 9d66c45). The synthesized netlist, final DEF and final
netlist of every release came out byte for byte as in the working build
that r15 and r16 describe: releases 1.0 and 1.1 as r13 and r15, release
1.2 as layout D of r14 (final DEF sha256 63b3ba35...), release 1.3 as
layout B of r16 (0c9df01a...). Release 1.3's own checks ran with its own
constraints:

.. code-block:: text

   vt-share: PASS, SLVT 4.9% of 72076 logic cells (limit 32%), acc_loop 20.2% SLVT, slack 11.5 ps
   clock-report: PASS at SS, 1965 port registers, farthest +24.4 ps (u_window.beat_index[0]$_DFFE_PP_), 0 beyond 41.66 ps
   clock-report: PASS at FF, 1965 port registers, farthest +17.4 ps (u_window.beat_index[0]$_DFFE_PP_), 0 beyond 41.66 ps

Release run and hand-off
------------------------

In the same clone, brought to commit 0676653 (documents, the class table
script and its make rules changed since 9d66c45; no input of a stage or of
sign-off), on the same build:

.. code-block:: text

   signoff run signoff/grus_swa_1200.toml --release
   SIGNOFF PASS grus_swa_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release run exit 0 after 2127 s

``make handoff HANDOFF_RELEASE=1.3`` then wrote release 1.3's 12 views in
``build/handoff/1.3``, read each back and compared them with release 1.2's
(156 s, exit 0). It wrote ``doc/integration_figures_1.3.rst`` exactly as
committed from the working build:

.. code-block:: text

   handoff-release: PASS, LEF pins of 1.3 against 1.2, 1827 pins, 0 differences
   handoff-release: PASS, 17 chains of 1.3 against 1.2, 19543 flops, every length and polarity unchanged, 12175 flops in another chain
   handoff-release: REPORT, mean clk_core arrival of 1.3 against 1.2, within 10 ps at SS and FF
   handoff-release: PASS, func model at ss, 3564 arcs of 1825 pins against 1.2, 0 only in one model, 10346 of 10700 tables moved, largest -235.37 ps (fbus_n_data[286] setup_rising from clk_core, fall_constraint)
   handoff: 12 views in build/handoff/1.3, figures in doc/integration_figures_1.3.rst

The grade's insertion delay, arcs and minimum period, and what a top built
for release 1.2 must change, are in ``doc/integration.rst``, section
Release 1.3, the 1.2 GHz grade.


Release 1.2 and release 1.3 side by side
----------------------------------------

Release 1.2 is layout D of r14, rebuilt by r15; release 1.3 is layout B of
r16. Sign-off figures are those of r17's runs, whose ``record`` check held
them to the rows recorded from r14 and r16; "flow" figures are the route repair stage's and the class tables', on the flow's
extraction, each release under its own constraints.

Setup at SS and hold at FF by class (flow; ``make grade-classes-hold``, both
releases with their own constraints; the shift-mode hold tables are the
same class by class):

==================  ===========  ===========  ===========  ===========
class               setup, 1.2   setup, 1.3   hold, 1.2    hold, 1.3
==================  ===========  ===========  ===========  ===========
acc_loop            +9.7         +11.5        +30.0        +28.0
memory read         +260.4       +265.5       +171.7       +164.9
memory input        +45.9        +11.2        +17.1        +15.3
feature-bus input   +13.4        +83.4        +31.7        +25.7
feature-bus output  +208.0       +172.1       +34.4        +23.6
west ports in       +19.5        +32.2        +11.8        +19.5
west ports out      +23.4        +104.9       +32.3        +43.1
east ports in       +35.4        +41.1        +15.6        +22.4
east ports out      +102.7       +139.8       +40.4        +29.4
softmax             +10.1        +11.7        +18.7        +20.4
gather engine       +10.0        +12.3        +22.8        +21.6
scatter engine      +10.4        +11.8        +19.4        +25.9
register port       +72.4        +61.0        +7.9         +6.5
scan                +106.0       +113.7       +8.9         +8.4
other internal      +10.3        +5.8         +19.0        +19.7
==================  ===========  ===========  ===========  ===========

The port classes give what is left of each interface's budget for the top,
and each is the worst arc of its interface: release 1.3 leaves at least
32.2 ps on the west inputs and 104.9 ps on the west outputs, 41.1 and
139.8 ps on the east edge, and 83.4 and 172.1 ps on the feature bus.
Release 1.3's memory inputs (+11.2) and the lane array (+5.8) are nearest
the period, where release 1.2's recovery had left every class near +10.

==========================================  ==================  ==================
figure                                      release 1.2         release 1.3
==========================================  ==================  ==================
``clk_core`` period                         888.8 ps            833.3 ps
setup at SS (sign-off)                      +6.0 ps             +11.8 ps
hold at FF, both modes (sign-off)           +7.9 ps             +6.4 ps
``acc_loop`` at SS, sign-off                +15.1 ps            +17.7 ps
``acc_loop``, flow; SLVT share of its cone  +9.7 ps, 16.2%      +11.5 ps, 20.2%
SLVT share of logic cells                   3.6% of 71,508      4.9% of 72,076
feature-bus band, full width, y in um       1.08 to 2.97        1.08 to 2.97
feature-bus input, worst (flow)             +13.4 ps            +83.4 ps
feature-bus output, worst (flow)            +208.0 ps           +172.1 ps
port registers from the mean (sign-off)     24.6 ps             24.5 ps
clock tree levels (tree builder)            8                   8
clock buffers (BUFx6f, BUFx12f leaves)      948 (433, 442)      1,178 (635, 526)
register arrival at SS (flow)               212.6 to 294.1 ps   201.4 to 288.1 ps
register arrival at FF (flow)               112.5 to 149.7 ps   106.4 to 152.9 ps
mean arrival, hand-off measure, SS and FF   225.0, 137.3 ps     225.0, 138.0 ps
clock skew at SS (sign-off)                 38.1 ps             37.6 ps
clock slew at the registers, TT (sign-off)  31.1 ps             25.9 ps
power, workload at TT (*estimate*)          93.167 mW           98.355 mW
clock network                               6.646 mW            8.054 mW
sequential                                  15.915 mW           17.187 mW
combinational                               6.170 mW            6.861 mW
leakage, within the rows above              1.211 mW            1.224 mW
memories                                    64.437 mW           66.253 mW
standard cell area                          12,372 um2          12,474 um2
IR drop, VDD and VSS (*estimate*)           1.00%, 1.56%        0.94%, 1.51%
gcell edges using the routing reserve       148 (139 at x <     121 (115 at x <
                                            40 um)              40 um)
==========================================  ==================  ==================

HB cells by class and repair buffers by cause (``make grade-causes``):

=====================  ===========  ===========
cells                  release 1.2  release 1.3
=====================  ===========  ===========
HB, scan input         975          1,020
HB, register D         32           13
HB, memory input       251          180
HB, input port         693          756
HB, output port        0            50
HB, total              1,951        2,019
repair, setup          5,462        5,227
repair, slew           24           26
port buffers           1,773        1,773
memory clock buffers   9            9
=====================  ===========  ===========

The grade's power rises 5.19 mW, of which the faster clock explains
3.65 mW and the threshold-voltage mix and sizing add 1.54 mW, most of it
the larger clock tree (``runs/r16_grade_period.rst``).

Tried and dropped: layout A of r16, release 1.2's power recovery over every
cell, which missed one feature-bus input by 7.9 ps at sign-off.

Not checked or left open
------------------------

The list is in ``doc/release.rst``, section Release 1.3. In short: the
larger clock tree (0.97 mW), the loop's 43 ps of skew, hold 1.7 ps above
its +4.7 ps floor, the input and output ports' HB cells, class tables on
the flow's extraction, CI's stand-in floorplan and its early check that
judges no slack, and the items carried from releases 1.0 to 1.2.

CI (``.ci/run``) on a clean clone of commit 9cdaf3e, with an empty HOME and
8 threads, passed 9 of 9 steps in 1,057 s: function 279 s, flow 76 s, early
203 s with the grade's placement (91 s) and early check (215 s) beside it,
change 365 s and patch 30 s.

