Design review
=============

The plan was reviewed against the requirements alone by working concrete
cases through it. Each row below is a case that broke the first plan, how the
plan was fixed, and what in this repository covers it. Testbench runs are
named by their ``+test=`` argument, and layout runs by their record in
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Hold and clear came from the operand stage but acted on the previous
       product, so at a key bank reload the last product of a row was dropped
       and after a gather stall a bubble's product was added.
     - high
     - Valid and clear travel beside the product, replicated per four lanes,
       and act at the accumulate stage.
     - testbench ``stalls`` (random operand stalls inside rows, bit-exact)
   * - R2
     - A one-voxel window loaded 31 stale or unwritten key rows, softmax spread
       weight over them, and after reset 0 x X turned the row unknown. The
       window table was never cleared.
     - high
     - Gather writes zero rows for padded tokens, softmax leaves masked keys
       out, and an occupancy vector replaces clearing the table.
     - testbench ``workload`` and ``back_to_back``
   * - R3
     - Value rows could be written only in score phases and key banks loaded
       only in output phases, so a late response deadlocked a phase, and 300
       cycles of latency missed the throughput budget.
     - high
     - Value rows are written in any cycle the value memory is not read, held
       cycles included; keys load whenever no score phase uses them; requests
       go out by deadline across head-sets; a landing buffer takes responses
       whose memory is busy.
     - testbench ``workload`` (figure) and ``latency300`` (bit-exact with
       random back-pressure); watchdog in every run
   * - R4
     - ASAP7's scan flip-flops have no reset pin, so asynchronously reset
       registers would leave the chains, and an asynchronous assertion could
       change a west output inside the neighbour's input window.
     - high
     - Resets act through D, clocks run during reset, only the reset
       synchronizers stay out of scan, and test mode bypasses them.
     - scan shift simulation through every chain; testbench ``reset_phase``
   * - R5
     - A core reset with 16 reads outstanding cleared the count, so stale
       responses became the next tile's data, the producer's remaining voxels
       became a new tile, and a reset feature-bus stage lost beats.
     - high
     - The owed count, the open-tile flag and the register acknowledge are
       port state kept across a core reset; owed responses and the rest of the
       aborted tile are discarded; the bus stage has no reset.
     - testbench ``core_reset``; the feature-bus check in every run
   * - R6
     - A core reset 2 ns after the acknowledge level was sampled cleared the
       read data, so ``cfg_ack`` rose with data 0.
     - medium
     - The acknowledge level and its read data are port state, and a request
       is served only after the core reset has ended.
     - testbench ``core_reset`` and ``cfg_reset``
   * - R7
     - ``irq_done`` followed the last scatter write, so a tile whose voxels
       were all dropped never completed.
     - medium
     - ``irq_done`` rises when the walk has ended and no scatter write is
       queued or outstanding; ``vox_last`` counts on dropped beats; an empty
       tile is defined.
     - testbench ``edge_tiles``
   * - R8
     - The feature-bus budget covered the input leg only and left out
       clock-to-output and port register skew.
     - medium
     - Port budgets count from the mean clock arrival, each leg is budgeted
       alone, and the register band sits below the macros.
     - timing reports of both legs at SS and FF; sign-off ``clocks``
   * - R9
     - Macros faced each other's backs, and 512 to 521 nets crossed single
       macros on M6.
     - medium
     - Two columns facing the logic they serve, and SRAM supply taken where
       M9 crosses the stripes.
     - floorplan check (macro orientation, pin sides); global-route
       congestion in ``runs/``
   * - R10
     - Hold repair at FF into 1,774 SRAM input pins and 853 port bits was not
       in the cell budget, and the platform bars the HB hold cells.
     - medium
     - The budget includes about 5,000 hold cells, and the flow allows the HB
       cells.
     - hold cell count in ``runs/``; sign-off ``slack`` at FF
   * - R11
     - The listed west signals add up to 582, not 583.
     - low
     - Corrected.
     - pin count in the floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With asynchronously asserted reset synchronizers, reset fell at an
       arbitrary time in the cycle and reached the port-state logic at
       different times, so the owed count could update in some bits only.
     - high
     - Each reset pin is sampled by a plain two-stage synchronizer, so
       assertion and release are both synchronous.
     - testbench ``reset_phase``; sign-off ``crossings``
   * - S2
     - After a core reset, register requests waited for the aborted tile's
       voxels to drain, while software waited for its register write before
       starting the source, so both sides hung.
     - high
     - Register requests are served at once after a core reset; the open-tile
       flag follows accepted beats, not the start bit.
     - testbench ``core_reset`` (register access in the first cycle after
       reset)
   * - S3
     - A core reset withdrew a gather request or scatter write that was
       already offered, breaking valid/ready, and a read the memory performed
       anyway shifted every later response.
     - high
     - Both channels' output registers are port state and stay offered until
       taken; a request taken during reset counts as owed.
     - testbench ``core_reset`` with a stalling memory
   * - S4
     - A ``clk_cfg`` reset during a register access either repeated the write
       or left the requester waiting for ``cfg_ack``.
     - medium
     - The handshake state is kept through a ``clk_cfg`` reset with
       ``cfg_ack`` held low, and the access is executed once. ``cfg_ack``
       rises, and ``cfg_rdata`` is loaded, only for the captured request
       while its ``cfg_req`` is high, and a request dropped before its
       acknowledge is never acknowledged, so the next request gets its own
       answer.
     - testbench ``cfg_reset``, with the sweep of resets against an
       access (``run_cfg_access_reset``)

