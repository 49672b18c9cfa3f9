Grus-SWA own checks
===================

Sign-off does not trace scan chains, does not run the design in four states
and does not count threshold flavours, and of the clock tree it gives one
figure of each kind. Four short checks of our own cover that ground. Each
runs on the flow's results in ``build/flow`` and writes to ``build/checks``.
``make own-checks`` runs all four, each whatever the others gave, then the
floorplan and scan target check (``make check``, ``scripts/check_floorplan.tcl``),
which CI also runs on the placed design, and the spare check (section
Release 1.4, spare check). The tool
that runs each check, and its time limit, are in ``tools/checks.mk``. The
run times below were taken with four threads, and the longer scan-shift time
while layout runs went on beside it.

================  ====================================  ==================================  ========
target            script                                reads                               run time
================  ====================================  ==================================  ========
``scan-shift``    ``scripts/scan_shift/``               ``final.v``, ``scan_chains.txt``    5-20 s
``xcheck``        ``scripts/xcheck.py`` and ``.sv``     the RTL of ``design.json``          1 s
``vt-share``      ``scripts/vt_share.tcl``              ``final.def``, SPEF, func SDC       13 s
``clock-report``  ``scripts/clock_report.tcl``          the same, at SS and at FF           20 s
================  ====================================  ==================================  ========

A check passes only when its script exits with 0 and prints its own PASS
line. It fails on a missing input, a crash of the script or the tool, a line
of the simulation log that it cannot read, an error message of the layout
tool, or a run longer than 900 s (``CHECK_TIMEOUT``). Every input can be
replaced on the make command line (``SCAN_NETLIST``, ``SCAN_CHAINS``,
``XCHECK_RTL``, ``CHECK_DB``, ``CHECK_SPEF``, ``SDC_FUNC``), and
``CHECKS_DIR`` moves the results, which is how the failures below were
produced.

Scan shift
----------

The check first traces every chain in the routed netlist, from
``scan_out[k]`` back to ``scan_in[k]``. It may pass through buffers, hold
buffers and inverters, the ``CKINVDC`` clock inverters included, since timing
repair also puts these on data paths. It counts the scan flip-flops on the
way. The count and the first and last flip-flop must agree with the chain
table that the stitching writes, and the inverters on a chain must come in
pairs. Every
flip-flop outside ``u_reset`` must sit in some chain.

Then all 17 chains are shifted at once in the simulator, in four states and
without cell timing. The cells come from the platform's RVT Verilog models,
copied under the LVT and SLVT names in ``build/checks/scan_shift``, and the
memories from ``tb/macros``. The bench holds ``scan_en`` and ``test_mode`` at
1, both resets released and every other input at 0. Both clocks run at 10 ns,
and ``clk_cfg`` runs a quarter period behind ``clk_core``, because the two
are asynchronous. Each chain gets 300 pseudo-random bits at its ``scan_in``.

A bit driven before rising edge n must appear at ``scan_out`` after edge
n + L - 1, where L is the chain's length, and it is sampled at the next
falling edge. Each SDFH cell passes its bit on from ``QN``, so the bit comes
out inverted when L is odd. For example, chain 3 has 1,217 flip-flops, so
the first bit shows at ``scan_out[3]``, inverted, after the 1,217th rising
edge. Before that the output is unknown, because the flip-flops start
unknown. The check passes when all 300 bits of every chain arrive right, with
none unknown.

To see it fail, one link of chain 9 was cut in a copy of the netlist by
tying the scan input of its 601st flip-flop to 0::

   sed '/value_present\[0\]\[2\]\$_DFFE_PP_ /,/;/ s/\.SI([^)]*)/.SI(1'"'"'b0)/' \
     build/flow/final.v > build/checks/bad/cut_final.v
   make scan-shift CHECKS_DIR=build/checks/bad SCAN_NETLIST=build/checks/bad/cut_final.v

Both halves of the check caught it::

       9 clk_core   1216    cut         -      300   143       0  1 (got 0)
   scan-shift: chain 9: cut at the SI of u_engine.u_sequencer.value_present[0][2]$_DFFE_PP_, whose net 1'b0 has no driver that a chain may pass
   scan-shift: 1216 flops outside the reset synchronizers are in no chain, such as u_engine.u_lane_array.g_bank[0].bank[101]$_DFF_P_
   scan-shift: chain 9: 143 wrong and 0 unknown of 300 bits at scan_out[9]
   scan-shift: FAIL, 17 chains, 300 bits each, 3 s

