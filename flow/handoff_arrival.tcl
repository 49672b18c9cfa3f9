# Mean clock arrival, from which the port budgets of grus_swa count

# The options of a port delay command: the clock alone before the tree is
# built, and after it also the flip-flop clock pin whose arrival lies nearest
# the mean of them all, as -reference_pin.
proc at_mean_arrival {clock_name} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock_name]
  }

  # Arrivals need the tree's delays, so every real clock is propagated here,
  # before the flow's own set_propagated_clock.
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  # Rising-edge flip-flops only. The memories and clock gates are no sinks
  # of the register tree.
  set sinks {}
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {![get_property $cell is_macro] && ![get_property $cell is_clock_gate]} {
      lappend sinks $pin
    }
  }
  if {![llength $sinks]} {
    error "at_mean_arrival: $clock_name reaches no flip-flop on its rising edge"
  }

  # Each corner loaded counts. A pin's arrival is taken midway between its
  # early and late one, as report_arrival prints them to 1e-6.
  set scenes {{}}
  if {[llength [info commands ::sta::scenes]]} {
    set scenes [lmap scene [sta::scenes] {$scene name}]
  }
  set pattern "\\([string map {. \\.} $clock_name] \\^\\) r (\[-0-9.eE+]+):(\[-0-9.eE+]+)"
  set offsets [dict create]
  foreach scene $scenes {
    set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
    set middles [dict create]
    set sum 0.0
    foreach pin $sinks {
      with_output_to_variable text {report_arrival {*}$options -digits 6 $pin}
      if {![regexp $pattern $text -> early late]} {
        continue
      }
      set middle [expr {($early + $late) / 2.0}]
      dict set middles [get_full_name $pin] [list $pin $middle]
      set sum [expr {$sum + $middle}]
    }
    if {![dict size $middles]} {
      error "at_mean_arrival: no rising arrival of $clock_name at its flip-flops"
    }
    set mean [expr {$sum / [dict size $middles]}]
    dict for {name entry} $middles {
      lassign $entry pin middle
      set offset [expr {abs($middle - $mean)}]
      if {![dict exists $offsets $name] || $offset > [lindex [dict get $offsets $name] 1]} {
        dict set offsets $name [list $pin $offset]
      }
    }
  }

  # The pin whose largest offset over the corners is least, and of equal
  # ones the first by name
  set ranked [lmap name [lsort [dict keys $offsets]] {list $name {*}[dict get $offsets $name]}]
  set nearest [lindex [lsort -real -index 2 $ranked] 0]
  return [list -clock $clock_name -reference_pin [lindex $nearest 1]]
}
