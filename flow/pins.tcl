# Pins: gather and scatter west, voxels, register port, clocks and test east,
# the feature bus north and south with each bit at one x

source [file join [file dirname [info script]] load.tcl]

open_stage 2_macros.odb SS
set block [ord::get_db_block]
set die [$block getDieArea]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set mid_y [expr {($core_ly + $core_uy) / 2.0}]

# Ports in bus order, scalars first
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
          lappend matched [list $base $index $name]
        } else {
          lappend matched [list $name -1 $name]
        }
      }
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $matched]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# Track positions of a layer between two coordinates, in microns
proc tracks {layer_name low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set found {}
  foreach position $positions {
    set value [microns $position]
    if {$value >= $low && $value <= $high} {
      lappend found $value
    }
  }
  return $found
}

proc blocked {value intervals} {
  foreach interval $intervals {
    lassign $interval low high
    if {$value >= $low && $value <= $high} {
      return 1
    }
  }
  return 0
}

# Candidate slots {position layer} of an edge stretch, sorted by position
proc slots {layers low high blocked_by_layer} {
  set found {}
  foreach layer $layers {
    set intervals {}
    if {[dict exists $blocked_by_layer $layer]} {
      set intervals [dict get $blocked_by_layer $layer]
    }
    foreach position [tracks $layer $low $high] {
      if {![blocked $position $intervals]} {
        lappend found [list $position $layer]
      }
    }
  }
  return [lsort -real -index 0 $found]
}

# Picks count slots spread evenly over the candidates
proc spread {candidates count} {
  set total [llength $candidates]
  if {$count > $total} {
    error "$count pins, only $total slots"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count == 1 ? $total / 2 : round(double($i) * ($total - 1) / ($count - 1))}]
    lappend picked [lindex $candidates $index]
  }
  return $picked
}

# Places the ports of one edge stretch, first port at the high end for the
# vertical edges and at the low end for the horizontal ones
proc place_side {edge names layers low high blocked_by_layer} {
  global die_ux die_uy
  set picked [spread [slots $layers $low $high $blocked_by_layer] [llength $names]]
  if {$edge eq "west" || $edge eq "east"} {
    set picked [lreverse $picked]
  }
  foreach name $names slot $picked {
    lassign $slot position layer
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_ux $position] }
      north { set location [list $position $die_uy] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  puts [format "pins: %-5s %4d pins on %s from %.3f to %.3f" $edge [llength $names] $layers $low $high]
}

# M4 pins are left out beside macros that stand at the edge, whose
# obstruction covers M4, and the pins there take M6 over the macro.
proc edge_macros {edge} {
  global macro_halo core_lx core_ux
  set intervals {}
  foreach inst [macros] {
    set box [$inst getBBox]
    if {($edge eq "west" && [microns [$box xMin]] < $core_lx + 2 * $macro_halo) ||
        ($edge eq "east" && [microns [$box xMax]] > $core_ux - 2 * $macro_halo)} {
      lappend intervals [list [expr {[microns [$box yMin]] - $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
    }
  }
  return [dict create M4 $intervals]
}

set low [expr {$core_ly + $pin_keepout}]
set high [expr {$core_uy - $pin_keepout}]

# West: gather above the middle, crossing the key, query and value column on
# M6, and scatter below
set gather [ports {gth_req_valid gth_req_ready gth_req_addr* gth_rsp_valid gth_rsp_ready gth_rsp_data*}]
set scatter [ports {sct_valid sct_ready sct_addr* sct_data*}]
place_side west $gather M6 $mid_y $high {}
place_side west $scatter $west_layers $low $mid_y [edge_macros west]

# East, top to bottom: voxels and done, clocks and resets, register port, test
set east [ports {vox_valid vox_ready vox_last vox_data* irq_done \
  clk_core rst_core_n clk_cfg rst_cfg_n \
  cfg_req cfg_write cfg_ack cfg_addr* cfg_wdata* cfg_rdata* \
  test_mode scan_en scan_in* scan_out*}]
place_side east $east $east_layers $low $high [edge_macros east]

# North and south: bit i of fbus_n and fbus_s on one track, clear of the M9
# straps, whose via stacks close M5 and M7 beneath them
set strap_keepout {}
foreach x [strap_columns] {
  lappend strap_keepout [list [expr {$x - $strap_width / 2.0 - 0.3}] [expr {$x + $strap_width / 2.0 + 0.3}]]
}
set bus_blocked [dict create M5 $strap_keepout M7 $strap_keepout]
set bus_in [ports {fbus_n_data* fbus_n_ctrl*}]
set bus_out [ports {fbus_s_data* fbus_s_ctrl*}]
set bus_low [expr {$core_lx + $pin_keepout}]
set bus_high [expr {$core_ux - $pin_keepout}]
place_side north $bus_in $bus_layers $bus_low $bus_high $bus_blocked
place_side south $bus_out $bus_layers $bus_low $bus_high $bus_blocked

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports without a place, such as [lindex $unplaced 0]"
}

save_stage 3_pins
