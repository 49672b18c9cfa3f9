# Worst slack of the routed block by path and port group, against another SDC's

source [file join [file dirname [info script]] load.tcl]

set mode $::env(HANDOFF_MODE)
set corner [string toupper $::env(HANDOFF_CORNER)]
set layout $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
set sdc $::env(HANDOFF_SDC)
set table_file $::env(HANDOFF_TABLE)
set reference_file [expr {[info exists ::env(HANDOFF_REFERENCE)] ? $::env(HANDOFF_REFERENCE) : ""}]
set tolerance 0.5 ;# ps

foreach input [list $layout $spef $sdc $reference_file] {
  if {$input ne "" && ![file exists $input]} {
    error "handoff-compare: missing $input"
  }
}

# As sign-off reads them: the parasitics, the constraints after the tree,
# and the parasitics once more. The mean-arrival search times the design
# while the SDC is read, and the timer keeps the nets it reduced then until
# the SPEF is read again.
read_views $corner
read_db $layout
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

proc worst {side args} {
  set found ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$found eq "" || $slack < $found} {
      set found $slack
    }
  }
  return [expr {$found eq "" ? "none" : [format %.3f $found]}]
}

# Path groups whose names hold a space cannot be named to the search. The
# max-delay paths among them are the crossings and the resets, which are
# listed below on their own.
set rows {}
foreach group [lsort [sta::path_group_names]] {
  if {[string first " " $group] < 0} {
    lappend rows [list group $group [worst max -path_group $group] [worst min -path_group $group]]
  }
}
lappend rows [list group all [worst max] [worst min]]
foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
  set clocks [list -from [get_clocks $from] -to [get_clocks $to]]
  lappend rows [list crossing $from>$to [worst max {*}$clocks] [worst min {*}$clocks]]
}

foreach {name direction ports} {
  west_in from {gth_req_ready gth_rsp_valid gth_rsp_data[*] sct_ready}
  west_out to {gth_req_valid gth_req_addr[*] gth_rsp_ready sct_valid sct_addr[*] sct_data[*]}
  east_in from {vox_valid vox_data[*] vox_last}
  east_out to {vox_ready irq_done}
  bus_in from {fbus_n_data[*] fbus_n_ctrl[*]}
  bus_out to {fbus_s_data[*] fbus_s_ctrl[*]}
  cfg_in from {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
  cfg_out to {cfg_ack cfg_rdata[*]}
  scan_in_core from {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
  scan_in_cfg from {scan_in[16]}
  scan_out_core to {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
  scan_out_cfg to {scan_out[16]}
  resets from {rst_core_n rst_cfg_n}
} {
  set ports [get_ports $ports]
  lappend rows [list ports $name [worst max -$direction $ports] [worst min -$direction $ports]]
}

# Least clk_core period of the internal paths, uncertainty included
with_output_to_variable periods {report_clock_min_period -clocks [get_clocks clk_core]}
if {![regexp {clk_core period_min = ([-0-9.]+)} $periods -> period]} {
  error "handoff-compare: no minimum period of clk_core in: $periods"
}
lappend rows [list period clk_core [format %.3f $period] none]

file mkdir [file dirname $table_file]
set out [open $table_file w]
puts $out "# $sdc at $corner, slack in ps: kind, name, setup, hold"
foreach row $rows {
  puts $out [join $row \t]
}
close $out
puts "handoff-compare: wrote $table_file"

if {$reference_file eq ""} {
  exit 0
}

# Comparison, row by row
set reference [dict create]
set in [open $reference_file]
foreach line [split [read $in] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lassign [split $line \t] kind name setup hold
    dict set reference "$kind $name" [list $setup $hold]
  }
}
close $in

set lines [list "$sdc against $reference_file at $corner, worst slack in ps"]
set failures {}
set compared 0
foreach row $rows {
  lassign $row kind name setup hold
  set key "$kind $name"
  if {![dict exists $reference $key]} {
    lappend failures "$key is not in $reference_file"
    continue
  }
  foreach side {setup hold} here [list $setup $hold] there [dict get $reference $key] {
    if {$here eq "none" || $there eq "none"} {
      if {$here ne $there} {
        lappend failures "$key $side: $here here, $there in the reference"
      }
      continue
    }
    set difference [expr {$here - $there}]
    incr compared
    lappend lines [format "  %-8s %-16s %-5s %10.3f %10.3f %+8.3f" $kind $name $side $here $there $difference]
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s differs by %+.3f ps" $key $side $difference]
    }
  }
  dict unset reference $key
}
foreach key [dict keys $reference] {
  lappend failures "$key of the reference is missing here"
}
if {$compared == 0} {
  lappend failures "no slack was compared"
}

foreach failure $failures {
  lappend lines "  failed: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend lines [format "handoff-compare: %s, %s constraints at %s, %d figures against sign-off's, %d failures (tolerance %.1f ps)" \
  $verdict $mode $corner $compared [llength $failures] $tolerance]
set out [open $::env(HANDOFF_REPORT) w]
foreach line $lines {
  puts $out $line
  puts $line
}
close $out
exit [expr {$verdict eq "PASS" ? 0 : 1}]
