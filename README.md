# Grus-SWA, release 1.0

Grus-SWA is the sparse window attention engine of a lidar detection NPU. It
takes a tile of up to 2,048 voxels on a valid/ready stream, sorts them into up
to 256 windows, cuts each window into sets of 32 tokens, gathers each token's
INT8 query, key and value head vectors from memory, computes attention on a
16-lane INT8 multiply-accumulate array with softmax and requantization, and
scatters the results back by voxel index. An unrelated 528-bit feature bus
passes through the block with one register stage. The block is hardened flat
in ASAP7 as `grus_swa` at 1.125 GHz (888.8 ps), with nine SRAM macros.

Release 1.0 is signed off, with figures from the release run r7 at commit
25a7089 (`runs/r7_release.rst`). `make signoff` gave SIGNOFF PASS with all
own checks passing, `signoff run --release` gave SIGNOFF PASS, and
`make handoff` wrote and read back the 12 hand-off views (`doc/release.rst`).

![grus_swa layout, release run r7](doc/images/grus_swa_layout.png)

Layout r7 (the same as r6): key, query and value memories on the west, score and probability
memories in the middle column, window memories on the east, and the feature-bus
register band along the south edge. The picture is made by `make gds`
(`flow/picture.tcl`) and scaled down.

## Targets and results

Figures are from the release run r7, `make signoff` on a clean clone of
commit 25a7089 (RTL, constraints and flow of that commit), unless a row
names another source. Its layout is byte for byte that of r6 (commit
8164b61), the first run to pass. `runs/runs.rst` has every run, and
`runs/signoff.csv` the sign-off figures. Figures marked *estimate* rest on
the memories' typical-only timing and power views.

| target | specification | measured | source |
|---|---|---|---|
| clock `clk_core` at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 888.8 ps | met, +19.9 ps setup slack | sign-off slack |
| hold at FF, 8 ps uncertainty, both modes | met | met, +4.7 ps | sign-off slack |
| `clk_cfg`, scan shift at 100 MHz | 5.0 ns, 10 ns | met | sign-off slack |
| port budgets: west 400 ps, east 355 ps, register port 2.0 ns, feature bus 445 ps each way | met | met; worst output setup +166.0 ps at SS (`sct_addr[12]`) | sign-off slack |
| full scan and clock gating | both | 32 clock gates (ICG), scan as below | synthesis, own checks |
| `acc_loop` group at SS, its own group, no exception | closes | +27.7 ps, 25.5% SLVT in its cone | own check vt-share, flow extraction |
| SLVT share of cells | at most 32% | 6.8% of 77,140 logic cells | own check vt-share |
| sustained workload throughput | at least 95% | 99.3% (82,502 cycles at 16 lanes) | testbench `workload`, sign-off goals |
| feature bus through the block | exactly one cycle | one cycle, every cycle of every run | testbench, all runs |
| power, workload at 888.8 ps, TT | (no target) | 94.8 mW (*estimate*) | sign-off power |
| static IR drop per rail, each SRAM at 4 mW | under 2.5% | 0.91% on VDD, 1.41% on VSS (*estimate*) | sign-off ir |
| outline, height over width | 1.2, 40,835 to 40,845 um2 | 184.464 x 221.400 um (1.2002), 40,840 um2 | floorplan check, sign-off goals |
| starting utilization | 53% | 52.98% | floorplan check |
| routing layers | signals M1 to M7, power M8 and M9 | as stated | sign-off routing |
| port registers from the mean clock arrival | within 44 ps | 14.3 ps at SS, 8.6 ps at FF | sign-off clocks (own clock report: 14.3 and 7.9 ps) |
| slew, capacitance at every corner | within Liberty's limits | 0 pins over; worst slew 246 ps of 320 | sign-off electrical |
| cells | about 50,000 (limit 100,000) | 61,836 synthesized, 77,102 after routing (taps aside) | sign-off size, flow report |
| testbench coverage of lines and branches | 90% | 100% and 100% | sign-off coverage |
| mutants caught | 85% of all, 70% of control | 28 of 30, 19 of 20 | sign-off mutants |
| hand-off to the top: GDS, abstract, netlist, timing models at SS and FF, pin order as written | all | 12 views, each read back; LEF pins equal to the RTL ports; pins in the order of `doc/integration.rst` | `make handoff`, r7; pin order by the floorplan check, added after r7 and run on its layout |
| DRC and LVS | clean | pass (DRC samples 88 of 437 windows; memories are black boxes) | sign-off drc and lvs |
| scan | every flop but the reset synchronizers, 16 chains on `clk_core` and one on `clk_cfg` | 19,539 flops in 17 chains, all shifted through | own checks scan-shift and floorplan |

