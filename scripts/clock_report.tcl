# Clock insertion delay and skew at one corner, and each port register's distance from the mean arrival

source [file join [file dirname [info script]] .. flow load.tcl]

set layout $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)
set port_patterns {gth_* sct_* vox_* irq_done fbus_*}

foreach input [list $layout $spef $sdc] {
  if {![file exists $input]} {
    error "clock-report: missing $input"
  }
}

# Design at one corner with extracted parasitics
read_views $corner
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $layout
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  error "clock-report: $sdc cannot be read: $message"
}
read_spef $spef
set_propagated_clock [all_clocks]

# Port register limit, 5% of the clk_core period
set core_clock [get_clocks -quiet clk_core]
if {![llength $core_clock]} {
  error "clock-report: $sdc defines no clock clk_core"
}
set period [get_property $core_clock period]
if {![string is double -strict $period] || $period <= 0} {
  error "clock-report: cannot read the period of clk_core from $sdc, got '$period'"
}
set limit [expr {$period * 0.05}]

# Parasitics of every driven net. Outputs that drive nothing have none, and
# are let pass.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_property $pin net] : "NULL"}]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "clock-report: $spef leaves [llength $unannotated] driven nets without parasitics, such as [lindex $unannotated 0]"
}

# Clock arrival at each register, midway between its early and late arrival
# of the rising edge, so that the 5% derates cancel. Macros are listed apart,
# and clock gates are left out.
set arrival [dict create]
set macro_arrival [dict create]
foreach clock {clk_core clk_cfg} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    set master [[ord::get_db] findMaster [get_property $inst ref_name]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
      error "clock-report: no clock arrival at [get_full_name $pin]"
    }
    set time [expr {($early + $late) / 2.0}]
    if {[$master isBlock]} {
      dict set macro_arrival $clock $name $time
    } elseif {[string match ICG* [$master getName]]} {
      continue
    } else {
      dict set arrival $clock $name $time
    }
  }
  if {![dict exists $arrival $clock]} {
    error "clock-report: no register on $clock"
  }
}

# Port registers: the registers that reach an output port, or are reached
# from an input port, through combinational logic alone
set outputs [get_ports $port_patterns -filter "direction == output"]
set inputs [get_ports $port_patterns -filter "direction == input"]
if {![llength $outputs] || ![llength $inputs]} {
  error "clock-report: no port matches $port_patterns"
}
set port_registers [dict create]
foreach cell [concat [get_fanin -to $outputs -startpoints_only -only_cells] \
                [get_fanout -from $inputs -endpoints_only -only_cells]] {
  set name [get_full_name $cell]
  foreach clock {clk_core clk_cfg} {
    if {[dict exists $arrival $clock $name]} {
      dict set port_registers $name $clock
    }
  }
}
if {![dict size $port_registers]} {
  error "clock-report: no port register found"
}

proc stats {times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set lines {}
lappend lines "design $layout, parasitics $spef, constraints $sdc, corner $corner"
lappend lines "arrival of the rising edge in ps, midway between early and late"
lappend lines [format "%-9s %-26s %7s %8s %8s %8s %8s" clock registers count min mean max skew]
set means [dict create]
foreach clock {clk_core clk_cfg} {
  set all [dict values [dict get $arrival $clock]]
  lassign [stats $all] count low mean high spread
  dict set means $clock $mean
  lappend lines [format "%-9s %-26s %7d %8.1f %8.1f %8.1f %8.1f" $clock all $count $low $mean $high $spread]

  set port_times {}
  set bus_times {}
  dict for {name domain} $port_registers {
    if {$domain eq $clock} {
      lappend port_times [dict get $arrival $clock $name]
      if {[string match u_fbus.* $name]} {
        lappend bus_times [dict get $arrival $clock $name]
      }
    }
  }
  foreach {label times} [list "port registers" $port_times "feature-bus band" $bus_times] {
    if {[llength $times]} {
      lassign [stats $times] count low group_mean high spread
      lappend lines [format "%-9s %-26s %7d %8.1f %8.1f %8.1f %8.1f" $clock $label $count $low $group_mean \
        $high $spread]
    }
  }
}

set macro_lines {}
dict for {clock macros} $macro_arrival {
  dict for {name time} $macros {
    lappend macro_lines [format "  %-40s %-9s %8.1f %+8.1f" $name $clock $time [expr {$time - [dict get $means $clock]}]]
  }
}
if {[llength $macro_lines]} {
  lappend lines "macros, clock pin arrival and distance from the mean"
  lappend lines {*}$macro_lines
}

# Distance of every port register from its clock's mean arrival
set ranked {}
dict for {name clock} $port_registers {
  set offset [expr {[dict get $arrival $clock $name] - [dict get $means $clock]}]
  lappend ranked [list $name $clock $offset [expr {abs($offset)}]]
}
set ranked [lsort -real -decreasing -index 3 $ranked]
set over 0
foreach entry $ranked {
  if {[lindex $entry 3] > $limit} {
    incr over
  }
}
set worst [lindex $ranked 0]

lappend lines [format "port registers farthest from the mean (limit %.2f ps, 5%% of the %.1f ps clk_core period)" \
  $limit $period]
foreach entry [lrange $ranked 0 9] {
  lappend lines [format "  %-60s %-9s %+7.1f" {*}[lrange $entry 0 2]]
}
set verdict [expr {$over ? "FAIL" : "PASS"}]
lappend lines [format "clock-report: %s at %s, %d port registers, farthest %+.1f ps (%s), %d beyond %.2f ps" \
  $verdict $corner [dict size $port_registers] [lindex $worst 2] [lindex $worst 0] $over $limit]

file mkdir [file dirname $report_file]
set out [open $report_file w]
foreach line $lines {
  puts $out $line
  puts $line
}
puts $out "all port registers, distance from the mean arrival in ps"
foreach entry $ranked {
  puts $out [format "  %-60s %-9s %+7.1f" {*}[lrange $entry 0 2]]
}
close $out

if {$verdict ne "PASS"} {
  exit 1
}
