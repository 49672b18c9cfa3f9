# Causes of the hold cells and repair buffers of a routed database

source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] .. report.tcl]

foreach name {CAUSES_DB CAUSES_SPEF CAUSES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "causes: $name is not set"
  }
}
foreach name {CAUSES_DB CAUSES_SPEF} {
  if {![file readable $::env($name)]} {
    error "causes: $name $::env($name) cannot be read"
  }
}
set out_dir $::env(CAUSES_OUT)
file mkdir $out_dir

# Both corners and both modes, as at route repair
read_views {SS FF}
read_db $::env(CAUSES_DB)
set ::clock_tree_built 1
read_constraints
if {[llength [info procs ::after_open_stage]]} {
  ::after_open_stage
}
set_propagated_clock [all_clocks]
add_shift_mode
read_spef $::env(CAUSES_SPEF)

set block [ord::get_db_block]
set started [clock seconds]
proc progress {text} {
  global started
  puts [format "causes: %4d s  %s" [expr {[clock seconds] - $started}] $text]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [format %.2f [microns [expr {([$box xMin] + [$box xMax]) / 2}]]] \
    [format %.2f [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]]
}

# The engine's units sit one level down, under u_engine.
proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return top
  }
  if {[lindex $parts 0] eq "u_engine" && [llength $parts] > 2} {
    return [lindex $parts 1]
  }
  return [lindex $parts 0]
}

proc port_family {name} {
  regsub {\[[0-9]+\]$} $name {} family
  return $family
}

set macro_masters_found {}
foreach inst [macros] {
  lappend macro_masters_found [[$inst getMaster] getName]
}
set macro_masters_found [lsort -unique $macro_masters_found]

proc macro_role {name} {
  global macro_roles
  dict for {role spec} $macro_roles {
    if {[string match [lindex $spec 1] $name]} {
      return $role
    }
  }
  error "causes: macro $name has no role in the settings"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Endpoint kinds, by pin
proc endpoint_kind {pin} {
  global macro_masters_found
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    if {[get_property $pin direction] eq "output"} {
      return "output port"
    }
    return other
  }
  set cell [get_property [get_property $pin instance] ref_name]
  set port [lindex [split $name /] end]
  if {$cell in $macro_masters_found} {
    return "memory input"
  }
  if {[string match SDFH* $cell] && $port eq "SI"} {
    return "scan input"
  }
  if {[string match ICG* $cell] && $port eq "ENA"} {
    return "register D"
  }
  if {[string match {*DFF*} $cell] || [string match SDF* $cell]} {
    if {$port eq "D"} {
      return "register D"
    }
  }
  return other
}

set classes {"input port" "memory input" "output port" "scan input" "register D" other}

# Hold cells: endpoints reached and ports that reach them
set hb_cells {}
set endpoint_pins [dict create]
set endpoint_kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^HB.*_ASAP7_75t_} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set endpoints {}
  set kinds {}
  foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only] {
    set pin_name [get_full_name $pin]
    if {![dict exists $endpoint_pins $pin_name]} {
      dict set endpoint_pins $pin_name $pin
      dict set endpoint_kinds $pin_name [endpoint_kind $pin]
    }
    lappend endpoints $pin_name
    lappend kinds [dict get $endpoint_kinds $pin_name]
  }
  set ports {}
  foreach pin [get_fanin -to [get_pins $name/A] -startpoints_only] {
    if {[get_property $pin is_port] && [get_property $pin direction] eq "input"} {
      set port [get_full_name $pin]
      if {$port ni $clock_ports} {
        lappend ports $port
      }
    }
  }
  if {[llength $ports]} {
    set class "input port"
  } elseif {![llength $endpoints]} {
    set class other
  } else {
    set class other
    foreach candidate [lrange $classes 1 end-1] {
      if {$candidate in $kinds} {
        set class $candidate
        break
      }
    }
  }
  lappend hb_cells [dict create inst $inst name $name master [$master getName] class $class \
    endpoints [lsort -unique $endpoints] ports [lsort -unique $ports] area [area_of $master]]
}
if {![llength $hb_cells]} {
  error "causes: no HB cells in $::env(CAUSES_DB)"
}
progress "[llength $hb_cells] HB cells, [dict size $endpoint_pins] endpoints"

