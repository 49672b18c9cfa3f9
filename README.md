# Grus-SWA

Grus-SWA is the sparse window attention engine of a lidar detection NPU. It
takes a tile of up to 2,048 voxels on a valid/ready stream, sorts them into up
to 256 windows, cuts each window into sets of 32 tokens, gathers each token's
INT8 query, key and value head vectors from memory, computes attention on a
16-lane INT8 multiply-accumulate array with softmax and requantization, and
scatters the results back by voxel index. An unrelated 528-bit feature bus
passes through the block with one register stage. The block is hardened flat
in ASAP7 as `grus_swa`, with nine SRAM macros.

Release 1.4 is release 1.2, the 1.125 GHz product (`clk_core` at
888.8 ps), with 78 clusters of spare cells for metal-only changes, added by
a scripted stage on release 1.2's filled layout that moves, resizes and
reroutes nothing of release 1.2 beyond the nets it names. It is signed off
by a clean `make signoff` of all five releases (run r18, commit f1c3828)
and by its release run, and is the release of the 1.125 GHz product.
Release 1.3 is the 1.2 GHz speed
grade (833.3 ps), with release 1.1's function synthesized again at the
grade's period and laid out in release 1.2's outline, with the same ports,
pins and pin order. Release 1.2 is a new layout of release 1.1's function
that took back the power and cell area spent in closure, and release 1.1 is
release 1.0 with the change request `irq_enable`, made as an ECO. All five
releases build from one checkout, and `doc/release.rst` has the story of
each, its figures and its open items.

![grus_swa layout, release 1.4, run r18](doc/images/grus_swa_layout_1.4.png)

Layout of release 1.4 (run r18), made by `make spares-gds`
(`flow/picture.tcl`) and scaled down. Key, query and value memories are on
the west, score and probability memories in the middle column, window
memories on the east, and the feature-bus register band runs along the
south edge, all as in release 1.2; the spare clusters are too small to see
at this scale. Release 1.3's picture is `doc/images/grus_swa_layout_1.3.png`
and release 1.2's `doc/images/grus_swa_layout_1.2.png`.

## Targets and results

Release 1.4's results are from its whole sign-off run in r18
(`runs/r18_spares.rst`, flow of commit 10acfcc, recorded in
`runs/signoff.csv` at commit a902cc4). Release 1.3's are from its whole
sign-off run in r16 (`runs/r16_grade_period.rst`, layout B, recorded at
commit 9d66c45), which r17 rebuilt byte for byte and passed again, unless a
cell names another source. Release 1.4's limits are release 1.2's, goals
included. Release 1.3's are release 1.0's, apart from the period, the port
budgets and the port skew, which follow the period, and the outline, pins
and pin order, which must equal release 1.2's. Figures marked *estimate*
rest on the memories' typical-only timing and power views. Release 1.2's
column, which release 1.4 replaces, is in `doc/release.rst` with the tables
of releases 1.0 to 1.2.

| target | limit, release 1.4 | result, release 1.4 | limit, release 1.3 | result, release 1.3 |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | `clk_core` at 888.8 ps, port budgets of 400 ps west, 355 ps east and 445 ps on the feature bus | met, +2.2 ps (lane 11 `product[15]`; release 1.2: +6.0 ps), worst output +57.2 ps (`gth_rsp_ready`) | `clk_core` at 833.3 ps, port budgets of 375 ps west, 333 ps east and 417.2 ps on the feature bus | met, +11.8 ps (requantizer); `acc_loop` +17.7 ps, feature-bus input +83.4 ps and west inputs +32.2 ps on the flow's extraction |
| hold at FF, 8 ps uncertainty, both modes | met, and at least release 1.2's floor of +4.7 ps | met, +8.0 ps | met, and at least +4.7 ps | met, +6.4 ps in both modes |
| `acc_loop` group at SS, slack and SLVT share of its cone | closes in its own group, no exception | +9.6 ps, 16.2% SLVT (own check) | closes in its own group, no exception | +11.5 ps, 20.2% SLVT (own check; sign-off +17.7 ps) |
| SLVT share of cells | at most 32% | 3.5% of 72,643 logic cells (own check) | at most 32% | 4.9% of 72,076 logic cells |
| port registers from the mean clock arrival | within 44 ps | 23.9 ps at SS, 12.7 ps at FF (own check) | within 41.7 ps (5% of the period) | 24.5 ps at SS (sign-off); 24.4 ps at SS, 17.4 ps at FF (own check) |
| static IR drop per rail, each SRAM at 4 mW | under 2.5% | 1.00% on VDD, 1.56% on VSS (*estimate*) | under 2.5% | 0.94% on VDD, 1.51% on VSS (*estimate*) |
| sustained workload throughput | at least 95% | 99.3% (82,502 cycles at 16 lanes) | at least 95% | 99.3% (82,502 cycles at 16 lanes) |
| die area and outline | 40,835 to 40,845 um2, release 1.2's outline, ports, pins, pin order, placement and clock tree | 40,840 um2, 184.464 x 221.400 um, 0 changes but the `spare_*` cells | 40,835 to 40,845 um2, release 1.2's outline, ports, pins and pin order | 40,840 um2, 184.464 x 221.400 um, 0 changes |
| power, workload at TT | at most 93.5 mW at 888.8 ps | 93.435 mW (*estimate*; release 1.2: 93.167 mW, spares 0.27 mW) | none, reported at 833.3 ps | 98.355 mW (*estimate*) |
| standard cell area | at most 12,500 um2 | 12,494 um2 (release 1.2: 12,372 um2, spares 122 um2) | none, reported | 12,474 um2 |
| spare cells | a complete cluster within 30 um of every logic cell, release 1.2's cells not moved, removed or resized | 78 clusters, 1,135 cells, largest distance 28.1 um; 0 moved, removed or resized, 506 nets rerouted | none | none |
| routing layers | signals M1 to M7, power M8 and M9 | as stated | signals M1 to M7, power M8 and M9 | as stated |

