# Scan chains reordered by clock leaf, after the clock tree

source [file join [file dirname [info script]] .. load.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan order: $name is not set"
  }
  return $::env($name)
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc center {inst} {
  return [box_center [$inst getBBox]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Buffers, delay cells and inverters pass the scan bit on
proc is_repeater {inst} {
  return [matches [[$inst getMaster] getName] {BUF* HB* INV*}]
}

# Chain table
# Gives the clock and the flop names of every chain, in shift order. The
# chains must be those of scan_chains, numbered from 0 and in its order.
proc read_table {path} {
  global scan_chains
  if {![file isfile $path]} {
    error "scan order: no chain table $path"
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines 0] ne "chain\tclock\tposition\tflop"} {
    error "$path: the first line is not the header chain, clock, position, flop"
  }
  set clocks [dict create]
  set flops [dict create]
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    lassign $fields chain clock position flop
    if {[llength $fields] != 4 || ![string is digit -strict $chain] ||
        ![string is digit -strict $position] || $clock eq "" || $flop eq ""} {
      error "$path:$number: unparsed line '$line'"
    }
    set chain [scan $chain %d]
    if {![dict exists $clocks $chain]} {
      if {$chain != [dict size $clocks]} {
        error "$path:$number: chain $chain follows chain [expr {[dict size $clocks] - 1}]"
      }
      dict set clocks $chain $clock
      dict set flops $chain {}
    }
    if {$chain != [dict size $clocks] - 1 || $clock ne [dict get $clocks $chain] ||
        [scan $position %d] != [llength [dict get $flops $chain]]} {
      error "$path:$number: out of order '$line'"
    }
    dict lappend flops $chain $flop
  }

  set expected {}
  dict for {clock count} $scan_chains {
    lappend expected {*}[lrepeat $count $clock]
  }
  if {[dict values $clocks] ne $expected} {
    error "$path: chains on [dict values $clocks], where scan_chains gives $expected"
  }
  return [list $clocks $flops]
}

# Scan inputs and scan_out ports that a net reaches through repeaters, each
# with the count of inverters on the way
proc scan_readers {net} {
  set inputs {}
  set outputs {}
  set queue [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend outputs [list $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend inputs [list $inst $inversions]
        }
      } elseif {[is_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
          dict set seen [$output getName] 1
          set step [string match INV* [[$inst getMaster] getName]]
          lappend queue [list $output [expr {$inversions + $step}]]
        }
      }
    }
  }
  return [list $inputs $outputs]
}

# Chains as the netlist threads them, from scan_in[N] through SI and QN to
# scan_out[N]
proc walk_chains {count} {
  set block [ord::get_db_block]
  set chains [dict create]
  set owners [dict create]
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "scan order: scan_in\[$chain\] is missing or has no net"
    }
    set net [$port getNet]
    set from "scan_in\[$chain\]"
    set flops {}
    while 1 {
      lassign [scan_readers $net] inputs outputs
      if {[llength $inputs] == 1 && [llength $outputs] == 0} {
        lassign [lindex $inputs 0] flop inversions
        set name [$flop getName]
        if {$inversions % 2} {
          error "scan order: chain $chain reaches SI of $name inverted from $from"
        }
        if {[dict exists $owners $name]} {
          error "scan order: chain $chain reaches $name a second time, from $from"
        }
        dict set owners $name $chain
        lappend flops $name
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          error "scan order: chain $chain stops at $name, whose QN has no net"
        }
        set from $name
      } elseif {[llength $inputs] == 0 && [llength $outputs] == 1} {
        lassign [lindex $outputs 0] bterm inversions
        if {[$bterm getName] ne "scan_out\[$chain\]" || $inversions % 2} {
          error "scan order: chain $chain leaves $from for [$bterm getName] with $inversions inverters"
        }
        break
      } else {
        error "scan order: chain $chain branches after $from to [llength $inputs] scan inputs and [llength $outputs] scan outputs"
      }
    }
    dict set chains $chain $flops
  }
  return $chains
}

