# Change request on release 1.0's filled design. The cells that the patch
# file names are copied from the patched synthesis, the changed endpoints are
# moved onto them, logic that nothing reads any more is removed, and the new
# flops join a scan chain. Start cells keep their places and masters; only
# the touched nets are routed again.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

set release_dir $build_dir
set eco_dir $::env(ECO_DIR)
set stage 14_eco
source $::env(ECO_PATCH)
file mkdir $eco_dir/reports

set ::clock_tree_built 1
read_views {SS FF}
read_db $release_dir/13_fill.odb
read_constraints
if {[llength [info procs ::after_open_stage]]} {
  ::after_open_stage
}
set build_dir $eco_dir
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_spef $release_dir/12_route_repair.spef

set log [open $eco_dir/reports/$stage.log w]
proc note {text} {
  global log
  puts "eco: $text"
  puts $log $text
  flush $log
}

# Endpoint slacks in ps, below a bound, over every scene
proc endpoint_slacks {delay bound} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $bound -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# Names: the database escapes the brackets of instance names, timing
# reports don't, and get_pins takes brackets as a pattern.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc sta_name {name} {
  return [string map {\\ {}} $name]
}

proc endpoint_slack {pin delay} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $delay -to [get_pins [db_name $pin]] -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Start of the change
set hold_before [endpoint_slacks min 30]
set setup_before [sta::worst_slack -max]
set hold_worst_before [sta::worst_slack -min]
note [format "release 1.0: setup %.1f ps, hold %.1f ps, %d endpoints below 30 ps of hold" \
  $setup_before $hold_worst_before [dict size $hold_before]]

set start_places [cell_places]
remove_fillers

# Patched nets: a net that the copy reads from release 1.0 resolves to the
# net of the same register, memory pin or port. An input port is taken after
# its port buffer.
proc release_net {leaf} {
  global block
  set kind [dict get $leaf kind]
  set name [dict get $leaf name]
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
  }
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "release 1.0 has no instance $name"
  }
  set net [[$inst findITerm [dict get $leaf pin]] getNet]
  if {$net eq "NULL"} {
    error "$name/[dict get $leaf pin] drives no net in release 1.0"
  }
  return $net
}

set nets [dict create]
dict for {name leaf} [dict get $patch leaves] {
  dict set nets $name [release_net $leaf]
}
proc patched_net {name} {
  global nets block
  if {![dict exists $nets $name]} {
    set net [odb::dbNet_create $block "eco_[string map {[ _ ] _ . _ $ _} $name]"]
    if {$net eq "NULL"} {
      error "no new net for $name"
    }
    dict set nets $name $net
  }
  return [dict get $nets $name]
}

# New flops, as scan flops like every other
set touched [dict create]
set new_flops {}
foreach register [dict get $patch registers_added] {
  set master [dict get $register master]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master -> kind vt]} {
    error "new register [dict get $register name] is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_map $kind]_ASAP7_75t_$vt] [db_name [dict get $register name]]]
  dict for {pin net} [dict get $register pins] {
    if {$pin ne "CLK"} {
      [$inst findITerm $pin] connect [patched_net $net]
    }
  }
  lappend new_flops $inst
}

# Copied logic
set new_cells {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master "eco_[dict get $cell name]"]
  dict for {pin net} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[dict get $cell master] has no pin $pin"
    }
    $iterm connect [patched_net $net]
  }
  lappend new_cells $inst
}

# Changed endpoints move to the copied cones. An output port is reached
# through its port buffer.
set released_nets {}
foreach endpoint [dict get $patch endpoints] {
  set name [dict get $endpoint instance]
  if {$name eq "port"} {
    set port_net [[$block findBTerm [dict get $endpoint pin]] getNet]
    set iterm ""
    foreach candidate [$port_net getITerms] {
      if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
        set iterm [[$candidate getInst] findITerm A]
      }
    }
    if {$iterm eq ""} {
      error "output [dict get $endpoint pin] has no port buffer"
    }
  } else {
    set iterm [[$block findInst [db_name $name]] findITerm [dict get $endpoint pin]]
  }
  lappend released_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [patched_net [dict get $endpoint net]]
  dict set touched [[$iterm getNet] getName] 1
}

