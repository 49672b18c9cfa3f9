Grus-SWA integration notes
==========================

These notes are for the NPU's top level, which carries two instances of
``grus_swa``, one per sensor pipeline. Both instances are the same hardened
block with the same views, so everything below holds for each of them, and
the top provides it twice: two pairs of clocks and resets, 34 scan chains and
twice the power. The ports and registers are in :doc:`interface`, and the
views with their checks in :doc:`release`. Figures that follow the layout
(insertion delays, mean arrivals, chain lengths, power and drop) stand in the
generated sections at the end. `Figures of release 1.1`_ are those of
release 1.1, run r11 at commit e378ace, as the layout runs record them, and
the sections before it hold release 1.2's and release 1.3's. Release 1.1 is release 1.0's layout (run r7) with the 174 cells of one
change request (4 of them scan flops), and its figures are release 1.0's
within a few tenths of a picosecond. The examples below that name r7 hold for both.

Clocks
------

=============  ===========  ===========================================================
clock          period       notes
=============  ===========  ===========================================================
``clk_core``   888.8 ps     1.125 GHz rounded down to 0.1 ps; 27 ps setup and 8 ps hold
                            uncertainty; runs during reset
``clk_cfg``    5.0 ns       asynchronous to ``clk_core``; 150 ps setup and 8 ps hold
                            uncertainty; runs during reset
both (shift)   10 ns        ``scan_en`` = 1, ``test_mode`` = 1, resets released
=============  ===========  ===========================================================

Any ratio of the two clocks is allowed, each at or below its rated frequency.
Outside reset either clock may stop and restart without a glitch; a register
access completes once both run.

Port budgets count from the mean clock arrival at the block's registers, so
the block's insertion delay cancels and only the skew of its port registers
(within 44 ps of the mean) is the block's own. The top must balance its tree
to each instance's clock pins with the latency that the block's timing views
give. Their clock tree paths carry no on-chip variation derate. With the
top's 0.95 and 1.05 applied, they span the insertion delays in the figures
below.

The models also carry the least ``clk_core`` period at which the block's
worst internal path meets, uncertainty included (``minimum_period``), and the
top's timer checks the clock against it.

Port budgets
------------

==========================  =========  ==========
ports                       budget in  budget out
==========================  =========  ==========
``gth_*``, ``sct_*``        400 ps     400 ps
``vox_*``, ``irq_done``     355 ps     355 ps
``cfg_*`` (clk_cfg)         2.0 ns     2.0 ns
``fbus_n_*``, ``fbus_s_*``  445 ps     445 ps
``scan_*`` (shift)          3.0 ns     3.0 ns
==========================  =========  ==========

Minimum input and output delays are 0 ps. Every input is taken as driven by
a BUFx4 and every output as loaded with 5 fF. In functional mode the scan
ports get 400 ps in and 100 ps out, on the clock of their chain.

A budget counts from the mean arrival at the block's flip-flops, not from
the clock pin. A top that times against the clock at the block's pin adds
the mean arrival of the figures below. On r7 at SS, for example, ``clk_core``
reaches the flip-flops 219.4 ps after the pin on average, so the 400 ps
input budget of ``gth_rsp_data`` ends 619.4 ps after the edge at the pin.

The hand-off constraints stand alone. They are the sign-off SDC files with
the line that sources the sign-off installation's helper replaced by our own
``at_mean_arrival`` (``flow/handoff_arrival.tcl``), which picks the same
reference register. It needs a timer that takes OpenSTA's commands
(``all_registers``, ``report_arrival``). ``make handoff`` times the routed
block with both versions at SS and FF in both modes and fails on any worst
slack, by path group or by port group, that differs by more than 0.5 ps.
On r7 all 142 figures agree to the last digit printed, 0.001 ps.

Feature bus
-----------

