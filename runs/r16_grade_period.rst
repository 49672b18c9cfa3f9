r16: where the period goes, and the grade's layout at 833.3 ps
===============================================================

Release 1.3 is release 1.2 at 833.3 ps in release 1.2's outline and pins. r16
first times release 1.1's and release 1.2's routed databases with the grade's
constraints, tables what misses and why, and then lays the grade out twice
with ``make grade-gds`` (8 threads) in the working build. Layout B, the flow
of commit 1667447 (the same layout through commit 9d66c45), is the one
taken, and its whole sign-off run passes. Times
are in ps at SS unless a line says otherwise. "Flow" figures are the route
repair stage's, on the flow's own extraction; the others are sign-off's.

Where the period goes
---------------------

``make grade-classes`` (``flow/grade/classes.tcl``) times a routed database
with the grade's functional constraints at SS on the flow's extraction,
gives every setup endpoint to one class by its worst path, and splits the
worst path of each class into cell delay by threshold voltage, wire, the
external delay, the capture clock's latency less the launch clock's (skew),
setup and the 27 ps of uncertainty. Release 1.2's layout at 833.3 ps:

==================  ====  =======  ======  =====  =====  =====  ====  =====  =====  ======
class               ends  failing  worst   RVT    LVT    SLVT   wire  ext.   skew   stages
==================  ====  =======  ======  =====  =====  =====  ====  =====  =====  ======
acc_loop            384   85       -45.8   0.0    554.0  254.9  2.6   0.0    -44.0  23
memory input setup  1765  10       -9.6    445.6  0.0    216.7  51.5  0.0    -62.6  8
feature-bus input   528   37       -14.4   258.4  0.0    0.0    44.5  422.5  -45.0  5
west ports in       530   6        -11.1   207.5  0.0    114.7  31.6  386.8  -46.1  11
west ports out      313   1        -7.2    371.0  0.0    0.0    36.9  375.1  -40.9  3
softmax             2609  156      -45.4   348.8  307.3  145.9  3.1   0.0    -36.2  20
gather engine       2017  138      -45.5   768.3  0.0    20.2   19.8  0.0    -36.7  10
scatter engine      798   20       -45.1   291.3  453.2  48.0   5.0   0.0    -41.7  16
other internal      4097  373      -45.2   391.0  366.5  45.3   3.1   0.0    -28.6  17
==================  ====  =======  ======  =====  =====  =====  ====  =====  =====  ======

Memory reads (+204.9), the feature-bus output (+180.2), the east ports
(+1.9 in, +69.2 out), the register port (+16.9) and scan (+75.4) meet. Of
the 826 failing endpoints, 373 are "other internal": the lane array outside
``acc_loop`` (171, products and operands), the sequencer (90), the pad unit
(59), the requantizer (38) and the window unit (15). Release 1.1's layout
fails at only 35 endpoints (worst -41.3 in the gather engine, ``acc_loop``
-27.8 with 26 stages, 397 ps of it SLVT). Nearly every class of release 1.2
ends at -45 ps because release 1.2's power recovery returned every cell
with 20 ps to spare to RVT and stopped at 10 ps, which is 888.8 less 833.3,
less 10: the internal misses are the recovery's, not the netlist's alone.

The fix that each class gets:

* ``acc_loop``, softmax, gather, scatter and the other internal logic:
  synthesis at the grade's period, then the flow's repair, because their
  worst paths are 10 to 23 cells long and already carry LVT and SLVT. The
  loop's own clock skew (-44.0) is the next step if that is not enough.
* memory inputs: the flow's repair at the grade's constraints.
* feature-bus input and west ports: the same, and the power recovery must
  leave the port paths alone. The feature-bus input's worst path is 258.4
  of RVT cells against 44.5 of wire, so the band is not what limits it.

Synthesis at the grade's period
-------------------------------

``make grade-synth`` runs the flow's synthesis script on the patched RTL
with the grade's functional constraints. ``make grade-cone``
(``flow/grade/cone.tcl``) counts the ``acc_loop`` cone of each netlist and
times it at 833.3 ps with ideal clocks and no wires:

======================================  ================  ================
figure                                  release 1.1       release 1.3
======================================  ================  ================
cells (synthesis report)                61,684            62,263
area (synthesis report)                 20,895.4 um2      20,950.3 um2
synthesis estimate at its own period    met at 888.8 by   missed at 833.3
                                        2 ps              by 3 ps
