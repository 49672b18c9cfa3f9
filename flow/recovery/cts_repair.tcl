# Setup repair at SS and hold repair at FF on the tree with its chains

source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] .. report.tcl]
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage 9_scan_order.odb {SS FF}
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
file delete $build_dir/reports/9_cts.hold_cells.txt

repair_timing -setup
repair_hold_and_design 9_cts
detailed_placement
check_placement
global_connect

save_stage 9_cts

estimate_parasitics -placement
report_clock_skew > $build_dir/reports/9_cts.skew.rpt
report_clock_latency > $build_dir/reports/9_cts.latency.rpt
report_stage 9_cts
