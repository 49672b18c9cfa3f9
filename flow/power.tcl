# Power grid: M1 and M2 rails, M8 and M9 straps, SRAM stripes reached from M9

source [file join [file dirname [info script]] load.tcl]

open_stage 3_pins.odb SS

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Standard cells
# M9 runs across the rails and the SRAM stripes, so every drop to the cells
# and to the macros starts at an M9 strap.
define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4.0}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]

# SRAMs
# Their supply is horizontal M4 stripes under the obstruction, reached by
# stacks where an M9 strap crosses them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]

pdngen

# M8 mesh
# M8 ties the M9 straps together across the rows. It runs along the rails,
# so pdngen, which takes the first strap layer for the rails' way up, cannot
# lay it, and its own M8 met the rail stacks of the other net. Each strap is
# drawn here centred on a rail of its own net. It joins the M9 straps of that
# net through the M8 pads of their rail stacks, and clears the pads of the
# other net's stacks, which sit on the rails a row above and below. VDD rails
# lie an odd number of rows above the core edge and VSS rails an even number.
# Straps stop at the macro halos, whose stacks reach the SRAM stripes.
set block [ord::get_db_block]
set core [$block getCoreArea]
set m8 [[ord::get_db_tech] findLayer M8]
set rows_per_pitch [expr {round($strap_pitch / $row_height)}]
set columns [strap_columns]
set drawn 0
foreach {net_name first_row} [list $power_net 1 $ground_net [expr {$rows_per_pitch / 2}]] {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set net_columns {}
  set parity [expr {$net_name eq $power_net ? 0 : 1}]
  for {set i $parity} {$i < [llength $columns]} {incr i 2} {
    lappend net_columns [lindex $columns $i]
  }
  for {set row $first_row} {$row * $row_height + $m8_width < [microns [$core dy]]} {incr row $rows_per_pitch} {
    set y [expr {[microns [$core yMin]] + $row * $row_height}]
    set low [expr {$y - $m8_width / 2.0}]
    set high [expr {$y + $m8_width / 2.0}]

    # Free stretches of the row, between macro halos
    set stretches [list [list [microns [$core xMin]] [microns [$core xMax]]]]
    foreach inst [macros] {
      set box [$inst getBBox]
      if {[microns [$box yMax]] + $macro_halo <= $low || [microns [$box yMin]] - $macro_halo >= $high} {
        continue
      }
      set left [expr {[microns [$box xMin]] - $macro_halo}]
      set right [expr {[microns [$box xMax]] + $macro_halo}]
      set cut {}
      foreach stretch $stretches {
        lassign $stretch a b
        if {$right <= $a || $left >= $b} {
          lappend cut $stretch
          continue
        }
        if {$left > $a} {
          lappend cut [list $a $left]
        }
        if {$right < $b} {
          lappend cut [list $right $b]
        }
      }
      set stretches $cut
    }

    # Only stretches that reach an M9 strap of their net
    foreach stretch $stretches {
      lassign $stretch a b
      foreach x $net_columns {
        if {$x - $strap_width / 2.0 >= $a && $x + $strap_width / 2.0 <= $b} {
          odb::dbSBox_create $swire $m8 [dbu $a] [dbu $low] [dbu $b] [dbu $high] STRIPE
          incr drawn
          break
        }
      }
    }
  }
}
puts "power: $drawn M8 straps"

check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 4_power
