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
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}

# M8 mesh
# M8 only ties the M9 straps together. It is a grid of its own because
# pdngen takes the first strap layer of a grid for the rails' way up, and an
# M8 strap runs along the rails. Each strap is narrow and centred on a rail
# of its own net, so that it leaves room for the stacks of the rails beside
# it. VDD rails lie an odd number of rows above the core edge and VSS rails
# an even number, so the VSS strap follows 23 rows after the VDD strap.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $m8_width \
  -spacing [expr {23 * $row_height - $m8_width}] -pitch $strap_pitch \
  -offset [expr {$row_height - $m8_width / 2.0}]
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAMs
# Their supply is horizontal M4 stripes under the obstruction, reached by
# stacks where an M9 strap crosses them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M9}

pdngen

check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 4_power