# Logic that nothing reads any more, up to registers, memories and ports
set removed {}
proc remove_unread {net} {
  global removed touched
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set touched [$net getName] 1
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      dict set touched [$net getName] 1
      return
    }
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
      remove_unread $input
    }
  }
}
foreach net $released_nets {
  remove_unread $net
}
note "[llength $new_flops] flops and [llength $new_cells] cells added, [llength $removed] cells removed"
set removed_file [open $eco_dir/reports/$stage.removed.txt w]
foreach entry [lsort -index 0 $removed] {
  puts $removed_file [join $entry \t]
}
close $removed_file

# Places of the new cells: each at the mean of the cells it connects to,
# repeated so that chains of new cells settle between their ends
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_insts [concat $new_flops $new_cells]
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set positions [dict create]
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $is_new [$peer getName]]} {
          if {![dict exists $positions [$peer getName]]} {
            continue
          }
          lassign [dict get $positions [$peer getName]] x y
        } else {
          lassign [inst_center $peer] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $positions [$inst getName]]} {
    error "no place found for [$inst getName]: it connects to nothing placed"
  }
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# A net of release 1.0 that the copy reads keeps its load. Where a new pin
# lies farther than tap_distance from the net's driver (an input port's
# pin), the copy reads the net through one new buffer placed at the driver,
# so that the driver sees one pin more and no long wire. Without it, the
# copy's wires loaded the core reset synchronizer's output from 1.2 to 16.2
# fF, which cost its paths 82 ps, and the test_mode pin from 0.3 to 16.6 fF.
# That was about 0.12 fF and 0.5 to 0.7 ps a micron of wire on an x1 flop's
# output, so 10 um keeps what the change adds to a release 1.0 path to a
# few picoseconds, about the hold margin's 5 ps.
set tap_distance [dbu 10.0]
set tap_buffer BUFx2_ASAP7_75t_R
set tap_master [$db findMaster $tap_buffer]
if {$tap_master eq "NULL"} {
  error "no master $tap_buffer"
}
set taps {}
dict for {name leaf} [dict get $patch leaves] {
  set net [dict get $nets $name]
  set driver ""
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [inst_center [$iterm getInst]]
    } elseif {[dict exists $is_new [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq ""} {
    error "net [$net getName], read by the copy, has no driver"
  }
  lassign $driver driver_x driver_y
  set farthest 0
  foreach iterm $sinks {
    lassign [inst_center [$iterm getInst]] x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$farthest <= $tap_distance} {
    continue
  }
  set tap [odb::dbInst_create $block $tap_master "eco_tap_[llength $taps]"]
  set tap_net [odb::dbNet_create $block "eco_tap_[llength $taps]_net"]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
  }
  $tap setLocation [expr {round($driver_x)}] [expr {round($driver_y)}]
  $tap setPlacementStatus PLACED
  dict set is_new [$tap getName] 1
  lappend new_cells $tap
  lappend taps $tap
  dict set touched [$net getName] 1
  note [format "tap %s on %s: %d new pins up to %.1f um from its driver" [$tap getName] [$net getName] \
    [llength $sinks] [microns $farthest]]
}
set new_insts [concat $new_flops $new_cells]

# Clock and scan enable of each new flop from the nearest flop clocked
# straight from clk_core, without a clock gate
proc nearest_core_flop {inst} {
  global block is_new
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 1e18
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]] || [dict exists $is_new [$other getName]]} {
      continue
    }
    lassign [inst_center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance && [clock_port [[$other findITerm CLK] getNet] 0] eq "clk_core"} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
foreach flop $new_flops {
  set neighbour [nearest_core_flop $flop]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  note "[$flop getName] clocked by [[[$flop findITerm CLK] getNet] getName], as [$neighbour getName]"
}

