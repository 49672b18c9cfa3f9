# LEF abstract read back against the RTL and the kit's antenna rules

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]

set lef_file $::env(HANDOFF_LEF)
set rtl_file $::env(HANDOFF_RTL)
set report_file $::env(HANDOFF_REPORT)
set technology [expr {[info exists ::env(HANDOFF_TECH_LEF)] ? $::env(HANDOFF_TECH_LEF) : $tech_lef}]

foreach input [list $technology $lef_file $rtl_file] {
  if {![file exists $input]} {
    error "handoff-check: missing $input"
  }
}
set lines {}
set failures {}

# Ports of the RTL, bit by bit
set rtl_ports [rtl_bits [rtl_buses $rtl_file]]

read_lef $technology
read_lef $lef_file
set master [[ord::get_db] findMaster grus_swa]
if {$master eq "NULL"} {
  error "handoff-check: no macro grus_swa in $lef_file"
}
set width [$master getWidth]
set height [$master getHeight]

# Pins, their layers and edges
set lef_ports {}
set supply {}
set pin_layers [dict create]
set edges [dict create]
set bus_x [dict create]
set with_antenna 0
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
  if {[$mterm hasDefaultAntennaModel] && [llength [$mterm getDiffArea]]} {
    incr with_antenna
  }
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
if {[dict size $bus_x] != 528 || $bus_apart} {
  lappend failures "$bus_apart of [dict size $bus_x] feature-bus bits with north and south pins apart"
}

# Antenna figures
# The abstract carries no gate or diffusion areas because the kit has no
# antenna rule for the top's check to apply them to. Should the technology
# LEF gain a rule, every signal pin needs both areas.
set ruled {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    lappend ruled [$layer getName]
  }
}
lappend lines [format "  antenna: %d of %d layers of %s have a rule; %d of %d signal pins carry gate and diffusion areas" \
  [llength $ruled] [llength [[ord::get_db_tech] getLayers]] [file tail $technology] $with_antenna [llength $lef_ports]]
if {[llength $ruled] && $with_antenna < [llength $lef_ports]} {
  lappend failures "[llength $ruled] layers have antenna rules ([join $ruled {, }]), and\
    [expr {[llength $lef_ports] - $with_antenna}] signal pins lack gate or diffusion areas"
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure $failures {
  lappend lines "  failed: $failure"
}
lappend lines [format "handoff-check: %s, LEF with %d signal pins and %d supply pins" $verdict \
  [llength $lef_ports] [llength $supply]]
file mkdir [file dirname $report_file]
set out [open $report_file w]
foreach line $lines {
  puts $out $line
  puts $line
}
close $out
exit [expr {$verdict eq "PASS" ? 0 : 1}]
