include = "signoff/grus_swa_start_clear.limits.toml"
design = "$flow_dir/design.json"
patience = 4

# Release 1.6: the change requests irq_enable, start_clear and cfg_ack in a
# new layout with spare cells, in release 1.4's floorplan, at the locked
# limits of releases 1.4 and 1.5, goals included
[vars]
flow_dir = "build/flow"

[files]
synth = "$flow_dir/synth.v"
def = "$flow_dir/final.def"
gds = "$flow_dir/final.gds"

# The floorplan that the layout starts from is release 1.4's, extracted from
# its final DEF, so the ports, pins and outline are compared with release 1.4's.
[frozen]
start = "flow/floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/grus_swa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grus_swa_shift.sdc"]

# memories, with the project's own simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# scan is added in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset pin is sampled by a plain two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level"]
reason = "register request level from clk_cfg, two-stage synchronizer into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.ack_level"]
reason = "register acknowledge level from clk_core, two-stage synchronizer into clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.reg_write", "u_cfg_port.reg_addr", "u_cfg_port.reg_wdata"]
reason = "request fields held stable while the request level is high, taken by clk_core only after the synchronized level has risen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.ack_data"]
reason = "read data held stable while the acknowledge level is high, taken by clk_cfg only after the synchronized level has risen"

# Port budgets that the locked limits leave open. In functional mode the scan
# ports carry no data and get the budgets of the functional constraints; in
# shift mode the functional ports keep their functional budgets, so that no
# path is left untimed there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["gth_*", "sct_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["vox_*", "irq_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["fbus_n_*", "fbus_s_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# structure
[[allow]]
what = "constant_output"
names = ["gth_req_addr[0]", "gth_req_addr[1]", "gth_req_addr[2]", "gth_req_addr[3]", "gth_req_addr[4]", "sct_addr[0]", "sct_addr[1]", "sct_addr[2]", "sct_addr[3]", "sct_addr[4]"]
reason = "gather and scatter addresses are 32-byte aligned rows, so their five low bits are always 0, as the interface states"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "vox_data[32]", "vox_data[33]", "vox_data[34]", "vox_data[35]", "vox_data[36]", "vox_data[37]", "vox_data[38]", "vox_data[39]", "vox_data[40]", "vox_data[41]", "vox_data[42]", "vox_data[43]", "vox_data[44]", "vox_data[45]", "vox_data[46]", "vox_data[47]", "vox_data[48]", "vox_data[49]", "vox_data[50]", "vox_data[51]", "vox_data[52]", "vox_data[53]", "vox_data[54]", "vox_data[55]", "vox_data[56]", "vox_data[57]", "vox_data[58]", "vox_data[59]", "vox_data[60]", "vox_data[61]", "vox_data[62]"]
reason = "register addresses are word addresses whose two low bits are ignored, and voxel bits 62 to 32 are ignored by the voxel format"
