# Grus-SWA

Grus-SWA is the sparse window attention engine of a lidar detection NPU. It
takes a tile of up to 2,048 voxels on a valid/ready stream, sorts them into up
to 256 windows, cuts each window into sets of 32 tokens, gathers each token's
INT8 query, key and value head vectors from memory, computes attention on a
16-lane INT8 multiply-accumulate array with softmax and requantization, and
scatters the results back by voxel index. An unrelated 528-bit feature bus
passes through the block with one register stage. The block is hardened flat
in ASAP7 as `grus_swa` at 1.125 GHz (888.8 ps), with nine SRAM macros.

![grus_swa layout, run r4](doc/images/grus_swa_layout.png)

Layout r4: key, query and value memories on the west, score and probability
memories in the middle column, window memories on the east, and the feature-bus
register band along the south edge. The picture is made by `make gds`
(`flow/picture.tcl`) and scaled down.

## Targets and results

Figures are from layout run r4 and its whole sign-off run, at commit
fa89ac8 (the RTL, constraints and flow of that commit), unless a row names
another run. `runs/runs.rst` has every run, and `runs/signoff.csv` the
sign-off figures.

| target | specification | measured | source |
|---|---|---|---|
| clock `clk_core` at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 888.8 ps | met, +24.8 ps setup slack | sign-off slack, r4 |
| hold at FF, 8 ps uncertainty, both modes | met | met, +5.6 ps | sign-off slack, r4 |
| `clk_cfg`, scan shift at 100 MHz | 5.0 ns, 10 ns | met | sign-off slack, r4 |
| `acc_loop` group at SS, no exception | closes | +22.0 ps, 25.3% SLVT in its cone | flow report, r4 |
| SLVT share of cells | at most 32% | 7.1% (6.9% after the ECO, own check) | flow report and own check, r4 |
| sustained workload throughput | at least 95% | 99.3% (82,502 cycles at 16 lanes) | testbench `workload` |
| feature bus through the block | exactly one cycle | one cycle, every cycle of every run | testbench, all runs |
| power, workload at 888.8 ps | (no target) | 94.8 mW | sign-off power, r4 |
| static IR drop per rail, each SRAM at 4 mW | under 2.5% | 0.91% on VDD, 1.40% on VSS | sign-off ir, r4 |
| outline, height over width | 1.2 | 184.464 x 221.400 um (1.2002) | floorplan, r4 |
| starting utilization | 53% | 52.98% | floorplan, r4 |
| routing layers | signals M1 to M7, power M8 and M9 | as stated | sign-off routing, r4 |
| port registers from the mean clock arrival | within 44 ps | 33.2 ps at SS, 17.1 ps at FF | flow report, r4 |
| cells | about 50,000 (limit 100,000) | 61,836 synthesized, 77,107 placed | sign-off size and flow report, r4 |
| testbench coverage of lines and branches | 90% | 100% and 100% | sign-off coverage |
| mutants caught | 85% of all, 70% of control | 28 of 30, 19 of 20 | sign-off mutants |
| DRC and LVS | clean | pass (DRC samples 88 of 437 windows; memories are black boxes) | sign-off drc and lvs, r4 |

## Status

The block is **not signed off**. The last whole run of the sign-off command
(r4) passed 27 checks, had nothing to judge in six, and failed one, which
stands in `signoff/pending` with its figure:

* `electrical`: one HB hold cell drove its net at 447 ps against the 320 ps
  slew limit at SS, in both modes. The ECO stage (`eco/repair_slew.tcl`, now
  the flow's final stage) fixes it, and a sign-off run of electrical, slack,
  routing, parasitics and clocks on the ECO layout (r5) passes, but no whole run has
  been made on r5 yet.

Closed:

* the specification, interface, integration notes and review table
  (`doc/`);
* the reference model and the self-checking testbench, 12 runs that pass on
  the RTL, on the synthesized and on the routed netlists, with 100% line and
  branch coverage and 28 of 30 and 19 of 20 mutants caught;
* the full RTL at 16 lanes, ready to freeze at commit 2f6e027 (61,836 cells at
  synthesis, outline 184.464 x 221.400 um);
* constraints for the functional and shift modes, synthesis, floorplan,
  macro and pin placement, power grid, scan (16 chains on `clk_core`, one on
  `clk_cfg`), clock tree, routing, fill, GDS and an ECO stage, all from
  `make`;
* the own checks (scan shift, four-state reset, SLVT share, clock report),
  which pass on the ECO layout;
* the hand-off views (`make handoff`).

Left open beyond the pending rows:

* The memories have typical-only timing and no layout, so their paths,
  power and drop are estimates, and DRC and LVS take them as black boxes.
* The sign-off command's DRC samples 88 of the die's 437 windows.
* Three mutants survive (12, 29 and 108); no port behaviour can expose them,
  as the specification's Verification section explains.
* The block is flat, so flat timing across a hierarchy does not apply.
* The cell count (61,836 at synthesis) is above the planned 50,000, at the
  smaller of the two accepted lane counts.
* No timing model of the shift mode is handed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `grus_swa.sv` is the top |
| `tb/` | the self-checking top-level testbench and simulation models of the memories and the clock gate |
| `model/` | the bit-exact reference model |
| `tests/cases/` | the testbench's cases and their generator; `tests/unit/` unit benches |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | layout scripts, one per stage, and their settings |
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
| `make gds` | synthesis, floorplan, placement, clock tree, routing, fill and GDS in `build/flow` |
| `make signoff` | the same, then the whole sign-off run and the own checks |
| `make own-checks` | scan shift, four-state reset check, SLVT share and clock report on the routed design |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/handoff` |

`build/` is made by the flow and never committed.
