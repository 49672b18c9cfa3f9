# Grus-SWA, release 1.2

Grus-SWA is the sparse window attention engine of a lidar detection NPU. It
takes a tile of up to 2,048 voxels on a valid/ready stream, sorts them into up
to 256 windows, cuts each window into sets of 32 tokens, gathers each token's
INT8 query, key and value head vectors from memory, computes attention on a
16-lane INT8 multiply-accumulate array with softmax and requantization, and
scatters the results back by voxel index. An unrelated 528-bit feature bus
passes through the block with one register stage. The block is hardened flat
in ASAP7 as `grus_swa` at 1.125 GHz (888.8 ps), with nine SRAM macros.

Release 1.2 is a new layout of release 1.1's function in release 1.1's
floorplan, with the same ports, pins, pin order and outline, made to take
back the power and cell area that closure spent (`make recovery-gds`,
`flow/recovery/`). Its hold cells were classed by cause first (`make
causes`); the flow then orders each scan chain after the clock tree so that
neighbours share a leaf, clocks each memory early on a buffer of its own,
turns the tree builder's BUFx8 leaves into BUFx6f, repairs hold to the 5 ps
margin after routing, and puts every cell outside the clock network back on
RVT where setup allows. Runs r12 (`runs/r12_recovery.rst`) and r14
(`runs/r14_power_goal.rst`) have the candidates and what was tried.

Release 1.1 is release 1.0 with one change request, `irq_enable`
(`eco/irq_enable/`): a register `IRQ_EN` at 0x03C that masks `irq_done` and
lets a dropped beat or a rejected configuration write raise it, and version
2 in `ID` (`doc/interface.rst`, section Interrupt). The change is made as an
ECO on release 1.0's filled database. Release 1.0's RTL, testbench and
cases are kept as released, and `make` still rebuilds release 1.0's and
release 1.1's layouts byte for byte.

Release 1.2 is **signed off**. In run r15 (`runs/r15_signoff.rst`), one
`make signoff` on a clean clone of commit c0af274 gave `SIGNOFF PASS
grus_swa` for release 1.0, `SIGNOFF PASS grus_swa_irq_enable` for release
1.1 and `SIGNOFF PASS grus_swa_recovery` for release 1.2, with `frozen`
applied and passing on both changes and the own checks passing on each
layout. Release 1.2's release run then gave SIGNOFF PASS as well, and
`make handoff` wrote release 1.2's views and read each back
(`doc/release.rst`).

![grus_swa layout, release 1.2, run r14](doc/images/grus_swa_layout_1.2.png)

Layout of release 1.2 (layout D of run r14, rebuilt byte for byte by r15):
release 1.1's floorplan, with key, query and value memories on the west,
score and probability memories in the middle column, window memories on
the east, and the feature-bus register band along the south edge, and a
new placement, clock tree and routing. The picture is made by `make
recovery-gds` (`flow/picture.tcl`) and scaled down. Release 1.1's layout
is `doc/images/grus_swa_layout.png`.

## Targets and results

Release 1.2's figures are from its whole sign-off run in r14
(`runs/r14_power_goal.rst`, layout D, flow of commit f1b42e8, recorded in
`runs/signoff.csv` at commit c0af274), which r15 rebuilt byte for byte and
passed again, unless a row names another source; release 1.1's are from run
r11 (`runs/r11_eco_buffers.rst`). Release 1.0's figures are in
`runs/r7_release.rst` and `runs/r11_eco_buffers.rst`. `runs/runs.rst` has
every run, and `runs/signoff.csv` the sign-off figures. Figures marked
*estimate* rest on the memories' typical-only timing and power views.

