# Die, rows and tracks, sized from the synthesized netlist

source [file join [file dirname [info script]] load.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_views SS
read_verilog $::env(NETLIST)
link_design $top
read_constraints

# Cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Die of height = aspect x width, whose core, inside a fixed margin, holds
# the cells and macros at the target utilization. The core is then cut to
# whole sites and rows.
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set margin $core_margin
set a $aspect
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set sites [expr {round(($die_width - 2.0 * $margin) / $site_width)}]
set rows [expr {round(($aspect * $die_width - 2.0 * $margin) / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites)" \
  $die_width $die_height $core_width $core_height $rows $sites]
puts [format "floorplan: utilization %.2f%%, aspect %.4f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$die_height / $die_width}]]

save_stage 1_floorplan
