# Spare stage from the spliced DEF: database, extraction, and the losses of
# the filled design's endpoints against the slacks taken before the spares

source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] .. report.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set spares_dir $::env(SPARES_DIR)
set build_dir $spares_dir
set stage 14_spares

set ::clock_tree_built 1
read_views {SS FF}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)
read_constraints
if {[llength [info procs ::after_open_stage]]} {
  ::after_open_stage
}
set_propagated_clock [all_clocks]
add_shift_mode
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend spares $inst
  }
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spares_dir/$stage.spef
read_spef $spares_dir/$stage.spef
reread_constraints

set log [open $spares_dir/reports/$stage.log w]
proc note {text} {
  global log
  puts "spares: $text"
  puts $log $text
  flush $log
}

# Losses of the filled design's endpoints, by scene
write_endpoint_slacks $spares_dir/spares_slacks.txt
proc read_slacks {file} {
  set slacks [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] scene delay pin slack
    dict set slacks "$scene $delay $pin" $slack
  }
  close $handle
  return $slacks
}
set before [read_slacks $spares_dir/release_slacks.txt]

# The scan inputs after each spare now start at the spare: new paths, judged
# by the hold of the hops below
set new_paths [dict create]
set table [open $spares_dir/scan_chains_final.txt]
set previous ""
while {[gets $table line] >= 0} {
  set flop [lindex [split $line \t] 3]
  if {[string match spare_*_flop $previous]} {
    dict set new_paths [sta_name $flop]/SI 1
  }
  set previous $flop
}
close $table
set after [read_slacks $spares_dir/spares_slacks.txt]
set worst [dict create]
set over 0
set lost {}
dict for {key slack} $before {
  lassign $key scene delay pin
  if {[dict exists $new_paths $pin]} {
    continue
  }
  if {![dict exists $after $key]} {
    error "endpoint $pin of the filled design has no $delay path in scene $scene any more"
  }
  set loss [expr {$slack - [dict get $after $key]}]
  if {![dict exists $worst "$scene $delay"] || $loss > [lindex [dict get $worst "$scene $delay"] 0]} {
    dict set worst "$scene $delay" [list $loss $pin $slack [dict get $after $key]]
  }
  if {$loss > $spare_loss_limit} {
    incr over
    lappend lost [format "%s %s %s: %.1f -> %.1f ps" $scene $delay $pin $slack [dict get $after $key]]
  }
}
dict for {key value} $worst {
  lassign $value loss pin was now
  note [format "largest loss, %s %s: %.2f ps at %s (%.1f -> %.1f ps)" {*}$key $loss $pin $was $now]
}
note "$over endpoint checks of the filled design lost more than $spare_loss_limit ps, not moved: see the release notes"
foreach line [lrange [lsort $lost] 0 49] {
  note "  $line"
}

# Hold of the spare flops' scan hops, and of everything else
set hops {}
foreach inst $spares {
  if {[string match *_flop [$inst getName]]} {
    lappend hops [get_pins [$inst getName]/SI]
    set next [[$block findNet [string range [$inst getName] 0 end-5]_scan] getITerms]
    foreach iterm $next {
      if {[$iterm isInputSignal]} {
        lappend hops [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set short 0
foreach pin $hops {
  set slack [get_property $pin slack_min]
  if {$slack < $hold_margin} {
    incr short
    note [format "hop %s: hold %.1f ps, under the %s ps margin" [get_full_name $pin] $slack $hold_margin]
  }
}
note "[llength $hops] scan hop ends of the spares, $short under the hold margin"

set electrical_clean [check_repaired $stage]
report_stage $stage
note [format "end: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
write_db $spares_dir/$stage.odb
write_def $spares_dir/$stage.def
write_verilog $spares_dir/$stage.v
close $log
if {$short || !$electrical_clean} {
  error "$stage: $short spare hops are under the hold margin, or slew, capacitance, fanout or hold misses remain"
}
