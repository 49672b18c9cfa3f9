r18: release 1.4, spare cells on release 1.2
=============================================

r18 is the spare-cell stage of release 1.4 (``make spares-gds``) on release
1.2's filled database, built in the working build at commits 47e1f67 to
10acfcc, and the whole sign-off run of its final layout (flow of commit
10acfcc) with ``--record`` (commit a902cc4). The stage places the clusters,
ties them off, hangs each spare flop on a clock leaf and a scan hop, and
routes only the new nets and branches with every other wire held. Release
1.2's cells keep their places and masters.

.. code-block:: text

   SIGNOFF PASS grus_swa_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: cell_area_um2=12494 power_mw=93.435 setup_slack_ns=0.002237 hold_slack_ns=0.007969 ...
   frozen: ports, pins, pin_order, outline, placement, clock_tree 0 changes; cells_added 1135,
           cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 506 (at most 506)
   own checks on build/spares/final.def: 6 passed
   spares: PASS, 78 clusters, all complete, largest distance 28.11 um (input6421 to spare_x12_y16),
           78 spare flops on clock leaves, 78 in the chains

The first complete layout (commit 47e1f67: each spare after a register of
its own leaf, and every touched net, leaves included, routed again whole) went through sign-off's ``equiv``, ``rtl``, ``structure``,
``gatesim`` and the timing groups with ``--only`` before anything was tuned:
``structure`` 7 of 7, ``equiv`` 6 of 6, ``gatesim`` 24 of 24, ``slack``,
``corners``, ``electrical`` and ``parasitics`` passed, so open outputs, tie
nets and the extra registers were taken as they are. The first whole run
(commit fa8aea6) then failed ``drc`` (three V1 corner-spacing markers),
``clocks`` (65.4 ps of clock slew at a spare flop on a BUFx4 with a long
wire, limit 60 ps at TT) and ``electrical`` (eight pins over 320 ps of slew,
the worst a spare's scan input at 502 ps, driven by a release 1.2 hold cell
over a long hop). Each cause was fixed in the stage, as below, and the next
whole run passed.

Release 1.2 and release 1.4
---------------------------

Sign-off figures unless marked. Flow figures are the stage reports and the
endpoint class tables of ``make spares-classes`` (``build/spares_classes``),
each under release 1.2's constraints.

===============================================  ====================  ====================
figure                                           release 1.2           release 1.4
===============================================  ====================  ====================
setup at SS                                      +6.0 ps               +2.2 ps (lane 11 product)
hold at FF, both modes                           +7.9 ps               +8.0 ps
setup by class (flow): acc_loop                  +9.7 ps               +9.6 ps
  memory inputs, feature-bus in, west in         +45.9, +13.4, +19.5   +45.5, +9.8, +16.3
  softmax, gather, scatter, other internal       +10.1, +10.0, +10.4,  +9.7, +9.3, +11.7,
                                                 +10.3                 +4.3
hold by class at FF (flow): register port        +7.9 ps               +7.8 ps
  scan, memory inputs, west in                   +8.9, +17.1, +11.8    +9.0, +17.5, +12.3
clock sinks (registers)                          19,551                19,629
clock tree buffers                               948                   948, and 13 spare
                                                                       clock buffers
insertion at SS, FF (hand-off)                   172-276, 106-164 ps   172-297, 106-180 ps
mean arrival at SS, FF (hand-off)                225.0, 137.3 ps       225.2, 137.4 ps
port registers from the mean, SS (own check)     not run in r18        23.9 ps (FF 12.7 ps)
power at TT, workload                            93.167 mW             93.435 mW
  clock, sequential, combinational               6.646, 15.915, 6.170  6.801, 16.020, 6.177
  leakage, memories                              1.211, 64.437         1.212, 64.437
standard cell area                               12,372 um2            12,494 um2
IR drop VDD, VSS                                 1.00%, 1.56%          1.00%, 1.56%
===============================================  ====================  ====================

The spares' own share is the difference: 0.27 mW, of which the clock takes
0.16 mW and the spare flops' sequential power 0.11 mW, and 122.3 um2 of
cells (1,135 cells: 78 clusters of 1.52 um2, 30 hold cells, 13 clock
buffers). Both goals hold with little to spare, 0.065 mW and 6 um2.

Spares by kind: 156 each of inverters, buffers, NAND2 and NOR2, 78 each of
AOI22, OAI22, XOR2, scan flops, tie-high and tie-low cells, in 78 clusters:
74 on the grid (three grid points inside the middle macro column had no
room) and four added beside port buffers on the north and east edges that
lay over 30 um from a cluster. The largest distance of a logic cell from a
complete cluster is 28.1 um. The stage added 1,135 cells, removed 1,160 fill
cells and put fill back round the spares, routed 355 nets and branched 122
more; 29 leaves were routed whole (below), 506 nets in all.

