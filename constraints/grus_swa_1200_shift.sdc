# grus_swa release 1.3, the 1.2 GHz speed grade, scan shift mode: both clocks
# at 100 MHz. Times in ps, loads in fF. The functional budgets and the
# crossing bounds come from grus_swa_1200_budgets.tcl.

source /opt/signoff/sdc.tcl
source constraints/grus_swa_1200_budgets.tcl

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeram7_64x256}]

# Shift mode: every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# drive and load of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# scan chains: 0 to 15 on clk_core, 16 on clk_cfg
set core_ports [at_mean_arrival clk_core]
set cfg_ports [at_mean_arrival clk_cfg]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_ports -max 3000 $core_scan_in
set_input_delay {*}$core_ports -min 0 $core_scan_in
set_output_delay {*}$core_ports -max 3000 $core_scan_out
set_output_delay {*}$core_ports -min 0 $core_scan_out
set_input_delay {*}$cfg_ports -max 3000 [get_ports {scan_in[16]}]
set_input_delay {*}$cfg_ports -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$cfg_ports -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}$cfg_ports -min 0 [get_ports {scan_out[16]}]

# Shift mode: both resets are held released while the chains shift, because
# in test mode they would reach every flip-flop through the bypass.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n}]

# functional ports, held to their functional budgets so that no path is left
# untimed in this mode
set west_in [get_ports {gth_req_ready gth_rsp_valid gth_rsp_data[*] sct_ready}]
set west_out [get_ports {gth_req_valid gth_req_addr[*] gth_rsp_ready sct_valid sct_addr[*] sct_data[*]}]
set_input_delay {*}$core_ports -max $grade_west_budget $west_in
set_input_delay {*}$core_ports -min 0 $west_in
set_output_delay {*}$core_ports -max $grade_west_budget $west_out
set_output_delay {*}$core_ports -min 0 $west_out
set east_in [get_ports {vox_valid vox_data[*] vox_last}]
set east_out [get_ports {vox_ready irq_done}]
set_input_delay {*}$core_ports -max $grade_east_budget $east_in
set_input_delay {*}$core_ports -min 0 $east_in
set_output_delay {*}$core_ports -max $grade_east_budget $east_out
set_output_delay {*}$core_ports -min 0 $east_out
set bus_in [get_ports {fbus_n_data[*] fbus_n_ctrl[*]}]
set bus_out [get_ports {fbus_s_data[*] fbus_s_ctrl[*]}]
set_input_delay {*}$core_ports -max $grade_bus_budget $bus_in
set_input_delay {*}$core_ports -min 0 $bus_in
set_output_delay {*}$core_ports -max $grade_bus_budget $bus_out
set_output_delay {*}$core_ports -min 0 $bus_out
set cfg_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_ports -max 2000 $cfg_in
set_input_delay {*}$cfg_ports -min 0 $cfg_in
set_output_delay {*}$cfg_ports -max 2000 $cfg_out
set_output_delay {*}$cfg_ports -min 0 $cfg_out

# clock-domain crossings
# In shift mode the chains stay inside their own clock, and the functional
# crossings are bounded as in functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core] $grade_crossing_bound
# Bounded crossing from clk_core to clk_cfg, as above.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg] $grade_crossing_bound
# No hold check across the asynchronous clocks; the bounds above cover them.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# No hold check across the asynchronous clocks, the other way.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# accumulator loops
group_path -name acc_loop -to [get_cells {*.u_lane.acc*}]
