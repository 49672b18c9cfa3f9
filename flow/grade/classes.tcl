# Endpoints of a routed database by class: setup at SS in functional mode, or
# hold at FF in functional and shift mode

source [file join [file dirname [info script]] .. load.tcl]

proc fail {message} {
  error "classes: $message"
}

# Inputs
set check setup
if {[info exists ::env(CLASSES_CHECK)] && $::env(CLASSES_CHECK) ne ""} {
  set check $::env(CLASSES_CHECK)
}
if {$check ni {setup hold}} {
  fail "CLASSES_CHECK is '$check', not setup or hold"
}
set files {CLASSES_DB CLASSES_SPEF SDC_FUNC}
if {$check eq "hold"} {
  lappend files SDC_SHIFT
}
foreach name [linsert $files end CLASSES_OUT] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name $files {
  if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
    fail "$name $::env($name) cannot be read"
  }
}
set layout $::env(CLASSES_DB)
set spef $::env(CLASSES_SPEF)
set sdc $::env(SDC_FUNC)
set out_dir $::env(CLASSES_OUT)
file mkdir $out_dir
set log [open $out_dir/classes.log w]
proc note {text} {
  puts $::log $text
  puts "classes: $text"
}

# Design at SS for setup, at FF for hold. The SPEF is read again after the
# constraints, because the mean-arrival search of the port budgets times the
# design while the SDC is read, and the timer keeps the nets it reduced then
# until the SPEF is read again. scan_en is held at 0 in functional mode, as
# at sign-off.
if {$check eq "setup"} {
  read_views SS
  read_db $layout
  set ::clock_tree_built 1
  read_spef $spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  set modes {func ""}
  note "database $layout"
  note "parasitics $spef"
  note [format "constraints %s, clk_core %.1f ps, corner SS" $sdc [get_property [get_clocks clk_core] period]]
} else {
  # add_shift_mode also makes an SS scene, which wants the SS views, so each
  # mode gets its FF scene here. With one corner read, the first scene
  # defined takes the place of the default one, and the functional mode would
  # be left untimed if the shift scene came first. The shift SDC is read
  # before its scene is made, as in add_shift_mode, so the timer warns once
  # that shift mode is not timed yet.
  set shift_sdc $::env(SDC_SHIFT)
  read_views FF
  read_db $layout
  set ::clock_tree_built 1
  read_spef $spef
  set_mode func
  read_sdc $sdc
  define_scene ff -mode func -liberty [corner_libraries FF]
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $shift_sdc
  define_scene shift_ff -mode shift -liberty [corner_libraries FF]
  set_mode shift
  set_propagated_clock [all_clocks]
  set shift_period [get_property [get_clocks clk_core] period]
  set_mode func
  read_spef $spef
  set modes {func ff shift shift_ff}
  set periods [dict create func [get_property [get_clocks clk_core] period] shift $shift_period]
  set mode_sdcs [dict create func $sdc shift $shift_sdc]
  note "database $layout"
  note "parasitics $spef"
  foreach {mode scene} $modes {
    note [format "constraints of %s %s, clk_core %.1f ps, corner FF" $mode [dict get $mode_sdcs $mode] \
      [dict get $periods $mode]]
  }
}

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
  fail "$spef leaves [llength $unannotated] driven nets without parasitics, such as [lindex $unannotated 0]"
}

# Classes, in the order of the table
set classes {
  acc_loop      "acc_loop"
  memory_read   "memory read"
  memory_input  "memory input setup"
  bus_in        "feature-bus input"
  bus_out       "feature-bus output"
  west_in       "west ports in"
  west_out      "west ports out"
  east_in       "east ports in"
  east_out      "east ports out"
  softmax       "softmax"
  gather        "gather engine"
  scatter       "scatter engine"
  register_port "register port"
  scan          "scan"
  other         "other internal"
}
if {$check eq "hold"} {
  dict set classes memory_input "memory input"
}

