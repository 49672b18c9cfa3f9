r12: release 1.2, power and area recovery of release 1.1
=======================================================

r12 is the work toward release 1.2: a new layout of release 1.1's function
in release 1.1's floorplan, with less power and standard-cell area and the
same abstract. Every layout here is ``make recovery-gds`` (8 threads) on the
working tree named, and every power, area and timing figure is sign-off's,
from ``signoff run signoff/grus_swa_recovery.toml --only ...`` with an
``--out`` of its own, unless a line says "flow". The layouts are called A to
C below. The candidate chosen, B, then had a whole sign-off run with
``--record`` (end of this record).

Baseline
--------

Release 1.1's own power, from ``signoff run signoff/grus_swa_irq_enable.toml
--only power`` on its final layout (a rebuild of r11's, with the same
synthesized netlist, DEF and netlist hashes as its second build here):

=======================  =========
figure                   mW
=======================  =========
workload power (TT)      94.796
memories (estimate)      64.435
clock network            7.428
sequential               16.278
combinational            6.654
leakage                  1.254
=======================  =========

The memories are 28.4 mW from their Liberty view plus the 4 mW each that the
limits add, and 1.16 mW of the leakage is theirs. The standard cells draw
30.4 mW, and leakage is no lever: all standard cells together leak 0.09 mW.
By instance (``power/instances.tsv``), the registers draw 16.3 mW, the clock
buffers 7.4 mW, the feature bus's port and repair buffers 3.9 mW (the wires
from the north pins to the south band), other logic and repair 4.6 mW, and
the 6,796 hold cells 0.11 mW.

Causes first
------------

``make causes`` (``flow/recovery/causes.tcl``) classes every HB cell of a
routed database by what it serves, and every repair buffer by the repair that
placed it. On release 1.1's routed database:

.. code-block:: text

   class         HB cells  area (um2)  in a chain  endpoints  scene        hold req (ps)  CRPR (ps)
   input port         631        38.7         504       1048  ff,shift_ff           13.9        0.0
   memory input       744        53.9          18        953  ff                    58.0      -11.8
   output port          0         0.0           0          0  -                        -          -
   scan input        5544       323.8        2133       4472  shift_ff              16.0       -5.6
   register D           3         0.2           0          3  ff                    13.0       -8.4
   total             6922       416.5        2655       6476

   worst hold path of each served endpoint, at FF     min   p10  median   p90    max
   input port    capture - launch (ps)                8.5  20.9    23.4  28.0   29.0
                 own data delay (ps)                 14.0  22.6    25.5  46.7   69.9
   memory input  capture - launch (ps)               16.9  22.0    26.4  30.8   39.6
                 own data delay (ps)                 46.0  52.0    70.0  82.9  113.0
   scan input    capture - launch (ps)               11.5  19.6    24.8  29.8   38.5
                 own data delay (ps)                 23.8  36.4    38.5  40.2   57.5
   register D    capture - launch (ps)               25.1  25.4    26.8  27.8   28.1
                 own data delay (ps)                 46.1  47.4    52.3  52.6   52.7

   repair          buffers  area (um2)
   setup              5649       447.4   (u_lane_array 1629, u_fbus 1383, u_gather 648, u_softmax 550)
   slew                 91        10.4
   capacitance, long wire, fanout: none
   ports              1777       131.8   (1,323 BUFx2; 219 input buffers turned into HB by hold repair)

The 6,922 HB masters are the 6,796 cells named as hold cells, plus 219 input
port buffers that hold repair resized to HB cells, less 93 hold cells that
later repairs resized to other buffers (r6's record put the difference,
126, down to port buffers alone).

Four fifths of the padding serves scan inputs: a flop's ``QN`` wired to the
next flop's ``SI`` with 38 ps of its own delay, against 25 ps of clock
arrival difference between two leaves plus uncertainty and hold time. The
input ports (mostly ``gth_rsp_data``) have a 0 ps minimum delay from the
mean arrival, and the memories 58 ps of hold requirement in their
typical-only view. Fixes chosen by class:

==============  ============================================================
class           fix
==============  ============================================================
scan input      chains ordered after the tree, neighbours on one leaf
register D      none needed (3 cells)
memory input    each memory clocked early, on a buffer of its own
input port      tried: the capturing registers a level earlier (dropped)
setup repair    none found: the feature bus's share is its 220 um wires
==============  ============================================================

Clock tree
----------

A tree with a placed trunk was tried first (``RECOVERY_TREE=tree``,
``flow/recovery/tree.tcl``): a root buffer at the ``clk_core`` pin, one
branch buffer for each quadrant of the core at the centre of its taps, one
tap for each group of registers that exchange data (the four lane groups
with their ``product_valid``, ``product_clear`` and digit registers, the bank
gates, sequencer, two softmax groups, two requantizer groups, gather,
scatter, window, pad, feature bus, control, the registers of west and east
input ports, and the three memory columns), the tree builder below each tap,
and delay buffers ahead of the early taps. Flow figures of the registers'
arrival at SS after the tree, on placement parasitics, against 276.4 ps for
the tree builder's own tree on the same placement:

