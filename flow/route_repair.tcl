# Repair on the extracted wires of the routed design
# Setup, then hold, then slew, capacitance and fanout, so that no delay cell
# that hold repair adds is left driving a net beyond its limits. Only the nets
# of new, moved or resized cells are routed again, in at most two rounds, and
# only while a miss or negative setup slack is left. The stage fails unless
# the design has no electrical miss and no negative setup or hold at its end.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

set ::clock_tree_built 1
open_stage 11_route_detail.odb {SS FF}
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

proc extract {name} {
  global build_dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}

file delete $build_dir/reports/12_route_repair.hold_cells.txt
read_spef $build_dir/11_route_detail.spef
report_hold_cells 12_route_repair "routed"
set clean [check_repaired 12_route_repair]

for {set round 1} {(!$clean || [sta::worst_slack -max] < 0) && $round <= 2} {incr round} {
  set before [cell_places]

  global_route -start_incremental
  repair_timing -setup
  repair_hold_and_design 12_route_repair "stage round $round, "
  detailed_placement
  check_placement

  puts "route repair: round $round, [unroute_touched_nets $before] nets to route again"

  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -output_drc $build_dir/reports/12_route_repair.drc.rpt -verbose 1
  global_connect

  extract 12_route_repair
  report_hold_cells 12_route_repair "stage round $round, rerouted"
  set clean [check_repaired 12_route_repair]
}
if {!$clean} {
  error "12_route_repair: electrical or hold misses remain after two rounds"
}
if {[sta::worst_slack -max] < 0} {
  error "12_route_repair: setup slack [format %.1f [sta::worst_slack -max]] ps remains after two rounds"
}

if {![file exists $build_dir/12_route_repair.spef]} {
  file copy -force $build_dir/11_route_detail.spef $build_dir/12_route_repair.spef
}
save_stage 12_route_repair
report_stage 12_route_repair