# Port families and the units of the endpoints, as regular expressions on
# the names in the netlist
set port_classes {
  {^fbus_n_} bus_in   input
  {^fbus_s_} bus_out  output
  {^(gth|sct)_} west_in  input
  {^(gth|sct)_} west_out output
  {^(vox|irq)_} east_in  input
  {^(vox|irq)_} east_out output
  {^cfg_} register_port input
  {^cfg_} register_port output
  {^scan_(in\[|out\[|en$)} scan {}
}
set unit_classes {
  {^u_engine\.u_lane_array\.g_lane\[[0-9]+\]\.u_lane\.acc} acc_loop
  {^u_engine\.u_softmax\.} softmax
  {^u_gather\.} gather
  {^u_scatter\.} scatter
  {^u_(cfg_port|regs)\.} register_port
}
set scan_pins {SI SE}

# Every pattern must match the netlist
# The database escapes the brackets in names, the timer does not.
set block [ord::get_db_block]
set found [dict create]
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  set direction [string tolower [$bterm getIoType]]
  foreach {pattern class want} $port_classes {
    if {[regexp $pattern $name] && ($want eq "" || $want eq $direction)} {
      dict incr found "$pattern $want"
    }
  }
}
set memories [dict create]
set scan_cells 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set memories $name [$master getName]
    continue
  }
  foreach {pattern class} $unit_classes {
    if {[regexp $pattern $name]} {
      dict incr found $pattern
    }
  }
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    incr scan_cells
  }
}
foreach {pattern class want} $port_classes {
  if {![dict exists $found "$pattern $want"]} {
    fail "the $class pattern $pattern matches no [string trim "$want port"] in $layout"
  }
}
foreach {pattern class} $unit_classes {
  if {![dict exists $found $pattern]} {
    fail "the $class pattern $pattern matches no instance in $layout"
  }
}
if {![dict size $memories]} {
  fail "no memory macro in $layout"
}
if {!$scan_cells} {
  fail "no scan flip-flop (SI and SE pins) in $layout"
}
foreach master [lsort -unique [dict values $memories]] {
  if {![string match fakeram* $master]} {
    fail "macro master $master is not one of the memories"
  }
}
note "netlist: [dict size $memories] memories, $scan_cells scan flip-flops, every class pattern matched"

# Engine units sit one level down, under u_engine.
proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return "top-level cells"
  }
  if {[lindex $parts 0] eq "u_engine" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc port_class {name direction} {
  global port_classes
  foreach {pattern class want} $port_classes {
    if {[regexp $pattern $name] && ($want eq "" || $want eq $direction)} {
      return $class
    }
  }
  return ""
}

# Class and unit of a path from its start and end pins. Scan comes first,
# then ports, then memories, then the endpoint's unit.
proc classify {start end} {
  global memories unit_classes scan_pins
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]
  set start_name [expr {$start_port ? [get_full_name $start] : [get_full_name [get_property $start instance]]}]
  set end_name [expr {$end_port ? [get_full_name $end] : [get_full_name [get_property $end instance]]}]

  if {($start_port && [port_class $start_name input] eq "scan") ||
      ($end_port && [port_class $end_name output] eq "scan") ||
      (!$end_port && [get_property $end lib_pin_name] in $scan_pins)} {
    return [list scan [expr {$end_port ? "ports" : [unit_of $end_name]}]]
  }
  if {$start_port} {
    set class [port_class $start_name input]
    if {$class ne ""} {
      return [list $class ports]
    }
    regsub {\[[0-9]+\]$} $start_name {} family
    return [list other "port $family"]
  }
  if {$end_port} {
    set class [port_class $end_name output]
    if {$class ne ""} {
      return [list $class ports]
    }
    regsub {\[[0-9]+\]$} $end_name {} family
    return [list other "port $family"]
  }
  if {[dict exists $memories $start_name]} {
    return [list memory_read [unit_of $start_name]]
  }
  if {[dict exists $memories $end_name]} {
    return [list memory_input [unit_of $end_name]]
  }
  foreach {pattern class} $unit_classes {
    if {[regexp $pattern $end_name]} {
      return [list $class [unit_of $end_name]]
    }
  }
  return [list other [unit_of $end_name]]
}

