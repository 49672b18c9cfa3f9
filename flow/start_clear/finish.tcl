# Release 1.5 from the spliced DEF: database, extraction, the change's own
# paths, and the losses of release 1.4's endpoints outside the change's cone

source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] .. report.tcl]
source [file join [file dirname [info script]] .. spares settings.tcl]
source [file join [file dirname [info script]] .. spares common.tcl]

set change_dir $::env(CHANGE_DIR)
set build_dir $change_dir
set stage 16_start_clear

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

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $change_dir/$stage.spef
read_spef $change_dir/$stage.spef
reread_constraints

set log [open $change_dir/reports/$stage.log w]
proc note {text} {
  global log
  puts "start_clear: $text"
  puts $log $text
  flush $log
}

# The change's cone: every endpoint behind a claimed gate or flop
set claimed {}
set list [open $::env(CHANGE_CLAIMED)]
while {[gets $list line] >= 0} {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lappend claimed [lindex [split $line \t] 0]
}
close $list
set outputs {}
foreach name $claimed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
}
set cone [dict create]
foreach pin [get_fanout -from $outputs -endpoints_only] {
  dict set cone [get_full_name $pin] 1
}
note "[llength $claimed] claimed spares, [dict size $cone] endpoints in their cone"

# Losses of release 1.4's endpoints, by scene
write_endpoint_slacks $change_dir/change_slacks.txt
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
set before [read_slacks $::env(RELEASE_SLACKS)]
set after [read_slacks $change_dir/change_slacks.txt]
set worst [dict create]
set over 0
set lost {}
dict for {key slack} $before {
  lassign $key scene delay pin
  if {[dict exists $cone $pin]} {
    continue
  }
  if {![dict exists $after $key]} {
    error "release 1.4 endpoint $pin has no $delay path in scene $scene any more"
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
dict for {key value} [lsort -stride 2 $worst] {
  lassign $value loss pin was now
  note [format "largest loss outside the cone, %s %s: %.2f ps at %s (%.1f -> %.1f ps)" {*}$key $loss $pin $was $now]
}
note "$over endpoint checks of release 1.4 outside the cone lost more than $spare_loss_limit ps"
foreach line [lsort $lost] {
  note "  $line"
}

# Losses by tapped net: the release 1.4 nets that gained a pin, each with the
# checks behind it that lost more than the limit
set tapped {}
set list [open $::env(CHANGE_TAPPED)]
while {[gets $list line] >= 0} {
  if {$line ne ""} {
    lappend tapped [lindex [split $line \t] 0]
  }
}
close $list
foreach name [lsort -unique $tapped] {
  set net [$block findNet $name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver [get_pins [sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq ""} {
    note "tapped net $name: no driver"
    continue
  }
  set behind [dict create]
  foreach pin [get_fanout -from $driver -endpoints_only] {
    dict set behind [get_full_name $pin] 1
  }
  set count 0
  set largest 0.0
  foreach line $lost {
    set pin [lindex $line 2]
    set pin [string range $pin 0 end-1]
    if {[dict exists $behind $pin]} {
      incr count
    }
  }
  dict for {key slack} $before {
    lassign $key scene delay pin
    if {[dict exists $behind $pin] && [dict exists $after $key] && ![dict exists $cone $pin]} {
      set loss [expr {$slack - [dict get $after $key]}]
      if {$loss > $largest} {
        set largest $loss
      }
    }
  }
  note [format "tapped net %s: %d endpoints behind it, %d checks over the limit, largest loss %.1f ps" \
    $name [dict size $behind] $count $largest]
}

# The change's own paths: setup at SS, hold at FF in both modes, with the
# hold margin into the flops that the new flop drives and into its own D
set short 0
foreach pin [lsort [dict keys $cone]] {
  set setup [get_property [get_pins $pin] slack_max]
  set hold [get_property [get_pins $pin] slack_min]
  note [format "cone endpoint %s: setup %.1f ps, hold %.1f ps" $pin $setup $hold]
  if {$hold < $hold_margin || $setup < 0} {
    incr short
  }
}
note "[dict size $cone] cone endpoints, $short under the hold margin or with negative setup"

set electrical_clean [check_repaired $stage]
report_stage $stage
note [format "end: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
write_db $change_dir/$stage.odb
write_def $change_dir/$stage.def
write_verilog $change_dir/$stage.v
close $log
if {$short || !$electrical_clean} {
  error "$stage: $short cone endpoints under the hold margin or with negative setup, or slew, capacitance, fanout or hold misses remain"
}
