# Clock leaves on the routed design with its spares: leaf buffers of the
# free-running clk_core tree that the tree builder sized BUFx12f become
# BUFx6f, and their output nets are routed again with every other wire held.
#
# Most such leaves drive one to three clock gates. There a BUFx12f draws
# about 6.6 uW of internal power against about 3.1 uW for a BUFx6f leaf
# (sign-off's power report of run r20, layout C), at any load. Leaves behind
# a clock gate and those of clk_cfg switch too seldom to matter and are left
# alone.
#
# A leaf is changed only where
# - every M1 shape of its input wire over the old cell (wire and via
#   landings) lies inside one pin shape of the new cell, placed so that its
#   input pin stays where it was, and no other net has an M1 shape over the
#   new cell: only the output net is routed again;
# - its output slew is then no slower than that of the slowest BUFx6f leaf
#   already in the tree; and
# - the design's worst setup slack falls by no more than setup_loss in all,
#   and its worst hold stays at the hold margin or above, on the extracted
#   wires of the spare stage. The flow reads setup some 2.6 ps kinder than
#   sign-off (run r20, layout C: 5.2 against 2.6 ps), so the loss is kept
#   well under that.
# The gaps that the smaller cells leave are filled. This script writes the
# patched DEF and the nets to route; flow/spares/route.tcl routes them,
# flow/spares/splice.py puts their wires back, and clock_leaves_finish.tcl
# extracts and judges the result.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

set stage 16_leaves
set leaf_from BUFx12f_ASAP7_75t_L
set leaf_to BUFx6f_ASAP7_75t_L
set setup_loss 1.0

set ::clock_tree_built 1
open_stage 14_spares.odb {SS FF}
set_propagated_clock [all_clocks]
add_shift_mode
read_spef $build_dir/14_spares.spef

set db [ord::get_db]
set block [ord::get_db_block]
set from_master [$db findMaster $leaf_from]
set to_master [$db findMaster $leaf_to]
set m1 [[ord::get_db_tech] findLayer M1]
set log [open $build_dir/reports/$stage.log w]
proc note {text} {
  global log
  puts "clock leaves: $text"
  puts $log $text
  flush $log
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Pin shapes of a master on M1, placed at an origin in an orientation
proc pin_boxes {master pin x y orient} {
  global m1
  set w [$master getWidth]
  set h [$master getHeight]
  set boxes {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $m1} {
        continue
      }
      set x1 [$box xMin]; set x2 [$box xMax]; set y1 [$box yMin]; set y2 [$box yMax]
      switch $orient {
        R0 {}
        MX { lassign [list [expr {$h - $y2}] [expr {$h - $y1}]] y1 y2 }
        MY { lassign [list [expr {$w - $x2}] [expr {$w - $x1}]] x1 x2 }
        R180 {
          lassign [list [expr {$w - $x2}] [expr {$w - $x1}]] x1 x2
          lassign [list [expr {$h - $y2}] [expr {$h - $y1}]] y1 y2
        }
        default { return "" }
      }
      lappend boxes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $boxes
}

# M1 shapes of a net's wire: wire segments and the lower boxes of vias
set shape [odb::new_dbWireShapeItr]
set item [odb::new_dbShape]
proc m1_shapes {net} {
  global shape item m1
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  $shape begin $wire
  while {[$shape next $item]} {
    if {[$item isVia]} {
      lassign [$item getViaXY] vx vy
      set via [$item getTechVia]
      if {$via eq "NULL"} {
        set via [$item getVia]
      }
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m1} {
          lappend found [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
        }
      }
    } elseif {[$item getTechLayer] eq $m1} {
      set box [$item getBox]
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 >= $bx1 && $ax2 <= $bx2 && $ay1 >= $by1 && $ay2 <= $by2}]
}

