# Connections of the change on release 1.4's filled database. Nothing is
# placed, sized or removed: spare pins leave their tie nets, and the pins
# that the change takes over leave their release 1.4 nets. The wiring stays
# as it was; flow/start_clear/trim.py cuts it back afterwards.

source [file join [file dirname [info script]] .. settings.tcl]

set change_dir $::env(CHANGE_DIR)
source $::env(CHANGE_EDITS)

read_db $::env(RELEASE_DB)
set block [ord::get_db_block]

# Pins that leave a net, pins that join a release 1.4 net, and new nets
set lost [open $change_dir/pins_lost.txt w]
set gained [open $change_dir/pins_gained.txt w]
set created [open $change_dir/nets_new.txt w]
set new_nets [dict create]
set touch_marks [dict create]
foreach connection $connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    error "$inst_name is not placed"
  }

  # The spares are marked so that no repair touches them; the mark comes
  # back below
  if {[$inst isDoNotTouch]} {
    dict set touch_marks $inst_name 1
    $inst setDoNotTouch 0
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      error "$inst_name/$pin is on $net_name already"
    }
    puts $lost [join [list [$old getName] $inst_name $pin] \t]
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    dict set new_nets $net_name 1
    puts $created $net_name
  } elseif {![dict exists $new_nets $net_name]} {
    puts $gained [join [list $net_name $inst_name $pin] \t]
  }
  $iterm connect $net
}
close $lost
close $gained
close $created
foreach inst_name [dict keys $touch_marks] {
  [$block findInst $inst_name] setDoNotTouch 1
}

# Every claimed spare must now drive a net with loads
foreach connection $connections {
  lassign $connection inst_name pin net_name
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] < 2} {
    error "net $net_name has [llength [$net getITerms]] pins after the change"
  }
}
puts "edit: [llength $connections] connections, [dict size $new_nets] new nets"
write_def $change_dir/16_edit.def