A chain table with a field missing on one line stopped the check with
``unparsed line``, a missing netlist with ``missing netlist``, and a limit of
3 s with ``FAIL, out of its 3 s``. A chain table written by a later layout
run than the netlist failed on the first or last flip-flop of 16 chains.

Unknown outputs after reset
---------------------------

This check runs the RTL in four states and watches seven control outputs:
``gth_req_valid``, ``gth_rsp_ready``, ``sct_valid``, ``vox_ready``,
``irq_done``, ``cfg_ack`` and ``scan_out``. The sources are those of
``design.json``, with the clock-gate model from ``tb/cells`` and the memory
models from ``tb/macros``, whose contents start unknown.

Both resets are asserted at time 0 with both clocks running at their
functional periods, and released after ten ``clk_cfg`` cycles. The watch
starts after five ``clk_cfg`` cycles (22.5 ns), once the synchronizers and
the registers behind them have taken the reset. From then on every falling
edge of either clock samples the seven outputs, about 11,300 samples each.
The RTL's assertions are switched off until the watch starts, because their
disable terms are unknown before the synchronizers fill.

The traffic is a read of ``ID``, writes of the configuration registers with a
read-back of ``WINDOW``, an empty tile, and a tile of four beats (three
voxels kept in two windows and one outside the grid). The bench answers each
gather request 20 cycles later, in order, and takes every scatter write. The
second tile makes 9 gather requests and 3 scatter writes. The check passes
when no sample is unknown or floating, both tiles raise ``irq_done``, and
every register reads as expected.

To see it fail, the reset of the ``DONE`` bit was removed from a copy of the
RTL::

   cp -r rtl build/checks/bad/rtl
   sed -i '/^      done <= 1.b0;$/d' build/checks/bad/rtl/swa_regs.sv
   make xcheck CHECKS_DIR=build/checks/bad XCHECK_RTL=build/checks/bad/rtl

``irq_done`` stayed unknown until the first ``CTRL.START`` cleared it::

   irq_done         11318     765  23.1 ns
   xcheck: the bench reports: register 008 reads 0000000X, expected 00000000 under mask ffffffff at 590.0 ns
   xcheck: irq_done is unknown in 765 of 11318 samples, first at 23.1 ns
   xcheck: FAIL, 7 outputs, 0 s

SLVT share
----------

The product's leakage budget allows SLVT in at most 32% of the cells. The
check reads the routed design with the functional constraints and the
extracted parasitics at SS, and counts the cells by the Vt suffix of their
names. The share is taken over the logic cells, tie cells included. Fill,
decap and tap cells are counted apart, because the fill takes the implant of
its neighbours and would only dilute the figure (in the failure below, 34.6%
of the logic cells came to 17.8% of all cells). Macros are left out.

For the accumulator loops, the endpoints of the ``acc_loop`` path group at
the ``D`` pins of the ``acc`` registers are taken. Their scan inputs are left
out, because ``scan_en`` is held at 0 in functional mode. The report gives the
Vt mix of the combinational cells behind these pins, the Vt mix of the
registers that launch into them, and the group's worst setup slack. These
figures are reported and not judged, since slack is for sign-off. The check
passes when SLVT is at most 32% of the logic cells.

