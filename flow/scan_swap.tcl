# Scan flops in place of the plain ones, ahead of placement

source [file join [file dirname [info script]] load.tcl]

open_stage 4_power.odb SS
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The scan twin keeps name, place, group and the CLK, D and QN nets. SE goes
# to scan_en, and SI stays open until the chains are stitched by location.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> kind vt]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster [dict get $scan_map $kind]_ASAP7_75t_$vt]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
global_connect

puts "scan: $swapped flops swapped, [llength $kept] kept out of the chains"
foreach name $kept {
  puts "scan: kept $name"
}

save_stage 5_scan_swap
