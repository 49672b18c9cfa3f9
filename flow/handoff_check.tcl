# Hand-off LEF and one corner's Liberty read back and checked against the RTL and the flat design

source [file join [file dirname [info script]] load.tcl]

set corner [string tolower $::env(HANDOFF_CORNER)]
set lef_file $::env(HANDOFF_LEF)
set lib_file $::env(HANDOFF_LIB)
set flat_file $::env(HANDOFF_FLAT)
set rtl_file $::env(HANDOFF_RTL)
set report_file $::env(HANDOFF_REPORT)
set wrapper_file [file rootname $report_file].wrapper.v
set tolerance 2.0 ;# ps between the model and the flat design
set load 5.0 ;# fF on gth_req_valid, as in the constraints
set period 888.8 ;# clk_core, ps

# Pins that carry no arc by design: the test controls are held by case
# analysis, cfg_addr[1:0] and vox_data[62:32] are not read, and the low five
# address bits of both memory ports are tied to 0.
set untimed_expected {scan_en test_mode cfg_addr[1] cfg_addr[0]
  gth_req_addr[4] gth_req_addr[3] gth_req_addr[2] gth_req_addr[1] gth_req_addr[0]
  sct_addr[4] sct_addr[3] sct_addr[2] sct_addr[1] sct_addr[0]}
for {set bit 32} {$bit <= 62} {incr bit} {
  lappend untimed_expected vox_data\[$bit\]
}

foreach input [list $lef_file $lib_file $flat_file $rtl_file] {
  if {![file exists $input]} {
    error "handoff-check: missing $input"
  }
}
set lines {}
set failures {}

# Ports of the RTL, bit by bit
set in [open $rtl_file]
set text [read $in]
close $in
set start [string first "module grus_swa" $text]
set end [string first "\n);" $text $start]
if {$start < 0 || $end < 0} {
  error "handoff-check: no port list of grus_swa in $rtl_file"
}
set rtl_ports {}
set rtl_buses [dict create]
foreach line [split [string range $text $start $end] \n] {
  if {![regexp {^\s*(input|output|inout)\s+(?:logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)} $line -> direction msb lsb name]} {
    continue
  }
  dict set rtl_buses $name [list $direction $msb $lsb]
  if {$msb eq ""} {
    lappend rtl_ports $name
  } else {
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      lappend rtl_ports $name\[$bit\]
    }
  }
}
set rtl_ports [lsort $rtl_ports]

# Report and verdict
proc finish {} {
  global lines failures corner report_file lib_ports roles
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  foreach failure $failures {
    lappend lines "  failed: $failure"
  }
  set arcs [lmap role {"Reg Clk to Q" setup hold} {expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}}]
  lappend lines [format "handoff-check: %s at %s, %d pins, %d clock-to-output, %d setup and %d hold arcs" $verdict \
    $corner [llength $lib_ports] {*}$arcs]

  file mkdir [file dirname $report_file]
  set out [open $report_file w]
  foreach line $lines {
    puts $out $line
    puts $line
  }
  close $out
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# LEF
read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster grus_swa]
if {$master eq "NULL"} {
  error "handoff-check: no macro grus_swa in $lef_file"
}
set width [$master getWidth]
set height [$master getHeight]

set lef_ports {}
set supply {}
set pin_layers [dict create]
set edges [dict create]
set bus_x [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    lappend supply "$name [llength $boxes] shapes on $layers"
    continue
  }
  lappend lef_ports $name
  if {[llength $boxes] != 1} {
    lappend failures "LEF pin $name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  dict incr pin_layers [[$box getTechLayer] getName]
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $width} {
    set edge east
  } elseif {[$box yMax] == $height} {
    set edge north
  } elseif {[$box yMin] == 0} {
    set edge south
  } else {
    lappend failures "LEF pin $name is off the edge"
    continue
  }
  dict incr edges $edge
  if {[regexp {^fbus_([ns])_(.+)$} $name -> side rest]} {
    dict set bus_x $rest $side [expr {[$box xMin] + [$box xMax]}]
  }
}
set lef_ports [lsort $lef_ports]

set bus_apart 0
dict for {bit sides} $bus_x {
  if {![dict exists $sides n] || ![dict exists $sides s] || [dict get $sides n] != [dict get $sides s]} {
    incr bus_apart
  }
}