The 528-bit feature bus (``fbus_n_data``, ``fbus_n_ctrl`` in, ``fbus_s_data``,
``fbus_s_ctrl`` out) passes through exactly one register stage on
``clk_core``. Its registers have no reset and an ungated clock, so the bus
moves one step every cycle in every reset state. Bit i of ``fbus_n`` sits at
the north edge exactly above bit i of ``fbus_s`` at the south edge, so the top
joins two instances stacked north to south with straight M5 and M7 wires.

Each leg has 445 ps of the period outside the block, from the block's mean
arrival. The two legs together ask for 890 ps, more than the period, and the
pair between two instances closes only because each block meets its own leg
with the 27 ps of setup uncertainty inside. Between a register of the north
instance and one of the south instance the top therefore has

* for setup, 890 + 27 − 888.8 = 28.2 ps, for the delay of its wire between the
  two pins and for the amount by which the north instance's mean arrival is
  later than the south one's;
* for hold, 8 ps (the hold uncertainty), by which the south instance's mean
  arrival may be later than the north one's, plus the least delay of its wire.

Both margins follow from the budgets alone, with each instance's mean arrival
standing for its clock.

Memory side
-----------

Gather responses must return in request order. The block keeps at most 16
requests outstanding. The sustained throughput is specified at a read latency
of 100 cycles, and the block completes correctly at any latency up to 300
cycles, with any pattern of ``gth_req_ready``, ``gth_rsp_valid`` and
``sct_ready``, only slower. Scatter writes and gather reads are independent,
so the output region of a tile must not overlap its input regions.

The block's nine SRAM macros (``fakeram7_64x256``, ``fakeram7_256x32`` and
``fakeram_256x64``) have a typical timing view only, which every corner uses
with a 10% derate. No arc of the models passes a memory, so the top's timing
does not rest on them, but the block's internal paths through them are
estimates at SS and FF. The memories have no layout, so the top's DRC and LVS
take them as black boxes at their LEF pins, and sign-off counts each at 4 mW
for power and drop.

Interrupt and firmware
----------------------

Release 1.1 adds one register, ``IRQ_EN`` at byte address 0x03C, and with
it a wider meaning of ``irq_done``. The register holds three enables,
``DONE_EN`` (bit 0), ``DROP_EN`` (bit 1) and ``WERR_EN`` (bit 2), and
``irq_done`` is high while any enabled bit of ``STATUS`` is set. Firmware
can therefore mask the end-of-tile interrupt, and take an interrupt on a
dropped voxel beat (``DROP``) or a rejected configuration write (``WERR``)
instead of polling ``STATUS`` for them. Release 1.0 drove ``irq_done`` from
``DONE`` alone.

The reset value, 0x0000_0001, enables ``DONE`` only, so firmware written for
release 1.0 sees the same interrupt on release 1.1. With more than one enable
set, the handler reads ``STATUS`` to find the cause and writes 1 to the bits
it has handled. ``IRQ_EN`` may be written while a tile runs, and such a write
never sets ``WERR``. The rules are given in the Grus-SWA interface, sections
Registers and Interrupt.

Firmware tells the releases apart by the version field of ``ID``, bits 15:8,
which reads 1 on release 1.0 (0x5753_01LL) and 2 on release 1.1
(0x5753_02LL). On release 1.0, 0x03C is unmapped, so it reads 0 and ignores
writes.

Nothing changes for the top's wiring or constraints. ``irq_done`` is still a
level on ``clk_core`` at the east edge, driven straight from a flip-flop, with
the same 355 ps output budget, and no port is added, removed or moved.

Release 1.5 adds ``START_CLR``, bit 3 of ``IRQ_EN`` (reset value 0). While
it is 1, a ``START`` that opens a tile also clears ``DROP`` and ``WERR``
together with ``DONE``, so ``STATUS`` and ``irq_done`` describe the tile
since its ``START`` without a write of 1 between tiles, and no dropped beat
can slip between such a write and the ``START``. Firmware that wants this
sets ``START_CLR`` once after a core reset. ``ID`` reads version 3
(0x5753_03LL); with ``START_CLR`` at 0 the block behaves as release 1.1.