==========================================================  ========  ===========
variant                                                     mean ps   spread ps
==========================================================  ========  ===========
trunk, quadrant branches, taps (no delay added)             324.9     236 to 472
bank gates on a root buffer of their own, delay to balance  355.8     339 to 374
bank trees by script, first level at the quarter centres    534.0     437 to 666
bank trees by script, first level beside the gate           353.4     318 to 391
==========================================================  ========  ===========

Each stays 50 ps or more later than the tree builder's tree, against the 10
ps that the top's balance allows. The tree builder roots every net it is
given with a buffer of its own and one more level (the bank trees took four
levels and 175 ps behind the gate), a net of buffers alone has no sinks for
it, and the placed trunk's star nets cost 40 to 60 ps a level. Over the
whole clock the tree builder puts two levels behind each gate and sizes the
gates to ICGx8DC. The release therefore keeps the tree builder's tree, with
two additions: each memory on a buffer of its own that taps the tree early,
and the chains ordered after the tree.

Candidates
----------

====  ===========================================================================
A     tree builder's tree; memories on early taps; chains ordered by leaf;
      route repair to the 5 ps hold margin after detailed routing
B     A, and after routing every LVT or SLVT scan flop with 20 ps of setup slack
      back to RVT, taking back swaps that leave a path under 10 ps (1,236 of
      1,249)
C     B, with the tree's leaves aiming at a 50 ps clock slew at SS (``-max_slew
      50``) in place of the libraries' 33 ps
====  ===========================================================================

=======================  ==========  ==========  ==========  ==========
sign-off figure          1.1 (r11)   A           B           C
=======================  ==========  ==========  ==========  ==========
power, mW                94.796      94.188      93.945      93.314
clock network, mW        7.428       6.939       6.926       6.446
sequential, mW           16.278      16.165      15.935      15.982
cell area, um2           12,813      12,445      12,445      12,391
setup at SS, ps          +19.7       +41.9       +13.1       +4.8
hold at FF, ps           +4.7        +8.0        +8.1        +8.0
port registers at SS     14.5 ps     34.6 ps     not run     50.0 ps
=======================  ==========  ==========  ==========  ==========

