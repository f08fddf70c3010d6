# Simulator runs of the project's own checks, in Poppy (four-state).
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 3600
export SIM_THREADS SIM_TIMEOUT

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
CHECKS_DIR ?= build/checks
# testbench of the activity runs
CHECKS_TB ?= tb/batten_mrc_tb.sv
KIT_CELL_VERILOG := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

# cell models
# The kit models only its RVT cells. The LVT and SLVT cells have the same functions and pins,
# so renamed copies stand in for them at zero delay.
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_L.v $(CHECKS_DIR)/cells/asap7_SL.v $(KIT_CELL_VERILOG)

$(CHECKS_DIR)/cells/asap7_%.v: $(KIT_CELL_VERILOG)
	@mkdir -p $(@D)
	@test -n "$(KIT_CELL_VERILOG)" || { echo "cell models: none in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_CELL_VERILOG) > $@

# activity of the testbench's runs on the netlist, clocked at the core period of design.json
DESIGN_JSON ?= design.json
CORE_PERIOD_NS := $(shell $(or $(PYTHON),python3) scripts/core_period.py $(DESIGN_JSON))

# The derivative's bench takes its read count, top and cases from the defines of its description.
BENCH_DEFINES := $(shell $(or $(PYTHON),python3) scripts/bench_defines.py $(DESIGN_JSON))

$(CHECKS_DIR)/power/%.dump.vcd $(CHECKS_DIR)/power/%.sim.log &: $(CHECKS_DIR)/power/activity_top.v $(CHECKS_NETLIST) \
        $(CELL_MODELS) $(CHECKS_TB) tb/models/fakeram_256x64.v tools/activity_sim.sh $(DESIGN_JSON)
	@test -n "$(CORE_PERIOD_NS)" || { echo "activity: no core_clk period_ns in $(DESIGN_JSON)"; exit 1; }
	tools/activity_sim.sh $* $(CHECKS_DIR)/power/$*.sim.log $(CHECKS_DIR)/power/$*.dump.vcd $(CORE_PERIOD_NS) \
	    $(BENCH_DEFINES) $(CHECKS_DIR)/power/activity_top.v $(CHECKS_TB) tb/models/fakeram_256x64.v $(CELL_MODELS) $(CHECKS_NETLIST)

# unknown control outputs after each reset
RESET_XCHECK_DIR := $(CHECKS_DIR)/reset_xcheck

$(RESET_XCHECK_DIR)/rtl.log: tests/reset_xcheck_tb.v $(RTL) tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v \
        tools/reset_xcheck.sh
	@mkdir -p $(@D)
	tools/reset_xcheck.sh rtl $@.run $(BENCH_DEFINES) tests/reset_xcheck_tb.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v $(RTL)
	mv $@.run $@

$(RESET_XCHECK_DIR)/netlist.log: tests/reset_xcheck_tb.v $(CHECKS_NETLIST) $(CELL_MODELS) tb/models/fakeram_256x64.v \
        tools/reset_xcheck.sh
	@mkdir -p $(@D)
	tools/reset_xcheck.sh netlist $@.run $(BENCH_DEFINES) tests/reset_xcheck_tb.v tb/models/fakeram_256x64.v $(CELL_MODELS) $(CHECKS_NETLIST)
	mv $@.run $@

# the register port's crossing wires at every delay that the functional constraints allow
CROSSING_DIR := $(CHECKS_DIR)/crossing
CROSSING_RTL := rtl/mrc_register_port_front.v rtl/mrc_register_port_core.v rtl/mrc_sync.v rtl/mrc_reset_sync.v \
    rtl/mrc_clock_gate.v

$(CROSSING_DIR)/bounds.txt: tests/crossing_bounds.tcl constraints/func.sdc
	@mkdir -p $(@D)
	$(if $(CORE_PERIOD_PS),CORE_PERIOD_PS=$(CORE_PERIOD_PS)) tclsh tests/crossing_bounds.tcl constraints/func.sdc > $@.run
	mv $@.run $@

$(CROSSING_DIR)/rtl.log: $(CROSSING_DIR)/bounds.txt tests/crossing_delay_tb.v $(CROSSING_RTL) \
        tb/models/ICGx1_ASAP7_75t_L.v tools/crossing_sim.sh
	tools/crossing_sim.sh $@.run $< tests/crossing_delay_tb.v tb/models/ICGx1_ASAP7_75t_L.v $(CROSSING_RTL)
	mv $@.run $@

# every run of the testbench on the RTL at core periods that do not divide the fabric period,
# two simulations at a time
DRIFT_PERIODS ?= 0.997 1.003
DRIFT_DIR ?= $(CHECKS_DIR)/drift
DRIFT_JOBS ?= 2
DRIFT_THREADS ?= 1
DRIFT_TIMEOUT ?= 900
BENCH_RUNS := $(shell $(or $(PYTHON),python3) scripts/bench_runs.py names $(DESIGN_JSON))
DRIFT_LOGS := $(foreach period,$(DRIFT_PERIODS),$(foreach run,$(BENCH_RUNS),$(DRIFT_DIR)/$(period)/$(run).log))
BENCH_MODELS := tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v

$(DRIFT_DIR)/%.log: $(RTL) $(CHECKS_TB) $(BENCH_MODELS) tools/bench_sim.sh scripts/bench_runs.py $(DESIGN_JSON)
	@mkdir -p $(@D)
	SIM_THREADS=$(DRIFT_THREADS) SIM_TIMEOUT=$(DRIFT_TIMEOUT) tools/bench_sim.sh $@ $(@:.log=.status) $(*D) \
	    "$$($(or $(PYTHON),python3) scripts/bench_runs.py plusargs $(DESIGN_JSON) $(*F))" \
	    $(BENCH_DEFINES) $(BENCH_MODELS) $(RTL) $(CHECKS_TB)

# A failed run does not stop the others, and the judgement of every log comes after.
.PHONY: bench-drift-runs
bench-drift-runs:
	@test -n "$(BENCH_RUNS)" || { echo "bench: no runs in $(DESIGN_JSON)"; exit 1; }
	rm -rf $(DRIFT_DIR)
	-$(MAKE) --no-print-directory -k -j $(DRIFT_JOBS) $(DRIFT_LOGS)
