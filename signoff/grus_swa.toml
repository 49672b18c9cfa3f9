include = "signoff/grus_swa.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
