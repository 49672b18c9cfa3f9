# Netlist of the routed block with its supply connections

source [file join [file dirname [info script]] load.tcl]

set layout $::env(HANDOFF_DB)
if {![file exists $layout]} {
  error "handoff: missing $layout"
}
read_db $layout
file mkdir [file dirname $::env(HANDOFF_NETLIST)]
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
