kind = "block"
kit = "asap7"
cells = 110000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_stream_cycles"
max = 36900

[[goal]]
figure = "bench_sector_cycles"
max = 37888


[[goal]]
figure = "bench_adapt_loop_cycles"
max = 20

[[goal]]
figure = "die_area_um2"
max = 33020