# Netlist against a chain table, flop by flop
proc check_chains {path} {
  lassign [read_table $path] clocks table
  set walked [walk_chains [dict size $clocks]]
  set block [ord::get_db_block]
  set problems {}

  # Flops listed twice
  set listed [dict create]
  dict for {chain flops} $table {
    foreach flop $flops {
      if {[dict exists $listed $flop]} {
        lappend problems "$flop stands in chain [dict get $listed $flop] and chain $chain of the table"
      } else {
        dict set listed $flop $chain
      }
    }
  }

  # Order and clock of each chain
  set ports [dict create]
  dict for {chain flops} $table {
    set threaded [dict get $walked $chain]
    set differences 0
    for {set position 0} {$position < max([llength $flops], [llength $threaded])} {incr position} {
      set expected [lindex $flops $position]
      set found [lindex $threaded $position]
      if {$expected ne $found} {
        if {$differences < 3} {
          lappend problems "chain $chain position $position: table '$expected', netlist '$found'"
        }
        incr differences
      }
    }
    if {$differences > 3} {
      lappend problems "chain $chain: $differences positions differ in all"
    }
    foreach name $threaded {
      set net [[[$block findInst $name] findITerm CLK] getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $chain: $name has no clock"
        continue
      }
      if {![dict exists $ports [$net getName]]} {
        dict set ports [$net getName] [clock_port $net]
      }
      if {[dict get $ports [$net getName]] ne [dict get $clocks $chain]} {
        lappend problems "chain $chain on [dict get $clocks $chain] holds $name, clocked from '[dict get $ports [$net getName]]'"
      }
    }
    puts "check: chain $chain, [llength $threaded] flops in the netlist, [llength $flops] in the table, $differences differences"
  }

  # Scan flops outside every chain
  set threaded_flops [dict create]
  dict for {chain flops} $walked {
    foreach flop $flops {
      dict set threaded_flops $flop $chain
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      incr scan_flops
      if {![dict exists $threaded_flops [$inst getName]]} {
        lappend problems "[$inst getName] is in no chain"
      }
    }
  }
  if {$scan_flops == 0} {
    error "scan order: no scan flop in the design"
  }

  foreach problem $problems {
    puts "check: $problem"
  }
  if {[llength $problems]} {
    error "scan order: the netlist's chains and $path differ in [llength $problems] points"
  }
  puts "check: $scan_flops scan flops in [dict size $walked] chains, as $path lists them"
}

proc leaf_of {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

# Nearest-neighbour path through items, {point name} pairs, from a point
proc nearest_path {items start} {
  set path {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set gap [distance $here [lindex $item 0]]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    lappend path [lindex $items $best]
    set here [lindex $items $best 0]
    set items [lreplace $items $best $best]
  }
  return $path
}

proc first_point {groups index fallback} {
  if {$index < 0 || $index >= [llength $groups]} {
    return $fallback
  }
  return [lindex $groups $index 0 0]
}

proc last_point {groups index fallback} {
  if {$index < 0 || $index >= [llength $groups]} {
    return $fallback
  }
  return [lindex $groups $index end 0]
}

# Local search on a chain of groups, each a list of {point flop} items, from
# start to end. Runs are reversed, inside a group or over whole groups, and
# groups moved, whenever that shortens the chain. Every move keeps the groups
# whole.
proc untangle {groups start end} {
  set count [llength $groups]
  set improved 1
  while {$improved} {
    set improved 0

    # Runs of whole groups
    for {set first 0} {$first < $count} {incr first} {
      for {set last $first} {$last < $count} {incr last} {
        set before [last_point $groups [expr {$first - 1}] $start]
        set after [first_point $groups [expr {$last + 1}] $end]
        set a [first_point $groups $first {}]
        set b [last_point $groups $last {}]
        if {[distance $before $b] + [distance $a $after] < [distance $before $a] + [distance $b $after]} {
          set run [lreverse [lmap group [lrange $groups $first $last] { lreverse $group }]]
          set groups [lreplace $groups $first $last {*}$run]
          set improved 1
        }
      }
    }

    # Single groups moved between two others, either way round
    for {set index 0} {$index < $count} {incr index} {
      set group [lindex $groups $index]
      set before [last_point $groups [expr {$index - 1}] $start]
      set after [first_point $groups [expr {$index + 1}] $end]
      set a [lindex $group 0 0]
      set b [lindex $group end 0]
      set gain [expr {[distance $before $a] + [distance $b $after] - [distance $before $after]}]
      set rest [lreplace $groups $index $index]
      set best ""
      for {set gap 0} {$gap <= [llength $rest]} {incr gap} {
        if {$gap == $index} {
          continue
        }
        set p [last_point $rest [expr {$gap - 1}] $start]
        set q [first_point $rest $gap $end]
        set forward [expr {[distance $p $a] + [distance $b $q] - [distance $p $q]}]
        set backward [expr {[distance $p $b] + [distance $a $q] - [distance $p $q]}]
        foreach {cost reversed} [list $forward 0 $backward 1] {
          if {$cost < $gain && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $gap $reversed]
          }
        }
      }
      if {$best ne ""} {
        lassign $best cost gap reversed
        if {$reversed} {
          set group [lreverse $group]
        }
        set groups [linsert $rest $gap $group]
        set improved 1
      }
    }

    # Runs inside each group
    for {set index 0} {$index < $count} {incr index} {
      set group [lindex $groups $index]
      set size [llength $group]
      set points [list [last_point $groups [expr {$index - 1}] $start] \
        {*}[lmap item $group { lindex $item 0 }] [first_point $groups [expr {$index + 1}] $end]]
      for {set i 1} {$i < $size} {incr i} {
        for {set j [expr {$i + 1}]} {$j <= $size} {incr j} {
          set a [lindex $points [expr {$i - 1}]]
          set b [lindex $points $i]
          set c [lindex $points $j]
          set d [lindex $points [expr {$j + 1}]]
          if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
            set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
            set group [lreplace $group [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $group [expr {$i - 1}] [expr {$j - 1}]]]]
            set improved 1
          }
        }
      }
      lset groups $index $group
    }
  }
  return $groups
}

