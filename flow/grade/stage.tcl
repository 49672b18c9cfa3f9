# One stage of the speed grade: the flow's stage script named by GRADE_STAGE,
# run with release 1.2's settings and then the grade's read after the flow's
# own. The stage scripts read the common files themselves; each is read once
# here, before the grade's settings, and not again.

set grade_dir [file dirname [info script]]
set flow_dir [file dirname $grade_dir]
source [file join $flow_dir load.tcl]
source [file join $flow_dir report.tcl]
source [file join $flow_dir recovery settings.tcl]
source [file join $grade_dir settings.tcl]

set ::grade_read_once [lmap name {load.tcl report.tcl recovery/settings.tcl settings.tcl} {
  file normalize [file join $flow_dir $name]
}]
rename ::source ::grade_source
proc ::source {args} {
  if {[file normalize [lindex $args end]] in $::grade_read_once} {
    return
  }
  uplevel 1 [list ::grade_source {*}$args]
}

if {![info exists ::env(GRADE_STAGE)] || ![file readable $::env(GRADE_STAGE)]} {
  error "grade stage: GRADE_STAGE names no readable stage script"
}
puts "grade stage: $::env(GRADE_STAGE) with $::env(SDC_FUNC) and $::env(SDC_SHIFT)"
::grade_source $::env(GRADE_STAGE)