# Worst path of every endpoint, by mode. An endpoint in several path groups
# keeps its worst.
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set results [dict create]
foreach {mode scene} $modes {
  set where [expr {$scene eq "" ? $layout : "mode $mode of $layout"}]
  set prefix [expr {$scene eq "" ? "" : "$mode: "}]
  set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set ends [find_timing_paths -path_delay $path_delay {*}$scenes -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $ends]} {
    fail "no $check path in $where"
  }
  set worst_end [dict create]
  foreach end $ends {
    set name [get_full_name [$end pin]]
    if {![dict exists $worst_end $name] || [$end slack] < [[dict get $worst_end $name] slack]} {
      dict set worst_end $name $end
    }
  }

  set stats [dict create]
  set units [dict create]
  set failing {}
  set slacks [dict create]
  dict for {name end} $worst_end {
    set start [$end startpoint]
    lassign [classify $start [$end pin]] class unit
    set slack [expr {[$end slack] * 1e12}]
    dict set slacks $name $slack
    foreach {table key} [list stats $class units $unit] {
      if {$table eq "units" && $class ne "other"} {
        continue
      }
      if {![dict exists [set $table] $key]} {
        dict set $table $key [dict create count 0 failing 0 tns 0.0 worst 1e30 end ""]
      }
      set entry [dict get [set $table] $key]
      dict incr entry count
      if {$slack < 0} {
        dict incr entry failing
        dict set entry tns [expr {[dict get $entry tns] + $slack}]
      }
      if {$slack < [dict get $entry worst]} {
        dict set entry worst $slack
        dict set entry end $end
      }
      dict set $table $key $entry
    }
    if {$slack < 0} {
      lappend failing [list $class $unit $slack $name [get_full_name $start] [$end path_group_name]]
    }
  }
  foreach {class label} $classes {
    if {![dict exists $stats $class]} {
      fail "class $label has no timed endpoint in $where"
    }
  }

  set total 0
  set least 1e30
  dict for {class entry} $stats {
    incr total [dict get $entry count]
    set least [expr {min($least, [dict get $entry worst])}]
  }
  if {$scene eq ""} {
    set wns [sta::worst_slack -max]
  } else {
    set wns [expr {[sta::worst_slack_scene [get_scenes $scene] min] * 1e12}]
  }
  if {abs($least - $wns) > 0.01} {
    fail [format "worst class slack %.3f ps is not the %s %.3f ps" $least \
      [expr {$scene eq "" ? "design's" : "$mode mode's"}] $wns]
  }
  note [format "%s%d endpoints timed, %d failing, worst %.1f ps" $prefix $total [llength $failing] $wns]
  dict set results $mode [dict create scene $scene stats $stats units $units failing $failing total $total wns $wns \
    slacks $slacks]
}

# Endpoints whose slack differs between the modes. The class tables of the
# two modes can agree, and this count shows that each mode was timed.
if {$check eq "hold"} {
  set least [tcl::mathfunc::min {*}[lmap {mode entry} $results {dict get $entry wns}]]
  if {abs($least - [sta::worst_slack -min]) > 0.01} {
    fail [format "worst hold slack of the modes %.3f ps is not the design's %.3f ps" $least [sta::worst_slack -min]]
  }
  set func_slacks [dict get $results func slacks]
  set shift_slacks [dict get $results shift slacks]
  set differing 0
  set largest 0.0
  set single 0
  foreach name [lsort -unique [concat [dict keys $func_slacks] [dict keys $shift_slacks]]] {
    if {![dict exists $func_slacks $name] || ![dict exists $shift_slacks $name]} {
      incr single
      continue
    }
    set gap [expr {abs([dict get $shift_slacks $name] - [dict get $func_slacks $name])}]
    if {$gap > 0.001} {
      incr differing
      set largest [expr {max($largest, $gap)}]
    }
  }
  set mode_difference [format "%d endpoints differ in slack from functional mode, by up to %.1f ps, and %d %s" \
    $differing $largest $single "are timed in one mode only"]
  note "shift: $mode_difference"
}

# Worst path of a class, taken apart from the full clock report. The parse
# must give back the reported arrival, required time and slack.
set number {(-?[0-9.]+)}
proc vt_column {cell} {
  global memories
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> vt]} {
    return [dict get {R rvt L lvt SL slvt} $vt]
  }
  if {$cell in [dict values $memories]} {
    return macro
  }
  return ""
}

