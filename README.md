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

Release 1.1 is **signed off**. Its release run gave `SIGNOFF PASS
grus_swa_irq_enable: 30 passed`, with the `frozen` check of the change
against release 1.0's layout applied and passing, and release 1.0, rebuilt
from the same scripts, gave `SIGNOFF PASS grus_swa` again (run r8,
`runs/r8_irq_enable.rst`). The hand-off views of release 1.1 are written and
read back by `make handoff` (`doc/release.rst`).

![grus_swa layout, release 1.1, run r8](doc/images/grus_swa_layout.png)

Layout of release 1.1 (run r8), the same as release 1.0's but for 146 cells
of the change: key, query and value memories on the west, score and
probability memories in the middle column, window memories on the east, and
the feature-bus register band along the south edge. The picture is made by
`make eco-gds` (`flow/picture.tcl`) and scaled down.

## Targets and results

Figures are from run r8 (`runs/r8_irq_enable.rst`), unless a row names
another source: `make signoff` on a clean clone of commit 5f60408, which
built release 1.0 and the change and ran sign-off on both, then the change's
release run and `make handoff` in the same clone at commit e54d272, on the
same layout. Later commits change documents, the change's log folder in
the make rules, and the ECO stage's hold repair path, which has nothing to
repair in this change; the stage still gives r8's layout byte for byte. Where the two
releases differ, both figures are given. `runs/runs.rst` has every run, and
`runs/signoff.csv` the sign-off figures. Figures marked *estimate* rest on
the memories' typical-only timing and power views.