# Candidates, and the slew bound from the BUFx6f leaves
set bound 0.0
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]] || [clock_port [[$inst findITerm A] getNet] 0] ne "clk_core"} {
    continue
  }
  if {[$inst getMaster] eq $to_master} {
    set bound [expr {max($bound, [get_property [get_pins [$inst getName]/Y] slew_max])}]
  } elseif {[$inst getMaster] eq $from_master} {
    lappend candidates $inst
  }
}
note [format "%d free-running clk_core leaves are %s; slew bound %.1f ps from the %s leaves" \
  [llength $candidates] $leaf_from $bound $leaf_to]

# New places: the input pin stays put, so a mirrored cell moves by the
# difference in width
set width_step [expr {[$from_master getWidth] - [$to_master getWidth]}]
set places [dict create]
foreach inst $candidates {
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nx [expr {$orient in {MY R180} ? $x + $width_step : $x}]
  dict set places [$inst getName] [list $nx $y $orient \
    [list $nx $y [expr {$nx + [$to_master getWidth]}] [expr {$y + [$to_master getHeight]}]] \
    [list $x $y [expr {$x + [$from_master getWidth]}] [expr {$y + [$from_master getHeight]}]]]
}

# Other nets' M1 shapes over any candidate's new cell
set crowded [dict create]
set own_nets [dict create]
foreach inst $candidates {
  foreach pin {A Y} {
    dict set own_nets [[$inst findITerm $pin] getNet] 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $own_nets $net]} {
    continue
  }
  set boxes [m1_shapes $net]
  if {![llength $boxes]} {
    continue
  }
  foreach inst $candidates {
    set cell [lindex [dict get $places [$inst getName]] 3]
    foreach box $boxes {
      if {[overlaps $box $cell]} {
        dict set crowded [$inst getName] [$net getName]
      }
    }
  }
}

set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
note [format "before: setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
set changed {}
foreach inst $candidates {
  set name [$inst getName]
  lassign [dict get $places $name] nx ny orient cell old_cell
  if {[dict exists $crowded $name]} {
    note "$name: kept, net [dict get $crowded $name] has M1 over the new cell"
    continue
  }
  set fits 1
  foreach pin {A} {
    set new_boxes [pin_boxes $to_master $pin $nx $ny $orient]
    if {![llength $new_boxes]} {
      set fits 0
    }
    foreach box [m1_shapes [[$inst findITerm $pin] getNet]] {
      if {![overlaps $box $old_cell]} {
        continue
      }
      set held 0
      foreach pin_box $new_boxes {
        if {[inside $box $pin_box]} {
          set held 1
        }
      }
      if {!$held} {
        set fits 0
      }
    }
  }
  if {!$fits} {
    note "$name: kept, its input wire does not land on the new pin"
    continue
  }
  lassign [$inst getLocation] x y
  $inst swapMaster $to_master
  $inst setLocation $nx $ny
  $inst setOrient $orient
  set slew [get_property [get_pins $name/Y] slew_max]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {$slew > $bound || $setup < $worst_setup - $setup_loss || $hold < min($worst_hold, $hold_margin)} {
    $inst swapMaster $from_master
    $inst setLocation $x $y
    $inst setOrient $orient
    note [format "%s: kept, slew %.1f ps, setup %.1f ps, hold %.1f ps as %s" $name $slew $setup $hold $leaf_to]
    continue
  }
  lappend changed $name
  note [format "%s: now %s, slew %.1f ps, setup %.1f ps, hold %.1f ps" $name $leaf_to $slew $setup $hold]
}
odb::delete_dbWireShapeItr $shape
note "[llength $changed] of [llength $candidates] leaves changed to $leaf_to"

# The spare stage's database was read from DEF and keeps no supply rules
filler_placement $fill_cells
check_placement
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

# The output nets lose their wires and are routed again
set nets [open $build_dir/16_leaves_nets.txt w]
foreach name $changed {
  set net [[$block findInst $name] findITerm Y]
  set net [$net getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $nets [$net getName]
}
close $nets
close $log
write_def $build_dir/16_leaves.def
if {![llength $changed]} {
  error "$stage: no leaf could be changed"
}
