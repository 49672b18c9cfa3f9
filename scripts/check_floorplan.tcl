# Holds grus_swa and the flow settings to the floorplan and scan targets.
# CHECK_MODE is floorplan (CHECK_DB from the floorplan stage) or placed.

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc bus_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
set mode $::env(CHECK_MODE)

if {$mode eq "floorplan"} {

  # Settings
  verdict [expr {[lindex $signal_layers end] eq "M7"}] "signals routed up to [lindex $signal_layers end] (M7)"
  verdict [expr {$strap_layers eq {M8 M9}}] "power straps on $strap_layers (M8 M9)"
  verdict [expr {[dict get $scan_chains clk_core] == 16 && [dict get $scan_chains clk_cfg] == 1}] \
    "scan chains set to $scan_chains (16 on clk_core, 1 on clk_cfg)"

  # Utilization of the synthesized netlist, and outline
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
  set ratio [expr {$used / $core_area}]
  set outline [expr {($die_uy - $die_ly) / ($die_ux - $die_lx)}]
  verdict [expr {abs($ratio - $utilization) <= 0.005}] \
    [format "utilization %.2f%% of the core by cells and macros (%.0f%% within 0.5)" \
      [expr {100 * $ratio}] [expr {100 * $utilization}]]
  verdict [expr {abs($outline - $aspect) <= 0.012}] \
    [format "outline %.3f x %.3f um, height over width %.4f (%.1f within 1%%)" \
      [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $outline $aspect]

} else {

  # Macro keep-outs: no cell within a halo of a macro
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set intruders 0
  set example ""
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] lx ly ux uy
    set lx [expr {$lx - $macro_halo + 0.001}]
    set ly [expr {$ly - $macro_halo + 0.001}]
    set ux [expr {$ux + $macro_halo - 0.001}]
    set uy [expr {$uy + $macro_halo - 0.001}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lassign [box_um [$inst getBBox]] cx cy cux cuy
      if {$cux > $lx && $cx < $ux && $cuy > $ly && $cy < $uy} {
        incr intruders
        set example "[$inst getName] beside [$macro getName]"
      }
    }
  }
  verdict [expr {$intruders == 0}] "no cell inside a macro halo of $macro_halo um $example"

  # Macro orientation: the pin edge faces the cells that the macro's data
  # and address pins connect to. Clock and other wide nets say nothing of
  # that and are left out.
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] lx ly ux uy
    set pin_edge [expr {[$macro getOrient] in {MY R180} ? "east" : "west"}]
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        lassign [box_um [$inst getBBox]] cx cy cux cuy
        set sum [expr {$sum + ($cx + $cux) / 2.0}]
        incr count
      }
    }
    set mean [expr {$count ? $sum / $count : ($lx + $ux) / 2.0}]
    set faces [expr {($pin_edge eq "east") == ($mean > ($lx + $ux) / 2.0)}]
    verdict [expr {$count > 0 && $faces}] \
      [format "%s %s: pins face %s, its %d cells lie at x %.1f (macro %.1f to %.1f)" \
        [$macro getName] [$macro getOrient] $pin_edge $count $mean $lx $ux]
  }

  # Pin sides and layers
  set mid_y [expr {($core_ly + $core_uy) / 2.0}]
  set sides {
    west_upper {gth_*}
    west_lower {sct_*}
    east {vox_* irq_* cfg_* clk_* rst_* scan_* test_mode}
    north {fbus_n_*}
    south {fbus_s_*}
  }
  set misplaced [dict create]
  set bus_place [dict create]
  set edge_pins [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    lassign [box_um $box] lx ly ux uy
    set x [expr {($lx + $ux) / 2.0}]
    set y [expr {($ly + $uy) / 2.0}]
    if {$lx <= $die_lx + 0.001} {
      set side [expr {$y > $mid_y ? "west_upper" : "west_lower"}]
    } elseif {$ux >= $die_ux - 0.001} {
      set side east
    } elseif {$uy >= $die_uy - 0.001} {
      set side north
    } elseif {$ly <= $die_ly + 0.001} {
      set side south
    } else {
      set side inside
    }
    set wanted ""
    dict for {candidate patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $candidate
        }
      }
    }
    set layer_ok [expr {$side in {north south} ? $layer in $bus_layers : $layer in {M4 M6}}]
    if {$side ne $wanted || !$layer_ok} {
      dict lappend misplaced $wanted "$name on $side $layer"
    }
    dict lappend edge_pins [string map {_upper "" _lower ""} $side] [list $name $x $y]
    if {$side in {north south}} {
      set bit [string map {fbus_n_ fbus_ fbus_s_ fbus_} $name]
      dict set bus_place $bit $side [list $x $layer]
    }
  }
  dict for {candidate patterns} $sides {
    set wrong {}
    if {[dict exists $misplaced $candidate]} {
      set wrong [dict get $misplaced $candidate]
    }
    verdict [expr {[llength $wrong] == 0}] "$patterns on the $candidate edge [lrange $wrong 0 2]"
  }
  set apart {}
  dict for {bit places} $bus_place {
    if {![dict exists $places north] || ![dict exists $places south] ||
        [dict get $places north] ne [dict get $places south]} {
      lappend apart $bit
    }
  }
  verdict [expr {[dict size $bus_place] == 528 && [llength $apart] == 0}] \
    "[dict size $bus_place] feature-bus bits at one x and layer north and south [lrange $apart 0 2]"

  # Pin order along each edge, as the integration notes give it: west and
  # east from the top down, north and south from west to east, and every
  # bus from bit 0 upward
  set orders {
    west {gth_req_valid gth_req_ready gth_req_addr* gth_rsp_valid gth_rsp_ready gth_rsp_data*
          sct_valid sct_ready sct_addr* sct_data*}
    east {vox_valid vox_ready vox_last vox_data* irq_done clk_core rst_core_n clk_cfg rst_cfg_n
          cfg_req cfg_write cfg_ack cfg_addr* cfg_wdata* cfg_rdata* test_mode scan_en scan_in* scan_out*}
    north {fbus_n_data* fbus_n_ctrl*}
    south {fbus_s_data* fbus_s_ctrl*}
  }
  dict for {edge patterns} $orders {
    set expected {}
    foreach pattern $patterns {
      set matched {}
      foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
          lappend matched [list [$bterm getName] [bus_index [$bterm getName]]]
        }
      }
      foreach entry [lsort -integer -index 1 $matched] {
        lappend expected [lindex $entry 0]
      }
    }
    set pins {}
    if {[dict exists $edge_pins $edge]} {
      set pins [dict get $edge_pins $edge]
    }
    if {$edge in {west east}} {
      set pins [lsort -real -decreasing -index 2 $pins]
    } else {
      set pins [lsort -real -index 1 $pins]
    }
    set actual [lmap pin $pins {lindex $pin 0}]
    set first ""
    for {set i 0} {$i < max([llength $actual], [llength $expected])} {incr i} {
      if {[lindex $actual $i] ne [lindex $expected $i]} {
        set first "(position $i holds [lindex $actual $i], expected [lindex $expected $i])"
        break
      }
    }
    verdict [expr {$first eq ""}] "[llength $actual] pins along the $edge edge in the order of the integration notes $first"
  }

  # Routing layers of the design and of the supply. Pads of via stacks,
  # under a micron long, are no wires.
  set top_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
  verdict [expr {$top_layer ne "NULL" && [$top_layer getName] eq "M7"}] \
    "signal routing ends at [expr {$top_layer eq "NULL" ? "none" : [$top_layer getName]}] (M7)"
  set supply_layers [dict create]
  foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && max([$box getDX], [$box getDY]) > [$tech getDbUnitsPerMicron]} {
          dict incr supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set straps {}
  foreach layer [dict keys $supply_layers] {
    if {$layer ni {M1 M2 M8 M9}} {
      lappend straps $layer
    }
  }
  verdict [expr {[llength $straps] == 0 && [dict exists $supply_layers M9] && [dict exists $supply_layers M8]}] \
    "supply wires on [lsort [dict keys $supply_layers]] (rails M1 M2, straps M8 M9)"

  # Scan chains, traced from scan_in to scan_out through buffers that
  # repair may have put on the way
  proc successor {net} {
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          return [list port [$port getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return {}
  }

  set chain_of [dict create]
  set lengths [dict create]
  set chains_found 0
  set bad_ends {}
  for {set chain 0} {$chain < 17} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set out ""
    while {$net ne "NULL"} {
      lassign [successor $net] kind next
      if {$kind eq "port"} {
        set out $next
        break
      }
      if {$kind ne "flop" || [dict exists $chain_of [$next getName]]} {
        break
      }
      incr length
      dict set chain_of [$next getName] $chain
      set last [$next getName]
      set net [[$next findITerm QN] getNet]
    }
    if {$out eq "scan_out\[$chain\]" && $length > 0} {
      incr chains_found
      dict set lengths $chain $length
      foreach pattern $sync_first_stages {
        if {[string match $pattern $last]} {
          lappend bad_ends "$chain ends on $last"
        }
      }
    }
  }
  verdict [expr {$chains_found == 17}] "$chains_found of 17 chains run from scan_in to scan_out"
  foreach {name first last} {clk_core 0 15 clk_cfg 16 16} {
    set values {}
    for {set chain $first} {$chain <= $last} {incr chain} {
      if {[dict exists $lengths $chain]} {
        lappend values [dict get $lengths $chain]
      }
    }
    if {[llength $values]} {
      set longest [tcl::mathfunc::max {*}$values]
      set shortest [tcl::mathfunc::min {*}$values]
      verdict [expr {($longest - $shortest) <= $scan_balance * $longest}] \
        "chains on $name from $shortest to $longest flops (within [expr {int(100 * $scan_balance)}]%)"
    }
  }
  verdict [expr {[llength $bad_ends] == 0}] "no chain ends on a synchronizer's first stage $bad_ends"
  set loose {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $chain_of [$inst getName]]} {
      lappend loose [$inst getName]
    }
    if {[[$inst getMaster] isSequential] && ![string match SDFH* $master] && ![string match ICG* $master]} {
      set excused 0
      foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} {
          set excused 1
        }
      }
      if {!$excused && ![[$inst getMaster] isBlock]} {
        lappend plain [$inst getName]
      }
    }
  }
  verdict [expr {[llength $loose] == 0}] "every scan flop on a chain [lrange $loose 0 2]"
  verdict [expr {[llength $plain] == 0}] "every flop but the reset synchronizers scanned [lrange $plain 0 2]"
}

puts "check: $failures failed"
if {$failures} {
  exit 1
}
