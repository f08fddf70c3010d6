include = "signoff/batten_mrc_r5.limits.toml"
design = "designs/batten_mrc_r5.json"

[files]
synth = "build/r5/flow/synth/batten_mrc_r5.v"
def = "build/r5/flow/results/asap7/batten_mrc_r5/base/6_final.def"
gds = "build/r5/flow/results/asap7/batten_mrc_r5/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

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

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_register_port.u_front.request", "u_core.u_register_port.u_front.confirm", "u_core.u_register_port.u_core.ack", "u_core.u_register_port.u_core.up"]
reason = "levels of the register port's four-phase handshake and the core's reset state, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_register_port.u_front.held_we", "u_core.u_register_port.u_front.held_addr", "u_core.u_register_port.u_front.held_wdata"]
to = ["u_core.u_register_port.u_core.acc_we", "u_core.u_register_port.u_core.acc_addr", "u_core.u_register_port.u_core.acc_wdata"]
reason = "the front end holds direction, address and data stable from before its request level rises until the acknowledge is seen, and the core captures them behind a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_registers.acc_rdata"]
to = ["u_core.u_register_port.u_front.cfg_rdata"]
reason = "the core's read data stays stable while its acknowledge level is high, and the front end captures it behind a clock gate enabled by the synchronized acknowledge"

# Scan ports have no budget in the specification of the block: a quarter of the 1,111 ps core
# period in the functional mode and 2.5 ns at the 10 ns shift clock, both set in the interface description, section Port budgets.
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

# release 1.5 targets that sign-off measures
# Setup keeps 15 ps at SS for the extraction and ECO differences between this build and a later
# one, and hold 3 ps at FF in both modes, as the four-read block's release goals do.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.015

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.003

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.003

# 66,149 placed cells (the first pass's 60,135 plus 10%) and its 540 spare and tie cells, which
# this figure counts too
[[goal]]
figure = "placed_cells"
max = 66689
