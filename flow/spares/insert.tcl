# Spare clusters on the filled design. Its cells keep their places and
# masters, fill gives way where a cluster goes, and each
# spare flop joins a clock leaf and a scan chain. The nets to route are
# listed for the routing session, which holds every other wire.

source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] .. report.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set release_dir $build_dir
set spares_dir $::env(SPARES_DIR)
file mkdir $spares_dir/reports

set ::clock_tree_built 1
read_views {SS FF}
read_db $release_dir/13_fill.odb
read_constraints
if {[llength [info procs ::after_open_stage]]} {
  ::after_open_stage
}
set_propagated_clock [all_clocks]
add_shift_mode
read_spef $release_dir/12_route_repair.spef
reread_constraints
set block [ord::get_db_block]
set db [ord::get_db]

set log [open $spares_dir/reports/insert.log w]
proc note {text} {
  global log
  puts "spares: $text"
  puts $log $text
  flush $log
}

# Release 1.2's endpoint slacks, the reference of the losses
write_endpoint_slacks $spares_dir/release_slacks.txt
note "scenes: [scene_names]"

# Clock leaves of the filled design: each net that clocks registers, with its root
# through buffers alone, its sinks and their mean late arrival
set leaves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  dict lappend leaves [[$clock getNet] getName] $inst
}
set leaf_info [dict create]
dict for {net_name sinks} $leaves {
  set net [$block findNet $net_name]
  set root [clock_port $net 0]
  set sum 0.0
  foreach inst $sinks {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  dict set leaf_info $net_name [dict create root $root mean [expr {$sum / [llength $sinks]}] sinks $sinks]
}
note "[dict size $leaves] clock leaves"

# Spread of the port registers' late arrival, by clock
set spread [dict create]
foreach {clock patterns} {clk_core {gth_* sct_* vox_* irq_* fbus_*} clk_cfg {cfg_*}} {
  set arrivals {}
  foreach pin [port_register_clock_pins $patterns] {
    if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "no port registers on $clock"
  }
  set arrivals [lsort -real $arrivals]
  dict set spread $clock [list [lindex $arrivals 0] [lindex $arrivals end]]
  note [format "%s port registers: %d, late arrival %.1f to %.1f ps" $clock [llength $arrivals] {*}[dict get $spread $clock]]
}

# Registers whose hold is within the floor keep their leaves free of spares
set low_hold [dict create]
dict for {pin slack} [endpoint_slacks min $spare_leaf_hold_floor] {
  dict set low_hold [lindex [split $pin /] 0] 1
}
note "[dict size $low_hold] registers within the leaf hold floor"

# Registers that a spare flop could follow in a clk_core chain, on leaves
# that the rules allow
proc leaf_allowed {net_name clock} {
  global leaf_info spread low_hold
  set info [dict get $leaf_info $net_name]
  lassign [dict get $spread $clock] early late
  if {[dict get $info root] ne $clock || [dict get $info mean] < $early || [dict get $info mean] > $late} {
    return 0
  }
  foreach inst [dict get $info sinks] {
    if {[dict exists $low_hold [sta_name [$inst getName]]]} {
      return 0
    }
  }
  return 1
}
set allowed_sinks [dict create clk_core {} clk_cfg {}]
dict for {net_name info} $leaf_info {
  foreach clock {clk_core clk_cfg} {
    if {[leaf_allowed $net_name $clock]} {
      foreach inst [dict get $info sinks] {
        dict lappend allowed_sinks $clock [concat [inst_center $inst] [list $net_name $inst]]
      }
    }
  }
}
set core_sinks [dict get $allowed_sinks clk_core]
note "[llength $core_sinks] registers on clk_core leaves and [llength [dict get $allowed_sinks clk_cfg]] on clk_cfg leaves that the rules allow"

# Nearest register on an unused allowed leaf of a clock, as x, y, leaf and
# instance, or "" if none
set used_leaves [dict create]
proc nearest_sink {clock x y} {
  global allowed_sinks used_leaves
  set best ""
  set best_distance 1e18
  foreach sink [dict get $allowed_sinks $clock] {
    lassign $sink sx sy net_name
    if {[dict exists $used_leaves $net_name]} {
      continue
    }
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  return $best
}

# Free sites
# Fill cells give way; every other cell, the macro halos and the feature-bus
# band are taken. Registers keep two sites free on each side, since their M2
# inside leaves no room for a spare's wires beside them.
set site_width [[lindex [$block getRows] 0] getSpacing]
set rows {}
foreach row [$block getRows] {
  lappend rows $row
}
set rows [lsort -command {apply {{a b} {
  expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}
}}} $rows]
set rows_at [dict create]
set row_taken [dict create]
foreach row $rows {
  dict lappend rows_at [lindex [$row getOrigin] 1] $row
  dict set row_taken $row {}
}

# Marks a span taken in every row segment at height y that it overlaps
proc take {y low high} {
  global rows_at row_taken
  if {![dict exists $rows_at $y]} {
    return
  }
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if {$high > [$box xMin] && $low < [$box xMax]} {
      dict lappend row_taken $row [list $low $high]
    }
  }
}