To see it fail, every third RVT logic cell was made SLVT in a copy of the
DEF::

   awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 }
     inside && $1 == "-" && $3 ~ /_ASAP7_75t_R$/ && $3 !~ /^(DECAP|FILLER|TAP)/ && (++count % 3 == 0) {
       sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") } { print }' build/flow/final.def > build/checks/bad/third_slvt.def
   make vt-share CHECKS_DIR=build/checks/bad CHECK_DB=build/checks/bad/third_slvt.def

::

   logic cells                          43780    7047   26845   77672   34.6%
   acc_loop logic (384 endpoints)        1406     361    1108    2875   38.5%
   vt-share: FAIL, SLVT 34.6% of 77672 logic cells (limit 32%), acc_loop 38.5% SLVT, slack 83.3 ps

Clock report
------------

The clock report runs once at SS and once at FF, each in a session of its
own with one corner loaded. For every register it takes the arrival of the
rising clock edge at its clock pin, midway between the early and the late
arrival so that the 5% derates cancel. Registers are the flip-flops. Clock
gates are left out, and the nine macros are listed apart with their distance
from the mean. For each clock the report gives the insertion delay (minimum,
mean and maximum) and the skew (maximum less minimum) over all registers,
over the port registers, and over the feature-bus band (``u_fbus``).

Port registers are the flip-flops that reach an output among ``gth_*``,
``sct_*``, ``vox_*``, ``irq_done`` and ``fbus_*`` through combinational logic
alone, or that such an input reaches. The routed design at 16 lanes has
1,965 of them, all on ``clk_core`` and 528 in the feature-bus band. Port
budgets count from the mean arrival, so each port register's distance from
the mean of all registers of its clock is listed, farthest first, in
``build/checks/clock_report/SS.txt`` and ``FF.txt``. The check passes when
every port register lies within 5% of the ``clk_core`` period of the mean at
both corners. The period is read from the constraints the check loads:
44.44 ps for releases 1.0 to 1.2 at 888.8 ps, 41.665 ps for release 1.3 at
833.3 ps. Constraints without ``clk_core`` stop the check.

Both layout reports also fail when the parasitics leave a driven net without
values, as happens when the SPEF is older than the layout. A copy of the SPEF
without the values of one leaf net stopped the SLVT report with ``leaves 1
driven nets without parasitics, such as clkbuf_leaf_129_clk_core/Y``.

To see it fail, the leaf net that clocks ``u_fbus.out_data[0]`` was given 20
times its extracted resistance and capacitance in a copy of the SPEF::

   leaf=$(grep 'u_fbus.out_data\[0\]\$_DFF_P_ ' build/flow/final.v | sed 's/.*CLK(\([^)]*\)).*/\1/')
   awk -v net="$(grep -m1 " $leaf\$" build/flow/12_route_repair.spef | cut -d' ' -f1)" '
     $1 == "*D_NET" { inside = ($2 == net) }
     inside && $1 == "*CAP" { section = "cap" } inside && $1 == "*RES" { section = "res" }
     inside && $1 == "*END" { inside = 0; section = "" }
     inside && section != "" && $1 ~ /^[0-9]+$/ { $NF = $NF * 20 } { print }' \
     build/flow/12_route_repair.spef > build/checks/bad/slow_leaf.spef
   make clock-report CHECKS_DIR=build/checks/bad CHECK_SPEF=build/checks/bad/slow_leaf.spef

::

   clk_core  feature-bus band               528    232.7    241.9    387.9    155.2
     u_fbus.out_data[0]$_DFF_P_                                   clk_core   +143.8
   clock-report: FAIL at SS, 1965 port registers, farthest +143.8 ps (u_fbus.out_data[0]$_DFF_P_), 21 beyond 44 ps
   clock-report: FAIL at FF, 1965 port registers, farthest +136.4 ps (u_fbus.out_data[0]$_DFF_P_), 21 beyond 44 ps

The same change on ``clknet_leaf_129_clk_core``, which clocks no port
register in this layout, passed, as it should.

Results on the routed design
----------------------------

These figures come from the layout at 16 lanes whose chains hold 1,216 and
1,217 flip-flops on ``clk_core`` and 79 on ``clk_cfg``, and the failures
above were produced on copies of its files. All four checks passed.

===============  ===============================================  =================
check            figure                                           value
===============  ===============================================  =================
scan-shift       flip-flops in the 17 chains                      19,539
scan-shift       flip-flops outside them (reset synchronizers)    8
scan-shift       bits wrong or unknown, of 5,100                  0
xcheck           unknown samples, of 11,318 for each output       0
xcheck           tiles done                                       2
vt-share         SLVT share of the 77,672 logic cells             6.4%
vt-share         SLVT share of the 2,875 acc_loop cells           14.2%
vt-share         acc_loop worst setup slack at SS                 83.6 ps
clock-report     ``clk_core`` mean arrival and skew at SS         243.9 ps, 44.2 ps
clock-report     ``clk_core`` mean arrival and skew at FF         148.0 ps, 30.0 ps
clock-report     ``clk_cfg`` mean arrival and skew at SS          71.5 ps, 1.5 ps
clock-report     ``clk_cfg`` mean arrival and skew at FF          41.9 ps, 1.5 ps
clock-report     farthest port register at SS                     +27.4 ps
clock-report     farthest port register at FF                     +20.2 ps
===============  ===============================================  =================

Pin order
---------

The floorplan and scan target check also holds the placed pins to the order
of the integration notes (section Pin order): along the west and east edges
from the top down, along the north and south edges from west to east, and
every bus from bit 0 upward. On r7 it passes with 582, 187, 528 and 528 pins
on the four edges. To see it fail, the first two west pins were swapped in a
copy of the placed database, by a short layout-tool script that destroys the
two pin boxes of ``gth_req_valid`` and ``gth_req_ready`` and creates each at
the other's place (``build/checks/bad/swapped_pins.odb``)::

   make check CHECK_PLACED_DB=build/checks/bad/swapped_pins.odb

::

   check: FAIL  582 pins along the west edge in the order of the integration notes (position 0 holds gth_req_ready, expected gth_req_valid)
   check: 1 failed
   make: *** [Makefile:135: check] Error 1

RTL assertions
--------------

The sequencer asserts two margins of the engine that hide sign-off mutants 12
and 108 (Grus-SWA specification, section Engine margins). Sign-off draws its
mutants from the RTL without assertions, so each assertion was seen to fail on
a changed copy of the RTL instead, built and run like the testbench.

``score_read_first`` was broken by offering softmax its job only outside score
phases. The second score phase of a tile then writes its rows before softmax
has read any row of the first::

   mkdir -p build/f2/bad
   cp -r rtl build/f2/bad/late_softmax
   sed -i "s/assign job_valid = waiting != 2'd0;/assign job_valid = waiting != 2'd0 \&\& !phase_score;/" \
     build/f2/bad/late_softmax/swa_sequencer.sv
   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module grus_swa_tb \
     -Mdir build/f2/bad/late_softmax_obj -o grus_swa_tb tb/macros/*.sv tb/cells/*.sv \
     build/f2/bad/late_softmax/*.sv tb/grus_swa_tb.sv
   build/f2/bad/late_softmax_obj/grus_swa_tb +test=back_to_back +seed=9 +period_ns=0.8888

The run stopped at the first score write of the second head-set::

   [3762000] %Error: swa_sequencer.sv:480: Assertion failed in grus_swa_tb.dut.u_engine.u_sequencer.score_read_first: 'assert' failed.

With ``+verilator+error+limit+1000`` the run goes on. The assertion then
failed at all 64 score writes of each of the four second head-sets, while the
testbench's own checks passed, because the two halves are still apart in this
copy. The change of mutant 12, which sends both halves of score memory 1 to
its upper half, was then added to a second copy, and the same run also failed
64 scatter writes::

   cp -r build/f2/bad/late_softmax build/f2/bad/late_softmax_m12
   sed -i "/u_score1 (/,/);/ s/\.addr  (score_addr)/.addr  ({1'b1, score_addr[4:0]})/" \
     build/f2/bad/late_softmax_m12/swa_engine.sv

::

   [5719000] %Error: grus_swa_tb.sv:120: Assertion failed in grus_swa_tb.fail: scatter write 0 of tile 0 at 02000000: data differs (got/expected) byte 0 26/21 byte 1 18/12 byte 2 10/6 byte 3 6/7

Mutant 12 alone, on a copy of the RTL as it stands, passed all twelve runs
with the assertion holding, since softmax still reads each row first.

``no_element_after_reset`` was broken by mutant 108 itself, the reset value of
``a_valid`` set to 1, built and run as above::

   cp -r rtl build/f2/bad/m108
   sed -i "s/^      a_valid <= 1'b0;/      a_valid <= 1'b1;/" build/f2/bad/m108/swa_sequencer.sv

The run stopped in the power-on reset::

   [3000] %Error: swa_sequencer.sv:489: Assertion failed in grus_swa_tb.dut.u_engine.u_sequencer.no_element_after_reset: 'assert' failed.

The unknown-output check fails on the same copy too
(``XCHECK_RTL=build/f2/bad/m108``), on this assertion.

Release 1.6
-----------

Release 1.6 is the one layout that this tree builds, in ``build/flow``, and
``make own-checks`` runs the six checks on its final DEF, SPEF and chain
table (``scan_chains_final.txt``), with the floorplan and scan targets on
``3_pins.odb`` and ``16_clock_leaves.odb`` (the final stage), and ``xcheck`` on the patched RTL in
``build/flow/src``. No spare is claimed. The sections below describe the
checks of releases 1.1 to 1.5 as they ran at commit 5094ac3, where
``CHECK_RELEASE`` chose the layout.

Release 1.1
-----------

The change request ``irq_enable`` has its own layout in ``build/irq_enable``,
and the five checks run on it with ``make own-checks CHECK_RELEASE=1.1``,
which ``make signoff`` calls after release 1.0's own checks. The variable
points them at the change's netlist, DEF, SPEF, chain table and patched RTL,
and writes to ``build/checks_1.1``. The floorplan and scan target check then
reads release 1.0's floorplan and the change's final database, so the chains
it traces hold the four new scan flops. The unknown-output check compares
the ``ID`` register only on its fixed upper half (0x5753), since the version
field differs between releases and the testbench checks it.

CI checks that the patch finds exactly the endpoints that the change
request touches (10, four of them new flops) in the report of
``flow/eco_diff.py``. Run on release 1.0's synthesized netlist against
itself, the script finds 0 changed endpoints, and the CI step fails on that.

Release 1.2
-----------

Release 1.2's layout is in ``build/recovery``, and the five checks run on it
with ``make own-checks CHECK_RELEASE=1.2`` (writing to ``build/checks_1.2``),
which ``make signoff`` calls after release 1.1's. Its chains are reordered
after the clock tree, so the scan shift check and the floorplan and scan
targets read ``build/recovery/scan_chains_ordered.txt``, not the table of
the stitching.

Three more checks come with the release:

* The chain order stage (``flow/recovery/scan_order.tcl``) walks every chain
  of the database it writes from ``scan_in[N]`` to ``scan_out[N]`` and fails
  on any difference from the table it wrote, a flop in two chains or a scan
  flop in none; ``SCAN_ORDER_CHECK=1`` runs that walk alone. It failed on
  four broken copies in its trial: two positions swapped, a flop renamed to
  another chain's, a table line removed, and a flop bypassed in the netlist.
* ``make handoff`` for release 1.2 compares its views with release 1.1's.
  Any difference of the LEF pins (name, direction, use, shapes, order along
  an edge, size), a pin or arc in one model only, or a flop in one chain
  table only fails it. Each failed on a broken copy: a pin moved 4.32 um,
  two pins swapped, an arc removed, a pin removed, a Liberty file cut
  short, an FF model set against an SS one, and a flop dropped from a
  chain.
* The causes report (``make causes``) fails where it can't class what it
  counts: an unreadable input, an unparsed report line, a parse that does
  not add up to the reported slack, or totals that don't tie out with the
  cell kinds. Given a SPEF that does not exist, and a database from before
  hold repair (``9_tree.odb``, no HB cell), it stopped with an error.
* The route repair stage's power recovery (``flow/recovery/route_repair.tcl``)
  stops the stage if its swaps leave a setup path under 0 ps, hold under
  the margin, or a slew, capacitance or fanout miss, and if the violator
  report it reads to take swaps back gives no pin. Two trials on a copy of
  layout B (run r14): with every cell swapped and no setup margin the stage
  stopped at -431.7 ps of setup; with a 25 ps slew limit set before the
  recovery, the report was read, 13,352 swaps were taken back, and the
  stage stopped on the misses that remained.

Release 1.3
-----------

The speed grade's layout is in ``build/grade``, and the five checks run on
it with ``make own-checks CHECK_RELEASE=1.3`` (writing to
``build/checks_1.3``), which ``make signoff`` calls last. They time it with
the grade's functional constraints, so the SLVT report's ``acc_loop`` slack
and the clock report's limit are those of 833.3 ps, and the floorplan target
reads the grade's own floorplan database (``build/grade/3_pins.odb``, 53.4%
utilization against the 53% +- 0.5 target). ``CHECK_RELEASE`` and
``HANDOFF_RELEASE`` take 1.0, 1.1, 1.2 or 1.3; any other value stops make
with an error (tried with 2.0 and 1.4).

The grade adds these reports and guards, each seen to fail:

* The class table (``make grade-classes``, ``flow/grade/classes.tcl``)
  fails on an unreadable input, a class pattern that matches no instance,
  an unparsed report line, a path whose parts do not add up to its reported
  arrival, required time and slack, or a cell of no known threshold
  voltage. A SPEF path that does not exist and a softmax pattern that
  matches nothing both stopped it, and so did a crossing path whose group
  name could not be passed to the report, until the script picked such a
  path by its startpoint.
* The cone report (``make grade-cone``, ``flow/grade/cone.tcl``) fails on
  an unreadable netlist, with no accumulator register, or with no
  ``acc_loop`` path. A netlist path that does not exist stopped it, and a
  copy of the grade's netlist with the accumulators renamed stopped it in
  the constraints' ``acc_loop`` group, before its own test.
* The hand-off's stand-alone constraints (``flow/handoff_sdc.py``) write in
  the sign-off helper's replacement and the grade's budgets file, and fail
  on any other sourced file. A copy of the grade's functional constraints
  with one more ``source`` line stopped it: ``sources
  constraints/other.tcl, which is neither replaced nor inlined``.
* The power recovery stops its stage if ``vt_swap_keep_ports`` names no
  input or no output, so that a misspelt list cannot quietly keep nothing.
  Run on a copy of the grade's detailed-routed database with the list
  ``gth_nomatch_*``, the stage stopped: ``power recovery:
  vt_swap_keep_ports gth_nomatch_* names no input or no output``.

Release 1.4, spare check
------------------------

``make own-checks CHECK_RELEASE=1.4`` adds a sixth check, ``spares-check``
(``scripts/spares.py`` with ``scripts/spare_clocks.tcl``, rules in
``flow/spares/check.mk``), on release 1.4's final DEF, SPEF and chain table.
Two timing sessions, one at SS and one at FF, write the clock of each spare
flop: its root through buffers and inverters, the leaf it hangs on (for a
flop on a spare clock buffer, the leaf of the buffer), the other sinks of
that leaf and their mean arrival, and the arrival spread of the port
registers of that clock. The check then reads the DEF and fails when there
is no cluster, when a cluster lacks a role or has an extra one or a wrong
master, when a spare gate input is not on its own cluster's tie net or a
tie net is driven by anything but its own tie cell, when a gate output is
connected, when a logic cell lies more than 30 um (Manhattan) from the
centre of a complete cluster, when a spare flop is gated, on another clock
than ``clk_core`` (``clk_cfg`` only over the register port), shares its leaf
with another spare flop or hangs on a leaf whose mean arrival at SS lies
outside the port-register spread, and when a spare flop is missing from the
chains or sits in a chain of another clock. Each release names its own
list of claimed spares (``SPARE_CLAIMED``): release 1.4 has none, and
release 1.5 reads ``flow/start_clear/claimed.txt``. A listed spare is taken
as claimed: its pins are the change's, and its cluster no longer counts as
complete. The check fails on a listed gate still on its tie nets or with its
output open, and on a listed flop whose D is still tied low; given release
1.4's layout with release 1.5's list, it failed on all 12 listed spares.
``make
spares-table`` writes the hand-off's spare table from the same inputs and
stops on any failure of the check.

On release 1.4 in r18:

.. code-block:: text

   spares: PASS, 78 clusters, all complete, largest distance 28.11 um (input6421 to spare_x12_y16),
           78 spare flops on clock leaves, 78 in the chains
   own checks on build/spares/final.def: 6 passed

The check was seen to fail on release 1.2's final DEF (``failed: no cluster
(no instance named spare_xKK_yLL_<role>)``), on release 1.0's placement,
which CI runs as ``make spares-check-bad`` and which passes only when the
check refuses that layout for its lack of clusters, and on doctored DEFs
with one cluster's XOR2 removed (``spare_x04_y10 lacks its xor``) and a
NAND2 input moved onto the scan net (``spare_x13_y06_nand0/A is on net
spare_x13_y06_scan, not on spare_x13_y06_hi or spare_x13_y06_lo``). The 29
unit tests in ``tests/unit/test_spares.py``, which CI runs, cover the other
failures on a small generated layout: a gated flop, a shared leaf, a leaf
outside the spread, ``clk_cfg`` away from the register port, a flop missing
from the chains or in the wrong one, a wrong master, an extra role, a
connected output and a tie net driven by the wrong cell.

The splice of the spare stage has a check of its own: a branch of a clock
leaf or scan enable may not put a V1 within 72 nm of a held V1 of the same
net unless on top of it. It refused 28 of 151 branches of an earlier layout
of r18 (the deck's V1 corner spacing had marked three of them in sign-off's
windows), and those nets are now routed whole on a second pass.
