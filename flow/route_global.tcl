# Global route, with repair on its wires at SS and FF

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

set ::clock_tree_built 1
open_stage 9_cts.odb {SS FF}
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file delete $build_dir/reports/10_route_global.hold_cells.txt
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

global_route -congestion_report_file $build_dir/reports/10_route_global.congestion.rpt
global_route -start_incremental
estimate_parasitics -global_routing

repair_timing -setup
repair_hold_and_design 10_route_global
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/10_route_global.congestion.rpt

save_stage 10_route_global

estimate_parasitics -global_routing
report_stage 10_route_global