set fill_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fill_insts $inst
    continue
  }
  set box [$inst getBBox]
  if {[$master isSequential]} {
    take [$box yMin] [expr {[$box xMin] - 2 * $site_width}] [expr {[$box xMax] + 2 * $site_width}]
  } else {
    take [$box yMin] [$box xMin] [$box xMax]
  }
}
set halo [dbu $macro_halo]
set row_dy [dbu $row_height]
foreach inst [macros] {
  set box [$inst getBBox]
  dict for {y segments} $rows_at {
    if {$y + $row_dy > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      take $y [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]
    }
  }
}
# Places where an earlier try left routing violations at spares, with 1 um
# round them
if {[info exists ::env(SPARES_AVOID)] && [file exists $::env(SPARES_AVOID)]} {
  set avoid [open $::env(SPARES_AVOID)]
  set avoided 0
  while {[gets $avoid line] >= 0} {
    lassign [split $line \t] x1 y1 x2 y2
    set low [dbu [expr {$x1 - 1.0}]]
    set high [dbu [expr {$x2 + 1.0}]]
    dict for {y segments} $rows_at {
      if {$y + $row_dy > [dbu [expr {$y1 - 1.0}]] && $y < [dbu [expr {$y2 + 1.0}]]} {
        take $y $low $high
      }
    }
    incr avoided
  }
  close $avoid
  note "$avoided places of earlier routing violations left free"
}

set band_rows 0
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    dict for {y segments} $rows_at {
      if {$y + $row_dy > [$box yMin] && $y < [$box yMax]} {
        take $y [$box xMin] [$box xMax]
        incr band_rows
      }
    }
  }
}
note "[llength $rows] row segments at [dict size $rows_at] heights, [llength $fill_insts] fill cells, $band_rows rows under regions"

# Free stretches of each row segment, in sites
set free [dict create]
foreach row $rows {
  set x0 [lindex [$row getOrigin] 0]
  set count [$row getSiteCount]
  set stretches {}
  set start 0
  foreach span [lsort -integer -index 0 [dict get $row_taken $row]] {
    lassign $span low high
    set first [expr {int(floor(double($low - $x0) / $site_width))}]
    set last [expr {int(ceil(double($high - $x0) / $site_width))}]
    if {$first > $start} {
      lappend stretches [list $start [expr {min($first, $count)}]]
    }
    set start [expr {max($start, $last)}]
  }
  if {$start < $count} {
    lappend stretches [list $start $count]
  }
  dict set free $row $stretches
}

# Wires of the filled design over the rows. Every other wire stays where it is, so
# a spare pin needs M2 tracks free of them to be reached, and no M1 or V1 of
# another net over it.
set tech [ord::get_db_tech]
set row_m1 [dict create]
set row_m2 [dict create]
proc row_key {y} {
  global core_y row_dy
  return [expr {$core_y + (($y - $core_y) / $row_dy) * $row_dy}]
}
set core_y [[$block getCoreArea] yMin]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bottom [[$via getBottomLayer] getName]
      if {$bottom eq "M1"} {
        set layers {M1 M2}
      } elseif {$bottom eq "M2"} {
        set layers {M2}
      } else {
        continue
      }
    } else {
      set layers [[$shape getTechLayer] getName]
      if {$layers ni {M1 M2}} {
        continue
      }
    }
    if {"M1" in $layers} {
      for {set y [row_key [$box yMin]]} {$y < [$box yMax]} {incr y $row_dy} {
        dict lappend row_m1 $y [list [$box xMin] [$box xMax]]
      }
    }
    if {"M2" in $layers} {
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend row_m2 [row_key $center] [list [$box xMin] [$box xMax] $center]
    }
  }
  odb::delete_dbWireShapeItr $shapes
}
note "wires over [dict size $row_m1] rows on M1 and [dict size $row_m2] on M2"

