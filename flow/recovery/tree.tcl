# Placed-trunk clock tree: a trunk placed from the floorplan, one tap for
# each sink group, subtrees under the taps, and delay ahead of each tap so
# that every group reaches the slowest group's mean arrival, or its stated
# offset before it. Taken with RECOVERY_TREE=tree. Its mean arrival came out
# far later than release 1.1's (runs/r12_recovery.rst), so the flow's
# default is tree_builder.tcl.

source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] settings.tcl]

# Sink groups of clk_core, first match wins, on names without escapes. A lane
# group is four lanes with the group registers that feed their accumulators.
set tree_groups {
  {^u_engine\.u_lane_array\.g_lane\[(\d+)\]\.}                                          lanes  4
  {^u_engine\.u_lane_array\.(?:group_digits|group_valid|group_clear|product_valid|product_clear)\[(\d+)\]} lanes 1
  {^u_engine\.u_lane_array\.score_row\[(\d+)\]}                                         lanes  64
  {^u_engine\.u_lane_array\.g_bank\[\d+\]\.u_gate\.}                                    banks  0
  {^u_engine\.u_sequencer\.}                                                            sequencer 0
  {^u_engine\.u_softmax\.(?:code_buffer|products_|reciprocal|quotient|scale_|sum|remainder|divisor|exp_|code_|mask)} softmax_south 0
  {^u_engine\.u_softmax\.}                                                              softmax 0
  {^u_engine\.u_requant\.(?:out_data|assembly)}                                         requant_out 0
  {^u_engine\.u_requant\.}                                                              requant 0
  {^u_engine\.}                                                                         engine 0
  {^u_gather\.}                                                                         gather 0
  {^u_scatter\.}                                                                        scatter 0
  {^u_window\.}                                                                         window 0
  {^u_pad\.}                                                                            pad 0
  {^u_fbus\.}                                                                           fbus 0
  {^u_(?:regs|cfg_port|reset)\.}                                                        control 0
}

# Registers that capture a west or east input port get a group of their own,
# clocked early so that a port's zero minimum delay needs no delay cells. The
# memories are clocked early too, for the 50 ps hold of their inputs.
set tree_port_groups {gth_* west sct_* west vox_* east irq_* east}
set tree_offsets {port_in_west 20 port_in_east 20 mem_west 40 mem_score 40 mem_east 40}

# The bank clock gates sit together and are the deepest sinks: their tap is
# fed from the root and drives them without a subtree.
set tree_direct_groups {banks}
set tree_unbuffered_groups {banks}

set tree_tolerance 4.0

set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set bank_buffer BUFx12f_ASAP7_75t_L
set bank_tree_levels 2

open_stage 8_place_detail.odb {SS FF}
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc center_of {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

proc add_buffer {master name x y input output} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Registers on west and east port paths
set port_edge [dict create]
foreach {pattern edge} $tree_port_groups {
  foreach pin [get_fanout -from [get_ports $pattern] -endpoints_only] {
    if {[get_property $pin direction] eq "input"} {
      dict set port_edge [plain [get_full_name [get_property $pin instance]]] $edge
    }
  }
}

# Sinks of clk_core by group
set root_net [[$block findBTerm clk_core] getNet]
set groups [dict create]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set name [plain [$inst getName]]
  set group ""
  if {[[$inst getMaster] isBlock]} {
    foreach {role spec} $macro_roles {
      if {[string match [lindex $spec 1] [$inst getName]]} {
        set group [expr {$role in $west_column ? "mem_west" : ($role in $score_column ? "mem_score" : "mem_east")}]
      }
    }
  } elseif {[dict exists $port_edge $name]} {
    set group port_in_[dict get $port_edge $name]
  } else {
    foreach {pattern base divisor} $tree_groups {
      if {[regexp $pattern $name -> index]} {
        set group $base
        if {$divisor > 0} {
          append group _[expr {$index / $divisor}]
        }
        break
      }
    }
  }
  if {$group eq ""} {
    error "tree: no sink group for [$inst getName]"
  }
  dict lappend groups $group $iterm
}

