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
1.4's floorplan, with the same ports, pins and pin order, and with release
1.4's 78 clusters of spare cells. It is **not signed off**: its power on the workload,
93.549 mW, misses the 93.5 mW goal by 0.049 mW after three attempts, and its
whole sign-off and clean `make signoff` have not been run (run r20). Release
1.4 stays the signed-off release of the 1.125 GHz product, and it carries the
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

![grus_swa layout, release 1.6, run r20](doc/images/grus_swa_layout_1.6.png)

Layout of release 1.6 (run r20), made by `make gds` (`flow/picture.tcl`)
and scaled down. Key, query and value memories are on the west, score and
probability memories in the middle column, window memories on the east, and
the feature-bus register band runs along the south edge, as in releases 1.2
to 1.5; the spare clusters are too small to see at this scale.

## Targets and results

Release 1.6's results are from sign-off runs with `--only` on its layouts
A to C in r20, layout C being the flow of commit 7a762e9 (`runs/r20_cfg_ack.rst`), each with its own `--out`, in the working
build; layout C, the committed flow, was built again on a clean clone and timed there.
Its limits are the locked limits of releases 1.4 and 1.5, goals included
(`signoff/grus_swa_start_clear.limits.toml`). Figures marked *estimate* rest
on the memories' typical-only timing and power views. Release 1.4's column
is from its whole sign-off run in r18; the earlier releases' tables are in
`doc/release.rst`.

| target | limit | result, release 1.6 (r20) | result, release 1.4 (r18) |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | `clk_core` at 888.8 ps, port budgets of 400 ps west, 355 ps east and 445 ps on the feature bus | met, +2.6 ps (layout C) | met, +2.2 ps |
| hold at FF, 8 ps uncertainty, both modes | met, and at least release 1.2's floor of +4.7 ps | met, +6.0 ps (layout C) | met, +8.0 ps |
| power, workload at TT | at most 93.5 mW at 888.8 ps | **missed**, 93.549 mW (layout C, *estimate*; listed in `signoff/pending`) | 93.435 mW (*estimate*) |
| standard cell area | at most 12,500 um2 | 12,498 um2 (layout C) | 12,494 um2 |
| die area and outline | 40,835 to 40,845 um2, release 1.4's outline, ports, pins and pin order | 40,840 um2, 184.464 x 221.400 um, `frozen` 0 changes (layout A) | 40,840 um2 |
| clock at the port registers | within 44 ps of the mean arrival | `clocks` passed (layout A) | 23.9 ps at SS (own check) |
| spare cells | a complete cluster within 30 um of every logic cell | 78 clusters, all complete (spare stage, layout A) | 78 clusters, 28.1 um |
| routing layers | signals M1 to M7, power M8 and M9 | as stated | as stated |

Not measured on release 1.6 in r20: the IR drop, the `acc_loop` group and
SLVT share by the own checks, the sustained throughput at sign-off (the
bench's runs pass, 82,502 cycles at 16 lanes, as before), DRC, LVS and the
logic checks of sign-off.

## Status

Release 1.6 is **not signed off**. Run r20 laid it out four times (layouts A
to D) and ran sign-off's placement, frozen, slack, power, clocks and goals
checks with `--only`:

```
PASS  placement, frozen, slack, power, clocks     (layout A)
FAIL  goals        fail power_mw: 93.585 (at most 93.5)
figures: power_mw=93.549 setup_slack_ns=0.002581 hold_slack_ns=0.006033 (layout C)
```

The power goal is missed after three attempts (r20) and is the one row of
`signoff/pending`; what is left is the clock tree, 0.13 mW above release
1.4's on this placement. The whole sign-off, the clean `make signoff`, the
release run and the hand-off of release 1.6 were not run in the session.
The patched bench passes every run, the new sweep fails on the unmended RTL,
and 28 of 30 mutants are caught (`eco/cfg_ack/request.rst`).

Release 1.4 is **signed off** (r18, clean `make signoff` of five releases at
commit f1c3828 and its release run), and a clone of 5094ac3 rebuilt its
final DEF byte for byte in this session. Releases 1.2 and 1.3 are signed off
(r15, r17). Release 1.5 is not (r19). All of them carry the register-port
fault.

CI (`.ci/run` on a clean clone of commit ef532a6 with an empty HOME) passed its 7 steps in 44 minutes, with a peak of 17.9 GB in use; the bench, coverage and mutant step took 2,633 s in the background while a clean `make gds` and a sign-off slack run shared the machine.

## Open items

For release 1.6 (`runs/r20_cfg_ack.rst`): the power goal (93.549 mW against
93.5 mW); the whole sign-off, the clean `make signoff` (about 100 minutes),
the release run and `make handoff` with release 1.4's views; the IR drop,
DRC and LVS of the new layout; the testbench sweep's gaps (the `!dropped`
term of the acknowledge's rise is not caught at the bench's clock periods,
"executed once" is checked only as not lost and not late, and only
`rst_cfg_n` alone is swept). Release 1.3, the 1.2 GHz grade, is not mended
and is not handed off from this tree; a grade of release 1.6 was not made.
The earlier items of `doc/release.rst` hold for release 1.6 too: the
memories' typical-only views, DRC on 88 of 437 windows, mutants 12, 29 and
108, and the spare stage's 2 ps loss rule, which release 1.6's spare stage
misses as release 1.4's did (5,333 endpoint checks of the filled design lose
more than 2 ps).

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
| `signoff/` | the sign-off configuration of release 1.6 (`grus_swa_cfg_ack.toml`), those of releases 1.0 to 1.5, the locked limits and the list of open items |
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
| `make gds` | release 1.6: synthesis, release 1.4's floorplan, placement, clock tree, chain order, routing, route repair with power recovery, fill, the spare stage and GDS in `build/flow` |
| `make signoff` | `make gds`, then the whole sign-off run (`SIGNOFF_FLAGS` adds `--release` or `--record`) and the own checks |
| `make own-checks` | scan shift, four-state reset check, SLVT share, clock report, floorplan and scan targets and the spare check on the final layout |
| `make handoff` | release 1.6's GDS, LEF, Liberty of both modes at SS and FF, netlists with and without supplies, SPEF, stand-alone SDC, chain and spare tables in `build/handoff/1.6`, each read back and compared with release 1.4's views, made at commit 5094ac3 and named by `HANDOFF_PREVIOUS_DIR` and `HANDOFF_PREVIOUS_WORK` |
| `make floorplan-def` | writes `flow/floorplan.def` again from release 1.4's final DEF (`FLOORPLAN_FROM`) |

Releases 1.0 to 1.5 build and sign off with `make signoff` at commit
5094ac3 (143 minutes for five releases in r18). Two whole sign-off runs
side by side ran out of memory (runs r9 and r10), so run one at a time.

`build/` is made by the flow and never committed.
