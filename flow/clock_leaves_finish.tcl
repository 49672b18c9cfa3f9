# Clock leaves, last part: the spliced DEF as the final database, with its
# extraction, and the stage's figures against the margins

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] spares settings.tcl]
source [file join [file dirname [info script]] spares common.tcl]

set stage 16_clock_leaves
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

# Every cell's supply pins on their nets, the new fill cells included
set loose 0
foreach inst [$block getInsts] {
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  error "$stage: $loose supply pins are on no net"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage.spef
read_spef $build_dir/$stage.spef
reread_constraints

set electrical_clean [check_repaired $stage]
report_stage $stage
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "clock leaves: end: setup %.1f ps, hold %.1f ps" $setup $hold]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
save_stage $stage
write_def $build_dir/$stage.def
write_verilog $build_dir/$stage.v
if {!$electrical_clean || $hold < $hold_margin || $setup < 0} {
  error "$stage: slew, capacitance or fanout misses, or setup or hold under the margins"
}
