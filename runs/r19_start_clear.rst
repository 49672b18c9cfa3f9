r19: release 1.5, change request start_clear in metal only
===========================================================

r19 is the change request ``start_clear`` made on release 1.4's spare cells
(``make start-clear-gds``), built in the working build at commits f7b05da to
50d425a, and the whole sign-off run of its final layout with ``--record``
(flow of commit 50d425a, rows in ``runs/signoff.csv`` at commit bd5a0d9).
The stage reads release 1.4's filled database, claims 12 spares, connects
them, trims the held wires that lost pins, routes only the new nets and the
new pins on release 1.4 nets with every other wire held, and extracts.
Nothing is placed, moved, resized or removed, fill included.

.. code-block:: text

   SIGNOFF PASS grus_swa_start_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: cell_area_um2=12494 power_mw=93.436 setup_slack_ns=0.002237 hold_slack_ns=0.007971 ...
   frozen: ports, pins, pin_order, outline, base_layers, clock_tree 0 changes; cells_added 0,
           cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 32 (at most 32)
   own checks on build/start_clear/final.def: 6 passed
   spares: PASS, 78 clusters, 74 complete, 12 spares claimed, largest distance 28.71 um
           (input6411 to spare_x14_y01), 78 spare flops on clock leaves, 78 in the chains

A clean clone of commit bc64cf3 rebuilt releases 1.0 to 1.5 with ``make
start-clear-gds`` (an empty build folder and an empty HOME, 22 minutes in
two parts after the fix below): release 1.4's final DEF and release 1.5's
final DEF and netlist are byte for byte the working build's (release 1.5
DEF sha256 ae7ca36a...). The GDS files differ, as KLayout writes the time
into them. The first part stopped where the clock report's stamp hashed
release 1.4's final DEF before make had copied it, fixed in bc64cf3.

The clean ``make signoff`` of the six releases, the release run and the
clean hand-off that the request asks for were **not run**: they take about
195 minutes, which did not fit between this run and the end of the session.

What was tried
--------------

The first complete layout (commit c191be9: the reset read from its trunk,
``net4564``) went through sign-off's ``equiv``, ``rtl``, ``structure``,
``gatesim`` and the timing groups with ``--only`` before anything was
tuned, and passed all 12 (``equiv`` 6 of 6, ``rtl`` 7 of 7 with 255 points
of the lane multipliers on random cycles as in every release, setup +2.2 ps,
hold +8.0 ps). Three changes followed, each on a cause read in the stage's
reports:

1. The spare check failed on that layout: taking spares in six clusters
   left 46 logic cells up to 32.8 um from a complete cluster. The claim now
   leaves a cluster out while its loss would break the 30 um reach, and
   settled on four clusters with 28.7 um.
2. 600 endpoint checks of release 1.4 lost more than 2 ps. The stage's
   losses by tapped net put 571 of them behind the reset trunk ``net4564``
   (1,303 endpoints behind it). The change was set to read a leaf copy of
   the reset. The first pick, ``net11545``, matched the reset on 16,384
   random values but is the reset ORed with a rare address decode: the
   whole sign-off run of that layout failed ``equiv`` and ``rtl`` on
   ``drop_seen``, ``write_error``, ``irq`` and ``ack_data[3]``, whose
   START_CLR flop it could not match. Alternatives must now be copies of one
   net through buffers and inverters of one parity, checked on the netlist,
   and the change reads ``net6078`` (90 endpoints behind it). 43 checks
   remain over 2 ps.
3. Taps were weighted three times against wires on new nets in the claim,
   which moved the gates toward the release 1.4 nets they read (1,079 to 600
   checks over 2 ps before step 2).

Tapping the remaining nets through spare buffers was not tried: the
nearest cluster to each tapped net is as far as the gate that reads it, so
a buffer would not shorten the wire on the release 1.4 net.

Release 1.4 and release 1.5
---------------------------

Sign-off figures unless marked. Flow figures are the stage's report and the
class tables of ``make start-clear-classes``
(``build/start_clear_classes``), each release under the same constraints.

===============================================  ====================  ====================
figure                                           release 1.4           release 1.5
===============================================  ====================  ====================
setup at SS                                      +2.2 ps               +2.2 ps (lane 11 product)
hold at FF, both modes                           +8.0 ps               +8.0 ps
setup by class at SS (flow): acc_loop            +9.6 ps               +9.6 ps
  register port, other internal                  +72.1, +4.3           +72.1, +4.3
  feature-bus in, west in, east in               +9.8, +16.3, +31.5    +11.0, +17.4, +32.6
