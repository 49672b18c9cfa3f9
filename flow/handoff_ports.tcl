# Ports of grus_swa as the RTL declares them

# Direction, msb and lsb of each port, by name. A scalar has empty bounds.
proc rtl_buses {rtl_file} {
  set in [open $rtl_file]
  set text [read $in]
  close $in
  set start [string first "module grus_swa" $text]
  set end [string first "\n);" $text $start]
  if {$start < 0 || $end < 0} {
    error "handoff-check: no port list of grus_swa in $rtl_file"
  }
  set buses [dict create]
  foreach line [split [string range $text $start $end] \n] {
    if {[regexp {^\s*(input|output|inout)\s+(?:logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)} $line -> direction msb lsb name]} {
      dict set buses $name [list $direction $msb $lsb]
    }
  }
  return $buses
}

# Every bit of those ports, sorted by name
proc rtl_bits {buses} {
  set bits {}
  dict for {name bounds} $buses {
    lassign $bounds direction msb lsb
    if {$msb eq ""} {
      lappend bits $name
    } else {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend bits $name\[$bit\]
      }
    }
  }
  return [lsort $bits]
}