## Status

Release 1.4 is **signed off**. In run r18 (`runs/r18_spares.rst`), one
`make signoff` on a clean clone of commit f1c3828, with an empty build
folder, took 143 minutes and gave:

```
SIGNOFF PASS grus_swa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS grus_swa_irq_enable: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS grus_swa_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS grus_swa_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS grus_swa_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

with `frozen` applied and passing on each change (on release 1.4 with the
goals cells moved, removed and resized at 0 and nets rerouted at most
506), the own checks passing on each layout (six on release 1.4, the spare
check among them), and release 1.4's final DEF byte for byte that of the
recorded run. In the same clone, `signoff run signoff/grus_swa_spares.toml
--release` passed (30 passed, 21 minutes), and `make handoff
HANDOFF_RELEASE=1.4` wrote release 1.4's 12 views, read each back,
compared them with release 1.2's (LEF pins equal, 78 spare flops added to
the 17 chains, largest arc change +25.2 ps) and wrote
`doc/integration_figures_1.4.rst` unchanged. The stage's own 2 ps loss
rule is not met (open items).

Release 1.2 is **signed off** (runs r14 and r15), and release 1.3, the
1.2 GHz grade, is **signed off**. In run r17 (`runs/r17_grade_signoff.rst`),
one `make signoff` on a clean clone of commit 9d66c45, with an empty build
folder, took 110 minutes and gave:

```
SIGNOFF PASS grus_swa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS grus_swa_irq_enable: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS grus_swa_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS grus_swa_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

with `frozen` applied and passing on each change, `record` passing on all
four, the five own checks passing on each layout, and every release rebuilt
byte for byte as in r13 to r16. In the same clone, `signoff run
signoff/grus_swa_1200.toml --release` passed, and `make handoff
HANDOFF_RELEASE=1.3` wrote and read back release 1.3's views.
`signoff/pending` is empty. CI (`.ci/run` on a clean clone of commit
f1c3828 with an empty HOME) passed its 11 steps in 17.8 minutes.

## Open items