# Chains of HB cells: each cell's run of HB cells in series, upstream
# through its driver and downstream along the longest branch
set hb_names [dict create]
foreach cell $hb_cells {
  dict set hb_names [dict get $cell name] 1
}
proc hb_driver {inst} {
  global hb_names
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $hb_names [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set chain_down [dict create]
proc hb_down {inst} {
  global chain_down hb_names
  set name [$inst getName]
  if {[dict exists $chain_down $name]} {
    return [dict get $chain_down $name]
  }
  set longest 0
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $hb_names [[$iterm getInst] getName]]} {
        set longest [expr {max($longest, [hb_down [$iterm getInst]])}]
      }
    }
  }
  dict set chain_down $name [expr {$longest + 1}]
  return [expr {$longest + 1}]
}
set cells {}
foreach cell $hb_cells {
  set inst [dict get $cell inst]
  set up 0
  set driver [hb_driver $inst]
  while {$driver ne ""} {
    if {[incr up] > 100} {
      error "causes: HB cells in a loop at [dict get $cell name]"
    }
    set driver [hb_driver $driver]
  }
  dict set cell chain [expr {$up + [hb_down $inst]}]
  lappend cells $cell
}
set hb_cells $cells

# Worst hold path of an endpoint. The full clock report is parsed, and the
# parse must give back the reported required time and slack.
set line_number {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$}
proc hold_path {pin scene} {
  global line_number
  with_output_to_variable text [list report_checks -path_delay min -to $pin -scenes $scene \
    -format full_clock_expanded -fields {input_pin} -digits 3]
  if {[string match "*No paths found*" $text]} {
    return ""
  }
  set path [dict create scene $scene start "" end "" launch "" capture "" crpr 0.0 uncertainty 0.0 \
    check 0.0 check_kind "" arrival "" required "" slack "" hb_delay 0.0 hb_count 0 report $text]
  set section 1
  set launch_time ""
  set last_clock_pin ""
  set continued ""
  foreach line [split $text \n] {
    set line [string trimright $line]
    if {$continued ne ""} {
      if {[regexp {^\s+\((.*)\)$} $line -> kind]} {
        dict set path ${continued}_kind $kind
        set continued ""
        continue
      }
      set continued ""
    }
    if {[regexp {^Startpoint: (\S+)(?: \((.*)\))?$} $line -> name kind]} {
      dict set path start $name
      dict set path start_kind $kind
      if {$kind eq ""} {
        set continued start
      }
      continue
    }
    if {[regexp {^Endpoint: (\S+)(?: \((.*)\))?$} $line -> name kind]} {
      dict set path end $name
      dict set path end_kind $kind
      if {$kind eq ""} {
        set continued end
      }
      continue
    }
    if {[regexp {^Corner: (\S+)$} $line -> corner]} {
      if {$corner ne $scene} {
        error "causes: report for $scene came from corner $corner"
      }
      continue
    }
    if {$line eq "" || [regexp {^(Path Group|Path Type|Mode): } $line] || [regexp {^-+$} $line] ||
        [regexp {^\s+Delay\s+Time\s+Description$} $line]} {
      continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+data (arrival|required) time$} $line -> time which]} {
      if {$which eq "arrival" && $section == 1} {
        dict set path arrival $time
        set section 2
      } elseif {$which eq "required" && $section == 2} {
        dict set path required $time
        set section 3
      }
      continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      dict set path slack $slack
      continue
    }
    if {![regexp $line_number $line -> delay time rest]} {
      error "causes: unparsed line in the report of $pin at $scene: '$line'"
    }
    if {[regexp {^[\^v] (\S+) \((\S+)\)$} $rest -> point cell]} {
      if {$section == 1} {
        if {$launch_time eq "" && [string first "[dict get $path start]/" $point] == 0} {
          set launch_time $time
        }
        if {$launch_time ne "" && [string match HB* $cell] && [string match */Y $point]} {
          dict set path hb_delay [expr {[dict get $path hb_delay] + $delay}]
          dict incr path hb_count
        }
      } else {
        set last_clock_pin $time
      }
      continue
    }
    regsub {^[\^v] } $rest {} rest
    switch -regexp -- $rest {
      {^clock \S+ \((rise|fall) edge\)$} -
      {^clock source latency$} {}
      {^input external delay$} {
        set launch_time $time
      }
      {^clock uncertainty$} {
        dict set path uncertainty $delay
      }
      {^clock reconvergence pessimism$} {
        dict set path crpr $delay
      }
      {^library hold time$} -
      {^clock gating hold time$} -
      {^output external delay$} {
        dict set path check $delay
        dict set path check_kind $rest
      }
      default {
        error "causes: unparsed line in the report of $pin at $scene: '$line'"
      }
    }
  }
  foreach key {arrival required slack} {
    if {[dict get $path $key] eq ""} {
      error "causes: no $key in the report of $pin at $scene"
    }
  }
  if {$launch_time eq "" || $last_clock_pin eq "" || [dict get $path check_kind] eq ""} {
    error "causes: no launch, capture or check in the report of $pin at $scene:\n$text"
  }
  dict set path launch $launch_time
  dict set path capture $last_clock_pin
  set required [expr {$last_clock_pin + [dict get $path uncertainty] + [dict get $path crpr] + [dict get $path check]}]
  if {abs($required - [dict get $path required]) > 0.005 ||
      abs([dict get $path arrival] - [dict get $path required] - [dict get $path slack]) > 0.005} {
    error "causes: parse of $pin at $scene does not add up to its required time and slack:\n$text"
  }
  dict set path data [expr {[dict get $path arrival] - $launch_time}]
  dict set path own [expr {[dict get $path data] - [dict get $path hb_delay]}]
  return $path
}

