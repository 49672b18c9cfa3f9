# Grus-SWA

Grus-SWA is the sparse window attention engine of a lidar detection NPU. It
takes a tile of up to 2,048 voxels on a valid/ready stream, sorts them into up
to 256 windows, cuts each window into sets of 32 tokens, gathers each token's
INT8 query, key and value head vectors from memory, computes attention on a
16-lane INT8 multiply-accumulate array with softmax and requantization, and
scatters the results back by voxel index. An unrelated 528-bit feature bus
passes through the block with one register stage. The block is hardened flat
in ASAP7 as `grus_swa`, with nine SRAM macros.

Release 1.6 is the release that this tree builds: a new layout of the frozen
RTL with three change requests, `irq_enable` (interrupt enables and an error
interrupt), `start_clear` (`DROP` and `WERR` cleared at `START`) and
`cfg_ack` (the register port acknowledges only the request it captured, so a
`clk_cfg` reset can no longer hand one access's acknowledge and data to the
next). It is laid out at 1.125 GHz (`clk_core` at 888.8 ps) in release
1.4's floorplan, with the same ports, pins and pin order, and with 77
clusters of spare cells placed by release 1.4's spare stage. It is **signed off**: `make signoff` on a clean clone
of commit 9df5af8 gave `SIGNOFF PASS` (run r21), and so did the release run
on a clean clone of commit 00d7b05 (run r23). Its power on the workload, 93.488 mW,
meets the 93.5 mW goal after the clock-leaf stage of r21, and its setup at SS
is +0.3 ps. Release 1.6 replaces release 1.4 as the release of the
1.125 GHz product; release 1.4 and every earlier release carry the
register-port fault that release 1.6 mends.

Releases 1.0 to 1.5 are built with `make signoff` at commit 5094ac3 (about
195 minutes for the six); releases 1.0 to 1.4 are signed off, release 1.5 is
not. Their scripts stay in the
tree but are no longer included by the Makefile or run by CI: the ECO stage
of release 1.1 (`flow/eco.mk`, `flow/eco.tcl`), the rules of release 1.2's
own build (`flow/recovery/recovery.mk`), the 1.2 GHz grade of release 1.3
(`flow/grade/`), release 1.4's spare rules (`flow/spares/spares.mk`) and
release 1.5's metal-only change (`flow/start_clear/`). Their sign-off
configurations are in `signoff/`, and `doc/release.rst` has the story of
each release, its figures and its open items.

![grus_swa layout, release 1.6, run r21](doc/images/grus_swa_layout_1.6.png)

Layout of release 1.6 (run r21, layout E), made by `make gds` (`flow/picture.tcl`)
and scaled down. Key, query and value memories are on the west, score and
probability memories in the middle column, window memories on the east, and
the feature-bus register band runs along the south edge, as in releases 1.2
to 1.5; the spare clusters are too small to see at this scale.

## Targets and results