# Signal pins of each master on M1, and all its M2 shapes, as boxes in its
# own frame
set pin_boxes [dict create]
proc master_boxes {master_name} {
  global pin_boxes db
  if {![dict exists $pin_boxes $master_name]} {
    set master [$db findMaster $master_name]
    set pins {}
    set m2 {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          if {$layer eq "M1"} {
            lappend pins [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          } elseif {$layer eq "M2"} {
            lappend m2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq "M2"} {
        lappend m2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pin_boxes $master_name [list $pins $m2]
  }
  return [dict get $pin_boxes $master_name]
}
set m2_tracks [lsort -integer [[$block findTrackGrid [$tech findLayer M2]] getGridY]]

# A spot is clear when no M1 or V1 of another net lies over the cell, no
# held M2 wire comes within 1.5 tracks and 0.15 um of the cell's own M2, and
# every M1 pin has an M2 track over it that the held wires leave free for
# 0.3 um either side
proc spot_clear {row site master_name} {
  global row_m1 row_m2 site_width m2_tracks
  lassign [$row getOrigin] x0 y
  set x [expr {$x0 + $site * $site_width}]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set height [$master getHeight]
  if {[dict exists $row_m1 $y]} {
    foreach span [dict get $row_m1 $y] {
      lassign $span low high
      if {$low < $x + $width && $high > $x} {
        return 0
      }
    }
  }
  set wires [expr {[dict exists $row_m2 $y] ? [dict get $row_m2 $y] : {}}]
  set reach [dbu 0.15]
  lassign [master_boxes $master_name] pin_list m2_list
  set flip [expr {[$row getOrient] eq "MX"}]

  # M2 inside the cell
  foreach box $m2_list {
    lassign $box low bottom high top
    if {$flip} {
      lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
    }
    set middle [expr {$y + ($bottom + $top) / 2}]
    foreach span $wires {
      lassign $span wire_low wire_high center
      if {abs($center - $middle) < 54 && $wire_low < $x + $high + $reach && $wire_high > $x + $low - $reach} {
        return 0
      }
    }
  }

  # A free track over each M1 pin, 0.3 um either side
  set reach [dbu 0.3]
  set pins [dict create]
  foreach box $pin_list {
    lassign $box pin low bottom high top
    if {$flip} {
      lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
    }
    if {![dict exists $pins $pin]} {
      dict set pins $pin 0
    }
    foreach track $m2_tracks {
      if {$track < $y + $bottom} {
        continue
      }
      if {$track > $y + $top} {
        break
      }
      set taken 0
      foreach span $wires {
        lassign $span wire_low wire_high center
        if {abs($center - $track) < 9 && $wire_low < $x + $high + $reach && $wire_high > $x + $low - $reach} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        dict set pins $pin 1
      }
    }
  }
  dict for {pin open} $pins {
    if {!$open} {
      return 0
    }
  }
  return 1
}

# Place of a cell: the clear free spot whose centre is nearest to (px, py)
# within a window, or "" if none
proc find_spot {px py master_name width window} {
  global free rows site_width row_height
  set best ""
  set best_cost 1e18
  set half_row [expr {[dbu $row_height] / 2}]
  foreach row $rows {
    lassign [$row getOrigin] x0 y
    set dy [expr {abs($y + $half_row - $py)}]
    if {$dy > $window || $dy >= $best_cost} {
      continue
    }
    foreach stretch [dict get $free $row] {
      lassign $stretch low high
      if {$high - $low < $width} {
        continue
      }
      set ideal [expr {round(double($px - $x0) / $site_width - $width / 2.0)}]
      set ideal [expr {max($low, min($high - $width, $ideal))}]
      for {set offset 0} {$offset <= $high - $low} {incr offset} {
        set found 0
        foreach site [list [expr {$ideal - $offset}] [expr {$ideal + $offset}]] {
          if {$site < $low || $site > $high - $width} {
            continue
          }
          set cx [expr {$x0 + ($site + $width / 2.0) * $site_width}]
          set dx [expr {abs($cx - $px)}]
          set cost [expr {$dx + $dy}]
          if {$dx > $window || $cost >= $best_cost} {
            continue
          }
          if {[spot_clear $row $site $master_name]} {
            set best [list $row $site]
            set best_cost $cost
            set found 1
          }
        }
        if {$found || $dy + $offset * $site_width >= $best_cost || $offset * $site_width > $window + $width * $site_width} {
          break
        }
      }
    }
  }
  return $best
}

proc claim_spot {spot width} {
  global free
  lassign $spot row site
  set kept {}
  foreach stretch [dict get $free $row] {
    lassign $stretch low high
    if {$site >= $low && $site + $width <= $high} {
      if {$site > $low} {
        lappend kept [list $low $site]
      }
      if {$site + $width < $high} {
        lappend kept [list [expr {$site + $width}] $high]
      }
    } else {
      lappend kept $stretch
    }
  }
  dict set free $row $kept
}

# Cells of a cluster, widest first
set cluster_cells [list flop $spare_flop tiehi $spare_tie_high tielo $spare_tie_low]
foreach {role master level} $spare_gates {
  lappend cluster_cells $role $master
}
set cluster_widths {}
foreach {role master} $cluster_cells {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  lappend cluster_widths [list $role $master [expr {[$cell getWidth] / $site_width}]]
}
set cluster_widths [lsort -integer -decreasing -index 2 $cluster_widths]

# Places for a whole cluster around a point, or "" where it does not fit
proc fit_cluster {px py window {flop_at ""}} {
  global free cluster_widths
  set saved $free
  set places {}
  foreach entry $cluster_widths {
    lassign $entry role master width
    if {$role eq "flop" && $flop_at ne ""} {
      lassign $flop_at fx fy
      set spot [find_spot $fx $fy $master $width [dbu 3.0]]
      if {$spot eq ""} {
        set spot [find_spot $fx $fy $master $width $window]
      }
    } else {
      set spot [find_spot $px $py $master $width $window]
    }
    if {$spot eq ""} {
      set free $saved
      return ""
    }
    claim_spot $spot $width
    lappend places $role $master [concat $spot $width]
  }
  return $places
}

# Grid
set core [$block getCoreArea]
set step [dbu [expr {$spare_pitch / 2.0}]]
set points {}
for {set k 0} {[$core xMin] + ($k + 1) * $step < [$core xMax]} {incr k} {
  for {set l 0} {[$core yMin] + ($l + 1) * $step < [$core yMax]} {incr l} {
    lappend points [list $k $l [expr {[$core xMin] + ($k + 1) * $step}] [expr {[$core yMin] + ($l + 1) * $step}]]
  }
}

# Denser regions: the middle 90% of each unit's placed cells in x and y
set dense_boxes {}
foreach pattern $spare_dense_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [inst_center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 10} {
    error "unit $pattern has [llength $xs] placed cells"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set n [llength $xs]
  set low [expr {int($n * 0.05)}]
  set high [expr {int($n * 0.95)}]
  set box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  lappend dense_boxes $box
  note [format "dense region %s: %.1f %.1f to %.1f %.1f um" $pattern {*}[lmap value $box {microns $value}]]
}

proc in_dense {x y} {
  global dense_boxes step
  set reach [expr {$step / 2}]
  foreach box $dense_boxes {
    lassign $box lx ly ux uy
    if {$x >= $lx - $reach && $x <= $ux + $reach && $y >= $ly - $reach && $y <= $uy + $reach} {
      return 1
    }
  }
  return 0
}

# Cluster of the clk_cfg registers: the grid point nearest to their mean
set cfg_sum_x 0.0
set cfg_sum_y 0.0
set cfg_count 0
dict for {net_name info} $leaf_info {
  if {[dict get $info root] eq "clk_cfg"} {
    foreach inst [dict get $info sinks] {
      lassign [inst_center $inst] x y
      set cfg_sum_x [expr {$cfg_sum_x + $x}]
      set cfg_sum_y [expr {$cfg_sum_y + $y}]
      incr cfg_count
    }
  }
}
set cfg_x [expr {$cfg_sum_x / $cfg_count}]
set cfg_y [expr {$cfg_sum_y / $cfg_count}]
set cfg_cluster ""
set best 1e18
foreach point $points {
  lassign $point k l x y
  if {!($k % 2 == 0 && $l % 2 == 0) && !($k % 2 == 1 && $l % 2 == 1 && [in_dense $x $y])} {
    continue
  }
  set distance [expr {abs($x - $cfg_x) + abs($y - $cfg_y)}]
  if {$distance < $best} {
    set best $distance
    set cfg_cluster [format "spare_x%02d_y%02d" $k $l]
  }
}
note [format "clk_cfg cluster %s, %.1f um from the mean of %d clk_cfg registers" $cfg_cluster [microns $best] $cfg_count]

# A cluster and its flop's leaf. A cluster far from every register that its
# flop may join moves toward the nearest one, by up to half the grid pitch.
# The flop then goes beside a register of an allowed leaf in reach, so that
# the leaf gains the shortest branch; out of reach it gets a clock buffer of
# its own later.
set planned [dict create]
proc plan_cluster {name x y window} {
  global cfg_cluster spare_leaf_reach planned used_leaves clusters
  set clock [expr {$name eq $cfg_cluster ? "clk_cfg" : "clk_core"}]
  set sink [nearest_sink $clock $x $y]
  set reach [dbu $spare_leaf_reach]
  set flop_at ""
  if {$sink ne ""} {
    lassign $sink sx sy
    set nearest [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$nearest > $reach} {
      set shift [expr {min($nearest - $reach, $window) / double($nearest)}]
      set x [expr {round($x + ($sx - $x) * $shift)}]
      set y [expr {round($y + ($sy - $y) * $shift)}]
    }
    if {abs($sx - $x) + abs($sy - $y) <= $reach} {
      set flop_at [list $sx $sy]
    }
  }
  set places [fit_cluster $x $y [expr {$window / 2}] $flop_at]
  if {$places eq ""} {
    set places [fit_cluster $x $y $window $flop_at]
  }
  if {$places eq ""} {
    return 0
  }
  dict set clusters $name $places
  if {$flop_at ne ""} {
    lassign $sink sx sy net_name inst
    dict set used_leaves $net_name $name
    dict set planned $name [list $clock $net_name $inst]
  } else {
    dict set planned $name [list $clock "" ""]
  }
  return 1
}

# Clusters: each regular point, and in the denser regions the centre of each
# grid cell too, which doubles their density. A point inside a macro or the
# band takes the nearest room in its own grid cell.
set clusters [dict create]
set dropped {}
foreach point $points {
  lassign $point k l x y
  set regular [expr {$k % 2 == 0 && $l % 2 == 0}]
  set centre [expr {$k % 2 == 1 && $l % 2 == 1}]
  if {!$regular && !($centre && [in_dense $x $y])} {
    continue
  }
  set name [format "spare_x%02d_y%02d" $k $l]
  if {![plan_cluster $name $x $y [expr {$regular ? $step : $step / 2}]]} {
    lappend dropped $name
  }
}
note "[dict size $clusters] clusters, [llength $dropped] grid points without room: $dropped"
if {![dict exists $clusters $cfg_cluster]} {
  error "the clk_cfg cluster $cfg_cluster found no room"
}

# Centre of a planned cluster
proc places_center {places} {
  global site_width row_height
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach {role master spot} $places {
    lassign $spot row site width
    lassign [$row getOrigin] x0 y
    set sum_x [expr {$sum_x + $x0 + ($site + $width / 2.0) * $site_width}]
    set sum_y [expr {$sum_y + $y + [dbu $row_height] / 2.0}]
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Logic cell farthest from every cluster, as distance and place
set logic_centers {}
foreach inst [$block getInsts] {
  if {[is_logic $inst]} {
    lappend logic_centers [concat [inst_center $inst] [list [$inst getName]]]
  }
}
proc farthest_logic {} {
  global clusters logic_centers
  set centers [lmap {name places} $clusters {places_center $places}]
  set farthest [list 0 "" 0 0]
  foreach cell $logic_centers {
    lassign $cell x y cell_name
    set nearest 1e18
    foreach center $centers {
      lassign $center cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $farthest 0]} {
      set farthest [list $nearest $cell_name $x $y]
    }
  }
  return $farthest
}

# Where a logic cell lies out of reach, a cluster goes beside it, named by
# the nearest free grid index
for {set added 0} {1} {incr added} {
  lassign [farthest_logic] distance cell_name x y
  note [format "farthest logic cell from a cluster: %.1f um (%s)" [microns $distance] $cell_name]
  if {$distance <= [dbu $spare_reach]} {
    break
  }
  if {$added == 20} {
    error "logic cells stay over $spare_reach um from a cluster after 20 added clusters"
  }
  set k [expr {max(0, round(double($x - [$core xMin]) / $step) - 1)}]
  set l [expr {max(0, round(double($y - [$core yMin]) / $step) - 1)}]
  set name ""
  foreach {dk dl} {0 0 1 0 -1 0 0 1 0 -1 1 1 -1 -1 1 -1 -1 1} {
    set candidate [format "spare_x%02d_y%02d" [expr {$k + $dk}] [expr {$l + $dl}]]
    if {![dict exists $clusters $candidate]} {
      set name $candidate
      break
    }
  }
  if {$name eq "" || ![plan_cluster $name $x $y [expr {$step / 2}]]} {
    error "no room for a cluster beside $cell_name"
  }
  note "$name added beside $cell_name"
}

# Cells placed
set spare_insts [dict create]
set spare_boxes {}
foreach {name places} $clusters {
  foreach {role master spot} $places {
    lassign $spot row site
    lassign [$row getOrigin] x0 y
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x0 + $site * $site_width}] $y
    $inst setPlacementStatus PLACED
    dict set spare_insts ${name}_$role $inst
    lappend spare_boxes [$inst getBBox]
  }
}

proc cluster_center {name} {
  global clusters
  return [places_center [dict get $clusters $name]]
}

# Ties
foreach name [dict keys $clusters] {
  set high_net [odb::dbNet_create $block ${name}_hi]
  set low_net [odb::dbNet_create $block ${name}_lo]
  [[dict get $spare_insts ${name}_tiehi] findITerm H] connect $high_net
  [[dict get $spare_insts ${name}_tielo] findITerm L] connect $low_net
  foreach {role master level} $spare_gates {
    set inst [dict get $spare_insts ${name}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$level eq "hi" ? $high_net : $low_net}]
      }
    }
  }
  [[dict get $spare_insts ${name}_flop] findITerm D] connect $low_net
}

