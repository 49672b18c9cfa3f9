# Grus-SWA

Grus-SWA is the sparse window attention engine of a lidar detection NPU. It
takes a tile of up to 2,048 voxels on a valid/ready stream, sorts them into up
to 256 windows, cuts each window into sets of 32 tokens, gathers each token's
INT8 query, key and value head vectors from memory, computes attention on a
16-lane INT8 multiply-accumulate array with softmax and requantization, and
scatters the results back by voxel index. An unrelated 528-bit feature bus
passes through the block with one register stage. The block is hardened flat
in ASAP7 as `grus_swa`, with nine SRAM macros.

Release 1.5 is release 1.4 with the change request `start_clear` (the
`IRQ_EN.START_CLR` bit, which clears `DROP` and `WERR` at a `START` that
opens a tile), made in metal only by rewiring 12 of release 1.4's spare
cells: no cell is added, moved, resized or removed, and only 32 nets are
routed, branched or trimmed. Its whole sign-off passed in the working build
(run r19), but the clean `make signoff` of six releases and its release run
have not been run, so release 1.5 is **not signed off** and release 1.4 stays
the release of the 1.125 GHz product (`clk_core` at 888.8 ps). Release 1.4
is release 1.2 with 78 clusters of spare cells for metal-only changes.
Release 1.3 is the 1.2 GHz speed grade (833.3 ps), with release 1.1's
function synthesized again at the grade's period and laid out in release
1.2's outline, with the same ports, pins and pin order. Release 1.2 is a new
layout of release 1.1's function that took back the power and cell area
spent in closure, and release 1.1 is release 1.0 with the change request
`irq_enable`, made as an ECO. All six releases build from one checkout, and
`doc/release.rst` has the story of each, its figures and its open items.

![grus_swa layout, release 1.5, run r19](doc/images/grus_swa_layout_1.5.png)

Layout of release 1.5 (run r19), made by `make start-clear-gds`
(`flow/picture.tcl`) and scaled down. Key, query and value memories are on
the west, score and probability memories in the middle column, window
memories on the east, and the feature-bus register band runs along the
south edge, all as in release 1.2; the spare clusters and the change's
wiring are too small to see at this scale. Release 1.4's picture is
`doc/images/grus_swa_layout_1.4.png`, release 1.3's
`doc/images/grus_swa_layout_1.3.png` and release 1.2's
`doc/images/grus_swa_layout_1.2.png`.

## Targets and results

Release 1.5's results are from its whole sign-off run in r19
(`runs/r19_start_clear.rst`, flow of commit 50d425a, recorded in
`runs/signoff.csv` at commit bd5a0d9, in the working build; the clean run
is open). Release 1.3's are from its whole sign-off run in r16
(`runs/r16_grade_period.rst`, layout B, recorded at commit 9d66c45), which
r17 rebuilt byte for byte and passed again, unless a cell names another
source. Release 1.5's limits are release 1.4's, which are release 1.2's,
goals included. Release 1.3's are release 1.0's, apart from the period, the
port budgets and the port skew, which follow the period, and the outline,
pins and pin order, which must equal release 1.2's. Figures marked
*estimate* rest on the memories' typical-only timing and power views.
Release 1.4's column, which release 1.5 replaces, is in `doc/release.rst`
with the tables of releases 1.0 to 1.2.