Change request irq_enable (release 1.1)
---------------------------------------

The change request was worked through against the requirements, the plan,
the released interface and specification, the ECO stage and the sign-off
rules before it was made. Its five findings and what covers each are below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The new flops, copied as plain flops, fell outside scan, or, stitched
       into a chain, disagreed with release 1.0's chain table.
     - high
     - The ECO stage makes them scan flops and stitches them into the
       shortest ``clk_core`` chain within 20 um of them (chain 14), and
       writes the change's own chain table, which the own checks and the
       hand-off read.
     - own checks scan-shift and floorplan and scan targets on the change's
       layout (``make own-checks CHECK_RELEASE=1.1``), run r11
   * - E2
     - One set of build outputs held both releases, so building the change
       overwrote release 1.0's final files, or its synthesis rebuilt release
       1.0's stages.
     - high
     - The change is built in ``build/irq_enable`` (patched sources,
       synthesis, database, DEF, netlist, SPEF, GDS, chain table), named in
       its own sign-off configuration and passed to the own checks and the
       hand-off by variables. ``build/flow`` is only read.
     - one ``make signoff`` that judges both configurations, run r11
   * - E3
     - The bench could not check an every-cycle rule at the ports, and its
       tile monitor took any rise of ``irq_done`` for the tile's end.
     - high
     - The rule is checked where it shows at the ports (against a ``STATUS``
       read with nothing changing around it, and a clear or enable write
       dropping ``irq_done`` before its ``cfg_ack``), and the tile monitor
       takes the end from ``DONE`` alone.
     - testbench ``registers``, ``core_reset`` and ``cfg_reset`` of the
       change's bench patch, and the checks shared by every run
   * - E4
     - A resized start cell could move in detailed placement and fail the
       frozen placement.
     - medium
     - Start cells are marked so that no repair sizes or removes them, and
       held in place around detailed placement; the stage fails if any start
       cell moved or changed master.
     - sign-off ``frozen`` (placement) and its figures ``cells_moved`` and
       ``cells_resized``, run r11
   * - E5
     - Hold repaired only to zero in the flow's timing read negative in
       sign-off, which reads up to 1.7 ps worse.
     - medium
     - The 5 ps margin stays, at new and changed endpoints and at those that
       the change took below it, and is not applied again to the design.
     - hold slack at FF in the change's sign-off, and the count of hold cells
       added, run r11

Release 1.2, power and area recovery
------------------------------------