C meets the power goal but fails sign-off's clock check: 29 port registers
of the window unit (``beat_x``, ``beat_y``, ``beat_last``) lie up to 50.0 ps
after the mean arrival at SS, against 44.4 ps. At the larger slew aim the
tree builder took BUFx4 leaves (508 of 832) and left the window's branch
late as a whole: its level-5 buffer already drives 7 ps after the mean. Three
repairs were tried at the tree stage, judged by the flow's port register
figure at SS (B's tree: 54 ps in the flow, 34.6 ps in sign-off):

========================================================  ========  =======================
repair of C's tree                                        flow ps   why it did not pay
========================================================  ========  =======================
none                                                      80.1      \-
``-max_skew 20`` as well                                  40.5      mean arrival +10 ps
late port leaves to the next buffer size (15 leaves)      76.8      lateness is upstream
late branches fed from an earlier tap within 60 um        80.1      no earlier tap in reach
========================================================  ========  =======================

With ``-max_skew 20`` the registers' mean arrival rose from 273.0 to 286.6
ps at SS and from 141.3 to 150.6 ps at FF (flow), which would take the
release 16 ps past release 1.1's latency, against the 10 ps allowed.

Also tried and dropped:

* ``repair_timing -recover_power 100`` on B's routed database changed no
  cell and took the detailed wires off 14 nets.
* The registers of west and east input ports (1,148) moved to a buffer of
  their own fed from their leaf's input net: their mean arrival went from
  281.4 to 292.8 ps at SS (flow), later instead of earlier, and the hold
  cells at the tree stage rose from 807 to 981.

The power goal is therefore listed in ``signoff/pending`` with B's 93.945
mW. B is 0.445 mW over the goal. What is left to take is the registers'
clock power (15.9 mW, mostly the clock pin's internal power of 19,551 scan
flops) and the clock leaves (5.8 mW), whose slew the port register skew
holds. The area goal is met by every candidate.

Release 1.2 as built (B)
------------------------

.. image:: ../doc/images/grus_swa_layout_1.2.png
   :alt: routed layout of release 1.2, layout B of r12

Layout B (``build/recovery/final.png`` of ``make recovery-gds``, scaled
down): release 1.1's floorplan, macro columns and feature-bus band, with a
new placement and routing.

Hold cells by class after routing, by the same report as above:

==============  ===========  ===========
class           release 1.1  release 1.2
==============  ===========  ===========
scan input      5,544        1,028
register D      3            30
memory input    744          491
input port      631          878
output port     0            2
total (HB)      6,922        2,429
hold cells      6,796        2,215
==============  ===========  ===========

The classes that skew causes (scan input and register D) fall from 5,547 to
1,058 cells, under the half asked. The memory inputs fall by a third, and
the input ports rise by 247, most of them on ``gth_rsp_data`` (776), whose
capturing registers lie about 5 ps after the mean at SS (flow), with a
median of 29 ps of arrival difference at FF, 37 ps with the uncertainty. No port register was moved
against its pin.

==========================  ===============  ===============
cells by kind (flow)        release 1.1      release 1.2
==========================  ===============  ===============
logic                       42,277           41,894
registers                   19,551           19,551
clock gates                 32               32
clock tree                  1,114            948
hold cells                  6,796            2,215
port buffers                1,777            1,773
repair buffers              5,740            5,475
taps                        4,506            4,506
==========================  ===============  ===============

==========================  ===============  ===============
clock tree (clk_core)       release 1.1      release 1.2
==========================  ===============  ===============
levels (tree builder)       6 to 8           6 to 8
buffers                     1,114            948
leaf buffers                940              758
memory buffers              9                9
latency, tree builder SS    250.2-267.2 ps   254.6-269.6 ps
skew, tree builder SS       17.0 ps          15.0 ps
clock power                 7.428 mW         6.926 mW
==========================  ===============  ===============

The memories' clocks lie 7 to 35 ps before the registers' mean at SS
(flow), except the table memory, which has no tap within 80 um early enough
and lies 52 ps after it.

Chains ordered after the tree: neighbour pairs on one leaf went from 9,561
to 18,233 of 19,526, and the chains' length from 40,150 to 32,745 um. The
chains are cut anew by the stitching of release 1.2's placement, so four
chains have 1,217 flops where release 1.1 had 1,216 (their pattern out
changes polarity), and chain 14 has 1,216 where it had 1,220 (see the
integration figures).

Routing reserve: global routing leaves no overflow, and 143 gcell edges use
part of the reserve (113 in release 1.0), 141 of them at the east edge of
the west macro column (x = 32 to 38 um), where ``gth_rsp_data`` reaches the
key and query memories. The input port hold cells on those nets added to
them.

Whole sign-off run of B
-----------------------

``signoff run signoff/grus_swa_recovery.toml --record`` on layout B, built
by the flow of commit 51769c1 in the working build folder, took 41 minutes
and wrote the release's 16 figures to ``runs/signoff.csv`` (commit 1589280):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  slack        36 of 36 items passed, 360 s
   PASS  clocks       16 of 16 items passed, 1918 s
   PASS  mutants      2 of 2 items passed, 1740 s
   PASS  rtl          7 of 7 items passed, 1960 s
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF OPEN grus_swa_recovery (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

   frozen ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   port_skew/func/SS/clk_core 0.03462 ns (at most 0.04444), u_window.beat_x[10]$_DFFE_PP_/CLK at 0.2773, mean 0.2426
   hold/func/FF 0.008065 ns (at least 0), scan_in[16] to u_cfg_port.cfg_rdata[16]$_DFFE_PP_/SI
   setup/func/SS 0.013097 ns (at least 0), u_engine.u_lane_array.g_lane[9].u_lane.operand_q[2]$_DFF_P_/QN to u_engine.u_lane_array.g_lane[9].u_lane.product[16]$_DFF_P_/D
   ir drop/VDD 0.91414 %, ir drop/VSS 1.4461 % (at most 2.5)

The mutants' survivors are release 1.1's (12, 29 and 108), and sign-off's
RTL check rests 252 of 61,322 compare points on random cycles, as before.
The mean ``clk_core`` arrival that the sign-off clocks report is 242.6 ps at
SS and 145.9 ps at FF (release 1.1's hand-off figures, made by another
measure, are 219.4 and 134.5 ps); the hand-off comparison of the two
releases by one measure is still to be run on B.

Hand-off of B
-------------

``make handoff-only`` (release 1.2, 4 threads, 100 s) wrote the 12 views of
B, read each back, and compared them with release 1.1's:

.. code-block:: text

   handoff-release: PASS, LEF pins of 1.2 against 1.1, 1827 pins, 0 differences
   handoff-release: PASS, 17 chains of 1.2 against 1.1, 19543 flops, length changed in chains 1, 5, 9, 13, 14, polarity in 1, 5, 9, 13, 11606 flops in another chain
   handoff-release: REPORT, mean clk_core arrival of 1.2 against 1.1, within 10 ps at SS and FF
   handoff-release: PASS, func model at ss, 3564 arcs of 1825 pins against 1.1, 0 only in one model, 10441 of 10700 tables moved, largest -199.72 ps (scan_out[15] rising_edge from clk_core, cell_rise)

The mean ``clk_core`` arrival moves from 219.4 to 225.1 ps at SS and from
134.5 to 137.8 ps at FF. Clock-to-output arcs are 32.2 ps later at SS
(median, 10.2 ps on layout A), since the power recovery put port registers
back on RVT too.

Own checks
----------

The own checks ran on B in r13 (``runs/r13_signoff.rst``), where ``make
signoff`` rebuilt B byte for byte: 5 passed.