# Every served endpoint once, at FF. Scan inputs are timed in shift mode.
set paths [dict create]
set samples [dict create]
dict for {pin_name pin} $endpoint_pins {
  set kind [dict get $endpoint_kinds $pin_name]
  set scene [expr {$kind eq "scan input" ? "shift_ff" : "ff"}]
  set path [hold_path $pin $scene]
  dict set paths $pin_name $path
  if {$path ne "" && ![dict exists $samples $kind]} {
    dict set samples $kind [list $pin_name $path]
  }
}
progress "[dict size $paths] endpoints timed"

set parse_check [open $out_dir/parse_check.txt w]
dict for {kind sample} $samples {
  lassign $sample pin_name path
  puts $parse_check "== $kind: $pin_name"
  puts $parse_check [string trimright [dict get $path report]]
  foreach key {scene start start_kind end end_kind launch capture uncertainty crpr check check_kind arrival required
               slack data hb_delay hb_count own} {
    puts $parse_check [format "  %-12s %s" $key [dict get $path $key]]
  }
  puts $parse_check ""
}
close $parse_check

proc value {path key} {
  if {$path eq ""} {
    return ""
  }
  return [format %.3f [dict get $path $key]]
}

# Endpoint table
set table [open $out_dir/endpoints.tsv w]
puts $table [join {endpoint kind classes scene start start_kind launch_ps capture_ps skew_ps crpr_ps uncertainty_ps
  check_ps check data_ps hb_ps hb_count own_ps slack_ps} \t]
