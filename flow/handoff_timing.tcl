# Liberty model of the routed block at one corner

source [file join [file dirname [info script]] load.tcl]

set corner [string toupper $::env(HANDOFF_CORNER)]
set layout $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
set sdc $::env(HANDOFF_SDC)
set lib_file $::env(HANDOFF_LIB)
set flat_file $::env(HANDOFF_FLAT)

foreach input [list $layout $spef $sdc] {
  if {![file exists $input]} {
    error "handoff: missing $input"
  }
}

# One corner in the session. With both loaded, the fast model takes the slow
# clock-to-output.
read_views $corner
read_db $layout
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Parasitics of every driven net
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_property $pin net] : "NULL"}]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "handoff: $spef leaves [llength $unannotated] driven nets without parasitics, such as [lindex $unannotated 0]"
}

file mkdir [file dirname $lib_file]
write_timing_model -library_name grus_swa_[string tolower $corner] -cell_name grus_swa $lib_file

# Flat figures for the check of the model
# Both are taken from the clock's edge at the port, with no uncertainty, as
# the model gives them. The derates of the constraints stay, since the model
# carries them too.
set_clock_uncertainty 0 [all_clocks]
set_output_delay 0 -clock clk_core [get_ports gth_req_valid]
set_input_delay 0 -clock clk_core [get_ports vox_valid]
set period [get_property [get_clocks clk_core] period]

set path [lindex [find_timing_paths -to [get_ports gth_req_valid] -path_delay max] 0]
set clock_to_output [get_property [lindex [get_property $path points] end] arrival]
set setup_slack 1e30
foreach path [find_timing_paths -from [get_ports vox_valid] -path_delay max -group_path_count 100] {
  set setup_slack [expr {min($setup_slack, [get_property $path slack])}]
}
if {$setup_slack > 1e29} {
  error "handoff: no setup path from vox_valid"
}

set out [open $flat_file w]
puts $out [format "clock_to_output gth_req_valid %.2f" $clock_to_output]
puts $out [format "setup vox_valid %.2f" [expr {$period - $setup_slack}]]
close $out
puts "handoff: wrote $lib_file, flat figures in $flat_file"
