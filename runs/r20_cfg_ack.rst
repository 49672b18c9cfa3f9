r20: release 1.6, the cfg_ack mend in a new layout
====================================================

r20 is release 1.6: the frozen RTL with the ``irq_enable``, ``start_clear``
and ``cfg_ack`` patches, synthesized and laid out anew in release 1.4's
floorplan with the spare stage (``make gds``, commits baa951a to 7a762e9).
The register-port fault needs a new flop and its gates, and
release 1.5's metal-only change was not signed off, so a new run was the
sound way to carry all three changes; one layout now replaces the chain of
six.

The bug
-------

A ``clk_cfg`` reset drops ``cfg_ack`` but keeps the request and acknowledge
levels. A request raised while the old acknowledge level was still seen
took that access's ``cfg_ack`` and data, and a request dropped during the
reset before its acknowledge kept the request level high, so the next one
took its answer and was never executed. The mend (``eco/cfg_ack``)
acknowledges only the captured request while its ``cfg_req`` is high, marks
a request dropped before its acknowledge so that it is never acknowledged,
and loads ``cfg_rdata`` only as ``cfg_ack`` rises. The testbench's
``run_cfg_access_reset`` sweep (in the ``cfg_reset`` run) fails on the
unmended RTL in the issue's three cases and at 150 of its 640 points, and
passes on the mended one; every other run passes and 28 of 30 mutants are
caught. ``eco/cfg_ack/request.rst`` lists what the sweep does not show.

Layouts
-------

The floorplan is release 1.4's, cut from its final DEF, which a clone of
5094ac3 rebuilt byte for byte (sha256 a6497c2a...). ``frozen`` against it
passed (ports, pins, pin order, outline). Synthesis gave 61,426 cells
(release 1.1: 61,684).

1. **A** (baa951a with the first route repair): the stage stopped at hold
   4.5 ps after power recovery. A regular-threshold flop needs more hold
   time than its faster twin, and the swap of one capturing register took
   the path below the 5 ps margin. Swapped registers that capture a path
   below the margin now go back (1 register).
2. **A** then passed the stages. Sign-off on it (``--only
   placement,frozen,slack,power,clocks,goals``, own ``--out``):

   .. code-block:: text

      PASS  placement, frozen, slack, power, clocks
      FAIL  goals        fail power_mw: 93.585 (at most 93.5)
      figures: cell_area_um2=12498 power_mw=93.585 setup_slack_ns=0.00283 hold_slack_ns=0.006033

   Against release 1.4's 93.435 mW, the rise is the clock network
   (6.931 mW against 6.801): the tree builder put 79 inner BUFx4 buffers
   and 441 BUFx6f leaves on this placement, against 50 and 432.
3. **B**: the batch recovery takes back every swapped cell of a path below
   the 10 ps margin, and 3,771 cells still had 20 ps afterwards. They now go
   one at a time, each kept where its own worst path keeps the margin:
   1,840 more cells on the regular threshold voltage, 93.549 mW.
4. **C** (committed at 7a762e9): the same with candidates from 10 ps, and
   registers one at a time. No register kept the margin: a probe of 40
   showed each losing about 30 ps of setup at SS as a regular-threshold
   flop. 1,917 cells went, 93.549 mW, and the register step was taken out.
5. **D**: delay cells whose path kept the hold margin and 10 ps more
   without them were taken out after routing (86 cells), most ahead of
   feature-bus outputs, which hold repair at global routing had padded
   against another mean-arrival register. Power fell by only 0.004 mW
   (93.545 mW), and sign-off put ``vox_last`` at +1.1 ps of hold, under the
   +4.7 ps floor, because the port paths are timed against a mean-arrival
   register that the flow's extraction does not pick. D was dropped.

======  =======================  =========  ==========  =========  ========
layout  change                   power mW   setup ps    hold ps    area um2
======  =======================  =========  ==========  =========  ========
A       first complete layout    93.585     +2.8        +6.0       12,498
B       recovery one at a time   93.549     +2.6        +6.0       12,498
C       from 10 ps, committed    93.549     +2.6        +6.0       12,498
D       delay cells out          93.545     +2.6        +1.1       not run
======  =======================  =========  ==========  =========  ========

Setup, hold and power are sign-off's figures (``--only`` runs with their
own ``--out``). The power goal of 93.5 mW is missed by 0.049 mW after the
three attempts of B to D and is a row of ``signoff/pending``.

Layout C was built again from 7a762e9 on a clean clone with an empty build
folder and an empty HOME (``make gds``, 20 minutes; final DEF sha256
ff7627ef...). The flow's figures after the spare stage: setup +4.4 ps,
hold +5.8 ps, 72,397 cells, 12,490.0 um2 of standard cells, port registers
47.3 ps from the mean at SS by the flow's own count. Sign-off's placement
and slack checks on that clean build passed (setup +2.6 ps at SS, hold
+6.0 ps at FF, 12,498 um2).

What was not run
----------------

The whole sign-off of layout C, ``make signoff`` on a clean clone, the
release run and ``make handoff`` (with release 1.4's views, which a clone
of 5094ac3 wrote) did not fit in the session: a whole run takes about 50
minutes and the clean ``make signoff`` about 100. Release 1.6 is therefore
not signed off. With the power goal pending, its sign-off can at best be
SIGNOFF OPEN until the clock tree's power is recovered.