The request for release 1.2 was read against the requirements, the plan and
release 1.1's runs and scripts before it was worked on. Its seven findings
and what covers each are below. Run r12 is ``runs/r12_recovery.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - finding
     - severity
     - resolution
     - covered by
   * - P1
     - The floorplan script sizes the core from the netlist, so a new netlist
       moves the outline, pins and macros and breaks the die-area goal.
     - high
     - Release 1.2's floorplan (die, rows, tracks, pins, macro places,
       feature-bus fence) is read from release 1.1's final DEF
       (``flow/recovery/floorplan.tcl``), and the power grid is release
       1.0's script on it.
     - sign-off ``frozen`` (ports, pins, pin order, outline against release
       1.1's final DEF) and the die-area goal, run r12; the hand-off's LEF
       comparison with release 1.1
   * - P2
     - A hold margin traded down to zero in sign-off gives away the top's
       flat-timing allowance.
     - high
     - The flow's margin stays 5 ps, and release 1.2's route repair stage
       repairs until every end has it after detailed routing.
     - sign-off hold at FF in both modes: +7.9 ps against release 1.1's
       +4.7 ps, run r14 (layout D; +8.1 ps on r12's layout B)
   * - P3
     - Memory inputs and input ports need hold cells whatever the skew, and
       a memory clocked with its pin registers locks that in.
     - medium
     - Each memory is clocked early on a buffer of its own. The input ports
       were tried with their registers a level earlier, which came out
       later, and are left as they are.
     - hold cells by class before and after (memory inputs 744 to 251,
       input ports 631 to 693 on layout D, run r14) and the memories' clock
       offsets, run r12
   * - P4
     - A new tree moves the latency that the top balances to, and a chain's
       length can flip its pattern-out polarity.
     - high
     - The tree builder's tree is kept, and the placed-trunk tree, which
       came out 50 ps and more later, was not taken. The chain table is
       handed off anew and compared with release 1.1's.
     - mean arrival at SS and FF against release 1.1's, the port arc and
       chain comparisons of ``make handoff`` (``doc/integration_figures.rst``)
   * - P5
     - Per-lane sink groups split the replicated ``product_valid`` and
       ``product_clear`` registers from three of their four lanes.
     - medium
     - The placed-trunk tree grouped four lanes with their group registers;
       the tree builder's tree, which the release keeps, has no groups.
     - ``acc_loop`` slack in sign-off's slack check and the own check
       vt-share, run r12
   * - P6
     - The flow has no power figure to judge ideas by, and the baseline
       breakdown was not in the run records.
     - medium
     - Release 1.1's sign-off power is recorded first, and every candidate
       is judged by sign-off's power check on its own layout.
     - run r12, baseline and candidates A to C; run r14, candidates B1 to
       D
   * - P7
     - The first clean ``make signoff`` fails ``record`` without the new
       configuration's rows.
     - medium
     - The chosen layout's figures are written with ``--record`` and
       committed before the clean run.
     - ``runs/signoff.csv``, rows of ``grus_swa_recovery``

Release 1.3, 1.2 GHz speed grade
--------------------------------

The speed grade's request was worked through against the requirements and
release 1.2's sign-off configuration, constraints, make rules and CI before
it was made. Its five findings and what covers each are below. Run r16 is
``runs/r16_grade_period.rst`` and run r17 is ``runs/r17_grade_signoff.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The patched design file carries ``clk_core`` at 0.8888 ns, so the
       grade's bench and workload would run at 888.8 ps, and sign-off's
       power check would fail on a period 6.7% off the SDC's, with IR drop
       judged at the old activity.
     - high
     - The grade has a design file of its own, ``build/grade/design.json``,
       written by ``flow/grade/design.py`` with ``clk_core`` at the period
       read from ``constraints/grus_swa_1200_budgets.tcl``.
     - sign-off ``power`` and ``ir`` of ``grus_swa_1200``, run r17
   * - G2
     - One exported SDC variable fed every stage, synthesis stamp and check,
       so the grade would either rebuild releases 1.0 and 1.1 at 833.3 ps or
       time its own checks at 888.8 ps, where a loop at -20 ps would read
       +35 ps. An unknown release value fell through to release 1.2, and the
       clock report's 44 ps limit was typed in.
     - high
     - The grade's SDCs reach only its own recipes and stamps
       (``flow/grade/grade.mk``). ``Makefile`` and ``flow/handoff.mk`` branch
       on each release and stop with an error on any other value. The clock
       report's limit is 5% of the ``clk_core`` period in the SDC it reads.
     - releases 1.0 to 1.2 rebuilt byte for byte in the clean ``make
       signoff``, and the grade's own checks with its SDC and a 41.7 ps
       limit, run r17
   * - G3
     - The feature-bus band's balance point, where both legs are equal, lies
       near y = 110 um, inside the memory field (memories down to 69.1 um
       on the west and in the middle, 82.1 um on the east). Release 1.2 lost
       its feature-bus slack in the return to RVT after routing, not in the
       band.
     - medium
     - The worst feature-bus input is split first into wire and cell delay
       by threshold voltage. The port paths are kept out of the return to
       RVT (``vt_swap_keep_ports`` in ``flow/grade/settings.tcl``), and the
       band moves only if the split calls for it.
     - the class table and the split, with the band's place and the slack
       of both legs, run r16
   * - G4
     - Release 1.2's configuration adds shift-mode budgets of 400, 355 and
       445 ps for the functional ports and 400 ps for ``scan_in*`` in
       functional mode, and the shift SDC holds two 888.8 ps crossing
       bounds. An SDC derived from the grade's period fails sign-off's
       ``sdc`` check against them.
     - medium
     - ``signoff/grus_swa_1200.toml`` states the grade's values (0.375, 0.333
       and 0.4172 ns), and both of the grade's SDCs derive every budget and
       bound from one period.
     - sign-off ``sdc`` in both modes of ``grus_swa_1200``, run r17
   * - G5
     - Taking the grade through placement in CI needed two routed layouts
       first, and CI's equivalence read release 1.0's RTL.
     - medium
     - CI builds no routed layout. It synthesizes the grade, places it on
       release 1.0's floorplan database, which has the same die, rows, pins,
       macros and grid, checks equivalence against the patched RTL and runs
       sign-off's early check on that placement.
     - CI's steps and time, run r17

Release 1.4, spare cells
------------------------

The spare-cell request was read against the requirements, the plan and
release 1.2's scripts and runs before it was filed, and its findings are
folded into it. They are below as rows S1 to S5 with what covers each. Run
r18 is ``runs/r18_spares.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A spare flop on the nearest leaf can land behind a key-bank clock
       gate, on ``clk_cfg`` over the register port, or on a late leaf, and
       its load takes 1 to 1.5 ps of hold from neighbours at FF, where the
       register port has release 1.2's worst hold (+7.9 ps, floor +4.7).
     - high
     - The leaf rule of the specification's section on spare cells: an
       ungated leaf of the flop's own clock, mean arrival inside the
       port-register spread at SS, one spare a leaf, no sink within 7 ps of
       hold at FF; far flops on a clock buffer of their own on an early
       leaf.
     - the spare table's clock, leaf and arrival of each spare flop, the
       spare check failing on a gated or off-spread leaf, sign-off hold in
       both modes, run r18
   * - S2
     - Spare flops outside the chains break full scan, need the scan checks
       relaxed by name, and a claimed spare would hold function untested.
     - high
     - Every spare flop is stitched into a chain of its own clock, with its
       scan enable on ``scan_en`` and D tied low. The scan checks are
       unchanged.
     - sign-off's scan checks, the own scan shift check, the hand-off's
       chain comparison listing exactly the spare flops as added, shift-mode
       hold at FF, run r18
   * - S3
     - Destroying each touched net and routing the whole database lets the
       router move neighbours and clock trunks next to a +6.0 ps
       feature-bus path and hold 3.2 ps above the floor, with no repair
       allowed and no bound on what moves.
     - high
     - Only the new nets and the cut scan nets are routed, and clock leaves
       and scan enables gain a branch, with every other wire held as
       special wiring and the new wiring spliced into the DEF.
     - the stage's largest endpoint loss, ``frozen`` with ``clock_tree`` and
       the goals on cells moved, removed, resized and nets rerouted, run r18
   * - S4
     - Release 1.1's ECO flow changes base layers (every fill cell, tap and
       hold cell), so nothing in hand shows that a spare can be claimed in
       metal only.
     - medium
     - The held-wire routing (``flow/spares/route.tcl`` and
       ``flow/spares/splice.py``) is written once for this stage and the
       next metal-only change, and the specification says how a change
       claims a spare.
     - the claim itself is the next change, made and signed off as its own
       release; not done here
   * - S5
     - An ``except`` list of removed fillers names cells that ``frozen``
       never reports and changes with every cluster move.
     - medium
     - ``except`` is ``spare_*`` only, and removals are judged by
       ``cells_removed`` at 0.
     - ``frozen`` of ``grus_swa_spares``, run r18

