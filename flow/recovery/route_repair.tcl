# Repair on the extracted wires of the routed design, to the flow's hold
# margin. A round runs while any endpoint lies below the margin, so that the
# routed wires leave no hold closer than the margin that the tree stage and
# global routing repaired to.

source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] .. report.tcl]
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage 11_route_detail.odb {SS FF}
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

proc extract {name} {
  global build_dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}

proc clean {} {
  global hold_margin
  return [expr {[check_repaired 12_route_repair] && [sta::worst_slack -min] >= $hold_margin && [sta::worst_slack -max] >= 0}]
}

file delete $build_dir/reports/12_route_repair.hold_cells.txt
file copy -force $build_dir/11_route_detail.spef $build_dir/12_route_repair.spef
read_spef $build_dir/12_route_repair.spef
report_hold_cells 12_route_repair "routed"

for {set round 1} {![clean] && $round <= 2} {incr round} {
  set before [cell_places]

  global_route -start_incremental
  repair_timing -setup
  repair_hold_and_design 12_route_repair "stage round $round, "
  detailed_placement
  check_placement

  puts "route repair: round $round, [unroute_touched_nets $before] nets to route again"

  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -output_drc $build_dir/reports/12_route_repair.drc.rpt -verbose 1
  global_connect

  extract 12_route_repair
  report_hold_cells 12_route_repair "stage round $round, rerouted"
}
if {![clean]} {
  error [format "12_route_repair: setup %.1f ps, hold %.1f ps against the %s ps margin, or electrical misses, after two rounds" \
    [sta::worst_slack -max] [sta::worst_slack -min] $hold_margin]
}

# Power recovery
# Cells of the low threshold voltages draw more internal and leakage power
# than their regular twins (scan flops about three times as much in sign-off's
# workload). Each cell outside the clock network that has the slack goes back
# to its regular twin, which has the same footprint and pins, so no wire
# changes. Swaps on paths that then fall below the setup margin, and on nets
# that then miss a slew or capacitance limit, are taken back until none is
# left there.
set db [ord::get_db]
set block [ord::get_db_block]
set plain_names [dict create]
foreach inst [$block getInsts] {
  dict set plain_names [string map {\\ ""} [$inst getName]] [$inst getName]
}

