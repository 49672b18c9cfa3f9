# Stage reports: timing, the accumulator loops, Vt mix and area

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

proc report_stage {name {corner ""}} {
  global build_dir acc_registers
  set dir $build_dir/reports
  file mkdir $dir
  set scene {}
  if {$corner ne ""} {
    set scene [list -scenes $corner]
  }

  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} {*}$scene > $dir/$name.setup.rpt
  report_checks -path_delay min -group_path_count 10 {*}$scene > $dir/$name.hold.rpt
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

  # Vt mix and area of the standard cells, taps left out
  set count [dict create R 0 L 0 SL 0]
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set vt [vt_of [$master getName]]
    if {$vt ne ""} {
      dict incr count $vt
    }
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }

  set summary [open $dir/$name.summary.txt w]
  foreach line [list \
    [format "stage %s" $name] \
    [format "setup wns %.1f ps, tns %.1f ps" $wns $tns] \
    [format "hold worst %.1f ps" $hold] \
    [format "acc_loop worst %s ps, SLVT %s" $acc_slack $acc_share] \
    [format "cells %d, area %.1f um2" $cells $area] \
    [format "Vt RVT %d, LVT %d, SLVT %d (SLVT %.1f%%)" [dict get $count R] [dict get $count L] [dict get $count SL] \
      [expr {100.0 * [dict get $count SL] / max(1, $cells)}]]] {
    puts $summary $line
    puts "report: $line"
  }
  close $summary
}