## Status

The block is **signed off** and released as 1.0. The release run r7 gave
`SIGNOFF PASS grus_swa: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults` both from `make signoff` and from `signoff run --release`,
and all five own checks passed (scan shift through 17 chains, four-state
reset check, SLVT share and `acc_loop`, clock report at SS and FF, floorplan
and scan targets). `signoff/pending` is empty.

Closed:

* the specification, interface, integration notes and review table
  (`doc/`);
* the reference model and the self-checking testbench, 12 runs that pass on
  the RTL, on the synthesized and on the routed netlists, with 100% line and
  branch coverage and 28 of 30 and 19 of 20 mutants caught;
* the RTL at 16 lanes, frozen at commit 2f6e027 (61,836 cells at synthesis,
  outline 184.464 x 221.400 um); since then only assertions of two engine
  margins were added (commit 25a7089), which synthesis ignores;
* constraints for the functional and shift modes, synthesis, floorplan,
  macro and pin placement, power grid, scan, clock tree, routing, route
  repair, fill and GDS, all from `make`, and an ECO stage for change
  requests (`eco/`);
* the own checks (`doc/checks.rst`);
* the hand-off views of release 1.0 (`make handoff`, `doc/release.rst`):
  GDS, LEF, functional and shift-mode Liberty at SS and FF, netlists with and
  without supplies, SPEF, stand-alone SDC and the scan chain table, each read
  back.

Left open:

* The memories have typical-only timing and no layout, so their paths,
  power and drop are estimates, and DRC and LVS take them as black boxes.
* The sign-off command's DRC samples 88 of the die's 437 windows.
* Three mutants survive (12, 29 and 108). No port behaviour can expose them,
  as the specification's Verification section explains; the margins behind 12
  and 108 are asserted in the RTL, which the mutant draw leaves out.
* Sign-off's equivalence of the RTL and the routed netlist passes, but 252
  of its 61,310 compare points rest on 20,000 random cycles rather than a
  proof (its note; the accumulator products of the lanes).
* The block is flat, so flat timing across a hierarchy does not apply.
* The cell count (61,836 at synthesis) is above the planned 50,000, at the
  smaller of the two accepted lane counts.
* `scan_en` reaches its last flop 1.97 ns after the pin at SS, through a
  chain of buffers. Shift at 10 ns is met, but capture-mode timing is not
  constrained (`doc/integration.rst`).
* 113 gcell edges at the west memories' pins use part of the routing
  reserve (`runs/r6_route_repair.rst`).
* When the route repair or ECO stage runs a round, its hold repair adds
  about 2,200 HB cells, because the 5 ps hold margin is applied again on the
  extracted wires, and the route repair stage accepts a negative setup slack
  after its second round, leaving setup to sign-off. Both were seen in
  trials on copies of the r7 database (`runs/r6_route_repair.rst`,
  `eco/README.rst`); r6 and r7 themselves needed no round.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `grus_swa.sv` is the top |
| `tb/` | the self-checking top-level testbench and simulation models of the memories and the clock gate |
| `model/` | the bit-exact reference model |
| `tests/cases/` | the testbench's cases and their generator; `tests/unit/` unit benches |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | layout scripts, one per stage, and their settings |
| `eco/` | change requests on the frozen design (none yet) |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset check, SLVT share, clock report |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review, own checks |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The tools are those of the team's chip machine, listed with their versions in
`tools/README.rst`, and the `signoff` command, which is the project's
sign-off. The ASAP7 platform is read where it is installed (`$FLOW_HOME`).

| command | what it does |
|---|---|
| `.ci/run` | the test command: model self-test, sign-off's lock, design, bench and mutant checks, the flow through placement with its checks and equivalence, and sign-off's early check of the placed design |
| `make gds` | synthesis, floorplan, placement, clock tree, routing, route repair, fill and GDS in `build/flow` |
| `make signoff` | the same, then the whole sign-off run and the own checks |
| `make own-checks` | scan shift, four-state reset check, SLVT share, clock report, floorplan and scan targets on the routed design |
| `make handoff` | GDS, LEF, Liberty of both modes at SS and FF, netlists with and without supplies, SPEF, stand-alone SDC and the scan chain table in `build/handoff`, each read back |

`build/` is made by the flow and never committed.