# Scan: the new flops go into the shortest clk_core chain that has a flop
# within 20 um of them, after that chain's nearest flop
set chain_rows {}
set table [open $release_dir/scan_chains.txt]
gets $table
while {[gets $table line] >= 0} {
  lappend chain_rows [split $line \t]
}
close $table
set chain_flops [dict create]
foreach row $chain_rows {
  lassign $row chain clock position flop
  dict lappend chain_flops $chain $flop
}
set sum_x 0
set sum_y 0
foreach flop $new_flops {
  lassign [inst_center $flop] x y
  incr sum_x $x
  incr sum_y $y
}
set center_x [expr {$sum_x / [llength $new_flops]}]
set center_y [expr {$sum_y / [llength $new_flops]}]
set choice ""
dict for {chain flops} $chain_flops {
  if {[lindex [lsearch -inline -index 0 $chain_rows $chain] 1] ne "clk_core"} {
    continue
  }
  set nearest ""
  set nearest_distance 1e18
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    lassign [inst_center [$block findInst [lindex $flops $index]]] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  if {$nearest_distance <= [dbu 20.0] &&
      ($choice eq "" || [llength $flops] < [lindex $choice 1] ||
       ([llength $flops] == [lindex $choice 1] && $nearest_distance < [lindex $choice 3]))} {
    set choice [list $chain [llength $flops] $nearest $nearest_distance]
  }
}
if {$choice eq ""} {
  error "no clk_core chain passes within 20 um of the new flops"
}
lassign $choice chain length index distance
set flops [dict get $chain_flops $chain]
set after [$block findInst [lindex $flops $index]]
set before [$block findInst [lindex $flops [expr {$index + 1}]]]

# Order of the new flops: nearest first, from the flop they follow
set order {}
set left $new_flops
set from $after
while {[llength $left]} {
  lassign [inst_center $from] x y
  set best ""
  set best_distance 1e18
  foreach flop $left {
    lassign [inst_center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  set from $best
}

set scan_net [[$before findITerm SI] getNet]
dict set touched [$scan_net getName] 1
foreach flop $order {
  [$flop findITerm SI] connect $scan_net
  set scan_net [[$flop findITerm QN] getNet]
}
[$before findITerm SI] disconnect
[$before findITerm SI] connect $scan_net
dict set touched [$scan_net getName] 1
note "chain $chain ($length flops) takes [llength $order] flops after [$after getName], [format %.1f [microns $distance]] um away"

set table [open $eco_dir/scan_chains.txt w]
puts $table "chain\tclock\tposition\tflop"
set position 0
set previous_chain ""
foreach row $chain_rows {
  lassign $row row_chain clock row_position flop
  if {$row_chain ne $previous_chain} {
    set position 0
    set previous_chain $row_chain
  }
  puts $table "$row_chain\t$clock\t$position\t$flop"
  incr position
  if {$row_chain == $chain && $row_position == $index} {
    foreach new $order {
      puts $table "$row_chain\t$clock\t$position\t[$new getName]"
      incr position
    }
  }
}
close $table

# Legal places for the new cells alone
proc legalize {} {
  global block start_places
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Start cells that moved or changed master: none may
proc moved_start_cells {} {
  global block start_places
  set moved {}
  dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[list [$inst getLocation] [[$inst getMaster] getName]] ne $place} {
      lappend moved $name
    }
  }
  return $moved
}

proc touched_nets {} {
  global block touched start_places
  set names [dict keys $touched]
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}

proc route_touched {round} {
  global block signal_layers build_dir stage rerouted
  set count 0
  global_route -start_incremental
  foreach name [touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
    incr count
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -output_drc $build_dir/reports/$stage.drc.rpt -verbose 1
  global_connect
  note "round $round: $count nets routed again"
}

proc extract {} {
  global build_dir platform stage
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  read_spef $build_dir/$stage.spef
}

# Start cells are never sized or removed by the repairs below
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

legalize
set rerouted [dict create]
route_touched 0
extract

# Repair on the extracted wires. Hold gets the margin at the new and changed
# endpoints and at those that the change took below it; setup, slew and
# capacitance are repaired only where they miss. Start cells are never sized,
# so a repair adds buffers.
set targets [dict create]
foreach inst [concat $new_flops [list $before]] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI}} {
      dict set targets "[sta_name [$inst getName]]/[[$iterm getMTerm] getName]" 1
    }
  }
}
foreach endpoint [dict get $patch endpoints] {
  if {[dict get $endpoint instance] eq "port"} {
    dict set targets [dict get $endpoint pin] 1
  } else {
    dict set targets "[dict get $endpoint instance]/[dict get $endpoint pin]" 1
  }
}