``acc_loop`` cone cells                 2,444             2,571
cells on the worst ``acc_loop`` path    32                33
deepest of the 384 registers' paths     33 cells          33 cells
worst ``acc_loop`` slack at 833.3 ps    +1.4              +51.4
======================================  ================  ================

The cone keeps its depth. Synthesis at the tighter period sizes it and
picks its threshold voltages for speed (127 more cells), which gains 50 ps
before placement.

Layout A: release 1.2's flow at the grade's constraints
-------------------------------------------------------

Layout A is release 1.2's stage scripts, unchanged, run by
``flow/grade/stage.tcl`` with the grade's constraints and netlist, from the
floorplan read from release 1.2's final layout (commit 2a9d21f). The
flow closed it: setup +5.8, hold +6.9 at FF, ``acc_loop`` +11.5 with 20.2%
SLVT in its cone, SLVT 3.5% of cells. Every class met on the flow's
extraction. Sign-off's timing (``--only timing``) failed one endpoint:

.. code-block:: text

   fail setup/func/SS: -0.007891 ns (at least 0), fbus_n_data[58] to
   u_fbus.out_data[58]$_DFF_P_/D; 1 of 40868 endpoints miss

The power recovery had put 882 registers and 4,306 other cells on RVT,
and with them the feature-bus input paths: A's worst one is 239.2 of RVT
cells, 41.9 of wire and a 53.3 ps setup time of an RVT scan flop, at +5.8
on the flow's extraction. Sign-off's extraction reads port wires about
10 ps slower than the flow's (release 1.2's ``fbus_n_data[203]``: +13.4
on the flow's, +3.0 on sign-off's parasitics in the same timer), so a port
path near the flow's margin misses at sign-off.

Layout B: port paths keep their threshold voltage
-------------------------------------------------

The power recovery now takes a list of ports (``vt_swap_keep_ports`` in
``flow/grade/settings.tcl``: every west, east and feature-bus port). The
cells of their input cones up to the first registers, those registers
included, and of their output cones from the last registers keep their
threshold voltage: 8,213 cells. The rest is recovered as before, 317 of
513 candidate registers and 2,620 of 7,338 other cells. Release 1.2 names
no port, and its route repair and fill, rerun with the changed script,
wrote the same DEF and netlist byte for byte.

B's feature-bus input, split as above, against A's:

=========================  ======  ======
worst feature-bus input    A       B
=========================  ======  ======
slack (flow)               +5.8    +83.4
cells, RVT                 239.2   0.0
cells, LVT                 0.0     154.7
wire                       41.9    66.8
external delay             418.8   420.5
skew                       -47.2   -43.9
setup time                 53.3    37.0
stages                     3       3
=========================  ======  ======

The cells' Vt alone gives back 84 ps, and the capture flop's setup time
16 ps more. The band therefore stays where release 1.2 has it, the seven
rows along the south edge (y = 1.08 to 2.97 um, the full core width). Its
input leg is at +83.4 and its output leg at +172.1 (flow). Each class of B
on the flow's extraction, with the worst path of each:

==================  =====  ======  ============================================
class               ends   worst   worst path
==================  =====  ======  ============================================
acc_loop            384    +11.5   ``g_lane[11].acc[0]`` to ``acc[21]``
memory read         8192   +265.5  ``u_key`` to a bank register
memory input setup  1765   +11.2   ``u_gather.land_read[1]`` to ``u_query``
feature-bus input   528    +83.4   ``fbus_n_data[96]``
feature-bus output  528    +172.1  ``fbus_s_data[306]``
west ports in       944    +32.2   ``gth_req_ready``
west ports out      313    +104.9
east ports in       62     +41.1
east ports out      2      +139.8
softmax             2609   +11.7
gather engine       1330   +12.3
scatter engine      1071   +11.8
register port       363    +61.0   a ``clk_cfg`` crossing (bound 833.3)
scan                19560  +113.7
other internal      4110   +5.8    lane array
==================  =====  ======  ============================================

The port registers sit in the band and beside their pins as in release
1.2. The slack of each port class is what is left of the top's share of
the cycle beyond the budget: at least 32 ps on the west edge, 41 ps on the
east edge and 83 ps on the feature bus, on the flow's extraction.