# Flops of one chain, leaf group after leaf group, from start to end
proc leaf_order {flops start end} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [leaf_of $flop] $flop
  }

  # Groups by centroid, nearest first
  set items {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [center $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend items [list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $leaf]
  }

  # Flops inside each group, nearest first from where the last group left
  set chain {}
  set here $start
  foreach item [nearest_path $items $start] {
    set members [lmap flop [dict get $groups [lindex $item 1]] { list [center $flop] $flop }]
    set path [nearest_path $members $here]
    lappend chain $path
    set here [lindex $path end 0]
  }

  set order {}
  foreach group [untangle $chain $start $end] {
    lappend order {*}[lmap item $group { lindex $item 1 }]
  }
  return $order
}

proc shared_pairs {flops} {
  set shared 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[leaf_of [lindex $flops $i]] eq [leaf_of [lindex $flops [expr {$i - 1}]]]} {
      incr shared
    }
  }
  return $shared
}

proc chain_length {flops} {
  set total 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    incr total [distance [center [lindex $flops $i]] [center [lindex $flops [expr {$i - 1}]]]]
  }
  return [microns $total]
}

# Removes a net that nothing reads any more, with the repeaters that only
# drove it. A flop that drove it keeps its place and loses the connection.
proc remove_unread {net} {
  global removed
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      $iterm disconnect
    } elseif {[is_repeater $inst]} {
      lappend drivers $inst
    } else {
      error "scan order: [$net getName] is left unread, driven by [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  odb::dbNet_destroy $net
  dict incr removed nets
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    dict incr removed [expr {[string match HB* [[$inst getMaster] getName]] ? "hold cells" : "repeaters"}]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
}

