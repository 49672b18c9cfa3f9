# Synthesis of grus_swa at the slow corner, run by gatesyn from the project root

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lanes $::env(LANES)

# Liberty: every Vt at SS, then the macros
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_256x32.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_64x256.lef]
flow_source $platform/setRC.tcl

# Cells
# The x1p and xp cells crowd M1 pins, as the platform notes. DFFHQx4 has no
# scan twin, and scan flops come only from the scan swap in layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# Registers
# Kept one to one with the RTL, so that the rtl check pairs them and the lane
# replicas of valid and clear survive.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)

# SLVT is priced high enough that it goes only on paths that need it.
set_layout_estimate -figures [list leak_price $::env(SLVT_PRICE)]

read_rtl -top grus_swa -parameter LANES=$lanes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results
report_estimate -path_count 4
report_cell_usage -flat
write_netlist $::env(SYNTH_NETLIST)
