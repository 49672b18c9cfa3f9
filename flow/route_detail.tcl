# Detailed route

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

set ::clock_tree_built 1
open_stage 10_route_global.odb {SS FF}
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -output_drc $build_dir/reports/11_route_detail.drc.rpt -verbose 1

save_stage 11_route_detail

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/11_route_detail.spef
read_spef $build_dir/11_route_detail.spef
report_stage 11_route_detail
