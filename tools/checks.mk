# The project's own checks of targets that the sign-off command does not measure.
# CHECKS_NETLIST is the netlist that they judge, by default the synthesized one.
TOP ?= batten_mrc
RTL ?= $(sort $(wildcard rtl/*.v))
NETLIST ?= build/flow/synth/$(TOP).v
CHECKS_NETLIST ?= $(NETLIST)
# parasitics of a routed netlist, empty for the synthesized one
CHECKS_SPEF ?=
CHECKS_DIR ?= build/checks
STA ?= sta
PYTHON ?= python3
CHECK_THREADS ?= 4

include $(dir $(lastword $(MAKEFILE_LIST)))sim.mk

STA_RUN = NETLIST=$(CHECKS_NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) CORE_PERIOD_NS=$(CORE_PERIOD_NS) $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: checks power_ratios gated_share vt_share reset_xcheck release_targets

# The release targets are those of the four-read block's release 1.4.
SIGNOFF_CHECKS ?= power_ratios gated_share vt_share reset_xcheck release_targets
checks: $(SIGNOFF_CHECKS)

# standard-cell power of three workloads, each over its own window
POWER_DIR := $(CHECKS_DIR)/power
POWER_WINDOW_workload := sector_start_ns sector_end_ns
POWER_WINDOW_tworead := sector_start_ns sector_end_ns
POWER_WINDOW_idle := idle_start_ns idle_end_ns
POWER_REPORTS := $(POWER_DIR)/workload.txt $(POWER_DIR)/idle.txt $(POWER_DIR)/tworead.txt
POWER_BREAKDOWNS := $(POWER_DIR)/workload.breakdown.txt $(POWER_DIR)/tworead.breakdown.txt $(POWER_DIR)/idle.breakdown.txt

# The dumps are large, so they go at the end of the make run that made them. The simulation logs stay.
# Every target that makes the dumps of the three runs also takes their power
# breakdowns, so that no later run simulates again for them.
.INTERMEDIATE: $(foreach run,workload idle tworead,$(POWER_DIR)/$(run).dump.vcd $(POWER_DIR)/$(run).vcd)
.SECONDARY: $(foreach run,workload idle tworead,$(POWER_DIR)/$(run).sim.log)

power_ratios: $(POWER_REPORTS) $(POWER_BREAKDOWNS) scripts/power_ratios.py scripts/core_period.py $(DESIGN_JSON)
	$(PYTHON) scripts/power_ratios.py --design-json $(DESIGN_JSON) $(POWER_REPORTS)

# full-load cell power, idle share, hold buffers and placed cells of the netlist, against the
# targets of the block that TOP names
release_targets: $(POWER_REPORTS) $(CHECKS_NETLIST) scripts/release_targets.py scripts/core_period.py $(DESIGN_JSON)
	$(PYTHON) scripts/release_targets.py --workload $(POWER_DIR)/workload.txt --idle $(POWER_DIR)/idle.txt \
	    --tworead $(POWER_DIR)/tworead.txt --netlist $(CHECKS_NETLIST) --design-json $(DESIGN_JSON) --block $(TOP)

$(POWER_DIR)/activity_top.v: $(CHECKS_NETLIST) scripts/activity.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/activity.py top $(CHECKS_NETLIST) $@ --design $(TOP)

$(POWER_DIR)/%.vcd: $(POWER_DIR)/%.dump.vcd $(POWER_DIR)/%.sim.log scripts/activity.py scripts/core_period.py $(DESIGN_JSON)
	$(PYTHON) scripts/activity.py cut $(POWER_DIR)/$*.dump.vcd $@ --netlist $(CHECKS_NETLIST) --design $(TOP) \
	    --log $(POWER_DIR)/$*.sim.log --figures $(POWER_WINDOW_$*) --design-json $(DESIGN_JSON) > $(POWER_DIR)/$*.cut.log \
	    || { cat $(POWER_DIR)/$*.cut.log; rm -f $@; exit 1; }

$(POWER_DIR)/%.txt: $(POWER_DIR)/%.vcd scripts/power.tcl scripts/read_netlist.tcl constraints/func.sdc
	WORKLOAD=$* SDC=constraints/func.sdc SPEF=$(CHECKS_SPEF) VCD=$< VCD_SCOPE=activity_top/bench/dut $(STA_RUN) scripts/power.tcl \
	    > $(POWER_DIR)/$*.sta.log 2>&1 || { grep -v '^Warning' $(POWER_DIR)/$*.sta.log | tail -5; exit 1; }
	{ cat $(POWER_DIR)/$*.cut.log; grep '^POWER' $(POWER_DIR)/$*.sta.log; } > $@

# the same at the slow corner, for the hand-off's power table
$(POWER_DIR)/%.ss.txt: $(POWER_DIR)/%.vcd scripts/power.tcl scripts/read_netlist.tcl constraints/func.sdc
	CHECK_CORNER=SS WORKLOAD=$* SDC=constraints/func.sdc SPEF=$(CHECKS_SPEF) VCD=$< VCD_SCOPE=activity_top/bench/dut \
	    $(STA_RUN) scripts/power.tcl \
	    > $(POWER_DIR)/$*.ss.sta.log 2>&1 || { grep -v '^Warning' $(POWER_DIR)/$*.ss.sta.log | tail -5; exit 1; }
	{ cat $(POWER_DIR)/$*.cut.log; grep '^POWER' $(POWER_DIR)/$*.ss.sta.log; } > $@

# power of the three workloads at both corners, as a table
# POWER_TABLE_ARGS may name the make target in the table's first line and mark the SRAM columns
# as estimates; release 1.4's committed table has neither.
POWER_TABLE := $(CHECKS_DIR)/power_table.rst
POWER_TABLE_REPORTS := $(foreach corner,txt ss.txt,$(foreach run,workload tworead idle,$(POWER_DIR)/$(run).$(corner)))
POWER_TABLE_ARGS ?=
.PHONY: power_table
power_table: $(POWER_TABLE)
$(POWER_TABLE): $(POWER_TABLE_REPORTS) $(POWER_BREAKDOWNS) scripts/power_table.py scripts/core_period.py $(DESIGN_JSON)
	$(PYTHON) scripts/power_table.py --design-json $(DESIGN_JSON) $(POWER_TABLE_ARGS) $(POWER_TABLE_REPORTS) > $@ \
	    || { rm -f $@; exit 1; }

# standard-cell power by item at the typical corner
POWER_BREAKDOWN_TABLE := $(CHECKS_DIR)/power_breakdown.rst
.PHONY: power_breakdown
power_breakdown: $(POWER_BREAKDOWN_TABLE)
$(POWER_BREAKDOWN_TABLE): $(POWER_BREAKDOWNS) scripts/power_breakdown.py scripts/core_period.py $(DESIGN_JSON)
	$(PYTHON) scripts/power_breakdown.py --design-json $(DESIGN_JSON) $(POWER_BREAKDOWNS) > $@ || { rm -f $@; exit 1; }

# cells that the layout added, by the stage DEF that first holds each and the repairs that the
# stage's logs count; a synthesized netlist has none
CHECKS_STAGES ?= $(dir $(CHECKS_NETLIST))
CHECKS_FLOW_LOGS ?= $(LAYOUT_WORK)/logs/asap7/$(TOP)/base
REPAIR_CELLS := $(POWER_DIR)/repair_cells.txt
ifeq ($(CHECKS_NETLIST),$(NETLIST))
REPAIR_SOURCES := --synthesized
else
REPAIR_SOURCES := --stages $(CHECKS_STAGES) --steps $(POWER_DIR)/repair_steps.txt
$(REPAIR_CELLS): $(POWER_DIR)/repair_steps.txt
endif

$(POWER_DIR)/repair_steps.txt: tools/repair_log.py $(wildcard $(CHECKS_FLOW_LOGS)/*.log)
	@mkdir -p $(@D)
	$(PYTHON) tools/repair_log.py $(CHECKS_FLOW_LOGS) > $@ || { rm -f $@; exit 1; }

$(REPAIR_CELLS): $(CHECKS_NETLIST) scripts/repair_cells.py $(wildcard $(CHECKS_STAGES)/*.def)
	@mkdir -p $(@D)
	$(PYTHON) scripts/repair_cells.py --netlist $(CHECKS_NETLIST) $(REPAIR_SOURCES) --output $@ \
	    > $(POWER_DIR)/repair_cells.log || { cat $(POWER_DIR)/repair_cells.log; rm -f $@; exit 1; }

$(POWER_DIR)/%.breakdown.txt: $(POWER_DIR)/%.vcd $(POWER_DIR)/%.txt $(REPAIR_CELLS) scripts/power_breakdown.tcl \
        scripts/read_netlist.tcl constraints/func.sdc
	WORKLOAD=$* SDC=constraints/func.sdc SPEF=$(CHECKS_SPEF) VCD=$< VCD_SCOPE=activity_top/bench/dut \
	    POWER_REPORT=$(POWER_DIR)/$*.txt REPAIR_CELLS=$(REPAIR_CELLS) $(STA_RUN) scripts/power_breakdown.tcl \
	    > $(POWER_DIR)/$*.breakdown.log 2>&1 || { grep -v '^Warning' $(POWER_DIR)/$*.breakdown.log | tail -5; exit 1; }
	{ cat $(POWER_DIR)/$*.cut.log; grep -E '^(BREAKDOWN|TOTAL|CELLS|DETAIL|CLOCK|UNIT|REPAIR|NETS|NET) ' \
	    $(POWER_DIR)/$*.breakdown.log; } > $@

# clock gating and Vt mix of the netlist
gated_share: $(CHECKS_NETLIST) scripts/gated_share.tcl scripts/read_netlist.tcl
	@mkdir -p $(CHECKS_DIR)
	$(STA_RUN) scripts/gated_share.tcl > $(CHECKS_DIR)/gated_share.log 2>&1; status=$$?; \
	    grep -v '^Warning' $(CHECKS_DIR)/gated_share.log; exit $$status

vt_share: $(CHECKS_NETLIST) scripts/vt_share.tcl scripts/read_netlist.tcl
	@mkdir -p $(CHECKS_DIR)
	$(STA_RUN) scripts/vt_share.tcl > $(CHECKS_DIR)/vt_share.log 2>&1; status=$$?; \
	    grep -v '^Warning' $(CHECKS_DIR)/vt_share.log; exit $$status

# four-state reset simulation, on the RTL and on the netlist
reset_xcheck: $(RESET_XCHECK_DIR)/rtl.log $(RESET_XCHECK_DIR)/netlist.log
