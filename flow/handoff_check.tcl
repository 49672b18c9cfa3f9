# Timing model of one mode and corner read back against the RTL and flat timing

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]

set mode $::env(HANDOFF_MODE)
set corner [string tolower $::env(HANDOFF_CORNER)]
set lib_file $::env(HANDOFF_LIB)
set flat_file $::env(HANDOFF_FLAT)
set rtl_file $::env(HANDOFF_RTL)
set report_file $::env(HANDOFF_REPORT)
set wrapper_file [file rootname $report_file].wrapper.v
set tolerance 2.0 ;# ps between the model and the flat design
set load 5.0 ;# fF on every output, as in the constraints

foreach input [list $lib_file $flat_file $rtl_file] {
  if {![file exists $input]} {
    error "handoff-check: missing $input"
  }
}
set lines {}
set failures {}

# Ports of the RTL, bit by bit
set rtl_buses [rtl_buses $rtl_file]
set rtl_ports [rtl_bits $rtl_buses]

# Report and verdict
proc finish {} {
  global lines failures mode corner report_file lib_ports roles
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  foreach failure $failures {
    lappend lines "  failed: $failure"
  }
  set arcs [lmap role {"Reg Clk to Q" setup hold} {expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}}]
  lappend lines [format "handoff-check: %s, %s model at %s, %d pins, %d clock-to-output, %d setup and %d hold arcs" \
    $verdict $mode $corner [llength $lib_ports] {*}$arcs]

  file mkdir [file dirname $report_file]
  set out [open $report_file w]
  foreach line $lines {
    puts $out $line
    puts $line
  }
  close $out
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Arcs of the model
read_liberty $lib_file
set cell [lindex [get_lib_cells */grus_swa] 0]
if {$cell eq ""} {
  error "handoff-check: no cell grus_swa in $lib_file"
}
set roles [dict create]
set timed [dict create]
set arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  if {$role eq "Reg Clk to Q" && [$arc_set sdf_cond] ne ""} {
    set role "Reg Clk to Q early"
  }
  dict incr roles $role
  set to [[$arc_set to] name]
  dict set timed $to 1
  dict lappend arcs $to [list $role [[$arc_set from] name]]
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

# Pins that carry no arc by design. In both modes the test controls are held
# by case analysis, cfg_addr[1:0] and vox_data[62:32] are not read, and the
# low five address bits of both memory ports are tied to 0. Shift mode holds
# the reset pins too.
set untimed_expected {scan_en test_mode cfg_addr[1] cfg_addr[0]
  gth_req_addr[4] gth_req_addr[3] gth_req_addr[2] gth_req_addr[1] gth_req_addr[0]
  sct_addr[4] sct_addr[3] sct_addr[2] sct_addr[1] sct_addr[0]}
for {set bit 32} {$bit <= 62} {incr bit} {
  lappend untimed_expected vox_data\[$bit\]
}
if {$mode eq "shift"} {
  lappend untimed_expected rst_core_n rst_cfg_n
}
if {$untimed ne [lsort $untimed_expected]} {
  lappend failures "pins without an arc differ from the expected [llength $untimed_expected]"
}

# Every chain's ends against the clock of that chain: 0 to 15 on clk_core,
# 16 on clk_cfg
for {set chain 0} {$chain <= 16} {incr chain} {
  set clock [expr {$chain == 16 ? "clk_cfg" : "clk_core"}]
  foreach {port wanted} [list scan_in\[$chain\] {setup hold} scan_out\[$chain\] {{Reg Clk to Q}}] {
    set found [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}]
    foreach role $wanted {
      if {[list $role $clock] ni $found} {
        lappend failures "$port has no $role arc from $clock"
      }
    }
    foreach arc $found {
      if {[lindex $arc 1] ne $clock} {
        lappend failures "$port has a [lindex $arc 0] arc from [lindex $arc 1]"
      }
    }
  }
}
if {[llength $failures]} {
  finish
}

# Clock tables of the model: the first entry of each table, at zero input
# slew, in the group of each clock pin
set in [open $lib_file]
set text [read $in]
close $in
set model [dict create]
foreach clock {clk_core clk_cfg} {
  set start [string first "pin(\"$clock\")" $text]
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  foreach {type key} {min_clock_tree_path insertion_min max_clock_tree_path insertion_max minimum_period period} {
    if {![regexp "timing_type : $type;\[^v\]*values\\(\"(\[-0-9.eE+\]+)" $group -> value]} {
      error "handoff-check: no $type of $clock in $lib_file"
    }
    dict set model $key $clock $value
  }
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

set flat [dict create]
set in [open $flat_file]
foreach line [split [read $in] \n] {
  if {[llength $line] == 3} {
    dict set flat [lindex $line 0] [lindex $line 1] [lindex $line 2]
  }
}
close $in

# The model's delay arcs and clock tree paths come without the on-chip
# variation derate, which the top applies to them as to its own cells, while
# its checks carry it already. The derate of the constraints is set here, as
# the top will set it.
set derate_early 0.95
set derate_late 1.05
foreach clock {clk_core clk_cfg} {
  create_clock -name $clock -period [dict get $flat clock $clock] [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late
set_load $load [all_outputs]

set figures {}
foreach clock {clk_core clk_cfg} {
  lappend figures [list "$clock insertion, earliest" insertion_min $clock \
    [expr {[dict get $model insertion_min $clock] * $derate_early}]]
  lappend figures [list "$clock insertion, latest" insertion_max $clock \
    [expr {[dict get $model insertion_max $clock] * $derate_late}]]
}
dict for {kind entries} $flat {
  if {$kind ni {clock_to_output setup hold}} {
    continue
  }
  dict for {name reference} $entries {
    set port [get_ports $name]
    set clock [expr {[string match {*\[16\]} $name] || [string match cfg_* $name] ? "clk_cfg" : "clk_core"}]
    set period [get_property [get_clocks $clock] period]
    if {$kind eq "clock_to_output"} {
      set_output_delay 0 -clock $clock $port
      set path [lindex [find_timing_paths -to $port -path_delay max] 0]
      set value [expr {$path eq "" ? "none" : [get_property [lindex [get_property $path points] end] arrival]}]
    } else {
      set_input_delay 0 -clock $clock $port
      set side [expr {$kind eq "setup" ? "max" : "min"}]
      set slack ""
      foreach path [find_timing_paths -from $port -path_delay $side] {
        set slack [expr {$slack eq "" ? [get_property $path slack] : min($slack, [get_property $path slack])}]
      }
      set value [expr {$slack eq "" ? "none" : ($kind eq "setup" ? $period - $slack : -$slack)}]
    }
    lappend figures [list [string map {_ " "} $kind] $kind $name $value]
  }
}
lappend figures [list "clk_core minimum period" period clk_core [dict get $model period clk_core]]

lappend lines "figures at $corner, model against the flat design, in ps"
foreach figure $figures {
  lassign $figure label kind name value
  if {![dict exists $flat $kind $name]} {
    lappend failures "no flat figure $kind $name in $flat_file"
    continue
  }
  set reference [dict get $flat $kind $name]
  if {$value eq "none"} {
    lappend failures "the model gives no $kind figure for $name"
    continue
  }
  set label [expr {$kind in {insertion_min insertion_max period} ? $label : "$label $name"}]
  lappend lines [format "  %-34s %8.1f %8.1f %+6.1f" $label $value $reference [expr {$value - $reference}]]
  if {abs($value - $reference) > $tolerance} {
    lappend failures "$label is [format %.1f $value] ps in the model and [format %.1f $reference] ps flat"
  }
}

finish