# Endpoints below the hold margin that need a delay cell: the new and
# changed ones, and those that the change took below the margin or further
# below it
proc hold_needs {} {
  global targets hold_before hold_margin
  set needs {}
  dict for {pin slack} [endpoint_slacks min $hold_margin] {
    if {[get_ports -quiet $pin] ne ""} {
      continue
    }
    if {[dict exists $targets $pin] || ![dict exists $hold_before $pin] ||
        [dict get $hold_before $pin] >= $hold_margin || $slack < [dict get $hold_before $pin] - 0.5} {
      lappend needs $pin
    }
  }
  return $needs
}

# Delay cells in front of an endpoint pin, the smallest first, until hold has
# its margin. A cell that would cost setup is a failure of the stage.
set hold_cells_added 0
proc repair_hold_at {pins} {
  global hold_margin hold_cells hold_cells_added block
  foreach pin $pins {
    set slack [endpoint_slack $pin min]
    set step 0
    while {$slack < $hold_margin} {
      if {$step == 6} {
        error "hold at $pin stays at [format %.1f $slack] ps after six delay cells"
      }
      set master [lindex $hold_cells [expr {min($step, [llength $hold_cells] - 1)}]]
      set inst [$block findInst [db_name [get_full_name [get_cells -of_objects [get_pins [db_name $pin]]]]]]
      set location [lmap value [inst_center $inst] { microns $value }]
      # A start cell keeps its place and master, but its input may move
      # behind the delay cell, so its mark is lifted around the insertion.
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      insert_buffer -buffer_cell $master -load_pins [get_pins [db_name $pin]] -location $location \
        -buffer_name eco_hold -net_name eco_hold_net
      $inst setDoNotTouch $held
      set new_slack [endpoint_slack $pin min]
      set setup [endpoint_slack $pin max]
      if {$setup < 0 || $new_slack <= $slack} {
        error "hold at $pin: a $master takes setup to [format %.1f $setup] ps and hold from $slack to $new_slack ps"
      }
      set slack $new_slack
      incr hold_cells_added
      incr step
    }
  }
}

set clean 0
for {set round 1} {$round <= 3} {incr round} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  set needs [hold_needs]
  note [format "round %d: setup %.1f ps, hold %.1f ps, %d endpoints to take to the %s ps hold margin, slew %d, capacitance %d, fanout %d misses" \
    $round $setup $hold [llength $needs] $hold_margin $slew $cap $fanout]
  if {$setup >= 0 && $hold >= 0 && [llength $needs] == 0 && $slew == 0 && $cap == 0 && $fanout == 0} {
    set clean 1
    break
  }
  if {$slew || $cap || $fanout} {
    repair_design
  }
  if {$setup < 0} {
    repair_timing -setup
  }
  repair_hold_at [hold_needs]
  note "round $round: $hold_cells_added hold cells so far"
  legalize
  route_touched $round
  extract
}
if {!$clean} {
  error "$stage: setup, hold or electrical misses remain after three rounds"
}

set moved [moved_start_cells]
if {[llength $moved]} {
  error "$stage: [llength $moved] start cells moved or resized, such as [lrange $moved 0 4]"
}

filler_placement $fill_cells
check_placement
global_connect

save_stage $stage
write_def $build_dir/$stage.def
write_verilog $build_dir/$stage.v
note [format "end: setup %.1f ps, hold %.1f ps, %d nets routed again, %d hold cells added" \
  [sta::worst_slack -max] [sta::worst_slack -min] [dict size $rerouted] $hold_cells_added]
report_stage $stage
close $log
