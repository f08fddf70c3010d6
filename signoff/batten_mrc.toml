include = "signoff/batten_mrc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/batten_mrc.v"
def = "build/flow/results/asap7/batten_mrc/base/6_final.def"
gds = "build/flow/results/asap7/batten_mrc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous and each passes a two-flop synchronizer in its own domain"

# Scan ports have no budget in the specification of the block: a quarter of the core period in
# the functional mode and 2.5 ns at the 10 ns shift clock, both set in doc/interface.rst.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.278]
output_ns = [0.0, 0.278]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# In the shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