proc path_parts {end scene} {
  global number check path_delay
  set pin [$end pin]
  # A group named with a space, such as that of a max_delay bound, cannot be
  # named to the report, so its path is picked by its startpoint instead.
  set group [$end path_group_name]
  set pick [expr {[string match "* *" $group] ? [list -from [$end startpoint]] : [list -path_group $group]}]
  if {$scene ne ""} {
    lappend pick -scenes $scene
  }
  with_output_to_variable text [list report_checks -path_delay $path_delay -to $pin {*}$pick \
    -format full_clock_expanded -fields {input_pin} -digits 3]
  set where "the report to [get_full_name $pin]"
  if {$scene ne ""} {
    append where " in scene $scene"
  }
  set parts [dict create rvt 0.0 lvt 0.0 slvt 0.0 macro 0.0 wire 0.0 $check 0.0 uncertainty 0.0 crpr 0.0 \
    ext_in 0.0 ext_out 0.0 stages 0 start "" end "" report $text]
  set bound [expr {$check eq "setup" ? "max_delay" : "min_delay"}]
  set section launch
  set launch_edge 0.0
  set capture_edge 0.0
  set clock_time ""
  set launch_latency ""
  set capture_time ""
  set data 0
  set continued ""
  foreach line [split $text \n] {
    set line [string trimright $line]
    if {$continued ne ""} {
      set continued ""
      if {[regexp {^\s+\(.*\)$} $line]} {
        continue
      }
    }
    if {[regexp {^(Startpoint|Endpoint): (\S+)(?: \(.*\))?$} $line -> which name]} {
      dict set parts [expr {$which eq "Startpoint" ? "start" : "end"}] $name
      if {![regexp {\(.*\)$} $line]} {
        set continued $which
      }
      continue
    }
    if {$line eq "" || [regexp {^(Path Group|Path Type): } $line] || [regexp {^-+$} $line] ||
        [regexp {^\s+Delay\s+Time\s+Description$} $line]} {
      continue
    }
    # With several scenes the report names its mode and corner.
    if {$scene ne "" && [regexp {^(Mode|Corner): (\S+)$} $line -> which name]} {
      set want [expr {$which eq "Corner" ? $scene : [sta::scene_mode_name [get_scenes $scene]]}]
      if {$name ne $want} {
        fail "$where is of [string tolower $which] $name, not $want"
      }
      dict set parts [string tolower $which] $name
      continue
    }
    if {[regexp "^\\s+$number\\s+data arrival time\$" $line -> time]} {
      if {$section eq "launch"} {
        dict set parts arrival $time
        set section capture
      }
      continue
    }
    if {[regexp "^\\s+$number\\s+data required time\$" $line -> time]} {
      if {$section eq "capture"} {
        dict set parts required $time
        set section slack
      }
      continue
    }
    if {[regexp "^\\s+$number\\s+slack \\((MET|VIOLATED)\\)\$" $line -> slack]} {
      dict set parts slack $slack
      continue
    }
    if {$section eq "slack" || ![regexp "^\\s*$number\\s+$number\\s+(.*)\$" $line -> delay time rest]} {
      fail "unparsed line in $where: '$line'"
    }

    # Pins and ports
    if {[regexp {^[\^v] (\S+) \((\S+)\)$} $rest -> point cell]} {
      if {$section eq "capture"} {
        set capture_time $time
        continue
      }
      if {$cell eq "in" && $data} {
        dict set parts ext_in [expr {[dict get $parts ext_in] + $delay}]
        continue
      }
      if {$cell eq "out"} {
        dict set parts wire [expr {[dict get $parts wire] + $delay}]
        continue
      }
      if {!$data} {
        set clock_time $time
        if {[string first "[dict get $parts start]/" $point] == 0} {
          set launch_latency [expr {$time - $launch_edge}]
          set data 1
        }
        continue
      }
      set direction [get_property [get_pins $point] direction]
      if {$direction eq "input"} {
        dict set parts wire [expr {[dict get $parts wire] + $delay}]
        continue
      }
      set column [vt_column $cell]
      if {$column eq ""} {
        fail "cell $cell of no known threshold voltage in $where"
      }
      dict set parts $column [expr {[dict get $parts $column] + $delay}]
      if {![string match "[dict get $parts start]/*" $point]} {
        dict incr parts stages
      }
      continue
    }

    # Clock edges and the terms of the check. In a hold report uncertainty
    # and hold time add to the required time and the reconvergence credit is
    # taken off it, the other way round from setup.
    regsub {^[\^v] } $rest {} rest
    switch -regexp -- $rest {
      {^clock \S+ \((rise|fall) edge\)$} {
        if {$section eq "launch"} {
          set launch_edge $time
        } else {
          set capture_edge $time
        }
      }
      {^clock source latency$} {}
      {^input external delay$} {
        if {$section ne "launch" || $data} {
          fail "input delay out of place in $where"
        }
        set launch_latency [expr {$clock_time eq "" ? 0.0 : $clock_time - $launch_edge}]
        dict set parts ext_in [expr {[dict get $parts ext_in] + $delay}]
        set data 1
      }
      {^(max|min)_delay$} {
        if {$rest ne $bound} {
          fail "unparsed line in $where: '$line'"
        }
        set capture_edge $time
      }
      {^clock uncertainty$} {
        dict set parts uncertainty [expr {$check eq "setup" ? -$delay : $delay}]
      }
      {^clock reconvergence pessimism$} {
        dict set parts crpr [expr {$check eq "setup" ? $delay : 0.0 - $delay}]
      }
      {^(library|clock gating) (setup|hold) time$} {
        if {![string match "* $check time" $rest]} {
          fail "unparsed line in $where: '$line'"
        }
        dict set parts $check [expr {$check eq "setup" ? -$delay : $delay}]
      }
      {^output external delay$} {
        dict set parts ext_out [expr {-$delay}]
      }
      default {
        fail "unparsed line in $where: '$line'"
      }
    }
  }
  foreach key {arrival required slack} {
    if {![dict exists $parts $key]} {
      fail "no $key in $where:\n$text"
    }
  }
  if {$scene ne "" && (![dict exists $parts mode] || ![dict exists $parts corner])} {
    fail "no mode or corner in $where:\n$text"
  }
  if {$launch_latency eq ""} {
    fail "no launch point in $where:\n$text"
  }
  if {abs([dict get $parts slack] - [$end slack] * 1e12) > 0.01} {
    fail "$where gives slack [dict get $parts slack] ps, not the endpoint's [expr {[$end slack] * 1e12}] ps"
  }
  set capture_latency [expr {$capture_time eq "" ? 0.0 : $capture_time - $capture_edge}]
  dict set parts period [expr {$capture_edge - $launch_edge}]
  dict set parts skew [expr {$capture_latency - $launch_latency}]

  set delays 0.0
  foreach key {rvt lvt slvt macro wire ext_in} {
    set delays [expr {$delays + [dict get $parts $key]}]
  }
  set arrival [expr {$launch_edge + $launch_latency + $delays}]
  if {$check eq "setup"} {
    set required [expr {$capture_edge + $capture_latency - [dict get $parts uncertainty] + [dict get $parts crpr] -
      [dict get $parts setup] - [dict get $parts ext_out]}]
    set slack [expr {[dict get $parts required] - [dict get $parts arrival]}]
  } else {
    set required [expr {$capture_edge + $capture_latency + [dict get $parts uncertainty] - [dict get $parts crpr] +
      [dict get $parts hold] - [dict get $parts ext_out]}]
    set slack [expr {[dict get $parts arrival] - [dict get $parts required]}]
  }
  # Each reported step is rounded to 1 fs, so the sums may stray by some tens of fs.
  if {abs($arrival - [dict get $parts arrival]) > 0.05 || abs($required - [dict get $parts required]) > 0.05 ||
      abs($slack - [dict get $parts slack]) > 0.05} {
    fail "parse of $where does not add up to its arrival, required time and slack:\n$text"
  }
  # The hold table has no column for an edge or bound between launch and
  # capture, so a path that has one stops the run.
  if {$check eq "hold" && abs([dict get $parts period]) > 0.0005} {
    fail "$where checks hold [dict get $parts period] ps after the launch edge, which the table cannot show"
  }
  dict set parts ext [expr {[dict get $parts ext_in] + [dict get $parts ext_out]}]
  return $parts
}