Reset sequencing
----------------

Both clocks must run whenever a reset is asserted, because the resets act
synchronously. A reset of one domain alone must last at least three cycles of
that domain's clock. At power-on both resets are asserted together, which also
clears the port state. Whenever both are asserted together they must stay so
for at least 15 ns, so that both clock domains see the power-on reset; a
shorter overlap can be seen as power-on in one domain and not in the other.
At a power-on the memory side is reset too, and returns no response owed from
before it. Either reset may later be asserted alone:

* ``rst_core_n`` alone aborts the tile and clears the registers. Requests
  already offered on ``gth_req_*`` and ``sct_*`` stay offered until taken, and
  the memory side must return the responses it owes. The voxel source must
  send the rest of the aborted tile, up to its ``vox_last``, whose beats are
  discarded. Software must
  then program the registers again before the next ``CTRL.START``, ``IRQ_EN``
  included unless its reset value is wanted.
* ``rst_cfg_n`` alone holds ``cfg_ack`` low while asserted. An access that was
  open is executed once, and acknowledged afterwards if its ``cfg_req`` is
  still high. The next request is served and acknowledged on its own, and the
  tile runs on. ``IRQ_EN`` keeps its value.

The reset pins enter through two-stage synchronizers and are bounded only to 888.8 ps from the pin
to the first stage, with no hold check.

Test
----

