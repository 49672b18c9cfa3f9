# Macro columns, the feature-bus band and taps

source [file join [file dirname [info script]] load.tcl]

open_stage 1_floorplan.odb SS
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Moves a macro west until an M9 strap of each net crosses it, with room for
# the stacks. Narrow macros at the east edge may else see one net only.
proc fit_straps {x width} {
  global strap_width macro_grid_x
  for {set step 0} {$step < 40} {incr step} {
    set nets {}
    set index 0
    foreach column [strap_columns] {
      if {$column - $strap_width / 2.0 > $x + 0.5 && $column + $strap_width / 2.0 < $x + $width - 0.5} {
        lappend nets [expr {$index % 2}]
      }
      incr index
    }
    if {0 in $nets && 1 in $nets} {
      return $x
    }
    set x [expr {$x - $macro_grid_x}]
  }
  error "no place near $x where straps of both nets cross a macro $width um wide"
}

# Find each macro by master and instance name
set role_inst [dict create]
foreach {role spec} $macro_roles {
  lassign $spec master pattern
  set found {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro role $role: [llength $found] instances of $master match $pattern"
  }
  dict set role_inst $role [lindex $found 0]
}
if {[dict size $role_inst] != [llength [macros]]} {
  error "[llength [macros]] macros in the netlist, [dict size $role_inst] with a role"
}

proc column_width {roles} {
  global role_inst
  set width 0.0
  foreach role $roles {
    set master [[dict get $role_inst $role] getMaster]
    set width [expr {max($width, [microns [$master getWidth]])}]
  }
  return $width
}

# Split of the free width
# The lane array, sequencer, softmax and gather engine sit between the west
# and score columns, the window, pad and register units between the score
# and east columns.
set lane_area 0.0
set control_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set name [$inst getName]
  foreach pattern $lane_units {
    if {[string match $pattern $name]} {
      set lane_area [expr {$lane_area + $area}]
      break
    }
  }
  foreach pattern $control_units {
    if {[string match $pattern $name]} {
      set control_area [expr {$control_area + $area}]
      break
    }
  }
}
if {$lane_area + $control_area > 0} {
  set lane_share [expr {$lane_area / ($lane_area + $control_area)}]
} else {
  set lane_share $lane_share_default
}
set west_width [column_width $west_column]
set score_width [column_width $score_column]
set east_width [column_width $east_column]
set free_width [expr {$core_width - $west_width - $score_width - $east_width - 4 * $macro_halo}]
puts [format "macros: lane units %.1f um2, control units %.1f um2, lane share %.3f of %.1f um" \
  $lane_area $control_area $lane_share $free_width]

# Columns, stacked from the top edge of the core
# The west column faces east (MY) toward the lane array. The score column and
# the east column face west (R0), toward softmax and toward the window and
# pad logic.
set west_x [snap_up $core_lx $macro_grid_x]
set score_x [snap_down [expr {$west_x + $west_width + 2 * $macro_halo + $lane_share * $free_width}] $macro_grid_x]

foreach {column orient} [list $west_column MY $score_column R0 $east_column R0] {
  set top $core_uy
  foreach role $column {
    set inst [dict get $role_inst $role]
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {$column eq $west_column} {
      set x $west_x
    } elseif {$column eq $score_column} {
      set x $score_x
    } else {
      set x [fit_straps [snap_down [expr {$core_ux - $width}] $macro_grid_x] $width]
    }
    set y [snap_down [expr {$top - $height}] $macro_grid_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-7s %-24s %-16s %s at %.3f %.3f" $role [$inst getName] [$master getName] $orient $x $y]
    set top [expr {$y - 2 * $macro_halo}]
  }
}

# Feature-bus band
# The bus registers are fenced into rows along the south edge, so that the
# short leg of the bus is the output leg.
set band_area 0.0
set band_insts {}
foreach inst [$block getInsts] {
  foreach pattern $fbus_registers {
    if {[string match $pattern [$inst getName]]} {
      set master [$inst getMaster]
      set band_area [expr {$band_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      lappend band_insts $inst
      break
    }
  }
}
set band_rows [expr {int(ceil($band_area / $fbus_band_density / ($core_width * $row_height)))}]
set band_top [expr {$core_ly + $band_rows * $row_height}]
set region [odb::dbRegion_create $block fbus_band]
odb::dbBox_create $region [dbu $core_lx] [dbu $core_ly] [dbu $core_ux] [dbu $band_top]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region fbus_band]
foreach inst $band_insts {
  $group addInst $inst
}
puts [format "macros: feature-bus band of %d registers in %d rows, up to %.3f um" \
  [llength $band_insts] $band_rows $band_top]

# Taps
# Rows inside a halo are cut, so the halo is free of cells, and the gaps
# between stacked macros (two halos) hold no rows.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_macros