hold by class at FF (flow): register port        +7.8 ps               +7.8 ps
  scan, memory inputs, west in                   +9.0, +17.5, +12.3    +9.1, +17.5, +12.3
endpoints timed at SS (flow)                     41,839                41,840 (the flop's D)
power at TT, workload                            93.435 mW             93.436 mW
  clock, sequential, combinational               6.801, 16.020, 6.177  6.802, 16.020, 6.178
cell area                                        12,494 um2            12,494 um2
IR drop, VDD / VSS                               1.00% / 1.56%         1.00% / 1.56%
mean clk_core arrival SS / FF (hand-off)         225.2 / 137.4 ps      225.2 / 137.4 ps
spares claimed                                   none                  12 in 4 clusters
largest distance to a complete cluster           28.11 um              28.71 um
nets routed, branched or trimmed                 506                   32
===============================================  ====================  ====================

The change's own paths, from the stage's report on the extracted wiring:

==========================================  ==========  ==========
endpoint                                    setup SS    hold FF
==========================================  ==========  ==========
``spare_x12_y06_flop/D`` (START_CLR)        +319.5 ps   +54.6 ps
``u_regs.drop_seen/D``                      +282.8 ps   +67.7 ps
``u_regs.write_error/D``                    +245.3 ps   +71.3 ps
``u_regs.irq/D``                            +175.5 ps   +70.2 ps
``u_cfg_port.ack_data[3]/D`` (read-back)    +220.7 ps   +44.3 ps
``u_cfg_port.ack_data[8]/D`` (``ID`` v3)    +111.7 ps   +55.9 ps
``u_window.window[0]/SI`` (next scan flop)  +699.6 ps   +36.1 ps
==========================================  ==========  ==========

All hold the 5 ps margin at FF, well above the register port's +7.8 ps.

Spares claimed
--------------

=================  ========  ====================  ============================
cluster            kind      spare                 role
=================  ========  ====================  ============================
``spare_x12_y06``  flop      ``_flop``             ``START_CLR`` (``clknet_leaf_253_clk_core``, -2.3 ps from the port mean at SS)
``spare_x12_y06``  aoi22     ``_aoi22``            write enable of the flop's D
``spare_x12_y06``  inverter  ``_inv1``             its complement
``spare_x12_y06``  nor2      ``_nor1``             the core reset in front of D
``spare_x10_y06``  inverter  ``_inv1``             ``START_CLR`` from the flop's QN
``spare_x10_y06``  nand2     ``_nand0``            not (START that opens a tile and START_CLR)
``spare_x10_y06``  oai22     ``_oai22``            DROP's next state with the clear
``spare_x10_y06``  inverter  ``_inv0``             its complement, to DROP and the interrupt
``spare_x10_y06``  aoi22     ``_aoi22``            WERR's next state with the clear
``spare_x11_y05``  aoi22     ``_aoi22``            read-back of bit 3 at ``IRQ_EN``
``spare_x11_y05``  inverter  ``_inv0``             its complement, to ``ack_data[3]``
``spare_x13_y03``  nand2     ``_nand0``            ``ID`` version bit 8
=================  ========  ====================  ============================

By kind: one scan flop, four inverters, two NAND2, one NOR2, three AOI22 and
one OAI22. The claim report lists every spare flop that was refused:
``spare_x13_y03_flop`` (on ``clk_cfg``) and the 13 behind a spare clock
buffer. The change reads release 1.4 nets for ``start_now``, ``drop``, the
``IRQ_EN`` write and its complement, ``reg_wdata[3]``, the decodes of
``IRQ_EN`` and ``ID``, a leaf copy of the reset, and the status bits' next
states, and takes over the D pin of ``drop_seen``, two interrupt gate pins
and two read-data pins. The old gates behind ``_056503_`` and ``_058957_``
now drive nothing.

Losses of release 1.4's endpoints
---------------------------------

Outside the change's cone, against release 1.4's slacks taken the same way
(``build/spares/spares_slacks.txt``), from ``build/start_clear/reports``:

.. code-block:: text

   largest loss outside the cone, ss max: 36.26 ps at u_regs.irq_en[0]$_DFF_P_/D (317.3 -> 281.1 ps)
   largest loss outside the cone, ss min: 1.81 ps at u_fbus.out_data[499]$_DFF_P_/D (131.0 -> 129.2 ps)
   largest loss outside the cone, ff max: 18.10 ps at u_regs.irq_en[0]$_DFF_P_/D (581.1 -> 563.0 ps)
   largest loss outside the cone, ff min: 0.82 ps at u_fbus.out_data[499]$_DFF_P_/D (60.8 -> 60.0 ps)
   43 endpoint checks of release 1.4 outside the cone lost more than 2.0 ps
   tapped net _048503_: 9 endpoints behind it, 12 checks over the limit, largest loss 36.3 ps
   tapped net _056480_: 5 endpoints behind it, 12 checks over the limit, largest loss 36.3 ps
   tapped net net6078: 90 endpoints behind it, 12 checks over the limit, largest loss 36.3 ps

Every hold loss is under 2 ps. The 43 checks over 2 ps are all setup, and
the least slack left among them is +146.1 ps (``u_window.drop_count[4]``
at SS); the ``IRQ_EN`` decode, write enable and reset taps load the
``irq_en`` flops' paths, which have over 280 ps. No tap lies in a
near-critical cone. The request's rule of 2 ps is not met.

Routing, trim and DRC
---------------------

The trim took 10 nets back to their remaining pins: the six tie nets of
the four clusters and four function nets. On five tie nets the wire over
the claimed pins came off, since the pins' new nets could not reach it, and
the parts left were joined by new wiring. The wiring of ``_048527_`` and
``_056500_`` was routed whole (one old pin left), and that of ``_056503_``
and ``_058957_`` removed (no load left). ``_056481_`` (the ``IRQ_EN`` write
enable's complement) was routed whole too, after every pin of it had failed
as a branch anchor. 14 new line ends were checked, one shape was kept where
a cut end would have faced another net's metal within the deck's corner
spacing, and 259 new vias were checked with none crowded. The router took
up to seven tries, each moving a branch off an anchor with no access, with
a violation beside it or whose new via crowded a held one; its last try
left 0 violations.

Sign-off's ``drc`` draws 88 of 437 windows. The changed shapes (686 on the
32 nets) fall in 9 windows of the die's grid. ``drc`` ran again with
further seeds, each with its own ``--out``, all passing with 0 markers
judged:

========================  ==========================================================
run                       changed shapes in a drawn window, cumulative
========================  ==========================================================
whole run (default draw)  559 of 686; 5 of 9 grid cells with changes not drawn
``--seed 1`` and ``2``    607 of 686; 3 grid cells not drawn
``--seed 3`` to ``6``     680 of 686; 2 grid cells not drawn
``--seed 7`` to ``10``    680 of 686; the same 2 grid cells not drawn
========================  ==========================================================

Every draw passed with 0 markers judged (``build/signoff_drc_seedN``, one
``--out`` each). The windows drawn were read from the clipped GDS of each
window. Six changed shapes were never drawn: five of ``_048527_`` near
(167 to 171, 89) um and one of ``start_clear_read_3`` at (178.4, 61.7) um,
both in the east column beside the window memories. They stay unchecked by
sign-off's deck; the router's own check on those nets reported 0
violations.

Left open
---------

* The clean ``make signoff`` of six releases, ``signoff run
  signoff/grus_swa_start_clear.toml --release`` and a clean ``make handoff
  HANDOFF_RELEASE=1.5``: not run (time). The hand-off above ran in the
  working build.
* The request's 2 ps loss rule: 43 setup checks over it, as above.
* Six changed shapes in two windows that eleven ``drc`` draws missed.
* None of sign-off's 50 drawn mutants falls in the ``START_CLR`` logic, so
  the mutant score says nothing of the change; the new checks rest on their
  failing runs against release 1.1's RTL and twelve hand-broken copies. The
  set-wins case cannot be made at the ports, and only ``check_drop_lead``
  supports the interface's reason for it.
* The random comparison in ``flow/start_clear/change.py`` passed a layout
  that ``equiv`` then failed; it chooses, and sign-off's ``equiv`` proves.
* Release 1.4's hand-off run after release 1.5 matched its committed
  figures in every row but the sign-off rows, which it left empty because
  this machine held no sign-off report of release 1.4.
