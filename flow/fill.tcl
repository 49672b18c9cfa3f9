# Filler cells, and the DEF and netlist for sign-off and the GDS merge

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

read_views SS
read_db $build_dir/12_route_repair.odb

filler_placement $fill_cells
check_placement
global_connect

save_stage 13_fill
write_def $build_dir/13_fill.def
write_verilog $build_dir/13_fill.v

set kinds [open $build_dir/reports/13_fill.cells.txt w]
dict for {kind number} [cell_kinds] {
  puts $kinds [format "%-15s %6d" $kind $number]
}
close $kinds
