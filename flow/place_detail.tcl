# Port buffers, design repair, scan_en tree, legal placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

open_stage 7_scan_stitch.odb SS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Every port that switches gets a buffer of its own, the scan ports too now
# that the chains reach them.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Slew, load and fanout, which also builds the buffer tree of scan_en
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

global_connect
save_stage 8_place_detail
write_def $build_dir/8_place_detail.def

estimate_parasitics -placement
report_stage 8_place_detail