# Chains and the position of each flop
set chain_rows {}
set table [open $release_dir/scan_chains_ordered.txt]
gets $table
while {[gets $table line] >= 0} {
  lappend chain_rows [split $line \t]
}
close $table
set chain_of [dict create]
set chain_flops [dict create]
foreach row $chain_rows {
  lassign $row chain clock position flop
  dict set chain_of $flop [list $chain $clock $position]
  dict lappend chain_flops $chain $flop
}

# Scan hops that the spares may cut. On a hop whose last net, from a hold
# cell, buffer or inverter to the next flop's scan input, carries nothing
# else, the spare joins only scan wiring. Such a hop is taken within 20 um of
# its driver, often a weak hold cell, and 40 um of the next flop, which
# keeps the slew of the new wires within the limit. On any other hop the net
# that the spare cuts also carries function and is routed again, so such a
# hop is taken only where no hop of the first kind is in reach. Chain heads
# stay as they are, so that the scan inputs keep their timing.
set hops {}
set own_hops 0
dict for {chain flops} $chain_flops {
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set next [$block findInst [lindex $flops $position]]
    set net [[$next findITerm SI] getNet]
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$driver eq ""} {
      continue
    }
    set own [expr {$sinks == 1 && ![llength [$net getBTerms]] && [regexp {^(HB|BUF|INV)} [[$driver getMaster] getName]]}]
    incr own_hops $own
    lappend hops [list $next $driver [lindex [dict get $chain_of [lindex $flops $position]] 1] $own]
  }
}
note "[llength $hops] scan hops, $own_hops of them ending in a net of their own"