# Taps at the groups' centres
set taps [dict create]
dict for {group iterms} $groups {
  set net [clock_net ctap_$group]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [center_of $iterms] x y
  set master [expr {$group in $tree_direct_groups ? $trunk_buffer : $tap_buffer}]
  set tap [add_buffer $master ctap_buf_$group $x $y $root_net $net]
  dict set taps $group [list $tap $net $x $y]
  puts [format "tree: group %-14s %5d sinks, tap at %.1f %.1f um" $group [llength $iterms] [microns $x] [microns $y]]
}

# Trunk
# The root buffer sits inside the core beside the clk_core pin and feeds one
# branch buffer for each quadrant of the core, at the centre of its taps. The
# bank clock gates are the deepest sinks, so their tap is fed from the root
# and drives the gates, which sit together, without a subtree.
set core [$block getCoreArea]
set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_x [expr {[$core xMax] - [dbu 4.0]}]
set trunk_net [clock_net ctrunk_root]
add_buffer $trunk_buffer ctrunk_root $root_x $pin_y $root_net $trunk_net
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

set quadrants [dict create]
dict for {group tap} $taps {
  lassign $tap inst net x y
  if {$group in $tree_direct_groups} {
    set direct_net [clock_net ctrunk_root_$group]
    add_buffer $trunk_buffer ctrunk_root_$group $root_x [expr {$pin_y + [dbu 1.0]}] $root_net $direct_net
    set iterm [$inst findITerm A]
    $iterm disconnect
    $iterm connect $direct_net
    puts "tree: $group fed from a root buffer of its own"
    continue
  }
  set quadrant [expr {$x < $centre_x ? "w" : "e"}][expr {$y < $centre_y ? "s" : "n"}]
  dict lappend quadrants $quadrant $group
}
dict for {quadrant members} $quadrants {
  set iterms [lmap group $members {[lindex [dict get $taps $group] 0] findITerm A}]
  set net [clock_net ctrunk_$quadrant]
  lassign [center_of $iterms] x y
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  add_buffer $trunk_buffer ctrunk_branch_$quadrant $x $y $trunk_net $net
  puts [format "tree: branch %s at %.1f %.1f um feeds %s" $quadrant [microns $x] [microns $y] [join $members {, }]]
}

# Bank trees
# Each bank clock gate drives four buffers beside it, one for each quarter
# of the bank's registers, and each of those drives four leaves, each at the
# centre of a quarter of its quarter: 16 registers a leaf. The tree builder,
# given the gate's net alone, would put a root buffer and one more level on
# it.
proc quarters {iterms} {
  set by_x [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [$iterm getAvgXY] 1]}]]
  set half [expr {[llength $by_x] / 2}]
  set parts {}
  foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
    set by_y [lsort -integer -index 1 [lmap entry $side {list [lindex $entry 0] [lindex [[lindex $entry 0] getAvgXY] 2]}]]
    set quarter [expr {[llength $by_y] / 2}]
    lappend parts [lmap entry [lrange $by_y 0 [expr {$quarter - 1}]] {lindex $entry 0}]
    lappend parts [lmap entry [lrange $by_y $quarter end] {lindex $entry 0}]
  }
  return [lmap part $parts {if {[llength $part]} {set part} else continue}]
}

proc quad_tree {net iterms levels prefix x0 y0} {
  global bank_buffer
  if {$levels == 0} {
    return 0
  }
  set made 0
  set index 0
  foreach part [quarters $iterms] {
    set below [clock_net ${prefix}_$index]
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $below
    }
    if {$levels == 1} {
      lassign [center_of $part] x y
    } else {
      set x $x0
      set y $y0
    }
    add_buffer $bank_buffer ${prefix}_buf_$index $x $y $net $below
    incr made
    incr made [quad_tree $below $part [expr {$levels - 1}] ${prefix}_$index $x $y]
    incr index
  }
  return $made
}