| target | limit, release 1.5 | result, release 1.5 | limit, release 1.3 | result, release 1.3 |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | `clk_core` at 888.8 ps, port budgets of 400 ps west, 355 ps east and 445 ps on the feature bus | met, +2.2 ps (lane 11 `product[15]`, as release 1.4); the change's own paths +111.7 ps or more | `clk_core` at 833.3 ps, port budgets of 375 ps west, 333 ps east and 417.2 ps on the feature bus | met, +11.8 ps (requantizer); `acc_loop` +17.7 ps, feature-bus input +83.4 ps and west inputs +32.2 ps on the flow's extraction |
| hold at FF, 8 ps uncertainty, both modes | met, and at least release 1.2's floor of +4.7 ps | met, +8.0 ps; the change's own paths +36.1 ps or more | met, and at least +4.7 ps | met, +6.4 ps in both modes |
| `acc_loop` group at SS, slack and SLVT share of its cone | closes in its own group, no exception | +9.6 ps, 16.2% SLVT (own check) | closes in its own group, no exception | +11.5 ps, 20.2% SLVT (own check; sign-off +17.7 ps) |
| SLVT share of cells | at most 32% | 3.5% of 72,643 logic cells (own check) | at most 32% | 4.9% of 72,076 logic cells |
| port registers from the mean clock arrival | within 44 ps | 23.9 ps at SS, 12.7 ps at FF (own check) | within 41.7 ps (5% of the period) | 24.5 ps at SS (sign-off); 24.4 ps at SS, 17.4 ps at FF (own check) |
| static IR drop per rail, each SRAM at 4 mW | under 2.5% | 1.00% on VDD, 1.56% on VSS (*estimate*) | under 2.5% | 0.94% on VDD, 1.51% on VSS (*estimate*) |
| sustained workload throughput | at least 95% | 99.3% (82,502 cycles at 16 lanes) | at least 95% | 99.3% (82,502 cycles at 16 lanes) |
| die area and outline | 40,835 to 40,845 um2, release 1.4's outline, ports, pins, pin order, base layers and clock tree | 40,840 um2, 184.464 x 221.400 um, 0 changes | 40,835 to 40,845 um2, release 1.2's outline, ports, pins and pin order | 40,840 um2, 184.464 x 221.400 um, 0 changes |
| power, workload at TT | at most 93.5 mW at 888.8 ps | 93.436 mW (*estimate*; release 1.4: 93.435 mW) | none, reported at 833.3 ps | 98.355 mW (*estimate*) |
| standard cell area | at most 12,500 um2 | 12,494 um2, unchanged | none, reported | 12,474 um2 |
| metal-only change | no cell added, removed, moved or resized; nets rerouted at most the stage's count; every logic cell within 30 um of a complete cluster | 0 added, removed, moved or resized; 32 nets (at most 32); 12 spares claimed in 4 clusters, largest distance 28.7 um | none | none |
| routing layers | signals M1 to M7, power M8 and M9 | as stated | signals M1 to M7, power M8 and M9 | as stated |

## Status

Release 1.5 is **not signed off**. Its whole sign-off run on the working
build (run r19, flow of commit 50d425a) gave

```
SIGNOFF PASS grus_swa_start_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
```

with `frozen` keeping ports, pins, pin order, outline, base layers and the
clock tree against release 1.4's final DEF (0 changes, 0 cells added,
removed, moved or resized, 32 nets rerouted), the six own checks passing
(the spare check with the 12 claimed spares: 74 clusters left complete,
largest distance 28.7 um), and `make handoff HANDOFF_RELEASE=1.5` writing
and reading back its 12 views (LEF pins and chains equal to release 1.4's,
mean clock arrival unchanged, largest arc change -2.06 ps). A clean clone
of commit bc64cf3 rebuilt release 1.5's final DEF and netlist byte for byte.
`drc` was run with ten more seeds: 680 of the 686 changed shapes lie in
windows it drew (run r19 lists the rest). The clean `make signoff` of the
six releases, the release run and the clean hand-off were not run (about
195 minutes), and the stage's 2 ps loss rule is not met (open items).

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
208c045 with an empty HOME) passed its 12 steps in 16.3 minutes, with a
peak of 14.1 GB in use (the release 1.5 step, 977 s in the background). An
earlier run at e08b560, with that step started after the first function
step and another sign-off running on the machine, took 23.2 minutes.

## Open items

