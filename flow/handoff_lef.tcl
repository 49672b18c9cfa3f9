# LEF abstract of the routed block for the top level

source [file join [file dirname [info script]] load.tcl]

set layout $::env(HANDOFF_DB)
set lef_file $::env(HANDOFF_LEF)
set raw_file $::env(HANDOFF_WORK)/grus_swa.raw.lef
set closed_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

read_db $layout
set block [ord::get_db_block]
file mkdir [file dirname $raw_file] [file dirname $lef_file]

# Pins as placed, and every layer in use closed over the whole block
write_abstract_lef -bloat_occupied_layers $raw_file

# Supply shapes on M8 and M9
# Each via stack ends in a pad and two via enclosures about one centre, so a
# single box per centre is kept, which cuts the M8 list to a third. The
# stacks leave room between them for the top's M8 wires, so M8 is not closed.
proc supply_shapes {net_name layers} {
  set net [[ord::get_db_block] findNet $net_name]
  set boxes [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        set shapes {}
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] \
            [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      } else {
        set shapes [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni $layers} {
          continue
        }
        set key [list $layer [expr {$x0 + $x1}] [expr {$y0 + $y1}]]
        if {[dict exists $boxes $key]} {
          lassign [dict get $boxes $key] a0 b0 a1 b1
          set x0 [expr {min($x0, $a0)}]
          set y0 [expr {min($y0, $b0)}]
          set x1 [expr {max($x1, $a1)}]
          set y1 [expr {max($y1, $b1)}]
        }
        dict set boxes $key [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set found {}
  dict for {key box} $boxes {
    lappend found [list [lindex $key 0] {*}$box]
  }
  return $found
}

# Pin boxes of a supply port
proc pin_boxes {net_name} {
  set found {}
  set bterm [[ord::get_db_block] findBTerm $net_name]
  if {$bterm eq "NULL"} {
    return $found
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

proc inside {shape boxes} {
  lassign $shape layer x0 y0 x1 y1
  foreach box $boxes {
    lassign $box other a0 b0 a1 b1
    if {$other eq $layer && $x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
      return 1
    }
  }
  return 0
}

# Supply metal that the M9 pins do not already cover goes into the
# obstructions of its layer.
set supply_obstructions [dict create]
foreach net_name [list $power_net $ground_net] {
  set pins [pin_boxes $net_name]
  foreach shape [supply_shapes $net_name $supply_layers] {
    if {![inside $shape $pins]} {
      dict lappend supply_obstructions [lindex $shape 0] [lrange $shape 1 end]
    }
  }
}

# Rewrite the obstructions: the tool's own for M1 to M7, the supply shapes on
# M8 and M9, and nothing on the implant and threshold layers.
set in [open $raw_file]
set lines [split [read $in] \n]
close $in

set obs_start [lsearch -exact $lines "  OBS"]
set obs_end [lsearch -exact -start $obs_start $lines "  END"]
if {$obs_start < 0 || $obs_end < 0} {
  error "handoff: no obstruction section in $raw_file"
}

set closed [dict create]
set layer ""
foreach line [lrange $lines [expr {$obs_start + 1}] [expr {$obs_end - 1}]] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    continue
  }
  if {$layer in $closed_layers} {
    dict lappend closed $layer $line
  }
}
foreach layer $closed_layers {
  if {![dict exists $closed $layer]} {
    error "handoff: the abstract leaves $layer open"
  }
}

set obstructions [list "  OBS"]
foreach layer $closed_layers {
  lappend obstructions "    LAYER $layer ;" {*}[dict get $closed $layer]
}
foreach layer $supply_layers {
  if {![dict exists $supply_obstructions $layer]} {
    continue
  }
  lappend obstructions "    LAYER $layer ;"
  foreach box [lsort -integer -index 1 [lsort -integer -index 0 [dict get $supply_obstructions $layer]]] {
    lassign $box x0 y0 x1 y1
    lappend obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  }
}
lappend obstructions "  END"

set out [open $lef_file w]
puts -nonewline $out [join [concat [lrange $lines 0 [expr {$obs_start - 1}]] $obstructions \
  [lrange $lines [expr {$obs_end + 1}] end]] \n]
close $out

foreach layer $supply_layers {
  set count [expr {[dict exists $supply_obstructions $layer] ? [llength [dict get $supply_obstructions $layer]] : 0}]
  puts "handoff: $count supply obstructions on $layer"
}
puts "handoff: wrote $lef_file"