# Worst path of each class in each mode
set paths_file [open $out_dir/worst_paths.rpt w]
foreach {mode scene} $modes {
  set stats [dict get $results $mode stats]
  set worst_paths [dict create]
  foreach {class label} $classes {
    set end [dict get $stats $class end]
    set parts [path_parts $end $scene]
    set start [$end startpoint]
    set start_name [get_full_name [expr {[get_property $start is_port] ? $start : [get_property $start instance]}]]
    if {[dict get $parts start] ne $start_name} {
      fail "the worst $label path starts at [dict get $parts start] in its report, not at $start_name"
    }
    dict set worst_paths $class $parts
    puts $paths_file [expr {$scene eq "" ? "== $label" : "== $mode: $label"}]
    puts $paths_file [string trimright [dict get $parts report]]
    puts $paths_file ""
  }
  dict set results $mode worst_paths $worst_paths
}
close $paths_file

# Table
set table [open $out_dir/classes.txt w]
if {$check eq "setup"} {
  set result [dict get $results func]
  puts $table "Setup at SS in functional mode, worst path of every endpoint by class"
  puts $table ""
  puts $table "database     $layout"
  puts $table "parasitics   $spef"
  puts $table [format "constraints  %s (clk_core %.1f ps)" $sdc [get_property [get_clocks clk_core] period]]
  puts $table [format "endpoints    %d timed, %d failing, worst %.1f ps" [dict get $result total] \
    [llength [dict get $result failing]] [dict get $result wns]]
  puts $table ""
  puts $table "Every endpoint is counted once, in the class of its worst path. Times are in ps."
  puts $table "The columns after the first bar take apart the worst path of each class: cell delay"
  puts $table "by threshold voltage (the launching register's included), memory clock-to-output,"
  puts $table "wire, external delay with the input driver, capture less launch clock latency (for a"
  puts $table "port, that of its reference register), reconvergence credit, setup, uncertainty, the"
  puts $table "period or max_delay bound, and the cells after the launch point. The slack of such a"
  puts $table "path is period + skew + CRPR - setup - unc - (RVT + LVT + SLVT + macro + wire + ext)."
  puts $table ""
} else {
  puts $table "Hold at FF in functional and shift mode, worst path of every endpoint by class"
  puts $table ""
  puts $table "database     $layout"
  puts $table "parasitics   $spef"
  foreach {mode scene} $modes {
    puts $table [format "%-12s %s (clk_core %.1f ps)" [expr {$mode eq "func" ? "constraints" : ""}] \
      "$mode [dict get $mode_sdcs $mode]" [dict get $periods $mode]]
  }
  puts $table ""
  puts $table "Every endpoint is counted once in each mode, in the class of its worst path. Times"
  puts $table "are in ps. The columns after the first bar take apart the worst path of each class:"
  puts $table "data path cell delay by threshold voltage (the launching register's included), memory"
  puts $table "clock-to-output, wire, external delay (the input delay with the input driver, or the"
  puts $table "output's minimum delay), capture less launch clock latency (for a port, that of its"
  puts $table "reference register), reconvergence credit, library hold time, uncertainty, and the"
  puts $table "cells after the launch point. The slack of such a path is"
  puts $table "RVT + LVT + SLVT + macro + wire + ext - skew + CRPR - hold - unc."
  puts $table ""
}