For release 1.5 (`runs/r19_start_clear.rst`, `doc/release.rst`): the
clean `make signoff` of six releases, `signoff run
signoff/grus_swa_start_clear.toml --release` and a clean hand-off, not run;
the stage's rule that no release 1.4 endpoint outside the change's cone
loses more than 2 ps, not met (43 setup checks, largest 36.3 ps at
`irq_en[0]` with 281 ps left, every hold loss under 2 ps); 6 of the 686
changed shapes in two windows that no `drc` draw has covered.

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
| `flow/spares/` | release 1.4's spare stage: placement, tie-offs, clocks and scan of the spares, routing with every other wire held, the DEF splice, its settings and the spare check's make rules |
| `flow/start_clear/` | release 1.5's metal-only stage: the netlist change on spares, the claim and its check, the connections, the trim of held wires, the finish with the losses, its make rules and the list of claimed spares |
| `eco/` | change requests: RTL and testbench patches with their description (`irq_enable` on release 1.0, `start_clear` on release 1.4's spares) |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset check, SLVT share, clock report, spare check and spare table |
| `signoff/` | the sign-off configurations of release 1.0, of the changes and of releases 1.2 to 1.5, the locked limits and the list of open items |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review, own checks, releases and hand-off |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The tools are those of the team's chip machine, listed with their versions in
`tools/README.rst`, and the `signoff` command, which is the project's
sign-off. The ASAP7 platform is read where it is installed (`$FLOW_HOME`).

| command | what it does |
|---|---|
| `.ci/run` | the test command: model self-test, the unit tests of the spare check, sign-off's lock, design, bench and mutant checks of release 1.0 and both change requests (release 1.5's in the background), the flow through placement with its checks and equivalence, sign-off's early check of the placed design, the grade placed on release 1.0's floorplan with its equivalence against the patched RTL and sign-off's early check (`make grade-ci`), the spare check refusing release 1.0's placement, and the change's patch |
| `make gds` | release 1.0: synthesis, floorplan, placement, clock tree, routing, route repair, fill and GDS in `build/flow` |
| `make eco-gds` | release 1.1: the patched sources, their synthesis, the patch and the ECO stage on release 1.0's filled database, and GDS, in `build/irq_enable` |
| `make recovery-gds` | release 1.2: release 1.1's patched synthesis in release 1.1's floorplan, its own tree, chain order, route repair and power recovery, and GDS, in `build/recovery` |
| `make spares-gds` | release 1.4: release 1.2's filled database with the spare clusters, their ties, clocks and scan hops, the new nets routed with every other wire held and spliced into the DEF, and GDS, in `build/spares` |
| `make start-clear-gds` | release 1.5: the doubly patched sources and their synthesis, the claim of spares and its netlist check, the connections on release 1.4's database, the trimmed held wires, the new wiring, the finish with the losses against release 1.4, and GDS, in `build/start_clear` |
| `make start-clear-classes` | release 1.4 and 1.5 timed by endpoint class, hold at FF in both modes and setup at SS, in `build/start_clear_classes` |
| `make spares-classes` | release 1.2 and 1.4 timed by endpoint class, hold at FF in both modes and setup at SS, in `build/spares_classes` |
| `make grade-gds` | release 1.3: the patched RTL synthesized at 833.3 ps, its design file, release 1.2's floorplan and stages under the grade's constraints, and GDS, in `build/grade` |
| `make causes` | hold cells and repair buffers by cause on release 1.1's and release 1.2's routed databases, in `build/causes` |
| `make grade-causes` | the same on release 1.2's and release 1.3's routed databases, each under its own constraints |
| `make grade-classes` | release 1.1, 1.2 and 1.3 timed at SS under the grade's constraints, and release 1.2 under its own as a reference, with the failing endpoints tabled by class, in `build/grade_classes` |
| `make signoff` | the six layouts above, one after another, then for each release the whole sign-off run and the own checks |
| `make own-checks` | scan shift, four-state reset check, SLVT share, clock report, floorplan and scan targets on release 1.0's layout, or on release 1.1's to 1.5's with `CHECK_RELEASE=1.1` to `1.5` (release 1.3's under its own constraints, releases 1.4 and 1.5 with the spare check, release 1.5's with its claimed spares) |
| `make handoff` | release 1.2's GDS, LEF, Liberty of both modes at SS and FF, netlists with and without supplies, SPEF, stand-alone SDC and the scan chain table in `build/handoff/1.2`, each read back, and compared with release 1.1's (LEF pins, arcs, chains, mean arrival); release 1.3's or 1.4's with `HANDOFF_RELEASE=1.3` or `1.4`, compared with release 1.2's (release 1.4's with the spare table), release 1.5's with `HANDOFF_RELEASE=1.5`, compared with release 1.4's and with the claimed spares marked in its spare table, and release 1.1's or 1.0's likewise |

For the five releases of run r18, `make signoff` took 143 minutes on the chip
machine (110 minutes for four in run r17), and its largest process peaked
at 23.4 GB resident; the memory in use peaked at 37.2 GB of the machine's
47 GB in run r17 (40 GB in run r15 and 43 GB in run r11). Release 1.4's
release run took 21 minutes. Two whole sign-off runs side by side ran out of memory
(runs r9 and r10), so run one at a time.

`build/` is made by the flow and never committed.
