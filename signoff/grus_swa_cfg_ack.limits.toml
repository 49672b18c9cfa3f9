# Grus-SWA sign-off limits, from the specification: release 1.6, a new layout
# of the three change requests in release 1.4's outline, ports and pins

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM counted at 4 mW for power and drop
[power]
macro_mw.fakeram7_256x32 = 4.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_64x256 = 4.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# west edge: gather and scatter
[[timing.port]]
name = ["gth_*", "sct_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# east edge: voxel stream and done interrupt
[[timing.port]]
name = ["vox_*", "irq_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# east edge: register port on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# north to south: feature bus pass-through
[[timing.port]]
name = ["fbus_n_*", "fbus_s_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan chains in shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# drive and load of every other port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: five sets of four heads at 65,536 / lanes cycles a head-set
[[goal]]
figure = "sustained_throughput_pct"
value = "100.0 * 20 * 65536 / (bench_lanes * bench_workload_cycles)"
min = 95.0

# outline at RTL freeze: 53% starting utilization, height 1.2 times width,
# 184.464 x 221.400 um
[[goal]]
figure = "die_area_um2"
min = 40835.0
max = 40845.0

# the layout stays within release 1.2's power and standard cell area
# (workload power at TT, the memories included as estimated)
[[goal]]
figure = "power_mw"
max = 93.5

[[goal]]
figure = "cell_area_um2"
max = 12500.0
