Layout runs
===========

Every run is the flow of ``make gds`` at the commit named, on 8 threads.
Slack is the flow's own figure at SS (setup) and at FF (hold, both modes)
with 5% OCV and extracted parasitics after detailed routing. Overflow is the
global router's count of gcell edges beyond their capacity. DRC is the
router's violation count after detailed routing. Area is standard-cell area
after routing, without the 11,092 um2 of macros.

=====  ==========  =====  ==============  ========  ========  =====  ========  ====  ======  ========
run    commit      lanes  stage reached   WNS ps    TNS ps    hold   overflow  DRC   cells   area um2
=====  ==========  =====  ==============  ========  ========  =====  ========  ====  ======  ========
r1     7723220+    32     detailed route  +35.1     0         +6.1   0         2779  84,340  14,080
r2     1d219e0+    16     detailed route  +19.0     0         +4.9   0         0     75,992  12,730
r3     a3be56b     16     GDS, sign-off   +11.2     0         +3.9   0         0     76,476  12,705
r4     fa89ac8     16     GDS, sign-off   +22.0     0         +5.2   0         0     77,107  12,805
r5     841a824     16     ECO, GDS        +22.0     0         +8.2   0         0     79,228  12,928
r6     8164b61     16     GDS, sign-off   +14.2     0         +6.4   0         0     77,102  12,799
r7     25a7089     16     release 1.0     +14.2     0         +6.4   0         0     77,102  12,799
r8     5f60408     16     ECO, rel. 1.1   +14.1     0         +6.4   0         0     77,221  12,809
r9     218f085     16     stopped         \-        \-        \-     \-        \-    \-      \-
r10    45617c4     16     stopped         +14.2     0         +6.4   0         0     77,249  12,811
r11    e378ace     16     ECO, rel. 1.1   +14.2     0         +6.4   0         0     77,249  12,811
r12A   7ab9382*    16     rel. 1.2 cand.  +31.3     0         +8.1   0         0     71,850  12,443
r12B   51769c1     16     rel. 1.2 cand.  +11.4     0         +8.2   0         0     71,850  12,443
r12C   51769c1+    16     rel. 1.2 cand.  +10.2     0         +8.2   0         0     71,943  12,390
r13    1589280     16     rel. 1.0-1.2    +11.4     0         +8.2   0         0     71,850  12,443
r14B1  977eb1a+    16     rel. 1.2 cand.  +10.3     0         +7.9   0         0     71,850  12,443
r14B2  977eb1a+    16     rel. 1.2 cand.  +10.0     0         +8.2   0         0     71,850  12,443
r14D1  977eb1a+    16     rel. 1.2 cand.  +9.6      0         +7.9   0         0     71,470  12,370
r14D   f1b42e8     16     rel. 1.2 cand.  +9.7      0         +7.9   0         0     71,470  12,370
r15    c0af274     16     rel. 1.0-1.2    +9.7      0         +7.9   0         0     71,470  12,370
r16A   2a9d21f     16     rel. 1.3 cand.  +5.8      0         +6.9   0         0     72,038  12,472
r16B   1667447     16     rel. 1.3 cand.  +5.8      0         +6.9   0         0     72,038  12,472
r17    9d66c45     16     rel. 1.0-1.3    +5.8      0         +6.9   0         0     72,038  12,472
r18    10acfcc     16     rel. 1.4 cand.  +4.3      0         +7.8   \-        0     72,449  12,486
r19    50d425a     16     rel. 1.5 cand.  +4.3      0         +7.8   \-        0     72,449  12,486
r20A   baa951a*    16     rel. 1.6 cand.  +5.3      0         +5.8   0         0     72,397  12,490
r20C   7a762e9     16     rel. 1.6 cand.  +4.4      0         +5.8   0         0     72,397  12,490
r20D   7a762e9+    16     dropped         +4.9      0         +3.3   0         0     72,310  12,485
r21E   9df5af8     16     release 1.6     +4.4      0         +5.7   0         0     72,397  12,488
=====  ==========  =====  ==============  ========  ========  =====  ========  ====  ======  ========

