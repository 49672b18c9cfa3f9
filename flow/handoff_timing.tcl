# Liberty model of the routed block in one mode at one corner

source [file join [file dirname [info script]] load.tcl]

set corner [string toupper $::env(HANDOFF_CORNER)]
set mode $::env(HANDOFF_MODE)
set layout $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
set sdc $::env(HANDOFF_SDC)
set lib_file $::env(HANDOFF_LIB)
set flat_file $::env(HANDOFF_FLAT)

foreach input [list $layout $spef $sdc] {
  if {![file exists $input]} {
    error "handoff: missing $input"
  }
}

# One corner in the session. With both loaded, the fast model takes the slow
# clock-to-output. The SPEF is read again after the constraints, because the
# mean-arrival search times the design while the SDC is read, and the timer
# keeps the nets it reduced then until the SPEF is read again.
read_views $corner
read_db $layout
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Parasitics of every driven net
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
  error "handoff: $spef leaves [llength $unannotated] driven nets without parasitics, such as [lindex $unannotated 0]"
}

file mkdir [file dirname $lib_file]
write_timing_model -library_name grus_swa_${mode}_[string tolower $corner] -cell_name grus_swa $lib_file

# Flat figures for the check of the model and the integration notes
# Insertion delays run from the earliest arrival at a register or memory to
# the latest, as the model's clock tree paths give them. The mean is that of
# the flip-flops, from which the port budgets count.
set figures {}
with_output_to_variable periods {report_clock_min_period -clocks [get_clocks clk_core]}
if {![regexp {clk_core period_min = ([-0-9.]+)} $periods -> period]} {
  error "handoff: no minimum period of clk_core in: $periods"
}
lappend figures [list period clk_core $period]
foreach clock {clk_core clk_cfg} {
  lappend figures [list clock $clock [get_property [get_clocks $clock] period]]
  set early 1e30
  set late -1e30
  set sum 0.0
  set flops 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set pin_early [get_property $pin arrival_min_rise]
    set pin_late [get_property $pin arrival_max_rise]
    set early [expr {min($early, $pin_early)}]
    set late [expr {max($late, $pin_late)}]
    set cell [get_property $pin instance]
    if {![get_property $cell is_macro] && ![get_property $cell is_clock_gate]} {
      set sum [expr {$sum + ($pin_early + $pin_late) / 2.0}]
      incr flops
    }
  }
  lappend figures [list insertion_min $clock $early] [list insertion_max $clock $late] \
    [list mean $clock [expr {$sum / $flops}]]
}

# Port figures are taken from the clock's edge at the port, with no
# uncertainty, as the model gives them. The derates of the constraints stay,
# since the model's checks carry them too.
set ports(func) {clock_to_output gth_req_valid clk_core setup vox_valid clk_core hold vox_valid clk_core}
set ports(shift) {clock_to_output scan_out[0] clk_core clock_to_output scan_out[16] clk_cfg
  setup scan_in[0] clk_core setup scan_in[16] clk_cfg hold scan_in[0] clk_core hold scan_in[16] clk_cfg}
set_clock_uncertainty 0 [all_clocks]
foreach {kind name clock} $ports($mode) {
  set port [get_ports $name]
  set period [get_property [get_clocks $clock] period]
  if {$kind eq "clock_to_output"} {
    set_output_delay 0 -clock $clock $port
    set path [lindex [find_timing_paths -to $port -path_delay max] 0]
    if {$path eq ""} {
      error "handoff: no path to $name"
    }
    set value [get_property [lindex [get_property $path points] end] arrival]
  } else {
    set_input_delay 0 -clock $clock $port
    set side [expr {$kind eq "setup" ? "max" : "min"}]
    set slack 1e30
    foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 100] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    if {$slack > 1e29} {
      error "handoff: no $kind path from $name"
    }
    set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
  }
  lappend figures [list $kind $name $value]
}

# How long a change of scan_en or test_mode takes to reach every pin, which
# the top must allow before the next clock edge that relies on it. Neither
# has an arc in the models, being held by case analysis.
if {$mode eq "shift"} {
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  foreach port $controls {
    set path [lindex [find_timing_paths -from $port -path_delay max -unconstrained] 0]
    if {$path eq ""} {
      error "handoff: no path from [get_full_name $port]"
    }
    lappend figures [list settle [get_full_name $port] [get_property [lindex [get_property $path points] end] arrival]]
  }
}

set out [open $flat_file w]
foreach figure $figures {
  lassign $figure kind name value
  puts $out [format "%s %s %.2f" $kind $name $value]
}
close $out
puts "handoff: wrote $lib_file, flat figures in $flat_file"