Losses of release 1.2's endpoints
---------------------------------

The stage compares every endpoint's slack in each scene with release 1.2's,
both taken with the constraints read after extraction. The scan inputs that
now follow a spare are new paths and are judged by the hold of the hops.

==================  ===================================  =====================
scene               largest loss                         endpoint checks over
                                                         2 ps (over 5 ps)
==================  ===================================  =====================
setup, func, SS     19.2 ps, ``u_fbus.out_ctrl[7]`` D    3,243 (585)
hold, func, FF      8.0 ps, ``fbus_s_data[210]``         752 (321)
==================  ===================================  =====================

The request's rule, that a loss over 2 ps moves the cluster or its leaf, is
not met. Three causes were found. About a quarter of the checks over 2 ps
are port paths (825 of 3,243 at SS), whose budgets the constraints place at
the register nearest the mean clock arrival: that register changed from
``u_engine.u_softmax.code_buffer[0][43]`` (259.7 ps at SS) in release 1.2 to
``u_engine.u_lane_array.g_bank[10].bank[232]`` (263.4 ps) with the spares,
which moves every port budget by a few picoseconds. The others come from the
24 spare flops that cut a scan hop whose net carries function too, so that
net is routed again whole, and from the 29 leaves routed whole. The worst
setup path at sign-off (lane 11, ``operand_q[2]`` to ``product[15]``) starts
at a register whose output net is such a cut net.

What was tried, in order:

* Every touched net routed again whole, leaves included: over 17,000
  endpoint checks lost more than 2 ps, most of them port paths, since the
  constraints were read before extraction and placed the port budgets on
  another register.
* Leaves and scan enables kept their wires and gained only a branch, and
  the slacks before and after were taken with the constraints read after
  extraction: 1,247 checks over 2 ps. The branch put a second V1 beside the
  held one on its anchor pin in 28 of 151 nets, which breaks the deck's V1
  corner spacing (three markers in sign-off's 88 windows). The splice now
  finds these and routes those nets whole on a second pass.
* Scan hops cut only where the last net carries scan alone: no function net
  routed again, but hops of up to 180 um, whose coupling cost nearby nets up
  to 18 ps, and HB cells driving them past the slew limit. Hops are now
  taken within 20 um of their driver and 40 um of the next flop, and where
  no such hop is near, a hop whose net carries function is cut (24 flops).
* Scan-only nets on M4 to M7 to keep their coupling off M2 and M3: no fewer
  losses (1,457 checks over 2 ps at SS against 1,412), not taken.
* A clock buffer of its own for the 13 spare flops farther than 10 um from
  every allowed leaf, in place of long branches on the leaf: the largest
  hold loss at FF fell from 5.0 ps to 1.7 ps. A BUFx4 broke the clock slew
  limit on a 117 um wire, so these are BUFx8.
* Closing the M2 tracks over an anchor pin, so that the branch would land on
  the held via: the router still chose its own access point, dropped.

With hold at FF the rule nearly holds apart from the port paths (hold by
class moved by 0.5 ps or less). Setup at SS is the open part. The way to
meet it is a cut that touches no function net on every hop: trimming the
held wire of the previous flop's output back from the next flop's scan pin
instead of routing the net again, which the held-wire splice does not do
yet.

Left open
---------

* The 2 ps loss rule (above), and setup at SS down from +6.0 to +2.2 ps.
* The 13 spare flops on a clock buffer arrive up to 52 ps after the mean
  of the port registers at SS; their leaves keep the arrival rule.

Clean run
---------

``make signoff`` on a clean clone of commit f1c3828 with an empty build
folder (143 minutes; largest process 23.4 GB resident) gave SIGNOFF PASS
for ``grus_swa`` (29 passed), ``grus_swa_irq_enable``,
``grus_swa_recovery``, ``grus_swa_1200`` and ``grus_swa_spares`` (30
passed each), with the own checks passing on each layout (5, 5, 5, 5 and
6), and release 1.4's final DEF equal byte for byte to the recorded run's
(sha256 a6497c2a...). In the same clone ``signoff run
signoff/grus_swa_spares.toml --release`` gave ``SIGNOFF PASS
grus_swa_spares: 30 passed`` in 21 minutes, and ``make handoff
HANDOFF_RELEASE=1.4`` wrote and read back the 12 views in 2 minutes,
with all comparisons passing and ``doc/integration_figures_1.4.rst``
unchanged. CI (``.ci/run``) on a clean clone of the same commit with an
empty HOME: 11 passed, 0 failed, 17.8 minutes.