A commit with ``+`` means the working tree on top of it: r1 ran with the
units before they were committed, and r2 with the flow changes that followed
1d219e0 (supply vias on the V8 pitch, port-register hold measure, sign-off DEF
from a chosen stage). r4 ran on 6 threads (``make gds THREADS=6``), the
others on 8. r5 is the ECO stage of that time (a slew repair script) on
r4's routed database. r6 is ``make signoff`` as one command on a clean clone,
and its figures are those of the route repair stage. r7 is the release
run, made the same way on a later commit, with the same layout. r8 is
``make signoff`` on a clean clone that rebuilt release 1.0 byte for byte as
r7 and then made the change request ``irq_enable`` on it; its row gives the
change's figures after the ECO stage (``runs/r8_irq_enable.rst``). r9 and
r10 were ``make signoff`` on clean clones, run side by side; they ran out of
memory in sign-off and were stopped without a verdict (r9 before the ECO
stage's read buffers, r10 with them). r11 is ``make signoff`` alone, with the
read buffers: release 1.0 byte for byte as r7, and the change with 28 cells
more than r8 (``runs/r11_eco_buffers.rst``). r12A to r12C are candidates of
release 1.2 (``make recovery-gds``), judged by sign-off's power, slack,
clocks and goals checks: A the flow of 7ab9382 before its power recovery
after routing was added (``*``), B the flow as committed, C with a leaf slew
aim of 50 ps on top of B
(``runs/r12_recovery.rst``). Their cell counts leave out taps, as the
others do. r13 is ``make signoff`` on a clean clone, with all three releases;
its row gives release 1.2's figures, which are B's (``runs/r13_signoff.rst``).
r14B1 to r14D are the candidates of run r14 (``runs/r14_power_goal.rst``),
in clones with build folders of their own: B1 and B2 are B with every cell
put back on RVT where setup allows, in one round or registers first; D1
and D add BUFx6f clock leaves to B1 and B2. D is the flow as committed, and
the working trees of the others (``+``) differ from it only in those
steps.
r15 is ``make signoff`` on a clean clone, with all three releases, and
release 1.2's release run; its row gives release 1.2's figures, which are
D's (``runs/r15_signoff.rst``).
r16A and r16B are release 1.3 (``make grade-gds``, the grade's synthesis and
constraints, 833.3 ps), A with release 1.2's power recovery over every cell
and B with the port paths kept on their threshold voltage
(``runs/r16_grade_period.rst``). The flow reads the same worst slack on
both; sign-off failed A's feature-bus input by 7.9 ps and passed B.
r17 is ``make signoff`` on a clean clone, with all four releases, and
release 1.3's release run; its row gives release 1.3's figures, which are
B's (``runs/r17_grade_signoff.rst``).

r18 is release 1.4, release 1.2 with spare cells (``make spares-gds``, a
stage on release 1.2's filled database, ``runs/r18_spares.rst``). Only the
new nets and branches are routed, so there is no global route of the whole
design and no overflow figure; DRC is the router's count on those nets.

r19 is release 1.5, the change request ``start_clear`` in metal only on
release 1.4's spares (``make start-clear-gds``, ``runs/r19_start_clear.rst``).
Its cell figures are release 1.4's, since no cell is added or removed; only
the claimed spares' nets, the new pins on release 1.4 nets and the trimmed
held wires are routed.

r20 is release 1.6, a new layout of the three change requests in release
1.4's floorplan with the spare stage (``make gds``, ``runs/r20_cfg_ack.rst``).
A is its first complete layout, with the route repair's hold revert of
registers added by hand before baa951a; C adds the one-at-a-time recovery
and is the committed flow; D took delay cells out after routing and was
dropped. Their figures are after the spare stage.

r21E is release 1.6: r20C with the clock-leaf stage after the spare stage
(``runs/r21_clock_leaves.rst``), whose figures are those of that stage; its
routing row counts the 16 leaf nets that it routes again, with no
violation. Its whole sign-off on a clean clone passed.

Placement and clock-tree figures of the same runs:

====  ==============  ===============  ===================  =====================
run   placed WNS ps   after tree ps    acc_loop worst ps    port registers SS/FF
====  ==============  ===============  ===================  =====================
r1    -2.9            -3.1             +62.7                not measured
r2    -32.9           -70.4            +82.1                29.2 / 18.7 ps
r3    -34.0           -62.4            +20.5                34.0 / 17.7 ps
r4    -38.9           -51.4            +22.0                33.2 / 17.1 ps
r6    -38.9           -51.4            +27.7                33.7 / 17.3 ps
r7    -38.9           -51.4            +27.7                33.7 / 17.3 ps
r16B  -22.3           -51.7            +11.5                45.0 / 17.6 ps
====  ==============  ===============  ===================  =====================

r16B's placement and tree figures are at 833.3 ps, and its port-register
figure is the flow's, which counts early and late arrivals apart (sign-off:
24.5 ps at SS).

Records of the runs that decided something:

* :doc:`r1_trial_32_lanes`: first full-size layout, the lane count, and the
  M8 strap fault.
* :doc:`r2_supply_and_clock`: supply via spacing, the SRAM clock buffers and
  hold repair cells.
* :doc:`r3_signoff`: the first whole sign-off run.
* :doc:`r4_supply_pitch`: the denser supply straps and the second whole
  sign-off run.
* :doc:`r6_route_repair`: slew repair after every hold repair, the route
  repair stage, and the first SIGNOFF PASS.
* :doc:`r7_release`: release 1.0, with the release run and the hand-off
  views.
* :doc:`r8_irq_enable`: the change request ``irq_enable`` as an ECO on
  release 1.0, and release 1.1's first release run.
* :doc:`r11_eco_buffers`: the ECO stage's read buffers, the route repair
  stage's forced setup failure, and one ``make signoff`` that passes both
  releases.
* :doc:`r12_recovery`: release 1.2's causes of hold padding, the placed-trunk
  tree that was not taken, candidates A to C, and the whole sign-off run of B.
* :doc:`r13_signoff`: one ``make signoff`` of the three releases.
* :doc:`r14_power_goal`: BUFx6f clock leaves and threshold-voltage
  recovery of every cell, candidates B1 to D, and the whole sign-off run of
  D, which meets release 1.2's power goal.
* :doc:`r15_signoff`: one ``make signoff`` that passes the three releases,
  and release 1.2's release run.
* :doc:`r16_grade_period`: release 1.1 and 1.2 timed at 833.3 ps by class,
  the grade's synthesis, and layouts A and B of release 1.3, with B's whole
  sign-off run.
* :doc:`r17_grade_signoff`: one ``make signoff`` that passes the four
  releases, release 1.3's release run and hand-off, and releases 1.2 and
  1.3 side by side.
* :doc:`r18_spares`: release 1.4's spare cells, the causes of the first
  whole run's failures, the losses of release 1.2's endpoints, and releases
  1.2 and 1.4 side by side.
* :doc:`r19_start_clear`: release 1.5, the change request ``start_clear``
  in metal only on release 1.4's spares.
* :doc:`r20_cfg_ack`: release 1.6, the register-port mend with both earlier
  changes in a new layout, its power recovery and the delay cells that were
  not taken out.
* :doc:`r21_clock_leaves`: release 1.6's clock leaves after the spare stage,
  which meet the power goal, its whole sign-off on a clean clone (SIGNOFF
  PASS) and its hand-off.
* :doc:`r22_release_run`: release 1.6's release run on a clean clone
  (SIGNOFF PASS), with the locked limits compared and the record matched.
* :doc:`r23_release_slow_sweep`: release 1.6's release run again, with the
  register-port sweep's slow part in the testbench (SIGNOFF PASS).