set endpoint_classes [dict create]
foreach cell $hb_cells {
  foreach pin_name [dict get $cell endpoints] {
    dict lappend endpoint_classes $pin_name [dict get $cell class]
  }
}
dict for {pin_name path} $paths {
  set row [list $pin_name [dict get $endpoint_kinds $pin_name] [join [lsort -unique [dict get $endpoint_classes $pin_name]] ,]]
  if {$path eq ""} {
    lappend row untimed "" "" "" "" "" "" "" "" "" "" "" "" "" ""
  } else {
    lappend row [dict get $path scene] [dict get $path start] [dict get $path start_kind] \
      [value $path launch] [value $path capture] \
      [format %.3f [expr {[dict get $path capture] - [dict get $path launch]}]] \
      [value $path crpr] [value $path uncertainty] [value $path check] [dict get $path check_kind] \
      [value $path data] [value $path hb_delay] [dict get $path hb_count] [value $path own] [value $path slack]
  }
  puts $table [join $row \t]
}
close $table

# HB cell table, with the worst of the endpoints that each cell serves
set table [open $out_dir/hb_cells.tsv w]
puts $table [join {name master class area_um2 chain endpoint_count worst_endpoint scene launch_ps capture_ps hb_ps own_ps
  slack_ps input_ports x_um y_um endpoints} \t]
foreach cell $hb_cells {
  set worst ""
  set worst_pin ""
  foreach pin_name [dict get $cell endpoints] {
    set path [dict get $paths $pin_name]
    if {$path ne "" && ($worst eq "" || [dict get $path slack] < [dict get $worst slack])} {
      set worst $path
      set worst_pin $pin_name
    }
  }
  lassign [center_of [dict get $cell inst]] x y
  set scene [expr {$worst eq "" ? "untimed" : [dict get $worst scene]}]
  puts $table [join [list [dict get $cell name] [dict get $cell master] [dict get $cell class] \
    [format %.4f [dict get $cell area]] [dict get $cell chain] [llength [dict get $cell endpoints]] $worst_pin $scene \
    [value $worst launch] [value $worst capture] [value $worst hb_delay] [value $worst own] [value $worst slack] \
    [join [dict get $cell ports] ,] $x $y [join [dict get $cell endpoints] ,]] \t]
}
close $table
progress "HB cell tables written"

# Buffers and inverters by name prefix. Synthesized names look like _012345_,
# and the change request's copies carry an eco_ prefix on them.
set repair_classes {
  {^(rebuffer|split)[0-9]+$} setup
  {^load_slew[0-9]+$} slew
  {^max_cap[0-9]+$} capacitance
  {^(max_length|wire)[0-9]+$} "long wire"
  {^fanout[0-9]+$} fanout
  {^(input|output)[0-9]+$} ports
  {^sram_clock_buffer} "memory clock"
  {^eco_tap_[0-9]+$} "ECO taps"
}
proc repair_class {name} {
  global repair_classes
  foreach {pattern class} $repair_classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return ""
}

set prefixes [dict create]
set repair_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  set class [repair_class $name]
  set buffer [regexp {^(BUF|HB|INV|CKINV)} $cell]
  if {$buffer && ![regexp {^(eco_)?_[0-9]+_$} $name]} {
    regexp {^[A-Za-z_]*} $name prefix
    set prefix [string trimright $prefix _]
    if {$class ne ""} {
      set known $class
    } elseif {[string match clkbuf* $name]} {
      set known "clock tree"
    } elseif {[regexp {^hold[0-9]+$} $name]} {
      set known hold
    } else {
      set known "unknown prefix"
      set class "unknown prefix"
    }
    dict incr prefixes "$prefix\t$known"
  }
  if {$class ne ""} {
    lappend repair_insts [list $inst $class]
  }
}
set table [open $out_dir/prefixes.tsv w]
puts $table "prefix\tclass\tcount"
dict for {key count} $prefixes {
  puts $table "$key\t$count"
}
close $table
if {![llength $repair_insts]} {
  error "causes: no repair buffers in $::env(CAUSES_DB)"
}

