# Clock tree, then setup repair at SS and hold repair at FF

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

open_stage 8_place_detail.odb {SS FF}
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# SRAM clock pins wait outside the tree
# Else the tree builder gives the macros a tree of their own, balanced apart
# and clocked well before the registers that they talk to.
set macro_clocks {}
foreach inst [macros] {
  set pin [$inst findITerm clk]
  lappend macro_clocks $inst [$pin getNet]
  $pin disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_options

# Each SRAM clock pin gets a buffer of its own beside it, driven from the net
# that feeds the nearest ungated leaf buffer of its clock. The macro is then
# clocked at leaf level, with the registers around it, and no leaf carries
# the extra load of a macro pin and its wire.
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves $driver [clock_port $net 0]
  }
}
set index 0
foreach {inst net} $macro_clocks {
  set port [clock_port $net]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e30
  foreach {driver driver_port} $leaves {
    if {$driver_port ne $port} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of $port for [$inst getName]"
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
  set leaf [odb::dbNet_create $block sram_clock_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s beside it, fed with %s %.1f um away" \
    [$inst getName] [$buffer getName] [$nearest getName] [microns $nearest_distance]]
  incr index
}
detailed_placement
global_connect

# Port budgets now count from the tree's mean arrival.
file delete $build_dir/reports/9_cts.hold_cells.txt
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement

repair_timing -setup
repair_hold_and_design 9_cts
detailed_placement
check_placement
global_connect

save_stage 9_cts

estimate_parasitics -placement
report_clock_skew > $build_dir/reports/9_cts.skew.rpt
report_clock_latency > $build_dir/reports/9_cts.latency.rpt
report_stage 9_cts
