# Scan chains stitched by location, after the first global placement

source [file join [file dirname [info script]] load.tcl]

open_stage 6_place_global.odb SS
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cuts a list into count runs whose lengths differ by one at most
proc cut {items count} {
  set runs {}
  set total [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend runs [lrange $items $first $last]
  }
  return $runs
}

# Orders flops of one region in a snake of rows of about 5 um
proc snake {flops} {
  set rows [dict create]
  foreach flop $flops {
    lassign [center $flop] x y
    dict lappend rows [expr {$y / [dbu 5.0]}] [list $x $flop]
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# Splits flops into count regions of equal size: columns by x, then cells
# by y inside each column
proc regions {flops count} {
  set columns [expr {int(ceil(sqrt($count)))}]
  while {$count % $columns} {
    incr columns -1
  }
  set per_column [expr {$count / $columns}]
  set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [center $flop] 0] }]]
  set result {}
  foreach column [cut [lmap entry $by_x { lindex $entry 0 }] $columns] {
    set by_y [lsort -integer -index 1 [lmap flop $column { list $flop [lindex [center $flop] 1] }]]
    foreach region [cut [lmap entry $by_y { lindex $entry 0 }] $per_column] {
      lappend result $region
    }
  }
  return $result
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Removes a net that nothing reads any more, with the cells that only drove it
proc remove_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
}

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chains"
  }
  dict lappend domains $port $inst
}

# Chains, numbered in the order of scan_chains
# The chain order file lists every flop, from scan_in to scan_out. Each
# SDFH stage inverts, so a bit arrives at scan_out inverted once for each
# flop behind it.
set report [open $build_dir/scan_chains.txt w]
puts $report "chain\tclock\tposition\tflop"
set chain 0
dict for {clock count} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "no scan flop on $clock"
  }
  foreach region [regions [dict get $domains $clock] $count] {
    set order [snake $region]

    # Never end on the first stage of a synchronizer
    if {[matches [[lindex $order end] getName] $sync_first_stages]} {
      set i [expr {[llength $order] - 2}]
      while {$i >= 0 && [matches [[lindex $order $i] getName] $sync_first_stages]} {
        incr i -1
      }
      if {$i < 0} {
        error "chain $chain holds only first stages of synchronizers"
      }
      set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$flop getName]"]
        $output connect $net
      }
      set previous [$output getNet]
    }

    # scan_out leaves its tie for the last flop
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tied ne "NULL"} {
      remove_unread $tied
    }

    set position 0
    foreach flop $order {
      puts $report "$chain\t$clock\t$position\t[$flop getName]"
      incr position
    }
    puts "scan: chain $chain on $clock, [llength $order] flops"
    incr chain
  }
}
close $report

save_stage 7_scan_stitch
