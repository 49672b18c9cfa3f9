# The acc_loop cone of a synthesized netlist: its cells, its deepest path in
# cells, and its worst path at SS with ideal clocks and no wires

source [file join [file dirname [info script]] .. load.tcl]

foreach name {CONE_NETLIST CONE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "cone: $name is not set"
  }
}
if {![file readable $::env(CONE_NETLIST)]} {
  error "cone: $::env(CONE_NETLIST) cannot be read"
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_views SS
read_verilog $::env(CONE_NETLIST)
link_design $top
read_constraints

# Data pins of the accumulator registers
set ends {}
foreach cell [get_cells -hierarchical $acc_registers] {
  if {[get_property $cell is_sequential]} {
    lappend ends {*}[get_pins -of_objects $cell -filter "direction == input && name == D"]
  }
}
if {![llength $ends]} {
  error "cone: no accumulator register matches $acc_registers"
}

# Cone cells up to the registers that launch into it
set cone {}
foreach cell [get_fanin -to $ends -flat -only_cells] {
  if {[get_full_name $cell] ne "" && ![get_property $cell is_sequential]} {
    lappend cone $cell
  }
}

proc stages {path} {
  set count 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr count
    }
  }
  return $count
}

# Worst path of each accumulator register, and the deepest of them in cells
set paths [find_timing_paths -path_delay max -group_path_count [llength $ends] -endpoint_path_count 1 -path_group acc_loop]
if {![llength $paths]} {
  error "cone: no acc_loop path"
}
set path [lindex $paths 0]
set deepest 0
foreach other $paths {
  set deepest [expr {max($deepest, [stages $other])}]
}

set report [open $::env(CONE_REPORT) w]
puts $report "netlist $::env(CONE_NETLIST)"
puts $report "acc_loop registers [llength $ends], cone cells [llength $cone]"
puts $report "deepest of the registers' worst paths: $deepest cells, over [llength $paths] paths"
puts $report [format "worst acc_loop path: %d cells, slack %.1f ps at SS (ideal clocks, no wires), %s to %s" \
  [stages $path] [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
close $report
puts "cone: PASS, [llength $cone] cells"
