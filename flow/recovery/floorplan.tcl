# Floorplan read from a released layout's floorplan DEF: die, rows,
# tracks, pins, macro places and the feature-bus fence. The netlist does not
# size the core here, so the outline and the pins stay exactly as released.

source [file join [file dirname [info script]] .. load.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_views SS
read_verilog $::env(NETLIST)
link_design $top
read_constraints
read_def -floorplan_initialize $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
foreach inst [macros] {
  if {![$inst isPlaced]} {
    error "macro [$inst getName] has no place in $::env(FLOORPLAN_DEF)"
  }
  $inst setPlacementStatus FIRM
}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin in $::env(FLOORPLAN_DEF)"
  }
}

# Feature-bus fence, as released. The floorplan reader skips regions.
set def [open $::env(FLOORPLAN_DEF)]
set found [regexp {\n\s*- fbus_band \( (\d+) (\d+) \) \( (\d+) (\d+) \)} [read $def] -> lx ly ux uy]
close $def
if {!$found} {
  error "no fbus_band region in $::env(FLOORPLAN_DEF)"
}
set region [odb::dbRegion_create $block fbus_band]
odb::dbBox_create $region $lx $ly $ux $uy
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region fbus_band]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $fbus_registers {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}

# Taps, as the released floorplan has them
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f %.3f %.3f %.3f um, %d rows, %d pins, %d macros, %d in the feature-bus fence" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core xMin]] [microns [$core yMin]] \
  [microns [$core xMax]] [microns [$core yMax]] [llength [$block getRows]] \
  [llength [$block getBTerms]] [llength [macros]] $members]

save_stage 3_pins