Every flip-flop except the reset synchronizers is on a scan chain: 16 chains
on ``clk_core`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one on
``clk_cfg`` (``scan_in[16]`` to ``scan_out[16]``), so the top sees 34 chains
from the two instances. The chains run through SDFH cells, whose output is
inverted, and carry an even number of inverters between them, so a chain of
odd length returns the pattern inverted. The lengths are in the figures below,
and the order of every chain, flop by flop, in ``grus_swa_chains.txt``. In
test mode the reset pins bypass their synchronizers.

=============  ============  ==============  ============================================
mode           ``scan_en``   ``test_mode``   other pins
=============  ============  ==============  ============================================
functional     0             0               as in :doc:`interface`
shift          1             1               resets held released, both clocks at 10 ns
=============  ============  ==============  ============================================

The shift models time ``scan_in`` and ``scan_out`` against the clock of their
chain, and the functional ports at their functional budgets. ``scan_en`` and
``test_mode`` are held by case analysis in both modes, so they carry no arc,
and the top must treat them as static. A change of ``scan_en`` runs through a
chain of buffers and inverters, not a balanced tree, and reaches its last
flip-flop more than two ``clk_core`` periods later at SS (the figures below).
The block has no capture-mode constraints, so a top that runs capture at
speed must change ``scan_en`` at least that long before the capture edge.

Physical
--------

The block is 184.464 by 221.4 um, of class ``BLOCK``, with its origin at the
lower left corner. Its signal pins sit on the die edge, one shape each.

Pin order
~~~~~~~~~

The pins are placed by ``flow/pins.tcl`` on the die edge, and the LEF keeps
them rectangle for rectangle as in ``final.def``. Along each stretch below
the pins are spread evenly over the free tracks of the layers given, so the
layers take turns by position. Buses run from bit 0 upward, and the y and x
figures are pin centres in um.

.. list-table::
   :header-rows: 1
   :widths: 10 50 15 25

   * - edge
     - ports, in order
     - layers
     - stretch
   * - west
     - ``gth_req_valid``, ``gth_req_ready``, ``gth_req_addr``,
       ``gth_rsp_valid``, ``gth_rsp_ready``, ``gth_rsp_data``, from the top
       down
     - M6
     - y 218.3 to 110.7, across the key, query and value column
   * - west
     - ``sct_valid``, ``sct_ready``, ``sct_addr``, ``sct_data``, from the
       middle down
     - M4, M6
     - y 110.7 to 3.1
   * - east
     - ``vox_valid``, ``vox_ready``, ``vox_last``, ``vox_data``,
       ``irq_done``, ``clk_core``, ``rst_core_n``, ``clk_cfg``,
       ``rst_cfg_n``, ``cfg_req``, ``cfg_write``, ``cfg_ack``, ``cfg_addr``,
       ``cfg_wdata``, ``cfg_rdata``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, from the top down
     - M4, M6
     - y 218.3 to 3.1
   * - north
     - ``fbus_n_data``, then ``fbus_n_ctrl``, from west to east
     - M5, M7
     - x 3.1 to 181.4
   * - south
     - ``fbus_s_data``, then ``fbus_s_ctrl``, each bit at the x of its
       ``fbus_n`` twin
     - M5, M7
     - x 3.1 to 181.4

Beside an SRAM that stands at the west or east edge, whose obstruction covers
M4, the pins take M6 only. On the north and south edges the tracks within
0.3 um of an M9 strap are left free, because the strap's via stacks close M5
and M7 there.

Keep-outs and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ===================================================================
layer  in the abstract
=====  ===================================================================
M1-M7  closed over the whole block
M8     the block's supply metal as obstructions, open between the shapes
M9     the VDD and VSS pins, 21 straps each, open between them
=====  ===================================================================

The straps run north to south over nearly the whole height (y 1.04 to
220.36 um). They are 0.48 um wide, and each net repeats every 8.64 um, so
VDD and VSS alternate every 4.32 um and leave 3.84 um of M9 free between
neighbours. The top may route over the block on M8 between the obstructions
and on M9 between the straps, and nowhere below. Signals reach the pins from
outside the outline only.

The abstract carries no antenna gate or diffusion areas, and the top's
antenna check needs none. The kit has no antenna rule: none of the 30 layers
of the technology LEF has one, and none of the 4,719 pins of the cell and
memory LEFs gives an area, so the layout tool's antenna check finds 0
violations on the routed block by having nothing to check against. The
read-back check counts the technology's rules each time and fails if a rule
appears while the pins still lack their areas.

Power
-----

The block has one supply, VDD and VSS, joined by the top only at its M9
straps. The workload power and the static drop of one instance are in the
figures below. Sign-off took the drop with each strap held ideal along its
whole length, so the figure is the block's own share, from its M9 pins down
to its cells.

In a hierarchy the drops of the levels add, and the 2.5% limit holds from the
bump to the cell. The block's share is its drop at its own M9 pins, and the
top's grid must hold every point of each instance's straps within the rest,
2.5% less that share, rail by rail and with both instances drawing their
workload power at once. The table gives both in percent of 700 mV and in mV.
On r7 VSS is the worse rail, with its worst point at an input buffer on the
north edge, among those of the feature bus, which switch every cycle of the
workload. The figures rest on the memories' typical-only power views (4 mW
each), so they are estimates.

Hand-off views
--------------

This tree writes release 1.6's views only (``make handoff``, to
``build/handoff/1.6``, compared with release 1.4's views made at commit
5094ac3), from ``build/flow/16_clock_leaves.odb`` and its SPEF; they were
written in run r21, with their figures in ``doc/integration_figures_1.6.rst``. The rest of this section
describes the hand-off as it runs at commit 5094ac3 for releases 1.0 to 1.5.

``make handoff`` writes everything the top level takes of ``grus_swa`` into
``build/handoff/RELEASE``, for release 1.2 by default and for 1.3, 1.1 or
1.0 with ``HANDOFF_RELEASE``, and release 1.2's and 1.3's figures into
``doc/integration_figures_1.2.rst`` and ``doc/integration_figures_1.3.rst``
(release 1.1's, below, were written by release 1.1's run r11). Any other
release value stops it with an error. It starts from each release's final results
(release 1.3: ``build/grade/13_fill.odb`` and ``12_route_repair.spef``;
release 1.2: ``build/recovery/13_fill.odb`` and
``12_route_repair.spef``; release 1.1: ``build/irq_enable/14_eco.odb`` and
``14_eco.spef``; release 1.0: ``build/flow``), so after the layout it
only writes the views, which takes about three minutes on four threads
(``HANDOFF_THREADS``) and about 1 GB of memory. While another run reads the
flow's results, ``make handoff-only`` takes them as they stand and does not
look at the stages behind them. Both targets fail if a view is missing or
empty, if a constraints file still names the sign-off installation, or if a
read-back check fails. Logs, the check reports and the constraints copies
used for the models stay in ``build/handoff_work``. Each view and its check
is listed in :doc:`release`.

Timing models
~~~~~~~~~~~~~

There are four models, of functional and shift mode at SS and FF. Each is
written by the layout tool in a session that has only that corner's
libraries loaded, from the routed database, the SPEF and the hand-off
constraints of its mode. With both corners in one session the fast model
would take the slow clock-to-output and hide hold misses at the top. The
constraints are taken without ``set_driving_cell``, because the model counts
an input's driving cell into every arc, the clock port's included, which adds
about 25 ps on ASAP7.

A functional model holds 893 clock-to-output arcs (859 from ``clk_core`` and
34 from ``clk_cfg``), 887 setup and 883 hold checks, the pulse width and
period of both clocks, and their insertion delay as clock tree paths. The two
reset pins have setup checks against both clocks and no hold check, as their
constraints ask. A shift model has the same but for the reset pins, which
shift mode holds released. These pins carry no arc, and the check expects
exactly these:

* ``scan_en`` and ``test_mode``, held by case analysis
* ``cfg_addr[1:0]`` and ``vox_data[62:32]``, which the block does not read
* ``gth_req_addr[4:0]`` and ``sct_addr[4:0]``, tied to 0
* in the shift models also ``rst_core_n`` and ``rst_cfg_n``

Note that the clock-to-output arcs and clock tree paths come without the
on-chip variation derate of the constraints, while the setup and hold checks
already carry it. The top must therefore derate the block's arcs like its own
cells, by 0.95 early and 1.05 late. A plain ``set_timing_derate -early`` and
``-late`` at the top does that. The checks must not be derated again, so
``-cell_check`` is left out. Each clock-to-output arc has a late table and an
early one, and the early one stands in the group with an ``sdf_cond``.

Minimum period and sign-off slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generated figures give the ``clk_core`` minimum period at SS as 874.6 ps
on r7, with the flow's parasitics, where sign-off reports +19.9 ps of setup
slack on the same layout (868.9 ps). The 5.7 ps between them is the
parasitics, as on r5 below. An earlier edition of these notes gave 877.6 ps,
11 ps of slack, where sign-off reported +24.8 ps. Those two came from
different layouts: 877.6 ps is r3, timed with the flow's parasitics, and
+24.8 ps is sign-off of r4 (r5 gives +24.7 ps). On one layout the remaining
gap is the parasitics alone. The flow's extraction carries 121.6 pF of net
capacitance where sign-off's own has 112.6 pF, 8% more, so the internal
paths come out a little slower in the flow. We timed the readings of the
flow in the layout tool at SS, one corner a session, beside sign-off's own
figures:

===================================================  ======  ==========  ===========  ===========
reading                                              layout  worst path  slack        min. period
===================================================  ======  ==========  ===========  ===========
hand-off session of the old notes, flow parasitics   r3      softmax     +11.2 ps     877.6 ps
sign-off constraints, flow parasitics                r3      softmax     +11.2 ps     877.6 ps
sign-off itself                                      r3      not kept    +20.5 ps     868.3 ps
sign-off itself                                      r4      acc_loop    +24.8 ps     864.0 ps
sign-off constraints, flow parasitics                r5      acc_loop    +22.0 ps     866.8 ps
sign-off constraints, sign-off's parasitics          r5      acc_loop    +24.7 ps     864.1 ps
sign-off itself                                      r5      acc_loop    +24.7 ps     864.1 ps
sign-off constraints, flow parasitics                r7      clk_core    +14.2 ps     874.6 ps
sign-off itself                                      r7      clk_core    +19.9 ps     868.9 ps
===================================================  ======  ==========  ===========  ===========

The other suspects change nothing on r5. The constraints without
``set_driving_cell``, read before or after the SPEF, and with ``scan_en`` free
as in the layout flow, all give 866.8 ps. Path groups do not matter, since
both figures take the worst path of every group, and the port paths do not
bind at SS. The derates (5%) and the uncertainty (27 ps) are the same in
both. The worst path in the ``clk_core`` group moves most with the
parasitics: 25.2 ps of slack with the flow's, 34.3 ps with sign-off's.

On r5 at FF the worst setup path is an input (``gth_req_ready``), and there the
layout tool reads 193.0 ps with the flow's parasitics and 183.7 ps with
sign-off's, where sign-off reads 188.0 ps. Of that, the two timers pick
different reference registers of nearly the same mean arrival, whose early
and late arrivals differ by about 1.3 ps at FF and 3 ps at SS. We have not
taken the rest of the timers' difference apart.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function with less power and
cell area (``runs/r12_recovery.rst``, ``runs/r14_power_goal.rst``). A top
that moves from release 1.1 to it must take the following changes, which
``make handoff`` measures against release 1.1
(``doc/integration_figures_1.2.rst``, layout D of run r14):

* the LEF pins, pin order and outline are release 1.1's;
* the mean ``clk_core`` arrival at the flip-flops is 5.6 ps later at SS and
  2.8 ps later at FF, within the 10 ps that keeps a top balanced to release
  1.1;
* chains 1, 5, 9 and 13 have 1,217 flops, so their pattern comes out
  inverted where release 1.1's came out true, and chain 14 has 1,216;
* clock-to-output arcs are 33.9 ps later at SS (median) and 10.4 ps at FF,
  input setup arcs 33.4 ps larger at SS (12.5 ps at FF) and input hold arcs
  22.6 ps smaller (8.5 ps at FF), because the power recovery put the cells
  of port paths on RVT wherever they had the slack. The block now takes
  more of each input's budget, most on the north feature bus
  (``fbus_n_data[286]``: setup -49.7 ps in release 1.1, 145.9 ps in
  release 1.2, at SS). Every port still meets its budget in sign-off, but a
  top that used release 1.1's margin beyond the budgets must time again
  with the new models.

Release 1.6, register-port mend in a new layout
-----------------------------------------------

Release 1.6 is a new layout of the frozen RTL with ``irq_enable``,
``start_clear`` and ``cfg_ack`` in release 1.4's floorplan, with spare
cells, and is the release of the 1.125 GHz product (signed off in run r21,
``runs/r21_clock_leaves.rst``). Its views come from ``make handoff``,
compared with release 1.4's (``doc/integration_figures_1.6.rst``). A top
built for release 1.4 sees the following:

* nothing at the pins or in the outline: the 1,827 pins of the abstract and
  their order are release 1.4's (0 differences);
* new scan chains: 17 chains of 1,217 to 1,230 flops on ``clk_core`` and 81
  on ``clk_cfg``, with 11,059 flops in another chain than in release 1.4,
  15 chains of another length and 13 of another pattern-out polarity, so
  the patterns must be made again from release 1.6's chain table. Seven
  flops are in one release only, each listed with its reason in
  ``flow/handoff_changed_1.6.txt``: ``u_cfg_port.dropped`` and
  ``IRQ_EN.START_CLR`` are new, and five spare flops carry other names;
* new timing models, to be timed again at the top. At SS the median
  clock-to-output arc is 4.9 ps later and the median setup arc 6.3 ps
  smaller; the largest moves are the south feature-bus outputs
  (``fbus_s_data``, up to 166 ps later, about 616 ps against 450 ps) and
  ``scan_out[4]`` (177 ps later), and setup arcs up to 134 ps smaller. The
  mean ``clk_core`` arrival at the flip-flops is 231.4 ps at SS and 139.8
  ps at FF (release 1.4: 225.2 and 137.4);
* the supply: 93.488 mW at TT on the workload (release 1.4: 93.435 mW),
  with the block's share of drop at its M9 pins 0.91% on VDD and 1.72% on
  VSS (release 1.4: 1.00% and 1.56%), so the top has 0.78% left on VSS;
* in function, the register port's mend (section Resets), ``START_CLR``
  and version 3 in ``ID`` as in release 1.5.

The spare table lists 77 complete clusters, none claimed, the largest
distance from a logic cell 28.8 um.

Release 1.5, START_CLR in metal only
------------------------------------

Release 1.5 is release 1.4 with the change request ``start_clear``, made by
rewiring 12 of its spare cells (``runs/r19_start_clear.rst``). It is not
signed off by a clean run yet, so release 1.4 stays the product's release.
Its views come from ``make handoff HANDOFF_RELEASE=1.5``, compared with
release 1.4's (``doc/integration_figures_1.5.rst``, with the claimed
spares marked in the spare table). A top built for release 1.4 sees the
following:

* nothing at the pins, in the outline or in the scan chains: the 1,827
  pins, their order and the 17 chains (lengths, order and pattern-out
  polarity) are release 1.4's;
* the timing models within 2.1 ps of release 1.4's (the largest change a
  setup arc of ``fbus_n_data[499]``, -2.06 ps at SS), and the mean
  ``clk_core`` arrival unchanged at 225.2 ps at SS and 137.4 ps at FF;
* the supply unchanged within 0.001 mW (93.436 mW at TT on the workload)
  and the drop at the M9 pins unchanged;
* in function, the ``START_CLR`` bit of ``IRQ_EN`` and version 3 in ``ID``
  (section Interrupt and firmware); with ``START_CLR`` at 0 nothing else
  changes at any port.

The spare table shows which spares are taken: 12 in four clusters over the
register file, among them ``spare_x12_y06_flop`` as ``START_CLR`` on
``clknet_leaf_253_clk_core``. The other 77 spare flops and the 74 complete
clusters stay free for later changes.

Release 1.4, spare cells
------------------------

Release 1.4 is release 1.2 with 78 clusters of spare cells for metal-only
changes (``runs/r18_spares.rst``), and becomes the release of the
1.125 GHz product in place of release 1.2 once its clean ``make signoff``
has run. Its views come from ``make handoff HANDOFF_RELEASE=1.4``, which
writes them into ``build/handoff/1.4`` under release 1.2's constraints and
compares them with release 1.2's (``doc/integration_figures_1.4.rst``,
which also holds the spare table). A top built for release 1.2 sees the
following:

* nothing at the pins: the 1827 pins of the abstract, their order and the
  outline are release 1.2's, and the netlist has the same ports;
* the scan chains longer by exactly the spare flops: release 1.2's 19,543
  flops stay in their chains and order, 78 spare flops are added (1 to 19
  a chain, none at a chain's head, clk_core chains 1,218 to 1,236 flops long), and 10 chains change their
  pattern-out polarity, so the chain table of release 1.4 must be used for
  the patterns;
* the timing models' arcs moved by little: the median move of every kind
  is 0.2 ps or less at SS and FF, and the mean ``clk_core`` arrival at the
  flip-flops is 225.2 ps at SS and 137.4 ps at FF (release 1.2: 225.0 and
  137.3). The largest moves are the latest clock-tree path, 25.2 ps later
  at SS (296.7 ps) and 15.0 ps at FF, which is the clock of a spare flop on
  a clock buffer of its own and no functional register, and the setup arc
  of ``fbus_n_ctrl[7]``, 18.9 ps larger at SS (14.7 ps against -4.2 ps);
  the other setup arcs moved by 6.7 ps or less;
* the supply: 0.27 mW more (93.44 mW at TT on the workload), with the drop
  at the block's M9 pins unchanged at 1.00% on VDD and 1.56% on VSS.

Worst slack at sign-off is +2.2 ps of setup at SS (release 1.2: +6.0 ps)
and +8.0 ps of hold at FF (release 1.2: +7.9 ps). The spare table lists for
every spare its cell, function, cluster, place and tie net, and for every
spare flop its clock, leaf, chain, position and clock arrival off the mean
of its clock's port registers (-14.6 to +52.4 ps at SS). The 13 flops on a
clock buffer of their own arrive latest; their leaves keep the arrival
rules, but a change that claims one of them on a port path must time that
flop's clock.

Release 1.3, the 1.2 GHz grade
------------------------------

Release 1.3 is release 1.1's function at ``clk_core`` = 833.3 ps in release
1.2's outline, pins and pin order (``runs/r16_grade_period.rst``). Its
views come from ``make handoff HANDOFF_RELEASE=1.3``, which writes them
into ``build/handoff/1.3`` from the grade's own constraints, with the
budgets written into the stand-alone SDC, and compares them with release
1.2's (``doc/integration_figures_1.3.rst``, layout B of run r16). The
grade's figures beside release 1.2's, at SS and FF:

============================================  ================  ================
figure, in ps                                 release 1.2       release 1.3
============================================  ================  ================
``clk_core`` period                           888.8             833.3
``clk_core`` insertion delay, SS              172 to 276        160 to 270
``clk_core`` insertion delay, FF              106 to 164        100 to 169
mean arrival at the flip-flops, SS and FF     225.0, 137.3      225.0, 138.0
minimum period, internal paths, SS (flow)     879.1             827.5
setup slack at sign-off, SS                   +6.0              +11.8
hold slack at sign-off, FF                    +7.9              +6.4
workload power at TT                          93.2 mW           98.4 mW
============================================  ================  ================

A top built for release 1.2 that takes the grade must change the
following:

* the clock and the budgets: ``clk_core`` at 833.3 ps, and 375, 333 and
  417.2 ps for the west edge, the east edge and the feature bus, each way;
  the register port keeps its 2.0 ns on ``clk_cfg``;
* the timing models, because every arc moved: at SS the median
  clock-to-output arc is 24.2 ps earlier, the median input setup arc
  46.8 ps smaller and the median input hold arc 37.2 ps larger (at FF
  6.1 ps, 18.5 ps and 14.5 ps). The port paths keep the faster cells that
  repair gave them, which gives the top back most of what release 1.2 took
  on its inputs (``fbus_n_data[286]`` setup: 145.9 ps in release 1.2,
  -89.5 ps in release 1.3). The larger hold arcs need the top's own hold
  margin on the block's inputs checked again;
* the scan patterns: the 17 chains keep their lengths and pattern-out
  polarities, but 12,175 of the 19,543 flops sit in another chain than in
  release 1.2, because the chains are ordered by the grade's own clock
  tree, so the chain table of the grade must be used;
* the supply: 5.2 mW more in the same block slot; the drop at the block's
  M9 pins is 0.94% on VDD and 1.51% on VSS (release 1.2: 1.00% and 1.56%).

The pins, pin order, outline and mean clock arrival are release 1.2's, so
the floorplan and the top's clock tree need no change.

Figures of the hand-off layout, release 1.3
-------------------------------------------

.. include:: integration_figures_1.3.rst

Figures of the hand-off layout, release 1.2
-------------------------------------------

.. include:: integration_figures_1.2.rst

Figures of release 1.1
----------------------

.. include:: integration_figures.rst
