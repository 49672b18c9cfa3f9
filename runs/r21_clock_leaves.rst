r21: release 1.6, clock leaves and the whole sign-off
=====================================================

r21 takes up release 1.6 where r20 left it: every sign-off check that had
run passed, and the workload power, 93.549 mW, missed the 93.5 mW goal
(``signoff/pending``). It adds a fourth attempt at the power, in the clock
tree that r20 named as the cause, and then runs the whole sign-off.

Where the clock power went
--------------------------

Sign-off's power report lists each instance (``power/instances.tsv``).
Summed by kind, with leaves split into free-running ones and those behind
a clock gate (under 0.5 uW each), release 1.6's layout D of r20 and release
1.4's whole run of r18 compare so:

===============================  ===========  ===========  ==============
clock buffers, free-running      release 1.4  release 1.6  difference uW
===============================  ===========  ===========  ==============
inner buffers                    100          123          +79
leaves, BUFx6f                   408          410          +1
leaves, BUFx12f                  22           35           +98
===============================  ===========  ===========  ==============

A free-running BUFx12f leaf draws about 6.6 uW of internal power at any
load, against some 3.1 uW for a BUFx6f leaf, and most of the 35 drive one
to three clock gates. The tree builder sizes those leaves; the flow's leaf
resize (release 1.2) only moves BUFx8 leaves to BUFx6f.

First try, at the tree (not kept)
---------------------------------

