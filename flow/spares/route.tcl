# Routing of the listed nets and branches with every other wire held. Each held net turns
# special, with its shapes as special wires, so that the router takes them as
# fixed and cannot move them. The router otherwise reroutes neighbours and
# clock trunks even where their wires are marked fixed. The design is read
# from DEF, since this conversion on a database read from .odb crashes.

source [file join [file dirname [info script]] .. settings.tcl]

set spares_dir $::env(SPARES_DIR)
set input $::env(ROUTE_DEF)
set output $::env(ROUTE_OUT)
set drc_report $::env(ROUTE_DRC)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $input
set block [ord::get_db_block]

set route [dict create]
set list [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $list]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "no net $name to route"
  }
  dict set route $name 1
}
close $list

# Nets that keep their wires and gain a branch. Here the branch's two pins
# stay on the net, and its other pins and wires move to a held copy. The
# wires over the anchor pin stay the net's own. The copy touches those wires,
# which the router reports as a short although the two are one net in the
# layout, so those reports are left out below. Where the branch still puts a
# second via beside the held one on the anchor pin, which breaks the deck's
# V1 corner spacing, the splice refuses it and the net is routed whole on
# the next pass.
set branch [dict create]
set list [open $::env(ROUTE_BRANCHES)]
while {[gets $list line] >= 0} {
  lassign [split $line \t] name anchor anchor_pin spare spare_pin
  dict lappend branch $name [list $anchor $anchor_pin] [list $spare $spare_pin]
}
close $list

# Branch nets whose branch crowded a held via on an earlier pass are routed
# whole instead
if {[info exists ::env(ROUTE_WHOLE)] && [file exists $::env(ROUTE_WHOLE)]} {
  set list [open $::env(ROUTE_WHOLE)]
  foreach name [split [string trim [read $list]] \n] {
    if {$name eq ""} {
      continue
    }
    if {![dict exists $branch $name]} {
      error "net $name to route whole is no branch net"
    }
    dict unset branch $name
    dict set route $name 1
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  close $list
}

# Wires turned into special wires of their net, which the router keeps
set shape [odb::new_dbShape]
set boxes 0
proc hold_wire {net {owner ""} {own_boxes {}}} {
  global shape boxes
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set swire [odb::dbSWire_create [expr {$owner eq "" ? $net : $owner}] ROUTED]
  set own_swire ""
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    set target $swire
    foreach own $own_boxes {
      lassign $own x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        if {$own_swire eq ""} {
          set own_swire [odb::dbSWire_create $net ROUTED]
        }
        set target $own_swire
      }
    }
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $target $via $x $y NONE
    } else {
      odb::dbSBox_create $target [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr boxes
  }
  odb::delete_dbWireShapeItr $shapes
  odb::dbWire_destroy $wire
}

set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $route $name]} {
    continue
  }
  if {[dict exists $branch $name]} {
    set keep [dict get $branch $name]
    set rest [odb::dbNet_create $block ${name}__held]
    foreach iterm [$net getITerms] {
      if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ni $keep} {
        $iterm connect $rest
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm connect $rest
    }
    set pin_boxes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    hold_wire $net $rest $pin_boxes
    $rest setSpecial
    if {[llength [$net getITerms]] != [llength [lsort -unique $keep]]} {
      error "branch net $name has [llength [$net getITerms]] pins left, not [llength [lsort -unique $keep]]"
    }
    dict set route $name 1
    continue
  }
  hold_wire $net
  $net setSpecial
  incr held
}
puts "spares: $held nets held with $boxes shapes, [dict size $route] to route, [dict size $branch] of them as branches"


set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_report_file $spares_dir/reports/route.congestion.rpt
# Violations in the report that are not a branch against its own held wires
set anchors [dict create]
dict for {name ends} $branch {
  foreach {anchor spare} $ends {
    dict set anchors "iterm:[join $anchor /]" $name
    dict set anchors "inst:[lindex $anchor 0]" $name
  }
}
proc new_wire_near {name x1 y1 x2 y2} {
  global block shape
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0
  }
  set reach 100
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin [$net getWire]
  set near 0
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$box xMin] < $x2 + $reach && [$box xMax] > $x1 - $reach && [$box yMin] < $y2 + $reach && [$box yMax] > $y1 - $reach} {
      set near 1
      break
    }
  }
  odb::delete_dbWireShapeItr $shapes
  return $near
}

# Violations of the new wiring. Reports between a branch and its own held
# wires are one net in the layout, reports that no new wire comes near lie
# between held wires, which the router reads as special wiring and judges
# more strictly than it routed them in release 1.2.
# A change that trims held wires names those nets: a report that touches
# one counts as new, since the held copy of a cut net can carry a stub
set trimmed [dict create]
if {[info exists ::env(ROUTE_TRIMMED)]} {
  set list [open $::env(ROUTE_TRIMMED)]
  foreach name [split [string trim [read $list]] \n] {
    if {$name ne ""} {
      dict set trimmed $name 1
    }
  }
  close $list
}

proc count_violations {file} {
  global anchors branch avoid route trimmed
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set report [open $file]
  set violations 0
  set same_net 0
  set held_only 0
  set avoid {}
  set sources ""
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      continue
    }
    set nets {}
    set own 1
    set near 0
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        set name [regsub {__held$} [string range $source 4 end] {}]
        lappend nets $name
        if {[dict exists $trimmed $name]} {
          set near 1
        }
        if {![string match *__held $source] && [dict exists $route $name] &&
            [new_wire_near $name [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
              [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]]} {
          set near 1
        }
      } elseif {[dict exists $anchors $source]} {
        lappend nets [dict get $anchors $source]
      } else {
        set own 0
      }
    }
    if {$own && [llength [lsort -unique $nets]] == 1 && [dict exists $branch [lindex $nets 0]]} {
      incr same_net
    } elseif {!$near} {
      incr held_only
    } else {
      incr violations
      if {[string match *spare_* $sources]} {
        lappend avoid [list $x1 $y1 $x2 $y2]
      }
    }
  }
  close $report
  puts "spares: $violations violations, $same_net reports between a branch and its own held wires, $held_only between held wires"
  return $violations
}

# The router stops early when the count falls slowly, and a second pass from
# its result clears what the first left
for {set pass 1} {1} {incr pass} {
  detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -output_drc $drc_report -verbose 1
  set violations [count_violations $drc_report]
  if {$violations == 0} {
    break
  }
  if {$pass == 3} {
    # Places of the violations at spares, for the next placement to leave free
    set out [open $::env(ROUTE_AVOID) w]
    foreach box $avoid {
      puts $out [join $box \t]
    }
    close $out
    error "$violations routing violations after $pass passes, [llength $avoid] at spares, see $drc_report"
  }
}

set unrouted {}
dict for {name value} $route {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets without wires after routing, such as [lrange $unrouted 0 4]"
}
write_def $output
