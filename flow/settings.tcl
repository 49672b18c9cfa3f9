# grus_swa layout settings, by stage

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set top grus_swa

# Libraries
set vts {R L SL}
set vt_names {R RVT L LVT SL SLVT}
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeram7_64x256}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vts {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend cell_lefs $platform/lef/$macro.lef
}

# The x1p and xp cells crowd M1 pins. The HB delay cells are among them, and
# are freed for hold repair at the fast corner only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL*}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set port_buffer BUFx2_ASAP7_75t_R

# Floorplan
set utilization 0.53
set aspect 1.2
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macros
# The role of each macro is found by its master and a pattern on its
# instance name. Halos are kept free of rows and cells, and macros sit on a
# 2.16 um grid in y so that their M4 pins land on M4 tracks (0.048 um) and
# their edges on row boundaries (0.27 um).
set macro_roles {
  key    {fakeram7_64x256 {*u_key.*}}
  query  {fakeram7_64x256 {*u_query.*}}
  value  {fakeram7_64x256 {*u_value.*}}
  score0 {fakeram7_64x256 {*u_score0.*}}
  score1 {fakeram7_64x256 {*u_score1.*}}
  prob   {fakeram7_64x256 {*u_prob.*}}
  table  {fakeram7_256x32 {*u_table.*}}
  index0 {fakeram_256x64 {*u_index0.*}}
  index1 {fakeram_256x64 {*u_index1.*}}
}
set west_column {key query value}
set score_column {score0 score1 prob}
set east_column {table index0 index1}
set macro_halo 2.16
set macro_grid_x 0.432
set macro_grid_y 2.16

# Units that fill the space between the macro columns. The score column is
# placed so that the logic between it and the west column gets the share of
# free width that these units take of the cell area.
set lane_units {*u_lane_array.* *u_sequencer.* *u_softmax.* *u_gather.*}
set control_units {*u_window.* *u_pad.* *u_regs.* *u_cfg_port.* *u_reset.*}
set lane_share_default 0.72

# Feature-bus band, full width along the south edge
set fbus_registers {u_fbus.*}
set fbus_band_density 0.5

# Pins
set west_layers {M4 M6}
set east_layers {M4 M6}
set bus_layers {M5 M7}
set pin_keepout 2.0

# Power
set power_net VDD
set ground_net VSS
set rail_layers {M1 M2}
set strap_layers {M8 M9}
set strap_width 0.48
set m8_width 0.24

# The stacks from the rails and the SRAM stripes up to M9 space their cuts at
# the V8 pitch on every layer. At the grid generator's own pitch the V6 cuts
# stand 34 nm apart, where the deck wants 45.
set stack_cut_pitch 0.098
set strap_pitch 8.64

# Routing
# M1 carries cell pins only. Global routing keeps a quarter of each layer's
# tracks back, as the platform does.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set route_adjustment 0.25

# Scan
# The reset synchronizers stay out of the chains. Test mode bypasses them, so
# nothing behind them could observe a shifted value. First stages of the other
# synchronizers may sit in a chain but never end one.
set scan_exclude {*u_reset.*}
set sync_first_stages {*sync.meta*}
set scan_chains {clk_core 16 clk_cfg 1}
set scan_balance 0.10
set scan_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Placement
set place_density 0.66
set place_seed 1

# Clock tree
# LVT buffers, the tree's wires estimated on M5, where they are routed
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set cts_options {}

# Fill, after routing: decaps and filler cells of every Vt, which carry rails
# only. A gap beside a cell takes the filler of its implant.
set fill_cells {}
set cell_gds {}
foreach vt $vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set layer_map $platform/KLayout/asap7.lyt

# Hold
set hold_margin 5

# Reports
# The accumulator registers of the lanes, which end the acc_loop paths
set acc_registers {*u_lane.acc*}

# Options that only the team's layout tool takes are kept with the tools.
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