# Where a repair buffer sits: the unit of the cells it serves, and the port,
# memory or net family when it drives or is driven by one
proc serves {inst} {
  set family ""
  set units [dict create]
  set out [$inst findITerm Y]
  set in [$inst findITerm A]
  foreach iterm [list $in $out] {
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        set family "port [port_family [$bterm getName]]"
      }
    }
  }
  if {$out ne "NULL" && [$out getNet] ne "NULL"} {
    foreach iterm [[$out getNet] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$load getMaster] isBlock]} {
        set family "memory [macro_role [$load getName]]"
      }
      if {[string first . [$load getName]] >= 0} {
        dict incr units [unit_of [string map {\\ {}} [$load getName]]]
      }
    }
  }
  if {![dict size $units]} {
    set pins [get_fanout -from [get_pins [$inst getName]/Y] -endpoints_only]
    if {![llength $pins] || ([llength $pins] == 1 && [get_property [lindex $pins 0] is_port])} {
      set pins [get_fanin -to [get_pins [$inst getName]/A] -startpoints_only]
    }
    foreach pin $pins {
      if {![get_property $pin is_port]} {
        dict incr units [unit_of [get_full_name [get_property $pin instance]]]
      }
    }
  }
  set unit none
  set most 0
  foreach key [lsort [dict keys $units]] {
    if {[dict get $units $key] > $most} {
      set unit $key
      set most [dict get $units $key]
    }
  }
  if {$family eq ""} {
    set family -
  }
  return [list $unit $family]
}

set table [open $out_dir/repair_buffers.tsv w]
puts $table [join {name master class area_um2 unit family x_um y_um} \t]
foreach entry $repair_insts {
  lassign $entry inst class
  set master [$inst getMaster]
  lassign [serves $inst] unit family
  lassign [center_of $inst] x y
  puts $table [join [list [$inst getName] [$master getName] $class [format %.4f [area_of $master]] $unit $family $x $y] \t]
}
close $table
progress "[llength $repair_insts] repair buffers written"

# Cell kinds and the hold cells' parts. The flow's kinds put an HB master
# under port buffers when it keeps a port buffer's name.
set kinds [cell_kinds]
set parts [dict create "HB, hold name" 0 "HB, input buffer name" 0 "HB, output buffer name" 0 \
  "HB, clock tree name" 0 "HB, other name" 0 "hold name, other master" 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set hb [string match HB* [[$inst getMaster] getName]]
  set port_name [regexp {^(input|output)[0-9]+$} $name -> direction]
  set clock_name [expr {[string match clkbuf* $name] || [string match sram_clock_buffer* $name]}]
  set hold_name [string match hold* $name]
  if {$hb && $clock_name} {
    dict incr parts "HB, clock tree name"
  } elseif {$hb && $port_name} {
    dict incr parts "HB, $direction buffer name"
  } elseif {$hb && $hold_name} {
    dict incr parts "HB, hold name"
  } elseif {$hb} {
    dict incr parts "HB, other name"
  } elseif {$hold_name && !$port_name && !$clock_name && ![[$inst getMaster] isBlock]} {
    dict incr parts "hold name, other master"
  }
}
set hold_total [expr {[dict get $parts "HB, hold name"] + [dict get $parts "HB, other name"] +
  [dict get $parts "hold name, other master"]}]
if {$hold_total != [dict get $kinds "hold cells"]} {
  error "causes: hold cells by part ($hold_total) do not tie out with the cell kinds ([dict get $kinds "hold cells"])"
}
set table [open $out_dir/kinds.tsv w]
puts $table "kind\tcount"
dict for {kind count} $kinds {
  puts $table "$kind\t$count"
}
dict for {part count} $parts {
  puts $table "part: $part\t$count"
}
close $table

# Cell kinds of a reference report, for the tie-out
file delete $out_dir/reference_kinds.txt
if {[info exists ::env(CAUSES_KINDS)] && $::env(CAUSES_KINDS) ne ""} {
  file copy -force $::env(CAUSES_KINDS) $out_dir/reference_kinds.txt
}

set source [open $out_dir/source.txt w]
puts $source "database\t[file normalize $::env(CAUSES_DB)]"
puts $source "parasitics\t[file normalize $::env(CAUSES_SPEF)]"
close $source

exec python3 [file join [file dirname [info script]] causes.py] $out_dir >@ stdout 2>@ stderr
progress "done"