Release 1.6's results are from its whole sign-off run in r21: `make signoff
SIGNOFF_FLAGS="--record -j 8"` at commit 9df5af8 on a clean clone with an
empty HOME, whose build folder held only that clone's own `make gds` of
commit 2b333d4 (the stages up to 16 are the same files), so it rebuilt
layout E from committed files (final DEF sha256 eb5eeaf6..., equal to the
working build's) and recorded the figures
in `runs/signoff.csv` (`runs/r21_clock_leaves.rst`). Its limits are the
locked limits of releases 1.4 and 1.5, goals included
(`signoff/grus_swa_start_clear.limits.toml`). Figures marked *estimate*
rest on the memories' typical-only timing and power views. Release 1.4's
column is from its whole sign-off run in r18; the earlier releases' tables
are in `doc/release.rst`.

| target | limit | result, release 1.6 (r21) | result, release 1.4 (r18) |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | `clk_core` at 888.8 ps, port budgets of 400 ps west, 355 ps east and 445 ps on the feature bus | met, +0.3 ps | met, +2.2 ps |
| hold at FF, 8 ps uncertainty, both modes | met, and at least release 1.2's floor of +4.7 ps | met, +6.0 ps | met, +8.0 ps |
| power, workload at TT | at most 93.5 mW at 888.8 ps | met, 93.488 mW (*estimate*) | 93.435 mW (*estimate*) |
| standard cell area | at most 12,500 um2 | 12,497 um2 | 12,494 um2 |
| die area and outline | 40,835 to 40,845 um2, release 1.4's outline, ports, pins and pin order | 40,840 um2, 184.464 x 221.400 um, `frozen` 0 changes | 40,840 um2 |
| clock at the port registers | within 44 ps of the mean arrival | 34.0 ps (sign-off's `port_skew`) | 23.9 ps at SS (own check) |
| IR drop | 2.5% from bump to cell, the block's share at its M9 pins | VDD 0.91%, VSS 1.72% (*estimate*) | VDD 1.00%, VSS 1.56% |
| spare cells | a complete cluster within 30 um of every logic cell | 77 clusters, all complete, 28.8 um | 78 clusters, 28.1 um |
| sustained throughput | the bench's workload | 99.29% at 16 lanes, 82,502 cycles | 99.29% |
| routing layers | signals M1 to M7, power M8 and M9 | as stated | as stated |

DRC passed with no violation on the 88 of the die's 437 windows that the
deck ran on, LVS traced
the GDS's metal to the cells' pins (the kit has no LVS deck), and mutants
were caught at 93.3% (control logic 95.0%).

## Status

Release 1.6 is **signed off** and passed its release run (r23): `make
signoff SIGNOFF_FLAGS="--release -j 8"` on a clean clone of commit 00d7b05,
with an empty HOME and the locked limits beside it, rebuilt r21's final DEF
byte for byte and gave

```
SIGNOFF PASS grus_swa_cfg_ack: 30 passed; not applicable: antenna, rebuilt, levels, faults
figures: cell_area_um2=12497 power_mw=93.488 setup_slack_ns=0.000302 hold_slack_ns=0.006033 sustained_throughput_pct=99.295
```

`lock` compared the 41 locked files, `record` compared the figures with the
row that r21's whole run wrote (18 of 18), and the own checks passed 6 of 6
(`runs/r23_release_slow_sweep.rst`). r22, the same release run on commit
33c1f1d before the testbench's slow sweep, had passed alike. r21's whole run on a clean clone of commit
9df5af8 had passed 28 checks, with `lock` not applicable there and `record`
written by that run. `make handoff` wrote release 1.6's 12 views, read each
back and compared them with release 1.4's
(`doc/integration_figures_1.6.rst`).

The patched bench passes every run, the new sweep fails on the unmended
RTL, and 28 of 30 mutants of the change are caught
(`eco/cfg_ack/request.rst`). The sweep's part at a slow `clk_core`
(21.5 ns) also fails when `!dropped` is taken out of the acknowledge's
rise, which the part at the rated clock passes.

Release 1.4 (r18), 1.2 (r15) and 1.3 (r17) are signed off and carry the
register-port fault; release 1.5 is not signed off (r19).

CI (`.ci/run` on a clean clone of commit 267f4da with an empty HOME, after
run r23) passed all 7 steps in 25 minutes. The bench, coverage and mutant
step took 1,482 s.

## Open items

For release 1.6 (`runs/r21_clock_leaves.rst`, `doc/release.rst`): setup at
SS is +0.3 ps, since the clock-leaf stage made the capture branch of a
lane's multiplier path 2.3 ps earlier where the flow's timing saw 0.8 ps;
the power goal is met by 0.012 mW on estimated memory power; the testbench
sweep's gaps ("executed once" is checked only as not lost and not late,
only `rst_cfg_n` alone is swept, and `clk_core` only at the rated period
and at 21.5 ns). Release 1.3, the 1.2 GHz grade, is not mended and is not handed
off from this tree; a grade of release 1.6 was not made. The earlier items
of `doc/release.rst` hold for release 1.6 too: the memories' typical-only
views, DRC on 88 of 437 windows, mutants 12, 29 and 108, and the spare
stage's 2 ps loss rule, which release 1.6's spare stage misses as release
1.4's did (5,333 endpoint checks of the filled design lose more than 2 ps).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file; `grus_swa.sv` is the top; the changes are patches in `eco/` |
| `tb/` | the self-checking top-level testbench of release 1.0 and simulation models of the memories and the clock gate |
| `model/` | the bit-exact reference model |
| `tests/cases/` | the testbench's cases and their generator; `tests/unit/` unit benches |
| `constraints/` | SDC of the functional and scan shift modes at 1.125 GHz, and the speed grade's at 1.2 GHz with the budgets they derive from its period |
| `flow/` | layout scripts, one per stage, their settings and the hand-off rules; `flow/recovery/` holds the stages first written for release 1.2, and `flow/floorplan.def` release 1.4's floorplan |
| `flow/grade/` | release 1.3's make rules and scripts, which run at commit 5094ac3 |
| `flow/spares/` | the spare stage: placement, tie-offs, clocks and scan of the spares, routing with every other wire held, the DEF splice, its settings and the spare check's make rules (`spares.mk`, release 1.4's own rules, runs at 5094ac3) |
| `flow/start_clear/` | release 1.5's metal-only stage, which runs at commit 5094ac3 |
| `eco/` | change requests: RTL and testbench patches with their description (`irq_enable`, `start_clear`, `cfg_ack`), applied in that order by `make src` |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset check, SLVT share, clock report, spare check and spare table |
| `signoff/` | the sign-off configuration of release 1.6 (`grus_swa_cfg_ack.toml`), those of releases 1.0 to 1.5 and the locked limits |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review, own checks, releases and hand-off |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The tools are those of the team's chip machine, listed with their versions in
`tools/README.rst`, and the `signoff` command, which is the project's
sign-off. The ASAP7 platform is read where it is installed (`$FLOW_HOME`).

| command | what it does |
|---|---|
| `.ci/run` | the test command: tools, model self-test, the spare check's unit tests, sign-off's lock, design, bench, coverage and mutant checks on the patched sources (in the background), the flow through placement with its checks in both modes, floorplan and scan targets and equivalence against the patched RTL, the spare check refusing the placed design, and sign-off's early check |
| `make src` | the frozen RTL, bench and cases with the three change requests' patches in `build/flow/src`, and the design description that names them |
| `make gds` | release 1.6: synthesis, release 1.4's floorplan, placement, clock tree, chain order, routing, route repair with power recovery, fill, the spare stage, the clock-leaf stage and GDS in `build/flow` |
| `make signoff` | `make gds`, then the whole sign-off run (`SIGNOFF_FLAGS` adds `--release` or `--record`) and the own checks |
| `make own-checks` | scan shift, four-state reset check, SLVT share, clock report, floorplan and scan targets and the spare check on the final layout |
| `make handoff` | release 1.6's GDS, LEF, Liberty of both modes at SS and FF, netlists with and without supplies, SPEF, stand-alone SDC, chain and spare tables in `build/handoff/1.6`, each read back and compared with release 1.4's views, made at commit 5094ac3 and named by `HANDOFF_PREVIOUS_DIR` and `HANDOFF_PREVIOUS_WORK`; figures in `doc/integration_figures_1.6.rst`, the chains' expected differences in `flow/handoff_changed_1.6.txt` |
| `make floorplan-def` | writes `flow/floorplan.def` again from release 1.4's final DEF (`FLOORPLAN_FROM`) |

Releases 1.0 to 1.5 build and sign off with `make signoff` at commit
5094ac3 (143 minutes for five releases in r18). Two whole sign-off runs
side by side ran out of memory (runs r9 and r10), so run one at a time.

`build/` is made by the flow and never committed.