proc slack_through {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells of the clock network: those that drive a clock net
proc in_clock_network {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc revert {name} {
  global block db swapped
  [$block findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
  dict unset swapped $name
}

# Cells on the paths of the ports that vt_swap_keep_ports names keep their
# threshold voltage: the registers and logic behind those inputs and ahead of
# those outputs. Release 1.2 names none.
set kept [dict create]
if {[info exists vt_swap_keep_ports] && [llength $vt_swap_keep_ports]} {
  set kept_inputs [get_ports -quiet $vt_swap_keep_ports -filter "direction == input"]
  set kept_outputs [get_ports -quiet $vt_swap_keep_ports -filter "direction == output"]
  if {![llength $kept_inputs] || ![llength $kept_outputs]} {
    error "power recovery: vt_swap_keep_ports $vt_swap_keep_ports names no input or no output"
  }
  foreach cell [concat [get_fanout -from $kept_inputs -flat -only_cells] [get_fanin -to $kept_outputs -flat -only_cells]] {
    if {[get_full_name $cell] ne ""} {
      dict set kept [get_full_name $cell] 1
    }
  }
  puts "power recovery: [dict size $kept] cells on the paths of [llength $kept_inputs] inputs and [llength $kept_outputs] outputs keep their threshold voltage"
}

# Swaps on nets that miss slew or capacitance go back. Gives their count.
proc revert_electrical {} {
  global plain_names swapped
  set reverted 0
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators}
    set found 0
    foreach line [split $violators \n] {
      if {![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      incr found
      set net [get_nets -quiet -of_objects [get_pins $name]]
      foreach pin [get_pins -quiet -of_objects $net] {
        set plain [get_full_name [get_property $pin instance]]
        if {[dict exists $plain_names $plain] && [dict exists $swapped [dict get $plain_names $plain]]} {
          revert [dict get $plain_names $plain]
          incr reverted
        }
      }
    }
    if {!$found} {
      error "power recovery: slew or capacitance misses, and no pin read from: [string range $violators 0 400]"
    }
  }
  return $reverted
}

# One round of swaps for the cells that match: sequential (1) or not (0)
proc recover {sequential} {
  global block db swapped plain_names vt_swap_slack vt_swap_margin kept hold_margin
  set swapped [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] != $sequential
        || ![regexp {^(\w+)_ASAP7_75t_(L|SL)$} $master -> base vt] || [$db findMaster ${base}_ASAP7_75t_R] eq "NULL"
        || [string match ICG* $base] || [in_clock_network $inst]
        || [dict exists $kept [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    if {[slack_through $inst] >= $vt_swap_slack} {
      dict set swapped [$inst getName] $master
    }
  }
  set candidates [dict size $swapped]
  set electrical 0
  set held 0
  dict for {name master} $swapped {
    regexp {^(.*)_ASAP7_75t_} $master -> base
    [$block findInst $name] swapMaster [$db findMaster ${base}_ASAP7_75t_R]
  }
  for {set pass 1} {$pass <= 20} {incr pass} {
    set reverted 0

    # A regular-threshold flop needs more hold time than its faster twin, so
    # a swapped register that captures a path below the hold margin goes back.
    if {[sta::worst_slack -min] < $hold_margin} {
      foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $hold_margin] {
        set plain [get_full_name [get_property [get_property $path endpoint] instance]]
        if {[dict exists $plain_names $plain] && [dict exists $swapped [dict get $plain_names $plain]]} {
          revert [dict get $plain_names $plain]
          incr reverted
          incr held
        }
      }
    }
    if {[sta::worst_slack -max] < $vt_swap_margin} {
      foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max $vt_swap_margin] {
        foreach point [get_property $path points] {
          set plain [get_full_name [get_property [get_property $point pin] instance]]
          if {[dict exists $plain_names $plain] && [dict exists $swapped [dict get $plain_names $plain]]} {
            revert [dict get $plain_names $plain]
            incr reverted
          }
        }
      }
    }
    set taken_back [revert_electrical]
    incr reverted $taken_back
    incr electrical $taken_back
    if {!$reverted} {
      break
    }
  }
  puts [format "power recovery: %d of %d %s with %.0f ps of slack went to the regular threshold voltage (%d taken back for slew or capacitance, %d for hold), setup %.1f ps, hold %.1f ps" \
    [dict size $swapped] $candidates [expr {$sequential ? "registers" : "other cells"}] $vt_swap_slack $electrical $held \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

# A round's revert takes back every swapped cell of a path below the margin,
# and most of them still have the slack on their own. Those go one at a time:
# each stays on the regular threshold voltage only if its own worst path
# keeps the setup margin, and swaps on nets that then miss slew or
# capacitance go back. Registers are left out, since a regular-threshold flop
# takes some 30 ps more setup at SS and none kept the margin.
proc recover_singly {} {
  global block db swapped vt_swap_margin kept
  set swapped [dict create]
  set tried 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]
        || ![regexp {^(\w+)_ASAP7_75t_(L|SL)$} $master -> base vt] || [$db findMaster ${base}_ASAP7_75t_R] eq "NULL"
        || [string match ICG* $base] || [in_clock_network $inst]
        || [dict exists $kept [string map {\\ ""} [$inst getName]]]
        || [slack_through $inst] < $vt_swap_margin} {
      continue
    }
    incr tried
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
    if {[slack_through $inst] < $vt_swap_margin} {
      $inst swapMaster [$db findMaster $master]
    } else {
      dict set swapped [$inst getName] $master
    }
  }
  set electrical [revert_electrical]
  puts [format "power recovery: %d of %d other cells with %.0f ps of slack went to the regular threshold voltage one at a time (%d taken back for slew or capacitance), setup %.1f ps, hold %.1f ps" \
    [dict size $swapped] $tried $vt_swap_margin $electrical [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Registers first, since a register's swap saves the most
recover 1
recover 0
recover_singly
if {![clean]} {
  error [format "12_route_repair: setup %.1f ps, hold %.1f ps or electrical misses after power recovery" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

save_stage 12_route_repair
report_stage 12_route_repair
