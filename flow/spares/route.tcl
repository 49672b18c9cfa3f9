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
# stay on the net, and its other pins and wires move to a held copy. The copy
# touches the anchor pin, which the router reports as a short although the
# two are one net in the layout, so those reports are left out below.
set branch [dict create]
set list [open $::env(ROUTE_BRANCHES)]
while {[gets $list line] >= 0} {
  lassign [split $line \t] name anchor anchor_pin spare spare_pin
  dict lappend branch $name [list $anchor $anchor_pin] [list $spare $spare_pin]
}
close $list

# Wires turned into special wires of their net, which the router keeps
set shape [odb::new_dbShape]
set boxes 0
proc hold_wire {net {owner ""}} {
  global shape boxes
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set swire [odb::dbSWire_create [expr {$owner eq "" ? $net : $owner}] ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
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
    hold_wire $net $rest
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
proc count_violations {file} {
  global anchors branch avoid
  set report [open $file]
  set violations 0
  set same_net 0
  set avoid {}
  set sources ""
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      if {$sources ne "" && [string match *spare_* $sources]} {
        lappend avoid [list $x1 $y1 $x2 $y2]
      }
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set nets {}
    set own 1
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        lappend nets [regsub {__held$} [string range $source 4 end] {}]
      } elseif {[dict exists $anchors $source]} {
        lappend nets [dict get $anchors $source]
      } else {
        set own 0
      }
    }
    if {$own && [llength [lsort -unique $nets]] == 1 && [dict exists $branch [lindex $nets 0]]} {
      incr same_net
      set sources ""
    } else {
      incr violations
    }
  }
  close $report
  puts "spares: $violations violations, $same_net reports between a branch and its own held wires"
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
