include = "signoff/batten_mrc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/batten_mrc.v"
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