The accumulator loop
--------------------

Synthesis at the grade's period closed the loop, and none of the later
steps was needed: ``acc_loop`` is at +11.5 (flow) and +17.7 at sign-off on
both layouts, with 20.2% of its cone's 2,613 cells on SLVT (release 1.2:
+9.7 at 888.8 ps, 16.2%). The lanes' placement and the loop's skew were not
changed. The skew is still -43.3 on the worst loop path (launch
``acc[0]`` at 277 ps, capture ``acc[21]`` at 234 ps): the two registers of
one lane hang on different leaves, and that is 43 ps that a later grade
could take back.

Hold and repair by cause
------------------------

``make grade-causes`` on the routed databases, each under its own
constraints:

==============  ===========  ===========
HB cells        release 1.2  release 1.3
==============  ===========  ===========
scan input      975          1,020
register D      32           13
memory input    251          180
input port      693          756
output port     0            50
total           1,951        2,019
==============  ===========  ===========

==============================  ===========  ===========
repair buffers                  release 1.2  release 1.3
==============================  ===========  ===========
setup                           5,462        5,227
slew                            24           26
ports                           1,773        1,773
memory clock                    9            9
==============================  ===========  ===========

Hold repair runs only where an endpoint misses the 5 ps margin, as in
release 1.2. The input ports take 63 more HB cells than in release 1.2,
because their paths now keep LVT. The 50 output-port cells serve outputs
whose hold slack now reads 40.7 to 47.7 ps with 28 ps of HB delay in it,
so on the routed database they are not needed; they were put in before
routing, and route repair does not take cells out.

Whole sign-off run of B
-----------------------

``signoff run signoff/grus_swa_1200.toml --record`` on layout B, 22 minutes,
recorded in ``runs/signoff.csv`` at commit 9d66c45:

.. code-block:: text

   figures: ... cell_area_um2=12474 power_mw=98.355 period_ns=0.8333
   setup_slack_ns=0.011841 hold_slack_ns=0.006353 ...
   sustained_throughput_pct=99.295
   SIGNOFF PASS grus_swa_1200: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The worst setup path is in the requantizer (+11.8); the worst hold path is
``cfg_addr[11]`` into the register port at FF (+6.4), above the +4.7 that
the grade must keep. Power and area against release 1.2:

==========================  ===========  ===========  ====================
sign-off figure             release 1.2  release 1.3  release 1.2's cells
                                                      at 833.3 ps
==========================  ===========  ===========  ====================
power, workload at TT       93.167 mW    98.355 mW
clock network               6.646        8.054        7.088
sequential                  15.915       17.187       16.975
combinational               6.170        6.861        6.581
memories (*estimate*)       64.437       66.253
leakage, in the rows above  1.211        1.224
standard cell area          12,372 um2   12,474 um2
SLVT share of cells         3.6%         4.9%
==========================  ===========  ===========  ====================

The cells' switching and internal power scale with the clock, by 888.8 /
833.3 = 1.067. On release 1.2's cells, leakage aside, that is 1.83 mW of
the 5.19 mW rise, and the memories give 1.82 mW, their Liberty power at
the faster clock beside the 4 mW each that the limits add: 3.65 mW that
the clock explains. The threshold-voltage mix and the sizing add the other
1.54 mW. Most of it is the clock tree, which has 1,178 buffers against 948
(989 leaves against 753, built by the tree builder on the grade's
placement) and draws 0.97 mW more than release 1.2's at the faster clock;
the registers and logic kept on LVT on the port paths and the grade's
sizing add about 0.5 mW. Cell area grows 0.8%.

What was tried and dropped
--------------------------

* Layout A, the power recovery over every cell: one feature-bus input at
  -7.9 ps at sign-off.

Not checked or left open
------------------------

* The class tables are on the flow's extraction, which reads port paths
  about 10 ps better than sign-off's.
* The clock tree's 230 extra buffers cost 0.97 mW. The tree builder's log
  shows it reached its leaf slew aim of 33.1 ps on the grade's placement
  (largest slew at a register 33.1 ps) where release 1.2's tree stopped at
  39.8 ps with 236 fewer leaves; a looser aim was not tried.
* The loop's -43 ps of skew stays.
* The 50 output-port HB cells and the 756 input-port HB cells were not
  revisited.
