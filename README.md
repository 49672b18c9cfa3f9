# Grus-SWA, release 1.1

Grus-SWA is the sparse window attention engine of a lidar detection NPU. It
takes a tile of up to 2,048 voxels on a valid/ready stream, sorts them into up
to 256 windows, cuts each window into sets of 32 tokens, gathers each token's
INT8 query, key and value head vectors from memory, computes attention on a
16-lane INT8 multiply-accumulate array with softmax and requantization, and
scatters the results back by voxel index. An unrelated 528-bit feature bus
passes through the block with one register stage. The block is hardened flat
in ASAP7 as `grus_swa` at 1.125 GHz (888.8 ps), with nine SRAM macros.

Release 1.1 is release 1.0 with one change request, `irq_enable`
(`eco/irq_enable/`): a register `IRQ_EN` at 0x03C that masks `irq_done` and
lets a dropped beat or a rejected configuration write raise it, and version
2 in `ID` (`doc/interface.rst`, section Interrupt). The change is made as an
ECO on release 1.0's filled database. Release 1.0's RTL, testbench and
cases are kept as released, and `make` still rebuilds its layout byte for
byte (its route repair stage now also fails on negative setup, which
release 1.0 never reaches).

Release 1.1 is **signed off**. In run r11 (`runs/r11_eco_buffers.rst`), one
`make signoff` on a clean clone gave `SIGNOFF PASS grus_swa` for release 1.0
and `SIGNOFF PASS grus_swa_irq_enable` for the change, with the `frozen`
check against release 1.0's layout applied and passing, and the own checks
passed on both layouts. The change's release run then gave SIGNOFF PASS
as well. The hand-off views of release 1.1 are written and read back by
`make handoff` (`doc/release.rst`).

![grus_swa layout, release 1.1, run r11](doc/images/grus_swa_layout.png)

Layout of release 1.1 (run r11), the same as release 1.0's but for 174 cells
of the change: key, query and value memories on the west, score and
probability memories in the middle column, window memories on the east, and
the feature-bus register band along the south edge. The picture is made by
`make eco-gds` (`flow/picture.tcl`) and scaled down.

## Targets and results

Figures are from run r11 (`runs/r11_eco_buffers.rst`), unless a row names
another source: `make signoff` on a clean clone of commit e378ace, which
built release 1.0 and the change and ran sign-off and the own checks on
both, then the change's release run and `make handoff` in the same clone at
commit ca82e02, which adds the change's sign-off figures and leaves the
layout as it was. Where the two releases differ, both figures are given.
Release 1.0's layout is byte for byte that of its release run r7.
`runs/runs.rst` has every run, and `runs/signoff.csv` the sign-off figures.
Figures marked *estimate* rest on the memories' typical-only timing and
power views.