# Leaf, scan enable and hop of each spare flop. A flop with a planned leaf
# hangs on it beside its anchor register. One out of reach of every allowed
# leaf gets a clock buffer of its own beside the nearest register of a leaf
# early enough that the buffer's delay keeps the flop inside the spread, so
# that the leaf gains one buffer input and the long wire hangs on the buffer.
# The scan enable comes from the nearest register's, and the hop is the one
# that the spare lengthens least.
set used_hops [dict create]
set shared_penalty [dbu $spare_shared_hop_penalty]
set hop_reach [dbu $spare_hop_reach]
set touched [dict create]
set branches [dict create]
set new_rows [dict create]
# BUFx8, since a BUFx4 on a wire of over 100 um broke the 60 ps clock slew
# limit at TT
set clock_buffer [lindex $clock_buffers 1]
set clock_buffer_width [expr {[[$db findMaster $clock_buffer] getWidth] / $site_width}]
set far 0
set choices {}
foreach name [lsort [dict keys $clusters]] {
  set flop [dict get $spare_insts ${name}_flop]
  lassign [dict get $planned $name] clock net_name anchor
  lassign [inst_center $flop] fx fy
  lassign [dict get $spread $clock] early late
  set clock_pin [list ${name}_flop CLK]

  set clock_pin [list ${name}_flop CLK]
  set leaf_pin [$flop findITerm CLK]
  if {$net_name eq ""} {
    set best ""
    set best_distance 1e18
    foreach sink [dict get $allowed_sinks $clock] {
      lassign $sink sx sy sink_net
      if {[dict exists $used_leaves $sink_net] || [dict get $leaf_info $sink_net mean] > $late - $spare_buffer_delay} {
        continue
      }
      set distance [expr {abs($sx - $fx) + abs($sy - $fy)}]
      if {$distance < $best_distance} {
        set best $sink
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no $clock leaf early enough for the clock buffer of $name"
    }
    lassign $best sx sy net_name anchor
    set spot [find_spot $sx $sy $clock_buffer $clock_buffer_width $step]
    if {$spot eq ""} {
      error "no room for the clock buffer of $name beside [$anchor getName]"
    }
    claim_spot $spot $clock_buffer_width
    lassign $spot row site
    lassign [$row getOrigin] x0 row_y
    set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] ${name}_clkbuf]
    $buffer setOrient [$row getOrient]
    $buffer setLocation [expr {$x0 + $site * $site_width}] $row_y
    $buffer setPlacementStatus PLACED
    dict set spare_insts ${name}_clkbuf $buffer
    lappend spare_boxes [$buffer getBBox]
    set buffer_net [odb::dbNet_create $block ${name}_clk]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    [$flop findITerm CLK] connect $buffer_net
    dict set touched [$buffer_net getName] 1
    set clock_pin [list ${name}_clkbuf A]
    set leaf_pin [$buffer findITerm A]
    incr far
  }
  dict set used_leaves $net_name $name
  set leaf [$block findNet $net_name]
  $leaf_pin connect $leaf
  dict lappend branches $net_name [concat [list [$anchor getName] CLK] $clock_pin]

  # Scan enable of the nearest chained register
  set enable_from ""
  set best_distance 1e18
  dict for {flop_name position} $chain_of {
    if {[lindex $position 1] ne $clock} {
      continue
    }
    set other [$block findInst $flop_name]
    lassign [inst_center $other] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$distance < $best_distance} {
      set enable_from $other
      set best_distance $distance
    }
  }
  set enable [[$enable_from findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  dict lappend branches [$enable getName] [list [$enable_from getName] SE ${name}_flop SE]

  set hop ""
  set hop_cost 1e18
  foreach candidate $hops {
    lassign $candidate next driver hop_clock own
    if {$hop_clock ne $clock || [dict exists $used_hops [$next getName]]} {
      continue
    }
    lassign [inst_center $driver] dx dy
    lassign [inst_center $next] nx ny
    set in [expr {abs($fx - $dx) + abs($fy - $dy)}]
    set out [expr {abs($fx - $nx) + abs($fy - $ny)}]
    if {$own && ($in > $hop_reach || $out > 2 * $hop_reach)} {
      continue
    }
    set cost [expr {$in + $out + ($own ? 0 : $shared_penalty)}]
    if {$cost < $hop_cost} {
      set hop $candidate
      set hop_cost $cost
    }
  }
  if {$hop eq ""} {
    error "no $clock scan hop for $name"
  }
  lassign $hop next driver
  dict set used_hops [$next getName] $name
  set scan_net [[$next findITerm SI] getNet]
  set spare_net [odb::dbNet_create $block ${name}_scan]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $spare_net
  [$flop findITerm QN] connect $spare_net
  [$flop findITerm SI] connect $scan_net
  dict set touched [$scan_net getName] 1
  dict set new_rows [$next getName] ${name}_flop
  lappend choices $name $next
  lassign [inst_center $anchor] ax ay
  note [format "%s: %s leaf %s (mean %.1f ps, %d sinks), %s %.1f um from %s, before %s in chain %s, hop %.1f um" \
    $name $clock $net_name [dict get $leaf_info $net_name mean] [llength [dict get $leaf_info $net_name sinks]] \
    [expr {[string match *clkbuf [lindex $clock_pin 0]] ? "clock buffer" : "flop"}] \
    [microns [expr {abs($fx - $ax) + abs($fy - $ay)}]] [$anchor getName] [$next getName] \
    [lindex [dict get $chain_of [$next getName]] 0] [microns $hop_cost]]
}
note "$far spare flops on a clock buffer of their own"

# Hold of the new scan hops in shift mode. The new nets have no parasitics
# yet, which should be the pessimistic side for hold, but routed hops came
# out up to 4 ps below this estimate. A hop within 5 ps of the margin gets
# hold cells in front of the scan input, named after its cluster.
set hold_master [lindex $hold_cells 0]
set hold_width [expr {[[$db findMaster $hold_master] getWidth] / $site_width}]
set hold_added 0
foreach {name next} $choices {
  set hold_count 0
  foreach sink [list [dict get $spare_insts ${name}_flop] $next] {
    while {1} {
      set slack [get_property [get_pins [$sink getName]/SI] slack_min]
      if {$slack >= $hold_margin + 5.0} {
        break
      }
      if {$hold_count == 4} {
        error "hold at [$sink getName]/SI stays at [format %.1f $slack] ps after four hold cells"
      }
      lassign [inst_center $sink] x y
      set spot [find_spot $x $y $hold_master $hold_width $step]
      if {$spot eq ""} {
        error "no room for a hold cell beside [$sink getName]"
      }
      claim_spot $spot $hold_width
      lassign $spot row site
      lassign [$row getOrigin] x0 row_y
      set cell [odb::dbInst_create $block [$db findMaster $hold_master] ${name}_hold$hold_count]
      $cell setOrient [$row getOrient]
      $cell setLocation [expr {$x0 + $site * $site_width}] $row_y
      $cell setPlacementStatus PLACED
      dict set spare_insts ${name}_hold$hold_count $cell
      lappend spare_boxes [$cell getBBox]
      set input [[$sink findITerm SI] getNet]
      set output [odb::dbNet_create $block ${name}_hold${hold_count}_net]
      [$sink findITerm SI] disconnect
      [$cell findITerm A] connect $input
      [$cell findITerm Y] connect $output
      [$sink findITerm SI] connect $output
      dict set touched [$input getName] 1
      dict set touched [$output getName] 1
      incr hold_added
      note [format "%s: hold at %s/SI %.1f ps, %s added" $name [$sink getName] $slack ${name}_hold$hold_count]
      incr hold_count
    }
  }
}
note "$hold_added hold cells on the spares' scan hops"

# Chain table with the spare flops
set table [open $spares_dir/scan_chains_final.txt w]
puts $table "chain\tclock\tposition\tflop"
set position 0
set previous ""
foreach row $chain_rows {
  lassign $row chain clock row_position flop
  if {$chain ne $previous} {
    set position 0
    set previous $chain
  }
  if {[dict exists $new_rows $flop]} {
    puts $table "$chain\t$clock\t$position\t[dict get $new_rows $flop]"
    incr position
  }
  puts $table "$chain\t$clock\t$position\t$flop"
  incr position
}
close $table

# Fill gives way to the spares and closes round them again
set removed 0
foreach inst $fill_insts {
  set box [$inst getBBox]
  foreach spare $spare_boxes {
    if {[$box xMin] < [$spare xMax] && [$box xMax] > [$spare xMin] &&
        [$box yMin] < [$spare yMax] && [$box yMax] > [$spare yMin]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
note "$removed fill cells removed"
check_placement
filler_placement $fill_cells
check_placement
global_connect

# Nets to route: the new ones and those whose pins changed, without wires
# A branch puts a second via on its anchor's pin, beside the one of the held
# wire, which breaks the deck's V1 corner spacing; without branches the
# leaves and scan enables are routed again whole
if {!$spare_branches} {
  foreach net_name [dict keys $branches] {
    dict set touched $net_name 1
  }
  set branches [dict create]
}
set route_nets [dict keys $touched]
dict for {name places} $clusters {
  lappend route_nets ${name}_hi ${name}_lo ${name}_scan
}
set route_nets [lsort -unique $route_nets]
foreach name $route_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set out [open $spares_dir/route_nets.txt w]
puts $out [join $route_nets \n]
close $out

# Clock leaves and scan enables keep their wires and gain a branch from the
# pin of a register of the filled design to the spare's pin
set out [open $spares_dir/branch_nets.txt w]
dict for {net_name ends} $branches {
  foreach end $ends {
    puts $out [join [concat [list $net_name] $end] \t]
  }
}
close $out
note "[llength $route_nets] nets to route, [dict size $branches] to branch"

foreach inst [dict values $spare_insts] {
  $inst setDoNotTouch 1
}
write_db $spares_dir/14_insert.odb
write_def $spares_dir/14_insert.def
close $log