# Where a chain enters and leaves. The port buffers stay at the ports, so the
# chain starts at scan_in's buffer output and ends at scan_out's buffer input.
proc chain_ends {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set head [$port getNet]
  set start [box_center [$port getBBox]]
  set readers {}
  foreach iterm [$head getITerms] {
    if {[$iterm isInputSignal]} {
      lappend readers $iterm
    }
  }
  if {[llength $readers] == 1} {
    set buffer [[lindex $readers 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set head [[$buffer findITerm Y] getNet]
      set start [center $buffer]
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail $port
  set end [box_center [$port getBBox]]
  set net [$port getNet]
  set terms [$net getITerms]
  if {[llength $terms] == 1 && [[lindex $terms 0] isOutputSignal]} {
    set buffer [[lindex $terms 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set tail [$buffer findITerm A]
      set end [center $buffer]
    }
  }
  return [list $head $start $tail $end]
}

# Database
set ::clock_tree_built 1
read_views SS
read_db [setting SCAN_ORDER_IN]
read_constraints
if {[llength [info procs ::after_open_stage]]} {
  ::after_open_stage
}
set block [ord::get_db_block]

if {[info exists ::env(SCAN_ORDER_CHECK)] && $::env(SCAN_ORDER_CHECK) eq "1"} {
  check_chains [setting SCAN_CHAINS_IN]
  exit 0
}

# The input table must match the netlist, since each flop's old neighbour
# is taken from it.
set table_in [setting SCAN_CHAINS_IN]
set table_out [setting SCAN_CHAINS_OUT]
set database_out [setting SCAN_ORDER_OUT]
check_chains $table_in
lassign [read_table $table_in] clocks table

# Order and connections of each chain
# A flop whose neighbour before it stays the same keeps its SI net, with any
# delay cells on it. Any other SI, and scan_out's buffer, is moved onto the
# new neighbour's QN net. Delay cells left on the old nets are removed, and
# later hold repair pads the new shift paths afresh.
set removed [dict create nets 0 "hold cells" 0 repeaters 0]
set old_nets {}
set totals [dict create flops 0 groups 0 before 0 after 0 length_before 0.0 length_after 0.0 rewired 0]
set new_orders [dict create]
dict for {chain names} $table {
  set flops [lmap name $names { $block findInst $name }]
  lassign [chain_ends $chain] head start tail end
  set order [leaf_order $flops $start $end]

  # Never end on the first stage of a synchronizer
  if {[matches [[lindex $order end] getName] $sync_first_stages]} {
    set i [expr {[llength $order] - 2}]
    while {$i >= 0 && [matches [[lindex $order $i] getName] $sync_first_stages]} {
      incr i -1
    }
    if {$i < 0} {
      error "scan order: chain $chain holds only first stages of synchronizers"
    }
    puts "scan order: chain $chain ends on [[lindex $order $i] getName] instead of [[lindex $order end] getName]"
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  }
  if {[lsort [lmap flop $order { $flop getName }]] ne [lsort $names]} {
    error "scan order: chain $chain lost or gained flops in reordering"
  }

  set old_before [dict create]
  set previous ""
  foreach name $names {
    dict set old_before $name $previous
    set previous $name
  }
  set rewired 0
  set previous ""
  set source $head
  foreach flop $order {
    set name [$flop getName]
    if {[dict get $old_before $name] ne $previous} {
      set input [$flop findITerm SI]
      lappend old_nets [[$input getNet] getName]
      $input disconnect
      $input connect $source
      incr rewired
    }
    set previous $name
    set source [[$flop findITerm QN] getNet]
  }
  if {[lindex $names end] ne $previous} {
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect
    $tail connect $source
    incr rewired
  }

  set groups [llength [lsort -unique [lmap flop $flops { leaf_of $flop }]]]
  set before [shared_pairs $flops]
  set after [shared_pairs $order]
  set length_before [chain_length $flops]
  set length_after [chain_length $order]
  puts [format "scan order: chain %d on %s, %d flops in %d leaf groups, shared-leaf pairs %d -> %d, length %.1f -> %.1f um, %d connections moved" \
    $chain [dict get $clocks $chain] [llength $order] $groups $before $after $length_before $length_after $rewired]
  foreach {key value} [list flops [llength $order] groups $groups before $before after $after rewired $rewired] {
    dict incr totals $key $value
  }
  dict set totals length_before [expr {[dict get $totals length_before] + $length_before}]
  dict set totals length_after [expr {[dict get $totals length_after] + $length_after}]
  dict set new_orders $chain [lmap flop $order { $flop getName }]
}

foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unread $net
  }
}
puts [format "scan order: all chains, %d flops in %d leaf groups, shared-leaf pairs %d -> %d, length %.1f -> %.1f um, %d connections moved" \
  [dict get $totals flops] [dict get $totals groups] [dict get $totals before] [dict get $totals after] \
  [dict get $totals length_before] [dict get $totals length_after] [dict get $totals rewired]]
puts "scan order: removed [dict get $removed {hold cells}] hold cells, [dict get $removed repeaters] other repeaters and [dict get $removed nets] nets left unread"

# New chain table, checked against the netlist
set file [open $table_out w]
puts $file "chain\tclock\tposition\tflop"
dict for {chain names} $new_orders {
  set position 0
  foreach name $names {
    puts $file "$chain\t[dict get $clocks $chain]\t$position\t$name"
    incr position
  }
}
close $file
if {[catch {check_chains $table_out} message]} {
  file delete $table_out
  error $message
}

check_placement
write_db $database_out
