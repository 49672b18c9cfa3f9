# Stage reports: timing, the accumulator loops, Vt mix and area

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

proc report_stage {name} {
  global build_dir acc_registers
  set dir $build_dir/reports
  file mkdir $dir

  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $dir/$name.setup.rpt
  report_checks -path_delay min -group_path_count 10 > $dir/$name.hold.rpt
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]

  # Accumulator loops
  set acc_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $acc_registers [$inst getName]]} {
      set pin [$inst findITerm D]
      if {$pin ne "NULL"} {
        lappend acc_pins [get_pins [$inst getName]/D]
      }
    }
  }
  set acc_slack none
  set acc_share none
  if {[llength $acc_pins]} {
    report_checks -path_delay max -to $acc_pins -group_path_count 5 -fields {slew capacitance fanout} > $dir/$name.acc_loop.rpt
    set acc_slack 1e30
    foreach pin $acc_pins {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $acc_slack} {
        set acc_slack $slack
      }
    }
    set cone 0
    set fast 0
    foreach cell [get_fanin -to $acc_pins -only_cells] {
      set master [get_property $cell ref_name]
      if {[get_full_name $cell] eq "" || [[[ord::get_db] findMaster $master] isSequential]} {
        continue
      }
      incr cone
      if {[vt_of $master] eq "SL"} {
        incr fast
      }
    }
    set acc_share [format "%.1f%% of %d cells" [expr {$cone ? 100.0 * $fast / $cone : 0}] $cone]
    set acc_slack [format "%.1f" $acc_slack]
  }

  # Vt mix and area of the standard cells, taps, fillers and decaps left out
  set count [dict create R 0 L 0 SL 0]
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match DECAP* [$master getName]]} {
      continue
    }
    set vt [vt_of [$master getName]]
    if {$vt ne ""} {
      dict incr count $vt
    }
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }

  set port_skew none
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set port_skew [port_register_skew]
  }

  set kinds [cell_kinds]

  set summary [open $dir/$name.summary.txt w]
  foreach line [list \
    [format "stage %s" $name] \
    [format "setup wns %.1f ps, tns %.1f ps" $wns $tns] \
    [format "hold worst %.1f ps" $hold] \
    [format "acc_loop worst %s ps, SLVT %s" $acc_slack $acc_share] \
    [format "clk_core port registers from the mean arrival: %s" $port_skew] \
    [format "cells %d, area %.1f um2" $cells $area] \
    [format "Vt RVT %d, LVT %d, SLVT %d (SLVT %.1f%%)" [dict get $count R] [dict get $count L] [dict get $count SL] \
      [expr {100.0 * [dict get $count SL] / max(1, $cells)}]] \
    "cells by kind: [join [lmap {kind number} $kinds {format "%s %d" $kind $number}] {, }]"] {
    puts $summary $line
    puts "report: $line"
  }
  close $summary
}

proc filter_ports {ports direction} {
  set found {}
  foreach port $ports {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

# How far the clk_core registers on port paths lie from the mean arrival of
# the clock, late at SS and early at FF. The slowest arrival of a pin over all
# scenes stands for SS and the fastest for FF.
proc port_register_skew {} {
  set ports [get_ports {gth_* sct_* vox_* irq_* fbus_*}]
  set clock_pins {}
  foreach pin [get_fanout -from [filter_ports $ports input] -endpoints_only] {
    set inst [get_property $pin instance]
    if {[get_property $pin direction] eq "input" && [string match *\$* [get_full_name $inst]]} {
      lappend clock_pins [get_full_name $inst]/CLK
    }
  }
  foreach pin [get_fanin -to [filter_ports $ports output] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins [get_full_name $pin]
    }
  }
  set slow_mean [mean_clock_arrival clk_core ss]
  set fast_mean [mean_clock_arrival clk_core ff]
  set slow_worst 0.0
  set fast_worst 0.0
  foreach name [lsort -unique $clock_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || "clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set slow_worst [expr {max($slow_worst, abs([get_property $pin arrival_max_rise] - $slow_mean))}]
    set fast_worst [expr {max($fast_worst, abs([get_property $pin arrival_min_rise] - $fast_mean))}]
  }
  return [format "%.1f ps at SS, %.1f ps at FF, over %d registers" $slow_worst $fast_worst [llength [lsort -unique $clock_pins]]]
}

# Cells by what put them there. Taps include the row end caps, and repair
# buffers are those of setup and slew repair.
proc cell_kinds {} {
  set kinds [dict create logic 0 registers 0 "clock gates" 0 "clock tree" 0 "hold cells" 0 \
    "port buffers" 0 "repair buffers" 0 taps 0 fill 0 decaps 0 macros 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match FILLER* $cell]} {
      set kind fill
    } elseif {[string match DECAP* $cell]} {
      set kind decaps
    } elseif {[string match TAPCELL* $cell]} {
      set kind taps
    } elseif {[string match clkbuf* $name] || [string match sram_clock_buffer* $name]} {
      set kind "clock tree"
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
      set kind "port buffers"
    } elseif {[string match HB* $cell] || [string match hold* $name]} {
      set kind "hold cells"
    } elseif {[string match ICG* $cell]} {
      set kind "clock gates"
    } elseif {[$master isSequential]} {
      set kind registers
    } elseif {[regexp {^(rebuffer|load_slew|split|wire|max_length|max_cap)[0-9]+$} $name]} {
      set kind "repair buffers"
    } else {
      set kind logic
    }
    dict incr kinds $kind
  }
  return $kinds
}