| target | specification | release 1.1 (r8) | release 1.0 (r7, r8) | source |
|---|---|---|---|---|
| clock `clk_core` at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 888.8 ps | met, +19.9 ps setup slack | met, +19.9 ps | sign-off slack |
| hold at FF, 8 ps uncertainty, both modes | met | met, +4.7 ps | met, +4.7 ps | sign-off slack |
| `clk_cfg`, scan shift at 100 MHz | 5.0 ns, 10 ns | met | met | sign-off slack |
| port budgets: west 400 ps, east 355 ps, register port 2.0 ns, feature bus 445 ps each way | met | met; `irq_done` +293.9 ps in the flow's timing | met; worst output setup +166.0 ps at SS (`sct_addr[12]`) | sign-off slack, ECO stage |
| full scan and clock gating | both | 32 clock gates (ICG), scan as below | the same | synthesis, own checks |
| `acc_loop` group at SS, its own group, no exception | closes | +27.7 ps, 25.5% SLVT in its cone | the same | own check vt-share, flow extraction |
| SLVT share of cells | at most 32% | 6.8% of 77,259 logic cells | 6.8% of 77,140 | own check vt-share |
| sustained workload throughput | at least 95% | 99.3% (82,502 cycles at 16 lanes) | the same | testbench `workload`, sign-off goals |
| feature bus through the block | exactly one cycle | one cycle, every cycle of every run | the same | testbench, all runs |
| power, workload at 888.8 ps, TT | (no target) | 94.8 mW (*estimate*) | 94.8 mW (*estimate*) | sign-off power |
| static IR drop per rail, each SRAM at 4 mW | under 2.5% | 0.91% on VDD, 1.41% on VSS (*estimate*) | 0.91% on VDD, 1.41% on VSS (*estimate*) | sign-off ir |
| outline, height over width | 1.2, 40,835 to 40,845 um2 | 184.464 x 221.400 um (1.2002), 40,840 um2 | the same | floorplan check, sign-off goals |
| starting utilization | 53% | 52.98% (release 1.0's floorplan) | 52.98% | floorplan check |
| routing layers | signals M1 to M7, power M8 and M9 | as stated | as stated | sign-off routing |
| port registers from the mean clock arrival | within 44 ps | 14.5 ps at SS, 8.6 ps at FF | 14.3 ps at SS, 8.6 ps at FF | sign-off clocks, own clock report |
| slew, capacitance at every corner | within Liberty's limits | 0 pins over | 0 pins over; worst slew 246 ps of 320 | sign-off electrical |
| cells | about 50,000 (limit 100,000) | 61,684 synthesized from the patched RTL; 77,221 after the ECO (taps aside) | 61,836 synthesized, 77,102 after routing | sign-off size, flow report |
| change: cells added, nets routed again | at most 300, at most 2,000 | 146 added, 27 removed, 0 resized, 0 moved; 327 nets | (no change) | sign-off frozen and goals |
| testbench coverage of lines and branches | 90% | 100% and 100% | 100% and 100% | sign-off coverage |
| mutants caught | 85% of all, 70% of control | 28 of 30, 19 of 20 (the same survivors) | 28 of 30, 19 of 20 | sign-off mutants |
| hand-off to the top | GDS, abstract, netlist, timing models at SS and FF, pin order as written | 12 views, each read back; LEF pins equal to the RTL ports; pins in the order of `doc/integration.rst` | 12 views, each read back (r7) | `make handoff` |
| DRC and LVS | clean | pass (DRC samples 88 of 437 windows; memories are black boxes) | the same | sign-off drc and lvs |
| scan | every flop but the reset synchronizers, 16 chains on `clk_core` and one on `clk_cfg` | 19,543 flops in 17 chains (1,216 to 1,220 on `clk_core`), all shifted through | 19,539 flops (1,216 to 1,217) | own checks scan-shift and floorplan |

## Status

Release 1.1 is signed off. Run r8 (`runs/r8_irq_enable.rst`) ran
`make signoff` on a clean clone of commit 5f60408. It rebuilt release 1.0 byte for byte as r7 and
gave `SIGNOFF PASS grus_swa: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`, with all five own checks passing on its layout.
On the change it gave 29 passed, with the `frozen` check applied, and failed
only `record`, because `runs/signoff.csv` had no rows for the new
configuration yet. All five own checks passed on the change's layout. The
rows were then written from that report (commit e54d272). The bench patch
was also replaced by its final version, with the same checks and a build
about 16 minutes shorter. In the same clone at e54d272,
`signoff run signoff/grus_swa_irq_enable.toml --release` gave
`SIGNOFF PASS grus_swa_irq_enable: 30 passed; not applicable: antenna, rebuilt, levels, faults`, and `make handoff` wrote release 1.1's 12 views in `build/handoff/1.1` and read each back.
`signoff/pending` is empty.

Closed with release 1.1:

* the change request `irq_enable` (`eco/irq_enable/`): the RTL patch, and the
  bench patch that extends `registers`, `core_reset` and `cfg_reset` and the
  checks of every run (`doc/specification.rst`, section Verification);
* the ECO flow (`eco/README.rst`): the patched copy and its synthesis in
  `build/irq_enable`, the functional patch found by comparing the two
  netlists endpoint by endpoint, and the ECO stage on release 1.0's filled
  database. The change added 146 cells, removed 27 and moved or resized
  none, and 327 nets were routed again (sign-off's frozen figures). Hold got
  its 5 ps margin only at new and changed endpoints, where no delay cell was
  needed;
* the ECO stage's weaknesses from release 1.0's trials: the hold margin is no
  longer applied to the whole design, start cells can't be resized or moved,
  and the ECO and route repair stages fail on negative setup;
* the change's own sign-off configuration with release 1.0's limits, a
  `[frozen]` table (ports, pins, pin order, outline, placement, clock tree)
  and its goals of at most 300 cells added and 2,000 nets routed again;
* `make signoff`, the own checks and `make handoff` for both releases from
  one build folder;
* the review rows E1 to E5 (`doc/design_review.rst`), and the interface,
  specification and integration notes of release 1.1;
* release 1.0 as released: the specification, interface, integration
  notes and review table, the reference model and the testbench, the RTL
  frozen at 16 lanes, constraints, flow, own checks and the hand-off views.

Left open:

* No second whole `make signoff` was run after the `record` rows were
  added, so the one `make signoff` that judges both configurations (r8) has
  the change's `record` check failing. The release run at e54d272 ran every
  check of the change, `record` included.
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
* The worst output path at SS moved to `vox_ready` from the core reset
  synchronizer, whose output the copied cells also read: +113.7 ps against
  +166.0 ps (`sct_addr[12]`) in release 1.0.
* When the route repair stage runs a round, its hold repair still applies
  the 5 ps margin to the whole design. Release 1.0's flow needed no round, so
  this was left as it is, to keep release 1.0's scripts.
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
| `flow/` | layout scripts, one per stage, their settings, and the change requests' make rules and scripts |
| `eco/` | change requests on release 1.0: RTL and testbench patches with their description |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset check, SLVT share, clock report |
| `signoff/` | the sign-off configurations of release 1.0 and of the change, the locked limits and the list of open items |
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
| `make signoff` | both of the above, then for each release the whole sign-off run and the own checks |
| `make own-checks` | scan shift, four-state reset check, SLVT share, clock report, floorplan and scan targets on release 1.0's layout, or on release 1.1's with `CHECK_RELEASE=1.1` |
| `make handoff` | release 1.1's GDS, LEF, Liberty of both modes at SS and FF, netlists with and without supplies, SPEF, stand-alone SDC and the scan chain table in `build/handoff/1.1`, each read back; release 1.0's with `HANDOFF_RELEASE=1.0` |

`build/` is made by the flow and never committed.