foreach {mode scene} $modes {
  set result [dict get $results $mode]
  set stats [dict get $result stats]
  set units [dict get $result units]
  set worst_paths [dict get $result worst_paths]
  if {$check eq "setup"} {
    set header [format "%-20s %6s %6s %10s %8s | %6s %6s %6s %6s %6s %6s | %6s %5s %5s %5s | %6s %6s" \
      class ends fail tns worst RVT LVT SLVT macro wire ext skew CRPR setup unc period stages]
  } else {
    puts $table [format "%s mode: %d endpoints timed, %d failing, worst %.1f ps" \
      [expr {$mode eq "func" ? "Functional" : "Shift"}] [dict get $result total] [llength [dict get $result failing]] \
      [dict get $result wns]]
    if {$mode eq "shift"} {
      puts $table "$mode_difference."
    }
    puts $table ""
    set header [format "%-20s %6s %6s %10s %8s | %6s %6s %6s %6s %6s %6s | %6s %5s %5s %5s | %6s" \
      class ends fail tns worst RVT LVT SLVT macro wire ext skew CRPR hold unc stages]
  }
  puts $table $header
  puts $table [string repeat - [string length $header]]
  foreach {class label} $classes {
    set entry [dict get $stats $class]
    set parts [dict get $worst_paths $class]
    set row [format "%-20s %6d %6d %10.1f %8.1f | %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f | %6.1f %5.1f %5.1f %5.1f |" \
      $label [dict get $entry count] [dict get $entry failing] [dict get $entry tns] [dict get $entry worst] \
      [dict get $parts rvt] [dict get $parts lvt] [dict get $parts slvt] [dict get $parts macro] [dict get $parts wire] \
      [dict get $parts ext] [dict get $parts skew] [dict get $parts crpr] [dict get $parts $check] \
      [dict get $parts uncertainty]]
    if {$check eq "setup"} {
      append row [format " %6.1f" [dict get $parts period]]
    }
    puts $table [format "%s %6d" $row [dict get $parts stages]]
  }
  puts $table ""
  puts $table "Worst path of each class"
  foreach {class label} $classes {
    set parts [dict get $worst_paths $class]
    puts $table [format "  %-20s %s to %s" $label [dict get $parts start] [dict get $parts end]]
  }
  puts $table ""
  puts $table "Other internal endpoints by unit"
  set header [format "  %-28s %6s %6s %10s %8s  %s" unit ends fail tns worst "worst endpoint"]
  puts $table $header
  puts $table "  [string repeat - [expr {[string length $header] - 2}]]"
  set rows {}
  dict for {unit entry} $units {
    lappend rows [list $unit $entry [dict get $entry worst]]
  }
  foreach row [lsort -real -index 2 $rows] {
    lassign $row unit entry
    puts $table [format "  %-28s %6d %6d %10.1f %8.1f  %s" $unit [dict get $entry count] [dict get $entry failing] \
      [dict get $entry tns] [dict get $entry worst] [get_full_name [[dict get $entry end] pin]]]
  }
  if {$scene ne "" && $mode ne [lindex $modes end-1]} {
    puts $table ""
  }
}
close $table

