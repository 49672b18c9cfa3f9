# Common start of every stage

source [file join [file dirname [info script]] settings.tcl]
file mkdir $build_dir/reports

proc corner_libraries {corner} {
  global lib_dir vt_names macro_masters
  set files {}
  foreach {vt name} $vt_names {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }

  # The memories have a typical view only, used at every corner.
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# Timing views. The slow corner comes first, so
# that it is the corner of every command that names none.
proc read_views {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
      foreach lib [corner_libraries $corner] {
        read_liberty -corner [string tolower $corner] $lib
      }
    }
  } else {
    foreach lib [corner_libraries [lindex $corners 0]] {
      read_liberty $lib
    }
  }
}

# The functional SDC with the scan ports timed as in shift mode, so that
# shift paths get hold repair too.
proc read_constraints {} {
  global platform dont_use hold_cells
  set ::scan_free 1
  set_mode func
  read_sdc $::env(SDC_FUNC)
  source $platform/setRC.tcl

  # The platform leaves M8 and M9 without resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Clock wires are estimated on M5, where the tree is routed, not at the
  # platform's 51 ohm/um.
  set_wire_rc -clock -layer M5

  set_dont_use $dont_use
  set_dont_use $hold_cells
}

# Shift mode beside the functional one, for hold. In the functional SDC
# scan_in[16] counts from clk_core, and its path to the first flop of the
# clk_cfg chain is a crossing without a hold check there.
proc add_shift_mode {} {
  read_sdc -mode shift $::env(SDC_SHIFT)
  define_scene shift_ss -mode shift -liberty [corner_libraries SS]
  define_scene shift_ff -mode shift -liberty [corner_libraries FF]
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# The HB delay cells serve hold repair alone, so they are freed only around it.
proc repair_hold {args} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold {*}$args
  set_dont_use $hold_cells
}

# Hold repair puts weak delay cells on nets whose length they can't always
# drive, and no later step repairs slew. Slew, capacitance and fanout are
# therefore repaired after it, and hold is judged once more, so that neither
# repair leaves a miss of the other behind.
proc repair_hold_and_design {stage {label ""}} {
  global hold_margin
  for {set round 1} {$round <= 2} {incr round} {
    repair_hold -hold_margin $hold_margin
    report_hold_cells $stage "${label}round $round, after hold repair"
    repair_design -slew_margin 10 -cap_margin 10
    report_hold_cells $stage "${label}round $round, after slew and capacitance repair"
    if {[sta::worst_slack -min] >= 0} {
      return
    }
  }
  error "$stage: hold slack [format %.1f [sta::worst_slack -min]] ps after slew repair"
}

# Place and master of every cell, to find what a repair touched
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Nets of cells that are new, moved or resized since cell_places lose their
# wires, so that incremental routing takes them again. Gives their count.
proc unroute_touched_nets {before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}

# Delay cells and the worst slew that one drives, over every scene, which is
# the slow corner's
proc report_hold_cells {stage step} {
  global build_dir
  set count 0
  set worst 0.0
  set worst_pin none
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    incr count
    set pin [get_pins [$inst getName]/Y]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set line [format "%s: %s: %d HB cells, worst HB output slew %.1f ps (%s)" $stage $step $count $worst $worst_pin]
  puts "hold cells: $line"
  set out [open $build_dir/reports/$stage.hold_cells.txt a]
  puts $out $line
  close $out
}

# Stops the stage on any slew, capacitance or fanout miss, or negative hold
proc check_repaired {stage} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  set hold [sta::worst_slack -min]
  puts [format "check: %s: slew %d, capacitance %d, fanout %d misses, hold %.1f ps" $stage $slew $cap $fanout $hold]
  return [expr {$slew == 0 && $cap == 0 && $fanout == 0 && $hold >= 0}]
}

# A hook file of the layout tool may define after_open_stage, for settings
# that are stored in the design.
proc open_stage {db corners} {
  global build_dir
  read_views $corners
  read_db $build_dir/$db
  read_constraints
  if {[llength [info procs ::after_open_stage]]} {
    ::after_open_stage
  }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Centres of the M9 straps, in microns, as the power grid lays them: VDD
# first, then VDD and VSS alternating at half the pitch, a quarter pitch into
# the core.
proc strap_columns {} {
  global strap_width strap_pitch
  set core [[ord::get_db_block] getCoreArea]
  set lx [microns [$core xMin]]
  set ux [microns [$core xMax]]
  set columns {}
  for {set x [expr {$lx + $strap_pitch / 4.0}]} {$x + $strap_width / 2.0 < $ux} {set x [expr {$x + $strap_pitch / 2.0}]} {
    lappend columns $x
  }
  return $columns
}

# Clock port behind a clock net, through clock gates, buffers and inverters.
# With gates 0, a net behind a clock gate gives "".
proc clock_port {net {gates 1}} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input ne "NULL" && !$gates} {
      return ""
    }
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