The same change in the tree stage (BUFx12f leaves of ``clk_core`` to BUFx6f
where the output slew stays under the slowest BUFx6f leaf's, 21 of 32)
changed every later stage: hold repair at global routing added 1,082 delay
cells against 939, the standard cell area after route repair was 12,414.5
um2 against layout C's 12,376.6 (the spare stage adds some 113), and the
spare stage stopped on six routing violations away from the spares. The
change was taken out of the tree stage.

Layout E: the change on the routed design
-----------------------------------------

Stage ``16_clock_leaves`` (``flow/clock_leaves.tcl``, commit 2b333d4) runs
after the spare stage and leaves stages 3 to 14 as they were (layout C,
final DEF sha256 ff7627ef...). A leaf changes where its input wire's M1
landing lies inside the new cell's input pin, no other net has M1 over the
new cell, its output slew stays under 48.7 ps (the slowest BUFx6f leaf),
worst setup falls by no more than 1 ps and hold stays at the 5 ps margin,
all on the spare stage's extracted wires. The output nets are routed again
with every other wire held, by the spare stage's router script and splice.

- 32 free-running ``clk_core`` leaves are BUFx12f. 16 changed; 11 stayed
  for their slew (8 to 41 loads, 49 to 83 ps as BUFx6f) and 5 for setup.
- Every input wire landed on the new pin; every output wire had to be
  routed again (its via sits on the BUFx12f's far Y strap).
- 16 nets routed in 19 s with no violation; the splice took 16 nets.
- Flow figures: setup 4.4 ps, hold 5.7 ps, 72,397 cells, 12,488.1 um2.

Sign-off ``--only placement,slack,power,clocks,goals`` on layout E, own
``--out``:

.. code-block:: text

   PASS  placement, slack, power, clocks
   ERROR goals        4 of 5 items passed (sustained throughput needs the
                      bench, which the run left out)
   figures: cell_area_um2=12497 power_mw=93.488 setup_slack_ns=0.000302 hold_slack_ns=0.006033

The cells draw 0.061 mW less than in layout C, and the power goal is met
by 0.012 mW. Setup fell from +2.6 to +0.3 ps: the worst path, a lane's
multiplier (``operand_q[7]`` to ``product[16]`` of lane 0), is the same as in
layout C, and its capture branch now arrives 2.3 ps earlier, because the
buffer ``clkbuf_3_3__f_clk_core`` above it drives 19.5 fF instead of 22.8
fF once leaves below it are BUFx6f. The flow's timing saw 0.8 ps of loss.
The margin is thin and is listed among the open items.

==============  ===========  =========  ========  =========  ========
layout          power mW     setup ps   hold ps   area um2   run
==============  ===========  =========  ========  =========  ========
C (r20)         93.549       +2.6       +6.0      12,498     r21 whole
E               93.488       +0.3       +6.0      12,497     r21 --only
==============  ===========  =========  ========  =========  ========

The power goal left ``signoff/pending`` (commit b2b0819).

Whole sign-off of layout C
--------------------------

Before E was ready, the whole sign-off ran on layout C (``-j 6``, own
``--out``, working build): every check passed except the goals, where the
power was open on the pending list, and the record, since
``runs/signoff.csv`` had no row for the configuration yet (28 passed, about
105 minutes). DRC, LVS, IR drop, equivalence, bench, coverage, mutants,
crossings and the clocks passed there.

Whole sign-off of layout E, clean clone
---------------------------------------

A clean clone, with an empty build folder and an empty HOME, built the
layout from nothing at commit 2b333d4 (``make gds``, 21 minutes of steps) and
ran ``make signoff SIGNOFF_FLAGS="--record -j 8"`` at commit 9df5af8 (the
clock-leaf stage with its supply fix, below), which redid stage 16 and the
GDS (4 minutes; final DEF sha256 eb5eeaf6..., equal to the working
build's), then the whole sign-off in 80 minutes and the own checks (6 of 6
passed). The figures went
to ``runs/signoff.csv`` (commit 78a4c96). The clone had no locked copy
beside it, so ``lock`` had nothing to compare there and was not applicable;
its line is left out of the excerpt below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 98 s
   PASS  size         2 of 2 items passed, 118 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  structure    7 of 7 items passed, 149 s
   PASS  frozen       4 of 4 items passed, 473 s
   PASS  parasitics   3 of 3 items passed, 675 s
   PASS  electrical   13 of 13 items passed, 675 s
   PASS  slack        36 of 36 items passed, 700 s
   PASS  corners      11 of 11 items passed, 700 s
   PASS  lvs          7 of 7 items passed, 760 s
   PASS  crossings    7 of 7 items passed, 1619 s
   PASS  equiv        6 of 6 items passed, 2899 s
   PASS  macros       15 of 15 items passed, 3049 s
   PASS  exceptions   3 of 3 items passed, 3307 s
   PASS  constrained  19 of 19 items passed, 3308 s
   PASS  clocks       16 of 16 items passed, 3308 s
   PASS  sdc          21 of 21 items passed, 3312 s
   PASS  bench        16 of 16 items passed, 3378 s
   PASS  rtl          7 of 7 items passed, 3948 s
   PASS  routing      6 of 6 items passed, 4127 s
   PASS  coverage     3 of 3 items passed, 4202 s
   PASS  gatesim      24 of 24 items passed, 4373 s
   PASS  drc          3 of 3 items passed, 4552 s
   PASS  power        4 of 4 items passed, 4614 s
   PASS  mutants      2 of 2 items passed, 4740 s
   PASS  ir           2 of 2 items passed, 4794 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=16 bench_workload_cycles=82502 synth_cells=61417 die_area_um2=40840 core_area_um2=39968 cell_area_um2=12497 wire_length_um=6.922e+05 power_mw=93.488 period_ns=0.8888 setup_slack_ns=0.000302 hold_slack_ns=0.006033 timed_endpoints=83676 exceptions=15 excepted_endpoints=1148 max_delays_ns=0.8888 sustained_throughput_pct=99.295
   SIGNOFF PASS grus_swa_cfg_ack: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

- ``lock`` had nothing to compare in the clone, which has no locked copy
  beside it; ``--only lock`` in the working tree, with the same
  ``signoff/`` files, passed 2 of 2.
- Power 93.488 mW (clock network 6.871 mW, sequential 15.999, combinational
  6.183, leakage 1.198, memories 64.436 as estimated); IR drop VDD 0.91%,
  VSS 1.72% at the block's M9 pins; port registers 34.0 ps from the mean
  arrival; clock slew 36.5 ps; mutants 93.3%, control logic 95.0%; DRC 0
  violations on 88 of 437 windows.

A first start of this run, on commit 2b333d4, stopped in ``grid``: 64
supply pins of the 32 fill cells that stage 16 placed were on no net. The
spare stage's database is read from DEF and keeps no supply rules, so
``global_connect`` there tied nothing. The stage now adds the rules first,
and its last part stops on any loose supply pin; it stopped on the earlier
spliced DEF (64 pins). The hand-off's netlist check had failed on the same
32 cells.

Hand-off
--------

``make handoff`` with release 1.4's views (made at commit 5094ac3) wrote the
12 views and read each back. The chain comparison with release 1.4 first
failed on seven flops in one release only: ``u_cfg_port.dropped``
(``cfg_ack``), ``IRQ_EN.START_CLR`` (``start_clear``) and five spare flops,
three only in 1.4 and two only in 1.6, since the spare stage placed 77
clusters on this placement against release 1.4's 78. Those are now listed
with their reasons in ``flow/handoff_changed_1.6.txt``; any other flop in one
release only still fails, and so does a line that matches none (both seen on
altered copies of the list). The figures are in
``doc/integration_figures_1.6.rst``.

What was not run
----------------

The release run (``--release``), which needs another whole run of about 80
minutes, and CI on the commits after ef532a6. The release run followed on
a later commit with documents changed only (r22,
``runs/r22_release_run.rst``).