set obstructions [dict create]
foreach box [$master getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}

lappend lines "LEF $lef_file"
lappend lines [format "  %d signal pins, RTL %d; by layer %s; by edge %s" [llength $lef_ports] \
  [llength $rtl_ports] $pin_layers $edges]
lappend lines "  feature bus: [dict size $bus_x] bits, $bus_apart with north and south pins at different x"
foreach entry $supply {
  lappend lines "  supply $entry"
}
lappend lines "  obstructions by layer: $obstructions"
if {$lef_ports ne $rtl_ports} {
  lappend failures "LEF pins differ from the RTL ports"
}
if {$bus_apart} {
  lappend failures "$bus_apart feature-bus bits with north and south pins apart"
}

# Liberty
read_liberty $lib_file
set cell [lindex [get_lib_cells */grus_swa] 0]
set roles [dict create]
set timed [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  if {$role eq "Reg Clk to Q" && [$arc_set sdf_cond] ne ""} {
    set role "Reg Clk to Q early"
  }
  dict incr roles $role
  dict set timed [[$arc_set to] name] 1
}

# Bit ports of the cell. OpenSTA lists each bus as a port of its own too.
set names [lmap pin [get_lib_pins [get_full_name $cell]/*] {get_name $pin}]
set lib_ports {}
foreach name $names {
  if {[lsearch -glob $names "$name\\\[*"] < 0} {
    lappend lib_ports $name
  }
}
set lib_ports [lsort $lib_ports]
set untimed {}
foreach name $lib_ports {
  if {![dict exists $timed $name]} {
    lappend untimed $name
  }
}

lappend lines "Liberty $lib_file"
lappend lines [format "  %d pins, arcs by kind %s" [llength $lib_ports] $roles]
lappend lines [format "  %d pins without an arc: %s" [llength $untimed] $untimed]
if {$lib_ports ne $rtl_ports} {
  lappend failures "Liberty pins differ from the RTL ports"
}
if {$untimed ne [lsort $untimed_expected]} {
  lappend failures "pins without an arc differ from the expected [llength $untimed_expected]"
}
if {[llength $failures]} {
  finish
}

# A netlist with the block alone, each port wired to a top port of its name
set out [open $wrapper_file w]
puts $out "module grus_swa_wrapper ([join [dict keys $rtl_buses] {, }]);"
dict for {name entry} $rtl_buses {
  lassign $entry direction msb lsb
  puts $out [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $out "  grus_swa u_block ([join [lmap name [dict keys $rtl_buses] {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper_file
link_design grus_swa_wrapper

# Figures through the model, from the clock's edge at the port
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_propagated_clock [all_clocks]

# The model's delay arcs come without the on-chip variation derate, which the
# top applies to them as to its own cells, while its checks carry it already.
# The derate of the constraints is set here, as the top will set it.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_load $load [get_ports gth_req_valid]
set_output_delay 0 -clock clk_core [get_ports gth_req_valid]
set_input_delay 0 -clock clk_core [get_ports vox_valid]

set path [lindex [find_timing_paths -to [get_ports gth_req_valid] -path_delay max] 0]
set model_output [get_property [lindex [get_property $path points] end] arrival]
set setup_slack 1e30
foreach path [find_timing_paths -from [get_ports vox_valid] -path_delay max] {
  set setup_slack [expr {min($setup_slack, [get_property $path slack])}]
}
set model_setup [expr {$period - $setup_slack}]

set flat [dict create]
set in [open $flat_file]
foreach line [split [read $in] \n] {
  if {[llength $line] == 3} {
    dict set flat [lindex $line 0] [lindex $line 2]
  }
}
close $in

lappend lines "figures at $corner, model against the flat design, in ps"
foreach {label key model} [list "clock to gth_req_valid, 5 fF" clock_to_output $model_output \
                             "setup of vox_valid" setup $model_setup] {
  set reference [dict get $flat $key]
  lappend lines [format "  %-30s %8.1f %8.1f %+6.1f" $label $model $reference [expr {$model - $reference}]]
  if {abs($model - $reference) > $tolerance} {
    lappend failures "$label is [format %.1f $model] ps in the model and [format %.1f $reference] ps flat"
  }
}

finish