# Failing endpoints, by mode, by class and then by slack
set order [dict create]
set index 0
foreach {class label} $classes {
  dict set order $class [incr index]
}
set list [open $out_dir/failing.tsv w]
set columns {class unit slack_ps endpoint startpoint path_group}
puts $list [join [expr {$check eq "setup" ? $columns : [linsert $columns 0 mode]}] \t]
foreach {mode scene} $modes {
  set rows [lmap row [dict get $results $mode failing] {linsert $row 0 [dict get $order [lindex $row 0]]}]
  foreach row [lsort -integer -index 0 [lsort -real -index 3 $rows]] {
    lassign $row position class unit slack name start group
    set fields [list [dict get $classes $class] $unit [format %.3f $slack] $name $start $group]
    puts $list [join [expr {$scene eq "" ? $fields : [linsert $fields 0 $mode]}] \t]
  }
}
close $list

foreach {mode scene} $modes {
  set stats [dict get $results $mode stats]
  set prefix [expr {$scene eq "" ? "" : "$mode: "}]
  foreach {class label} $classes {
    set entry [dict get $stats $class]
    note [format "%s%-20s %6d failing of %6d, worst %8.1f ps" $prefix $label [dict get $entry failing] \
      [dict get $entry count] [dict get $entry worst]]
  }
}
note "written: $out_dir/classes.txt, failing.tsv, worst_paths.rpt"
close $log
