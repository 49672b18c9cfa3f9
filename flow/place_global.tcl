# Global placement, timing driven

source [file join [file dirname [info script]] load.tcl]

open_stage 5_scan_swap.odb SS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement -timing_driven -virtual_cts -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_place_global