For release 1.4 (`doc/release.rst`, section Release 1.4): the stage's rule that no release 1.2
endpoint loses more than 2 ps, which is not met (setup at SS fell from +6.0
to +2.2 ps, mostly where a spare's scan hop cuts a net that carries
function); 13 spare flops on clock buffers of their own that arrive up to
52 ps after the port registers' mean; and power and area goals met by only
0.065 mW and 6 um2. For release 1.3 these are the larger clock tree
(0.97 mW), the accumulator loop's 43 ps of launch-capture skew, hold 1.7 ps
above its +4.7 ps floor, and the ports' HB cells. Of the earlier items the
largest are the designed clock tree of release 1.2's request, which came
out too late and was not taken, the memories' typical-only views, which
leave their timing, power and drop as estimates and their layout to DRC and
LVS as black boxes, and sign-off's DRC, which samples 88 of the die's 437
windows.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file; `grus_swa.sv` is the top |
| `tb/` | the self-checking top-level testbench of release 1.0 and simulation models of the memories and the clock gate |
| `model/` | the bit-exact reference model |
| `tests/cases/` | the testbench's cases and their generator; `tests/unit/` unit benches |
| `constraints/` | SDC of the functional and scan shift modes at 1.125 GHz, and the speed grade's at 1.2 GHz with the budgets they derive from its period |
| `flow/` | layout scripts, one per stage, their settings, and the change requests' make rules and scripts; `flow/recovery/` holds release 1.2's |
| `flow/grade/` | release 1.3's make rules, design file, stage wrapper and settings, its endpoint classes and its CI placement on release 1.0's floorplan |
| `flow/spares/` | release 1.4's spare stage: placement, tie-offs, clocks and scan of the spares, routing with every other wire held, the DEF splice, its settings, the spare check's make rules and the list of claimed spares |
| `eco/` | change requests on release 1.0: RTL and testbench patches with their description |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset check, SLVT share, clock report, spare check and spare table |
| `signoff/` | the sign-off configurations of release 1.0, of the change and of releases 1.2 to 1.4, the locked limits and the list of open items |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review, own checks, releases and hand-off |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The tools are those of the team's chip machine, listed with their versions in
`tools/README.rst`, and the `signoff` command, which is the project's
sign-off. The ASAP7 platform is read where it is installed (`$FLOW_HOME`).

| command | what it does |
|---|---|
| `.ci/run` | the test command: model self-test, the unit tests of the spare check, sign-off's lock, design, bench and mutant checks of both releases, the flow through placement with its checks and equivalence, sign-off's early check of the placed design, the grade placed on release 1.0's floorplan with its equivalence against the patched RTL and sign-off's early check (`make grade-ci`), the spare check refusing release 1.0's placement, and the change's patch |
| `make gds` | release 1.0: synthesis, floorplan, placement, clock tree, routing, route repair, fill and GDS in `build/flow` |
| `make eco-gds` | release 1.1: the patched sources, their synthesis, the patch and the ECO stage on release 1.0's filled database, and GDS, in `build/irq_enable` |
| `make recovery-gds` | release 1.2: release 1.1's patched synthesis in release 1.1's floorplan, its own tree, chain order, route repair and power recovery, and GDS, in `build/recovery` |
| `make spares-gds` | release 1.4: release 1.2's filled database with the spare clusters, their ties, clocks and scan hops, the new nets routed with every other wire held and spliced into the DEF, and GDS, in `build/spares` |
| `make spares-classes` | release 1.2 and 1.4 timed by endpoint class, hold at FF in both modes and setup at SS, in `build/spares_classes` |
| `make grade-gds` | release 1.3: the patched RTL synthesized at 833.3 ps, its design file, release 1.2's floorplan and stages under the grade's constraints, and GDS, in `build/grade` |
| `make causes` | hold cells and repair buffers by cause on release 1.1's and release 1.2's routed databases, in `build/causes` |
| `make grade-causes` | the same on release 1.2's and release 1.3's routed databases, each under its own constraints |
| `make grade-classes` | release 1.1, 1.2 and 1.3 timed at SS under the grade's constraints, and release 1.2 under its own as a reference, with the failing endpoints tabled by class, in `build/grade_classes` |
| `make signoff` | the five layouts above, one after another, then for each release the whole sign-off run and the own checks |
| `make own-checks` | scan shift, four-state reset check, SLVT share, clock report, floorplan and scan targets on release 1.0's layout, or on release 1.1's, 1.2's, 1.3's or 1.4's with `CHECK_RELEASE=1.1` to `1.4` (release 1.3's under its own constraints, release 1.4's with the spare check) |
| `make handoff` | release 1.2's GDS, LEF, Liberty of both modes at SS and FF, netlists with and without supplies, SPEF, stand-alone SDC and the scan chain table in `build/handoff/1.2`, each read back, and compared with release 1.1's (LEF pins, arcs, chains, mean arrival); release 1.3's or 1.4's with `HANDOFF_RELEASE=1.3` or `1.4`, compared with release 1.2's (release 1.4's with the spare table), and release 1.1's or 1.0's likewise |

For the five releases of run r18, `make signoff` took 143 minutes on the chip
machine (110 minutes for four in run r17), and its largest process peaked
at 23.4 GB resident; the memory in use peaked at 37.2 GB of the machine's
47 GB in run r17 (40 GB in run r15 and 43 GB in run r11). Release 1.4's
release run took 21 minutes. Two whole sign-off runs side by side ran out of memory
(runs r9 and r10), so run one at a time.

`build/` is made by the flow and never committed.