| target | specification | release 1.1 (r11) | release 1.0 (r7, r11) | source |
|---|---|---|---|---|
| clock `clk_core` at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 888.8 ps | met, +19.7 ps setup slack | met, +19.9 ps | sign-off slack |
| hold at FF, 8 ps uncertainty, both modes | met | met, +4.7 ps | met, +4.7 ps | sign-off slack |
| `clk_cfg`, scan shift at 100 MHz | 5.0 ns, 10 ns | met | met | sign-off slack |
| port budgets: west 400 ps, east 355 ps, register port 2.0 ns, feature bus 445 ps each way | met | met; worst output setup +169.5 ps at SS (`sct_addr[12]`); `irq_done` +293.1 ps in the flow's timing | met; worst output setup +166.0 ps at SS (`sct_addr[12]`) | sign-off slack, flow timing |
| full scan and clock gating | both | 32 clock gates (ICG), scan as below | the same | synthesis, own checks |
| `acc_loop` group at SS, its own group, no exception | closes | +27.7 ps, 25.5% SLVT in its cone | the same | own check vt-share, flow extraction |
| SLVT share of cells | at most 32% | 6.8% of 77,287 logic cells | 6.8% of 77,140 | own check vt-share |
| sustained workload throughput | at least 95% | 99.3% (82,502 cycles at 16 lanes) | the same | testbench `workload`, sign-off goals |
| feature bus through the block | exactly one cycle | one cycle, every cycle of every run | the same | testbench, all runs |
| power, workload at 888.8 ps, TT | (no target) | 94.8 mW (*estimate*) | 94.8 mW (*estimate*) | sign-off power |
| static IR drop per rail, each SRAM at 4 mW | under 2.5% | 0.91% on VDD, 1.41% on VSS (*estimate*) | 0.91% on VDD, 1.41% on VSS (*estimate*) | sign-off ir |
| outline, height over width | 1.2, 40,835 to 40,845 um2 | 184.464 x 221.400 um (1.2002), 40,840 um2 | the same | floorplan check, sign-off goals |
| starting utilization | 53% | 52.98% (release 1.0's floorplan) | 52.98% | floorplan check |
| routing layers | signals M1 to M7, power M8 and M9 | as stated | as stated | sign-off routing |
| port registers from the mean clock arrival | within 44 ps | 14.5 ps at SS, 8.6 ps at FF | 14.3 ps at SS, 8.6 ps at FF | sign-off clocks, own clock report |
| slew, capacitance at every corner | within Liberty's limits | 0 pins over; worst slew 246 ps of 320 | 0 pins over; worst slew 246 ps of 320 | sign-off electrical |
| cells | about 50,000 (limit 100,000) | 61,684 synthesized from the patched RTL; 77,249 after the ECO (taps aside) | 61,836 synthesized, 77,102 after routing | sign-off size, flow report |
| change: cells added, nets routed again | at most 300, at most 2,000 | 174 added (142 copied, 28 read buffers, 4 scan flops), 27 removed, 0 resized, 0 moved; 349 nets | (no change) | sign-off frozen and goals |
| testbench coverage of lines and branches | 90% | 100% and 100% | 100% and 100% | sign-off coverage |
| mutants caught | 85% of all, 70% of control | 28 of 30, 19 of 20 (the same survivors) | 28 of 30, 19 of 20 | sign-off mutants |
| hand-off to the top | GDS, abstract, netlist, timing models at SS and FF, pin order as written | 12 views, each read back; LEF pins equal to the RTL ports; pins in the order of `doc/integration.rst`; `test_mode` pin 3.07 fF at SS (2.47 fF in release 1.0) | 12 views, each read back (r7) | `make handoff` |
| DRC and LVS | clean | pass (DRC samples 88 of 437 windows; memories are black boxes) | the same | sign-off drc and lvs |
| scan | every flop but the reset synchronizers, 16 chains on `clk_core` and one on `clk_cfg` | 19,543 flops in 17 chains (1,216 to 1,220 on `clk_core`), all shifted through | 19,539 flops (1,216 to 1,217) | own checks scan-shift and floorplan |

## Release 1.2, power and area recovery (not released)

Release 1.2 is a new layout of release 1.1's function in release 1.1's
floorplan, with the same ports, pins, pin order and outline, made to take
back power and cell area (`make recovery-gds`, `flow/recovery/`). Its hold
cells were classed by cause first (`make causes`), and the flow then orders
each scan chain after the clock tree so that neighbours share a leaf,
clocks each memory early on a buffer of its own, repairs hold to the 5 ps
margin after routing, and puts scan flops back on RVT where setup allows.
Run r12 (`runs/r12_recovery.rst`) has the candidates and what was tried.

Run r13 (`runs/r13_signoff.rst`), one `make signoff` on a clean clone of
commit 1589280 (122 minutes), built the three releases and gave `SIGNOFF
PASS grus_swa: 29 passed`, `SIGNOFF PASS grus_swa_irq_enable: 30 passed`
and `SIGNOFF OPEN grus_swa_recovery (not signed off): 29 passed; open:
goals`, with `frozen` (ports, pins, pin order, outline against release
1.1's final DEF) applied and passing, and the five own checks passed on each
layout. Release 1.2's figures below are those of its layout B, which r13
rebuilt byte for byte and on which they were recorded (run r12). The open item is the power goal, listed in `signoff/pending`:
93.945 mW against at most 93.5 mW after three attempts. Release 1.1
therefore stays the current release.

| figure (sign-off unless marked) | release 1.1 (r11) | release 1.2 (r12, B) |
|---|---|---|
| workload power at TT (*estimate*) | 94.796 mW | 93.945 mW (goal 93.5: missed) |
| clock network power | 7.428 mW | 6.926 mW |
| standard cell area | 12,813 um2 | 12,445 um2 (goal 12,500: met) |
| hold cells (flow) | 6,796 | 2,215 |
| HB cells serving scan inputs, register D, memory inputs, input ports | 5,544, 3, 744, 631 | 1,028, 30, 491, 878 |
| repair buffers (flow) | 5,740 | 5,475 |
| clock tree buffers (flow) | 1,114 | 948 |
| setup at SS, hold at FF (both modes) | +19.7 ps, +4.7 ps | +13.1 ps, +8.1 ps |
| port registers from the mean arrival, SS and FF | 14.5 ps, 8.6 ps | 34.6 ps, 19.3 ps |
| SLVT share of cells (own check vt-share) | 6.8% of 77,287 | 8.1% of 71,888 |
| `acc_loop` slack and SLVT share of its cone (own check vt-share) | +27.7 ps, 25.5% | +11.4 ps, 26.5% |
| static IR drop, VDD and VSS (*estimate*) | 0.91%, 1.41% | 0.91%, 1.45% |
| gcell edges using the routing reserve (flow) | 113 (release 1.0) | 143 |
| routed wire | 705,594 um | 694,796 um |
| mean `clk_core` arrival at the flops, SS and FF (hand-off) | 219.4 ps, 134.5 ps | 225.1 ps, 137.8 ps (within 10 ps) |
| LEF pins against release 1.1 (hand-off) | \- | equal, 1,827 pins |

Open for release 1.2:

* The power goal (above). A leaf slew aim of 50 ps met it (93.314 mW) but
  left 29 port registers of the window unit up to 50.0 ps after the mean
  arrival, against 44.4 ps, and three repairs of that tree did not pay.
* The designed clock tree of the request: a tree with a placed trunk and one
  tap for each group of registers that exchange data came out 50 ps and more
  later than the tree builder's tree on the same placement, where the top's
  balance allows 10 ps, and the release keeps the tree builder's tree. The lane groups therefore share no branch
  by design.
* The input ports' hold cells rose from 631 to 878 (`gth_rsp_data`), and
  moving their registers a level up made them later. The repair buffers
  were not changed at their cause: the feature bus's share is its 220 um
  wires.
* The chain lengths changed with the new stitching: chains 1, 5, 9 and 13
  have 1,217 flops (their pattern out flips) and chain 14 has 1,216.
* The table memory has no early tap within reach and is clocked about 50 ps
  after the registers' mean (flow).
* Clock-to-output arcs are 32 ps later at SS (median) than release 1.1's,
  mostly from port registers put back on RVT; the ports meet their budgets.
* The release run of release 1.2 is not run, since it can't pass with the
  goal open. `make handoff` wrote and read back release 1.2's views of
  layout B and compared them with release 1.1's
  (`doc/integration_figures_1.2.rst`).
* The `acc_loop` group closes at +11.4 ps in the flow's extraction (release
  1.1: +27.7 ps), after the scan flops' return to RVT.

## Status

Release 1.1 is signed off, and stays the current release. Run r13 (above)
passed release 1.0 and release 1.1 again from a clean clone, with their
layouts unchanged. Run r11 (`runs/r11_eco_buffers.rst`) ran
`make signoff` on a clean clone of commit e378ace, with an empty build
folder, in 100 minutes. It rebuilt release 1.0 byte for byte as r7 and gave
`SIGNOFF PASS grus_swa: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`, then made the change on it and gave
`SIGNOFF PASS grus_swa_irq_enable: 30 passed; not applicable: antenna,
rebuilt, levels, faults`, with `frozen` applied and passing. All five own
checks passed on each layout. The change's sign-off figures were written to
`runs/signoff.csv` from that report (commit ca82e02), and in the same clone
`signoff run signoff/grus_swa_irq_enable.toml --release` gave `SIGNOFF PASS
grus_swa_irq_enable: 30 passed; not applicable: antenna, rebuilt, levels,
faults`, and `make handoff` wrote release 1.1's 12 views in
`build/handoff/1.1` and read each back.
`signoff/pending` holds only release 1.2's power goal (above).

Closed with release 1.1:

* the change request `irq_enable` (`eco/irq_enable/`): the RTL patch, and the
  bench patch that extends `registers`, `core_reset` and `cfg_reset` and the
  checks of every run (`doc/specification.rst`, section Verification);
* the ECO flow (`eco/README.rst`): the patched copy and its synthesis in
  `build/irq_enable`, the functional patch found by comparing the two
  netlists endpoint by endpoint, and the ECO stage on release 1.0's filled
  database. The change added 174 cells, removed 27 and moved or resized
  none, and 349 nets were routed again (sign-off's frozen figures). Hold got
  its 5 ps margin only at new and changed endpoints, where no delay cell was
  needed;
* the ECO stage's read buffers: a net of release 1.0 that the copied cells
  read more than 10 um from its driver is read through one new buffer at
  the driver. In r8 the copy's wires had loaded the core reset
  synchronizer's output with 16 fF (its paths about 82 ps slower, and
  `vox_ready` the worst output at +113.7 ps) and the `test_mode` pin with 16
  fF (20.5 fF in its hand-off model). With 28 buffers, no wire of release
  1.0 gains more than 2.2 fF, the `test_mode` pin is 3.07 fF (2.47 fF in
  release 1.0), and the worst output path is release 1.0's again;
* the ECO stage's weaknesses from release 1.0's trials: the hold margin is no
  longer applied to the whole design, start cells can't be resized or moved,
  and the ECO and route repair stages fail on negative setup. Both failures
  were forced on trial copies: the ECO stage at a 840 ps period (r8), the
  route repair stage at 800 ps (recorded with r11);
* the change's own sign-off configuration with release 1.0's limits, a
  `[frozen]` table (ports, pins, pin order, outline, placement, clock tree)
  and its goals of at most 300 cells added and 2,000 nets routed again;
* `make signoff`, the own checks and `make handoff` for both releases from
  one build folder, and one `make signoff` that passes both;
* the review rows E1 to E5 (`doc/design_review.rst`), and the interface,
  specification and integration notes of release 1.1;
* release 1.0 as released: the specification, interface, integration
  notes and review table, the reference model and the testbench, the RTL
  frozen at 16 lanes, constraints, flow, own checks and the hand-off views.

Left open:

* The bench cannot see a one-cycle lag of `irq_done` after a clear, a
  `START` or an enable write, because the register access is served in a
  core cycle that the ports don't show. Two broken copies of the patched RTL
  with such a lag pass all twelve runs; the other twelve broken copies fail.
  "Setting wins" in the cycle that a status bit rises can't be set up from
  the ports either.
* The bench holds the tile's end to release 1.0's measured latencies (3
  cycles after the last scatter write, 15 after `vox_last` of a tile with no
  writes) and `DROP` to 4 cycles after the dropped beat. The specification
  does not state these figures.
* `cfg_reset` checks that `IRQ_EN` keeps its value only across `clk_cfg`
  resets between tiles, not across the resets inside `START` and read
  accesses, which run with `IRQ_EN` at 1.
* When the route repair stage runs a round, its hold repair still pads the
  whole design: the 800 ps trial's first round added 2,171 delay cells.
  Release 1.0's flow needs no round, so this was left as it is, to keep
  release 1.0's scripts.
* The read buffers' 10 um distance was set from r8's wires; no other
  distance was tried.
* Runs r9 and r10 ran side by side and ran out of memory, so neither gives
  a verdict. A whole `make signoff` peaks at about 43 GB of the machine's
  47 GB: run one at a time.
* The memories have typical-only timing and no layout, so their paths,
  power and drop are estimates, and DRC and LVS take them as black boxes.
* The sign-off command's DRC samples 88 of the die's 437 windows.
* Three mutants survive in both releases (12, 29 and 108). No port
  behaviour can expose them, as the specification's Verification section
  explains.
* Sign-off's equivalence of the RTL and the routed netlist rests 254 of the
  change's 61,322 compare points (252 of 61,310 in release 1.0) on 20,000
  random cycles rather than a proof (the accumulator products of the lanes).
* The cell count (61,836 at synthesis) is above the planned 50,000.
* `scan_en` reaches its last flop 1.97 ns after the pin at SS, through a
  chain of buffers; capture-mode timing is not constrained.
* 113 gcell edges at the west memories' pins use part of the routing
  reserve (`runs/r6_route_repair.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file; `grus_swa.sv` is the top |
| `tb/` | the self-checking top-level testbench of release 1.0 and simulation models of the memories and the clock gate |
| `model/` | the bit-exact reference model |
| `tests/cases/` | the testbench's cases and their generator; `tests/unit/` unit benches |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | layout scripts, one per stage, their settings, and the change requests' make rules and scripts; `flow/recovery/` holds release 1.2's |
| `eco/` | change requests on release 1.0: RTL and testbench patches with their description |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset check, SLVT share, clock report |
| `signoff/` | the sign-off configurations of release 1.0, of the change and of release 1.2, the locked limits and the list of open items |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review, own checks, hand-off |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The tools are those of the team's chip machine, listed with their versions in
`tools/README.rst`, and the `signoff` command, which is the project's
sign-off. The ASAP7 platform is read where it is installed (`$FLOW_HOME`).

| command | what it does |
|---|---|
| `.ci/run` | the test command: model self-test, sign-off's lock, design, bench and mutant checks of both releases, the flow through placement with its checks and equivalence, sign-off's early check of the placed design, and the change's patch |
| `make gds` | release 1.0: synthesis, floorplan, placement, clock tree, routing, route repair, fill and GDS in `build/flow` |
| `make eco-gds` | release 1.1: the patched sources, their synthesis, the patch and the ECO stage on release 1.0's filled database, and GDS, in `build/irq_enable` |
| `make recovery-gds` | release 1.2: release 1.1's patched synthesis in release 1.1's floorplan, its own tree, chain order, route repair and power recovery, and GDS, in `build/recovery` |
| `make causes` | hold cells and repair buffers by cause on release 1.1's and release 1.2's routed databases, in `build/causes` |
| `make signoff` | the three of the above, one after another, then for each release the whole sign-off run and the own checks |
| `make own-checks` | scan shift, four-state reset check, SLVT share, clock report, floorplan and scan targets on release 1.0's layout, or on release 1.1's or 1.2's with `CHECK_RELEASE=1.1` or `1.2` |
| `make handoff` | release 1.2's GDS, LEF, Liberty of both modes at SS and FF, netlists with and without supplies, SPEF, stand-alone SDC and the scan chain table in `build/handoff/1.2`, each read back, and compared with release 1.1's (LEF pins, arcs, chains, mean arrival); release 1.1's or 1.0's with `HANDOFF_RELEASE` |

`make signoff` took 100 minutes on the chip machine (run r11), and its memory
use peaked at about 43 GB of the machine's 47 GB. Two whole sign-off runs
side by side ran out of memory (runs r9 and r10), so run one at a time.

`build/` is made by the flow and never committed.
