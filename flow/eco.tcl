# Change request on the frozen, filled design. ECO_SCRIPT holds the edits
# (cells sized, added or rewired). Timing is then repaired on the extracted
# wires as in the route repair stage, the touched cells are legalized, and
# only their nets are routed again.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

set ::clock_tree_built 1
open_stage 13_fill.odb {SS FF}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
read_spef $build_dir/eco_before.spef

# Where every cell stands before the edits
set before [cell_places]

file delete $build_dir/reports/14_eco.hold_cells.txt
remove_fillers
global_route -start_incremental

source $::env(ECO_SCRIPT)
repair_timing -setup
repair_hold_and_design 14_eco
detailed_placement
check_placement

puts "eco: [unroute_touched_nets $before] nets to route again"

global_route -end_incremental
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -output_drc $build_dir/reports/14_eco.drc.rpt -verbose 1
filler_placement $fill_cells
check_placement
global_connect

save_stage 14_eco
write_def $build_dir/14_eco.def
write_verilog $build_dir/14_eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/14_eco.spef
read_spef $build_dir/14_eco.spef
if {![check_repaired 14_eco]} {
  error "14_eco: electrical or hold misses after the change"
}
report_stage 14_eco
