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

# Each SRAM clock pin joins the ungated leaf net of its own clock whose
# driver is nearest, so it is clocked with the registers around it.
foreach {inst net} $macro_clocks {
  set port [clock_port $net]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf [$block getNets] {
    if {[$leaf getSigType] ne "CLOCK" && ![string match clk* [$leaf getName]]} {
      continue
    }
    set driver ""
    set registers 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$driver eq "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    if {[clock_port $leaf 0] ne $port} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $port for [$inst getName]"
  }
  $pin connect $best
  puts [format "cts: %s on %s, driver %.1f um away" [$inst getName] [$best getName] [microns $best_distance]]
}

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement

repair_timing -setup
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

save_stage 9_cts

estimate_parasitics -placement
report_clock_skew > $build_dir/reports/9_cts.skew.rpt
report_clock_latency > $build_dir/reports/9_cts.latency.rpt
report_stage 9_cts
