# SLVT share of the routed design, overall and in the acc_loop paths

source [file join [file dirname [info script]] .. flow load.tcl]

set layout $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
set report_file $::env(CHECK_REPORT)
set limit 32.0

foreach input [list $layout $spef $sdc] {
  if {![file exists $input]} {
    error "vt-share: missing $input"
  }
}

# Design at SS with extracted parasitics
read_views SS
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
  error "vt-share: $sdc cannot be read: $message"
}
read_spef $spef
set_propagated_clock [all_clocks]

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
  error "vt-share: $spef leaves [llength $unannotated] driven nets without parasitics, such as [lindex $unannotated 0]"
}

proc percent {part whole} {
  return [expr {$whole ? 100.0 * $part / $whole : 0.0}]
}

# Cells by Vt. Fill, decap and tap cells carry no logic and are counted apart.
set logic [dict create R 0 L 0 SL 0]
set physical [dict create R 0 L 0 SL 0]
set macros 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict incr physical $vt
  } else {
    dict incr logic $vt
  }
}
if {[llength $unknown]} {
  error "vt-share: cells of no known Vt: [lsort -unique $unknown]"
}

set logic_cells [tcl::mathop::+ {*}[dict values $logic]]
set physical_cells [tcl::mathop::+ {*}[dict values $physical]]
set slvt_share [percent [dict get $logic SL] $logic_cells]
set slvt_all [percent [expr {[dict get $logic SL] + [dict get $physical SL]}] \
  [expr {$logic_cells + $physical_cells}]]
if {$logic_cells == 0} {
  error "vt-share: no standard cells in $layout"
}

# acc_loop: the group's endpoints at the accumulators' data pins. The scan
# inputs are left out, since scan_en is held at 0 in this mode.
if {"acc_loop" ni [sta::path_group_names]} {
  error "vt-share: $sdc defines no acc_loop group"
}
set ends [find_timing_paths -path_group acc_loop -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
set data_pins {}
set worst ""
foreach end $ends {
  set pin [$end pin]
  if {[get_property $pin name] eq "SI"} {
    continue
  }
  lappend data_pins $pin
  set slack [$end slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
if {![llength $data_pins]} {
  error "vt-share: the acc_loop group has no timed data pin"
}

set cone [dict create R 0 L 0 SL 0]
set launch [dict create R 0 L 0 SL 0]
foreach cell [get_fanin -to $data_pins -only_cells] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    continue
  }
  if {[[[ord::get_db] findMaster $master] isSequential]} {
    dict incr launch $vt
  } else {
    dict incr cone $vt
  }
}
set cone_cells [tcl::mathop::+ {*}[dict values $cone]]
set launch_cells [tcl::mathop::+ {*}[dict values $launch]]
set worst_ps [expr {$worst / 1e-12}]

# Report
set lines {}
lappend lines [format "design %s, parasitics %s, constraints %s, corner SS" $layout $spef $sdc]
lappend lines [format "%-34s %7s %7s %7s %7s %7s" "cells" RVT LVT SLVT total "SLVT %"]
lappend lines [format "%-34s %7d %7d %7d %7d %6.1f%%" "logic cells" [dict get $logic R] [dict get $logic L] \
  [dict get $logic SL] $logic_cells $slvt_share]
lappend lines [format "%-34s %7d %7d %7d %7d %6.1f%%" "fill, decap and tap cells" [dict get $physical R] \
  [dict get $physical L] [dict get $physical SL] $physical_cells [percent [dict get $physical SL] $physical_cells]]
lappend lines [format "%-34s %7s %7s %7s %7d %6.1f%%" "all standard cells" "" "" "" \
  [expr {$logic_cells + $physical_cells}] $slvt_all]
lappend lines [format "%-34s %7d %7d %7d %7d %6.1f%%" "acc_loop logic ([llength $data_pins] endpoints)" \
  [dict get $cone R] [dict get $cone L] [dict get $cone SL] $cone_cells [percent [dict get $cone SL] $cone_cells]]
lappend lines [format "%-34s %7d %7d %7d %7d %6.1f%%" "acc_loop launching registers" [dict get $launch R] \
  [dict get $launch L] [dict get $launch SL] $launch_cells [percent [dict get $launch SL] $launch_cells]]
lappend lines [format "acc_loop worst setup slack at SS %.1f ps, at %s" $worst_ps $worst_pin]
lappend lines [format "macros %d, left out" $macros]

set verdict [expr {$slvt_share <= $limit ? "PASS" : "FAIL"}]
lappend lines [format "vt-share: %s, SLVT %.1f%% of %d logic cells (limit %.0f%%), acc_loop %.1f%% SLVT, slack %.1f ps" \
  $verdict $slvt_share $logic_cells $limit [percent [dict get $cone SL] $cone_cells] $worst_ps]

file mkdir [file dirname $report_file]
set out [open $report_file w]
foreach line $lines {
  puts $out $line
  puts $line
}
close $out

if {$verdict ne "PASS"} {
  exit 1
}
