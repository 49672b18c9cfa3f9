# Clock tree of release 1.2 by the tree builder, with each memory on a
# buffer of its own that taps the tree early, so that the memories are
# clocked before the registers that feed them

source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] settings.tcl]

open_stage 8_place_detail.odb {SS FF}
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

set macro_clocks {}
foreach inst [macros] {
  set pin [$inst findITerm clk]
  lappend macro_clocks $inst [$pin getNet]
  $pin disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_options

# Leaves of one size to another of less internal power (settings). The
# memories' taps are chosen after this, on the resized tree.
lassign $clock_leaf_resize leaf_from leaf_to
set resized 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]] && [[$inst getMaster] getName] eq $leaf_from} {
    $inst swapMaster [[ord::get_db] findMaster $leaf_to]
    incr resized
  }
}
puts "tree: $resized leaf buffers from $leaf_from to $leaf_to"

# Each memory gets its own buffer beside its clock pin. Its input taps the
# tree at the input of a clock buffer within reach, the one whose arrival at
# SS lies closest to the registers' mean less the memory offset and the
# buffer's own delay with its wire.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [clock_port $net] eq "clk_core"} {
      lappend registers [get_pins [$inst getName]/CLK]
    }
  }
}
proc mean_of {values} {
  return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set aim [expr {[mean_of [lmap pin $registers {get_property $pin arrival_max_rise}]] - $memory_clock_offset - $memory_buffer_delay}]

set taps {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [clock_port [[$inst findITerm A] getNet] 0] eq "clk_core"} {
    lassign [[$inst findITerm A] getAvgXY] found x y
    lappend taps [list $inst $x $y [get_property [get_pins [$inst getName]/A] arrival_max_rise]]
  }
}

proc hook_memory {inst index aim} {
  global block taps memory_tap_reach
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap driver tx ty arrival
    set distance [microns [expr {abs($tx - $x) + abs($ty - $y)}]]
    if {$distance > $memory_tap_reach} {
      continue
    }
    set cost [expr {abs($arrival + 0.3 * $distance - $aim)}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "tree: no clock buffer of clk_core within $memory_tap_reach um of [$inst getName]"
  }
  lassign $best driver tx ty arrival
  set feed [[$driver findITerm A] getNet]
  set buffer [$block findInst sram_clock_buffer_$index]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [$driver getMaster] sram_clock_buffer_$index]
    set leaf [odb::dbNet_create $block sram_clock_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
  } else {
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $feed
  puts [format "tree: %s clocked by %s, fed from %s (%.1f ps at SS, aim %.1f) %.1f um away" \
    [$inst getName] [$buffer getName] [$feed getName] $arrival $aim [microns [expr {abs($tx - $x) + abs($ty - $y)}]]]
}

# A second pass corrects each memory's aim by what the first one missed.
set index 0
set aims {}
foreach {inst net} $macro_clocks {
  hook_memory $inst $index $aim
  lappend aims $aim
  incr index
}
estimate_parasitics -placement
set mean [mean_of [lmap pin $registers {get_property $pin arrival_max_rise}]]
set index 0
foreach {inst net} $macro_clocks {
  set miss [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] - ($mean - $memory_clock_offset)}]
  hook_memory $inst $index [expr {[lindex $aims $index] - $miss}]
  incr index
}
detailed_placement
global_connect

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Memories' clock arrival against the mean of the registers
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [clock_port $net] eq "clk_core"} {
      lappend registers [get_pins [$inst getName]/CLK]
    }
  }
}
set ss [lmap pin $registers {get_property $pin arrival_max_rise}]
set ff [lmap pin $registers {get_property $pin arrival_min_rise}]
set ss_mean [expr {[::tcl::mathop::+ {*}$ss] / [llength $ss]}]
set ff_mean [expr {[::tcl::mathop::+ {*}$ff] / [llength $ff]}]
puts [format "tree: registers of clk_core: %d, SS mean %.1f (%.1f to %.1f) ps, FF mean %.1f (%.1f to %.1f) ps" \
  [llength $registers] $ss_mean [tcl::mathfunc::min {*}$ss] [tcl::mathfunc::max {*}$ss] \
  $ff_mean [tcl::mathfunc::min {*}$ff] [tcl::mathfunc::max {*}$ff]]
foreach {inst net} $macro_clocks {
  set pin [get_pins [$inst getName]/clk]
  puts [format "tree: %s clock at SS %.1f ps (%.1f before the mean), at FF %.1f ps (%.1f before)" [$inst getName] \
    [get_property $pin arrival_max_rise] [expr {$ss_mean - [get_property $pin arrival_max_rise]}] \
    [get_property $pin arrival_min_rise] [expr {$ff_mean - [get_property $pin arrival_min_rise]}]]
}

save_stage 9_tree
