# Clock leaf and arrival of every spare flop at one corner, beside the port registers of its clock

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow report.tcl]

set layout $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)

if {$corner ni {SS FF}} {
  error "spare-clocks: corner must be SS or FF, not '$corner'"
}
foreach input [list $layout $spef $sdc] {
  if {![file exists $input]} {
    error "spare-clocks: missing $input"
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
  error "spare-clocks: $sdc cannot be read: $message"
}
read_spef $spef
set_propagated_clock [all_clocks]

# Late arrival of the rising edge at SS, early at FF
set arrival_property [expr {$corner eq "SS" ? "arrival_max_rise" : "arrival_min_rise"}]

proc clock_arrival {pin} {
  set time [get_property $pin $::arrival_property]
  if {$time eq "" || abs($time) > 1e6} {
    error "spare-clocks: no clock arrival at [get_full_name $pin]"
  }
  return $time
}

# Registers that a port reaches, or that reach a port, through logic alone,
# chosen as port_register_skew chooses them
proc port_clock_pins {patterns clock} {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    error "spare-clocks: no port matches $patterns"
  }
  set names {}
  foreach pin [get_fanout -from [filter_ports $ports input] -endpoints_only] {
    set inst [get_property $pin instance]
    if {[get_property $pin direction] eq "input" && [string match *\$* [get_full_name $inst]]} {
      lappend names [get_full_name $inst]/CLK
    }
  }
  foreach pin [get_fanin -to [filter_ports $ports output] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      lappend names [get_full_name $pin]
    }
  }
  set pins {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "spare-clocks: no register of $clock on the ports $patterns"
  }
  return $pins
}

set port_patterns [dict create clk_core {gth_* sct_* vox_* irq_* fbus_*} clk_cfg {cfg_*}]
set port_stats [dict create]
foreach clock {clk_core clk_cfg} {
  set times [lsort -real [lmap pin [port_clock_pins [dict get $port_patterns $clock] $clock] {clock_arrival $pin}]]
  dict set port_stats $clock [list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [lindex $times end] [llength $times]]
}

# Spare flops
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "spare-clocks: $layout has no spare flop (spare_*_flop)"
}

# Leaf nets without parasitics would give arrivals without their wires.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}

set rows {}
set counts [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
  set name [$inst getName]
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    error "spare-clocks: $name/CLK is not connected"
  }
  set leaf [$clock_term getNet]
  set port [clock_port $leaf 1]
  if {$port eq ""} {
    error "spare-clocks: no clock port behind [$leaf getName], the leaf of $name"
  }
  if {![dict exists $port_stats $port]} {
    error "spare-clocks: $name is clocked from port $port, which is neither clk_core nor clk_cfg"
  }
  set root [clock_port $leaf 0]
  if {$root eq ""} {
    set root gated
  }

  set flop_pin [get_pins $name/CLK]
  set leaf_net [get_nets -of_objects $flop_pin]

  # A spare flop far from every allowed leaf has a clock buffer of its own,
  # and the leaf that the rules judge is the one the buffer hangs on
  set driver [get_pins -quiet -of_objects $leaf_net -filter "direction == output"]
  if {[llength $driver] == 1 && [string match spare_*_clkbuf [get_full_name [get_property $driver instance]]]} {
    set buffer_input [get_pins [get_full_name [get_property $driver instance]]/A]
    set leaf_net [get_nets -of_objects $buffer_input]
    set leaf [[ord::get_db_block] findNet [get_full_name $leaf_net]]
  }
  set release {}
  set spares 0
  foreach pin [get_pins -of_objects $leaf_net] {
    set sink [get_full_name [get_property $pin instance]]
    if {[get_property $pin direction] ne "input"} {
      if {[dict exists $unannotated [get_full_name $pin]]} {
        error "spare-clocks: leaf [$leaf getName] of $name has no parasitics in $spef"
      }
      continue
    }
    if {[string match spare_*_flop $sink] || [string match spare_*_clkbuf $sink]} {
      incr spares
    } elseif {![string match spare_* $sink]} {
      lappend release [clock_arrival $pin]
    }
  }
  set release_mean none
  if {[llength $release]} {
    set release_mean [format %.2f [expr {[tcl::mathop::+ {*}$release] / [llength $release]}]]
  }
  lassign [dict get $port_stats $port] low mean high
  lappend rows [join [list $name $root [$leaf getName] [llength $release] $spares \
    [format %.2f [clock_arrival $flop_pin]] $release_mean [format %.2f $low] [format %.2f $mean] \
    [format %.2f $high]] \t]
  dict incr counts $root
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "# corner $corner"
puts $out "# design $layout, parasitics $spef, constraints $sdc"
puts $out "# clock arrival of the rising edge in ps, [expr {$corner eq "SS" ? "late" : "early"}]"
puts $out [join {flop clock leaf release_sinks spare_flops arrival release_mean port_min port_mean port_max} \t]
foreach row $rows {
  puts $out $row
}
close $out

dict for {clock stats} $port_stats {
  puts [format "spare-clocks: %s port registers %d, arrival %.1f to %.1f ps, mean %.1f ps" $clock \
    [lindex $stats 3] [lindex $stats 0] [lindex $stats 2] [lindex $stats 1]]
}
set by_root [join [lmap {root count} $counts {format "%s %d" $root $count}] {, }]
puts "spare-clocks: PASS at $corner, [llength $rows] spare flops ($by_root), report $report_file"
