# Procedures of the spare stages

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Timing names carry no escapes, database names do
proc sta_name {name} {
  return [string map {\\ {}} $name]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Standard cells that carry logic: not fill, taps, macros or spares
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    return 0
  }
  return 1
}

proc scene_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# Endpoint slacks in ps below a bound, the worst over every scene
proc endpoint_slacks {delay bound} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $bound -group_path_count 10000000 \
                      -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# Setup and hold slack of every endpoint in every scene
proc write_endpoint_slacks {file} {
  set out [open $file w]
  foreach scene [scene_names] {
    foreach delay {max min} {
      set count 0
      foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 10000000 \
                          -endpoint_path_count 1 -slack_max 1e6] {
        puts $out [format "%s\t%s\t%s\t%.3f" $scene $delay [get_full_name [get_property $path_end endpoint]] \
          [get_property $path_end slack]]
        incr count
      }
      if {$count == 0} {
        error "no $delay paths in scene $scene"
      }
    }
  }
  close $out
}

# Clock pins of the registers on the paths of the given ports
proc port_register_clock_pins {patterns} {
  set ports [get_ports $patterns]
  set pins {}
  foreach pin [get_fanout -from [filter_ports $ports input] -endpoints_only] {
    set inst [get_property $pin instance]
    if {[get_property $pin direction] eq "input" && [string match *\$* [get_full_name $inst]]} {
      lappend pins [get_full_name $inst]/CLK
    }
  }
  foreach pin [get_fanin -to [filter_ports $ports output] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      lappend pins [get_full_name $pin]
    }
  }
  set found {}
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet [db_name $name]]
    if {$pin ne ""} {
      lappend found $pin
    }
  }
  return $found
}

# The constraints place the port budgets at the register nearest the mean
# clock arrival, measured when they are read. They are read again once the
# wires are extracted, so that the layouts before and after the spares are
# judged from the same kind of reference.
proc reread_constraints {} {
  set_mode func
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $::env(SDC_SHIFT)
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}