Release 1.5, change request start_clear in metal only
-----------------------------------------------------

The request was read against the requirements, the plan and release 1.4's
scripts and runs before it was filed, and its findings are folded into it.
They are below as rows M1 to M5 with what covers each. Run r19 is
``runs/r19_start_clear.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The ``clk_cfg`` spare flop over the register port
       (``spare_x13_y03_flop``) passes an arrival rule, so a choice by
       distance takes it; a one-cycle ``clk_core`` write pulse is then
       mostly lost, a short core reset can be missed, and its output reaches
       ``clk_core`` flops unsynchronized.
     - high
     - ``flow/start_clear/change.py`` takes the flop only from the ungated
       ``clk_core`` spare flops on a leaf, and stops on any other choice; the
       stage checks hold at FF with the 5 ps margin into every flop the
       change drives.
     - the claim report (``spare_x13_y03_flop: on clk_cfg``, 13 flops behind
       a spare clock buffer refused), sign-off ``equiv`` and ``crossings``,
       the spare table's clock and leaf of the claimed flop, run r19
   * - M2
     - ``irq_enable``'s bench expects 0x7 and 0x0 from writes of
       0xFFFF_FFFF and 0xFFFF_FFF8 to ``IRQ_EN``, and its model has three
       enable bits and keeps ``DROP`` and ``WERR`` across ``START``; kept,
       it fails, and masked, it hides the clear.
     - high
     - The changed checks are named in the request's description; the model
       holds four enable bits and applies the clear at a ``START`` that
       opens a tile.
     - ``eco/start_clear/request.rst``, the bench and mutants of sign-off on
       the doubly patched sources, the new checks seen to fail on release
       1.1's RTL and on hand-broken copies
   * - M3
     - A second change's bench, coverage and mutants add about 6 minutes to
       CI's 17.8.
     - medium
     - The change's step runs in the background beside the function, flow,
       early and grade steps on four cores; CI prints each step's time and
       the peak memory in use.
     - ``.ci/run``; a CI run with the step started after the function
       step took 23.2 minutes (start-clear 1,144 s, peak 36.7 GB, with
       another sign-off on the machine), which moved its start ahead of the
       function step; the next run at commit 208c045 took 16.3 minutes
       (start-clear 977 s, peak 14.1 GB)
   * - M4
     - A stub or stray via at a trimmed net stays held and escapes the
       routing check's filter, and sign-off's DRC draws an edit site about
       one time in five.
     - high
     - The trim checks new line ends and every new via, the router session
       counts a marker on a trimmed net as new, and ``drc`` is run again
       with further seeds until every window with a changed wire is drawn.
     - ``trim.py`` reports, ``ROUTE_TRIMMED`` in ``flow/spares/route.tcl``,
       the seeds and windows listed in run r19
   * - M5
     - One claimed list for every release makes release 1.4's own checks
       and hand-off skip and mark spares that release 1.5 claimed.
     - medium
     - A claimed list per release: none for release 1.4, and
       ``flow/start_clear/claimed.txt`` for release 1.5 only; the spare
       check fails on a listed spare still tied off.
     - ``make own-checks CHECK_RELEASE=1.4`` and ``make handoff
       HANDOFF_RELEASE=1.4`` after release 1.5, run r19