set bank_buffers 0
set gate_index 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    lassign [$inst getLocation] x y
    incr bank_buffers [quad_tree $gated $sinks $bank_tree_levels cbank_$gate_index $x $y]
    incr gate_index
  }
}
puts "tree: $bank_buffers buffers under $gate_index clock gates"

# Subtrees under the taps, and the clk_cfg tree
set tree_nets {}
dict for {group tap} $taps {
  if {$group ni $tree_unbuffered_groups} {
    lappend tree_nets [lindex $tap 1]
  }
}
lappend tree_nets [[$block findBTerm clk_cfg] getNet]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -clk_nets [lmap net $tree_nets {$net getName}] {*}$cts_options
detailed_placement
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock pins of the registers and memories below a net, through buffers
# and clock gates
proc sink_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]] || [$master isBlock]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc mean_arrival {pins which} {
  return [mean [lmap pin $pins {get_property $pin $which}]]
}

set group_pins [dict create]
dict for {group tap} $taps {
  dict set group_pins $group [sink_pins [lindex $tap 1]]
}

# The slowest group without an offset sets the aim of the others.
set aim 0.0
dict for {group tap} $taps {
  if {![dict exists $tree_offsets $group]} {
    set aim [expr {max($aim, [mean_arrival [dict get $group_pins $group] arrival_max_rise])}]
  }
}
puts [format "tree: aim %.1f ps at SS" $aim]

# Delay ahead of each tap, in up to four passes of measuring and adding
set added 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set changed 0
  dict for {group tap} $taps {
    lassign $tap inst net x y
    set offset [expr {[dict exists $tree_offsets $group] ? [dict get $tree_offsets $group] : 0.0}]
    set mean [mean_arrival [dict get $group_pins $group] arrival_max_rise]
    set short [expr {$aim - $offset - $mean}]
    if {$short <= $tree_tolerance} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set delay [add_buffer $delay_buffer ctap_delay_${group}_$added $x $y $input [clock_net ctap_delay_net_$added]]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect [[$delay findITerm Y] getNet]
    incr added
    set changed 1
  }
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
detailed_placement
global_connect
estimate_parasitics -placement

set report [open $build_dir/reports/9_tree.groups.txt w]
puts $report [format "%-14s %6s %9s %9s %9s %9s %9s" group sinks "SS mean" "SS min" "SS max" "FF mean" offset]
set all_ss {}
set all_ff {}
dict for {group tap} $taps {
  set pins [dict get $group_pins $group]
  set ss [lmap pin $pins {get_property $pin arrival_max_rise}]
  set ff [lmap pin $pins {get_property $pin arrival_min_rise}]
  if {![string match mem_* $group]} {
    lappend all_ss {*}$ss
    lappend all_ff {*}$ff
  }
  set offset [expr {[dict exists $tree_offsets $group] ? [dict get $tree_offsets $group] : 0}]
  set line [format "%-14s %6d %9.1f %9.1f %9.1f %9.1f %9s" $group [llength $pins] [mean_arrival $pins arrival_max_rise] \
    [tcl::mathfunc::min {*}$ss] [tcl::mathfunc::max {*}$ss] [mean_arrival $pins arrival_min_rise] $offset]
  puts $report $line
  puts "tree: $line"
}
set line [format "registers: SS mean %.1f, %.1f to %.1f ps; FF mean %.1f, %.1f to %.1f ps; %d delay buffers" \
  [mean $all_ss] [tcl::mathfunc::min {*}$all_ss] [tcl::mathfunc::max {*}$all_ss] \
  [mean $all_ff] [tcl::mathfunc::min {*}$all_ff] [tcl::mathfunc::max {*}$all_ff] $added]
puts $report $line
puts "tree: $line"
close $report

save_stage 9_tree
