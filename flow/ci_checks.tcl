# Checks of a placed database for CI: constraints that match nothing,
# unconstrained endpoints, illegal macros, unconnected supplies

source [file join [file dirname [info script]] load.tcl]

set failures 0
proc verdict {ok text {details {}}} {
  global failures
  if {$ok} {
    puts "ci: pass  $text"
  } else {
    puts "ci: FAIL  $text"
    foreach line [lrange $details 0 9] {
      puts "ci:         $line"
    }
    incr failures
  }
}

proc problem_lines {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\[(WARNING|ERROR)|^Error} $line]} {
      lappend found $line
    }
  }
  return $found
}

read_views SS
read_db $::env(CI_DB)
set block [ord::get_db_block]

# Constraints, read in functional mode as sign-off reads them
set ::scan_free 0
set text ""
set read_ok [expr {![catch {with_output_to_variable text [list read_sdc $::env(CI_SDC)]}]}]
set problems [problem_lines $text]
verdict [expr {$read_ok && [llength $problems] == 0}] "every constraint of $::env(CI_SDC) matches" $problems
source $platform/setRC.tcl
estimate_parasitics -placement

set text ""
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
set problems [problem_lines $text]
verdict [expr {[llength $problems] == 0}] "no unconstrained endpoint or unclocked register" [split [string trim $text] "\n"]

# Macros: placed, fixed, inside the core, on the manufacturing grid, turned
# only by mirroring, and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [macros] {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "turned [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [$box xMax] > [lindex $other_box 0] &&
        [$box yMin] < [lindex $other_box 3] && [$box yMax] > [lindex $other_box 1]} {
      lappend faults "overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  verdict [expr {[llength $faults] == 0}] "macro $name legal" $faults
}
set text ""
set legal [expr {![catch {with_output_to_variable text {check_placement -verbose}}]}]
verdict $legal "placement legal" [problem_lines $text]

# Supplies: every supply pin on its net, and each net one piece
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $open] == 0}] "every supply pin on its net" $open
foreach net [list $power_net $ground_net] {
  set text ""
  set whole [expr {![catch {with_output_to_variable text [list check_power_grid -net $net]}]}]
  verdict $whole "supply $net in one piece" [problem_lines $text]
}

puts "ci: $failures failed"
if {$failures} {
  exit 1
}