| target | specification | release 1.2 (r14, D) | release 1.1 (r11) | source |
|---|---|---|---|---|
| clock `clk_core` at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 888.8 ps | met, +6.0 ps setup slack (`fbus_n_data[203]`) | met, +19.7 ps | sign-off slack |
| hold at FF, 8 ps uncertainty, both modes | met, and at least release 1.1's +4.7 ps for release 1.2 | met, +7.9 ps | met, +4.7 ps | sign-off slack |
| `clk_cfg`, scan shift at 100 MHz | 5.0 ns, 10 ns | met | met | sign-off slack |
| port budgets: west 400 ps, east 355 ps, register port 2.0 ns, feature bus 445 ps each way | met | met; worst output setup +60.6 ps at SS (`gth_rsp_ready`) | met; worst output setup +169.5 ps at SS (`sct_addr[12]`) | sign-off slack |
| full scan and clock gating | both | 32 clock gates (ICG), scan as below | the same | synthesis, own checks |
| `acc_loop` group at SS, its own group, no exception | closes | +9.7 ps, 16.2% SLVT in its cone | +27.7 ps, 25.5% | own check vt-share, flow extraction |
| SLVT share of cells | at most 32% | 3.6% of 71,508 logic cells | 6.8% of 77,287 | own check vt-share |
| sustained workload throughput | at least 95% | 99.3% (82,502 cycles at 16 lanes) | the same | testbench `workload`, sign-off goals |
| feature bus through the block | exactly one cycle | one cycle, every cycle of every run | the same | testbench, all runs |
| power, workload at 888.8 ps, TT | release 1.2: at most 93.5 mW | 93.167 mW (*estimate*), met | 94.796 mW (*estimate*) | sign-off power and goals |
| standard cell area | release 1.2: at most 12,500 um2 | 12,372 um2, met | 12,813 um2 | sign-off goals |
| static IR drop per rail, each SRAM at 4 mW | under 2.5% | 1.00% on VDD, 1.56% on VSS (*estimate*) | 0.91% on VDD, 1.41% on VSS (*estimate*) | sign-off ir |
| outline, height over width | 1.2, 40,835 to 40,845 um2 | 184.464 x 221.400 um (1.2002), 40,840 um2, release 1.1's | the same | sign-off frozen and goals |
| ports, pins, pin order, outline | release 1.2: release 1.1's | 0 changes each; LEF pins equal (1,827) | \- | sign-off frozen, `make handoff` |
| mean `clk_core` arrival at the flops | release 1.2: within 10 ps of release 1.1's | 225.0 ps at SS, 137.3 ps at FF (+5.6, +2.8) | 219.4 ps, 134.5 ps | `make handoff` |
| routing layers | signals M1 to M7, power M8 and M9 | as stated | as stated | sign-off routing |
| port registers from the mean clock arrival | within 44 ps | 24.6 ps at SS, 15.2 ps at FF | 14.5 ps at SS, 8.6 ps at FF | sign-off clocks |
| slew, capacitance at every corner | within Liberty's limits | 0 pins over; worst slew 247 ps of 320 | 0 pins over; worst slew 246 ps of 320 | sign-off electrical |
| cells | about 50,000 (limit 100,000) | release 1.1's synthesized netlist (61,684 cells); 71,508 logic cells after routing | 61,684 synthesized from the patched RTL; 77,249 after the ECO (taps aside) | synthesis, own check vt-share, flow report |
| testbench coverage of lines and branches | 90% | 100% and 100% | 100% and 100% | sign-off coverage |
| mutants caught | 85% of all, 70% of control | 28 of 30, 19 of 20 (the same survivors) | 28 of 30, 19 of 20 | sign-off mutants |
| hand-off to the top | GDS, abstract, netlist, timing models at SS and FF, pin order as written | 12 views, each read back, and compared with release 1.1's | 12 views, each read back | `make handoff` |
| DRC and LVS | clean | pass (DRC samples 88 of 437 windows; memories are black boxes) | the same | sign-off drc and lvs |
| scan | every flop but the reset synchronizers, 16 chains on `clk_core` and one on `clk_cfg` | 19,543 flops in 17 chains (1,216 to 1,217 on `clk_core`), all shifted through | 19,543 flops (1,216 to 1,220) | own checks scan-shift and floorplan |

Release 1.2 against release 1.1, more figures (sign-off unless marked):

| figure | release 1.1 (r11) | release 1.2 (r14, D) |
|---|---|---|
| clock network, sequential, combinational power | 7.428, 16.278, 6.654 mW | 6.646, 15.915, 6.170 mW |
| hold cells (flow) | 6,796 | 1,779 |
| HB cells serving scan inputs, register D, memory inputs, input ports (`make causes`) | 5,544, 3, 744, 631 | 975, 32, 251, 693 |
| repair buffers (flow) | 5,740 | 5,486 |
| clock tree buffers (flow), leaf cells | 1,114 | 948; 432 BUFx6f and 325 BUFx12f leaves |
| gcell edges using the routing reserve (flow) | 113 (release 1.0) | 148 |
| routed wire | 705,594 um | 694,101 um |
| chains whose length or pattern-out polarity changed (hand-off) | \- | lengths of 1, 5, 9, 13 and 14; polarity of 1, 5, 9 and 13 |
| median move of the models' arcs at SS: clock to output, input setup, input hold (hand-off) | \- | +33.9, +33.4, -22.6 ps |

## Status

Release 1.2 is signed off and is the current release. Run r15
(`runs/r15_signoff.rst`) ran `make signoff` on a clean clone of commit
c0af274, with an empty build folder, in 75 minutes, and gave:

```
SIGNOFF PASS grus_swa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS grus_swa_irq_enable: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS grus_swa_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

with `frozen` applied and passing on release 1.1 (7 of 7 against release
1.0) and on release 1.2 (4 of 4 against release 1.1), `record` passing on
all three, and the five own checks passing on each layout. Releases 1.0 and
1.1 were rebuilt byte for byte as in r13, and release 1.2 byte for byte as
layout D of r14. In the same clone, at commit 62d5e17 (documents only
since c0af274), `signoff run signoff/grus_swa_recovery.toml --release` gave
`SIGNOFF PASS grus_swa_recovery: 30 passed; not applicable: antenna,
rebuilt, levels, faults`, and `make handoff` wrote release 1.2's 12 views in
`build/handoff/1.2` and read each back. `signoff/pending` is empty. CI
(`.ci/run` on a clean clone of commit 1896cd0, empty HOME) passed 7 of 7
steps in 15.3 minutes.

Closed with release 1.2 (the request of `runs/r12_recovery.rst` and
`runs/r14_power_goal.rst`):

* the floorplan read from release 1.1's final layout, with the `frozen`
  check of ports, pins, pin order and outline, and the die-area goal;
* hold cells and repair buffers by cause (`make causes`), on release 1.1's
  and release 1.2's routed databases, with the fix of each class;
* the chains ordered after the tree, neighbours on one leaf, with the chain
  table, scan shift check and hand-off chain table in step;
* each memory clocked early on a buffer of its own;
* the power goal (93.167 mW against 93.5 mW) and the area goal (12,372
  against 12,500 um2), with BUFx6f leaves and the threshold-voltage
  recovery of every cell outside the clock network, judged by sign-off's
  power check on each candidate;
* the hand-off of release 1.2, compared with release 1.1's (LEF pins,
  arcs, chains, mean arrival), and the integration notes of what moved;
* `make signoff` for the three releases, one after another, and the rows
  of `grus_swa_recovery` in `runs/signoff.csv`;
* the review rows P1 to P7 (`doc/design_review.rst`).

Closed with release 1.1: the change request `irq_enable` and its ECO flow
(`eco/README.rst`, `runs/r8_irq_enable.rst`, `runs/r11_eco_buffers.rst`).
Closed with release 1.0: the specification, interface, integration notes
and review table, the reference model and the testbench, the RTL frozen at
16 lanes, constraints, flow, own checks and the hand-off views
(`runs/r7_release.rst`).

Left open for release 1.2:

* The designed clock tree of the request: a tree with a placed trunk and
  one tap for each group of registers that exchange data came out 50 ps
  and more later than the tree builder's tree on the same placement, where
  the top's balance allows 10 ps (run r12). The release keeps the tree
  builder's tree, so the lane groups share no branch by design.
* The input ports' hold cells stay above release 1.1's (693 against 631,
  611 of them on `gth_rsp_data`); moving their registers a level up made
  them later (run r12). The repair buffers were not changed at their cause:
  the feature bus's share is its 220 um wires, and 148 gcell edges at the
  west memories' pins use part of the routing reserve (113 in release 1.0).
* The power recovery puts the cells of port paths on RVT wherever they have
  the slack, so the block takes more of each input's budget than release
  1.1 did (setup arcs +33.4 ps at SS, median; `fbus_n_data[286]` from -49.7
  to 145.9 ps) and setup at SS is +6.0 ps on a feature-bus input (release
  1.1: +19.7 ps). Every port meets its budget.
* The table memory has no early tap within reach and is clocked about 50 ps
  after the registers' mean (flow).
* The chains 1, 5, 9 and 13 have 1,217 flops (their pattern out flips) and
  chain 14 has 1,216.

Left open from release 1.1 and 1.0:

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
  a verdict. A whole sign-off run peaks at about 40 GB of the machine's
  47 GB: run one at a time.
* The memories have typical-only timing and no layout, so their paths,
  power and drop are estimates, and DRC and LVS take them as black boxes.
* The sign-off command's DRC samples 88 of the die's 437 windows.
* Three mutants survive in every release (12, 29 and 108). No port
  behaviour can expose them, as the specification's Verification section
  explains.
* Sign-off's equivalence of the RTL and the routed netlist rests 254 of the
  change's 61,322 compare points (252 of 61,310 in release 1.0; 253 of
  release 1.2's 19,551 registers' next states) on 20,000 random cycles
  rather than a proof (the accumulator products of the lanes).
* The cell count (61,836 at synthesis) is above the planned 50,000.
* `scan_en` reaches its last flop 1.97 ns after the pin at SS, through a
  chain of buffers; capture-mode timing is not constrained.
* 113 gcell edges at the west memories' pins use part of release 1.0's
  routing reserve (`runs/r6_route_repair.rst`); release 1.2's figure is
  above.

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

`make signoff` took 75 minutes on the chip machine for the three releases
(run r15), and its memory use peaked at about 40 GB of the machine's 47 GB
(43 GB in run r11). Two whole sign-off runs
side by side ran out of memory (runs r9 and r10), so run one at a time.

`build/` is made by the flow and never committed.
