# Release 1.3: STATUS.ERR_ADDR as a metal-only ECO on the spare cells of the release 1.2 layout.
# eco/*.patch are applied to a copy of the RTL, testbench and model (Makefile, eco-src); the copy
# is synthesized by gatesyn with the release's own script, for the equivalence of the ECO layout.
ECO_SYNTH_DIR := $(ECO_WORK)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_STAMP) constraints/func.sdc tools/synth.tcl
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "synthesis of the patched copy: $(SYNTHESIS) tools/synth.tcl, log in $(ECO_SYNTH_DIR)/synth.log"
	@SYNTH_TOP=$(TOP) SYNTH_FILES="$$(ls $(ECO_SRC)/rtl/*.v | LC_ALL=C sort)" SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(ECO_SYNTH_DIR) \
	    SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) KIT_SLOW_LIBS="$(KIT_SLOW_LIBS)" KIT_LEFS="$(KIT_LEFS)" \
	    $(SYNTHESIS) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log

# The ECO is the flow variant eco13 of the layout: three laypnr sessions on a copy of the routed
# release 1.2 database (connect, route the changed nets alone, read the spliced DEF back), then the
# flow's final report and GDS merge. Its settings are layout settings in flow/eco/config.mk.
include flow/eco/config.mk
ECO_LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/$(TOP)/eco13
ECO_LAYOUT_REPORTS := $(LAYOUT_WORK)/reports/asap7/$(TOP)/eco13
ECO_LAYOUT_MAKE := $(LAYOUT_MAKE) FLOW_VARIANT=eco13 NUM_CORES=$(THREADS) ECO_DIR=flow/eco \
    ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
    -o $(ECO_LAYOUT_RESULTS)/1_2_yosys.v -o $(ECO_LAYOUT_RESULTS)/1_2_yosys.sdc
ECO_LAYOUT_SCRIPTS := $(wildcard flow/eco/*.tcl flow/eco/*.py) flow/eco/config.mk

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT_RESULTS)/6_final.gds
$(ECO_LAYOUT_RESULTS)/6_final.odb: $(ECO_LAYOUT_RESULTS)/6_final.gds
$(ECO_LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.gds $(ECO_LAYOUT_SCRIPTS)
	rm -rf $(ECO_LAYOUT_RESULTS) $(ECO_LAYOUT_REPORTS) $(LAYOUT_WORK)/logs/asap7/$(TOP)/eco13
	mkdir -p $(ECO_LAYOUT_RESULTS)
	cp $(LAYOUT_RESULTS)/6_final.odb $(ECO_LAYOUT_RESULTS)/6_0_routed.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_LAYOUT_RESULTS)/6_0_routed.sdc
	cp $(LAYOUT_RESULTS)/scan_chains.txt $(ECO_LAYOUT_RESULTS)/6_0_scan_chains.txt
	$(ECO_LAYOUT_MAKE) run RUN_SCRIPT=flow/eco/connect.tcl RUN_LOG_NAME_STEM=6_0_eco_connect
	$(ECO_LAYOUT_MAKE) run RUN_SCRIPT=flow/eco/route.tcl RUN_LOG_NAME_STEM=6_0_eco_route
	@test -f $(ECO_LAYOUT_REPORTS)/6_0_eco_route_drc.rpt && ! test -s $(ECO_LAYOUT_REPORTS)/6_0_eco_route_drc.rpt \
	    || { echo "eco: the router left violations in $(ECO_LAYOUT_REPORTS)/6_0_eco_route_drc.rpt"; exit 1; }
	$(PYTHON) flow/eco/splice_routes.py $(ECO_LAYOUT_RESULTS)/6_0_connected.def $(ECO_LAYOUT_RESULTS)/6_0_eco_routed.def \
	    $(ECO_LAYOUT_RESULTS)/eco_nets.txt $(ECO_WIRE_LAYERS) $(ECO_VIAS) $(ECO_LAYOUT_RESULTS)/6_1_eco.def
	$(ECO_LAYOUT_MAKE) run RUN_SCRIPT=flow/eco/database.tcl RUN_LOG_NAME_STEM=6_1_eco_database
	cp $(ECO_LAYOUT_RESULTS)/6_0_routed.sdc $(ECO_LAYOUT_RESULTS)/6_1_fill.sdc
	cp $(ECO_LAYOUT_RESULTS)/6_0_routed.sdc $(ECO_LAYOUT_RESULTS)/6_final.sdc
	$(ECO_LAYOUT_MAKE) do-6_report do-gds

# equivalence of the ECO layout's final netlist with the patched RTL, as for the layout of release
# 1.2: scan outputs off both sides, scan_en held at 0, the patched synthesis' stages as hints. The
# used spare flop takes the name of its register in a copy of the netlist: under its own name the
# search found no partner for it in its 600 s.
ECO_EQUIV_DIR := $(ECO_WORK)/equivalence

.PHONY: eco-equivalence
eco-equivalence: $(ECO_LAYOUT_RESULTS)/6_final.odb $(ECO_STAMP) $(ECO_NETLIST)
	@rm -rf $(ECO_EQUIV_DIR)
	@mkdir -p $(ECO_EQUIV_DIR)/in
	@cp $(ECO_LAYOUT_RESULTS)/6_final.odb $(ECO_EQUIV_DIR)/layout.odb
	@echo "eco equivalence: $(EQUIVALENCE) --config job.yaml, log in $(ECO_EQUIV_DIR)/run.log"
	@$(SYNTHESIS) ref --top $(TOP) $(foreach lib,$(KIT_SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(ECO_EQUIV_DIR)/in/ref.found -o $(ECO_EQUIV_DIR)/in/ref.v $$(ls $(ECO_SRC)/rtl/*.v | LC_ALL=C sort) \
	    > $(ECO_EQUIV_DIR)/ref.log 2>&1 || { tail -5 $(ECO_EQUIV_DIR)/ref.log; exit 1; }
	@NETLIST_DB=$(ECO_EQUIV_DIR)/layout.odb NETLIST_OUT=$(ECO_EQUIV_DIR)/in/net.v ECO_DIR=flow/eco \
	    $(LAYOUT) -exit flow/eco/netlist.tcl > $(ECO_EQUIV_DIR)/netlist.log 2>&1 \
	    || { tail -5 $(ECO_EQUIV_DIR)/netlist.log; exit 1; }
	@cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/in/stages
	@sed "s|LIBRARIES|$(EQUIV_LIBS)|" tools/eqcheck.yaml > $(ECO_EQUIV_DIR)/job.yaml
	@cd $$(realpath $(ECO_EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	    || { code=$$?; tail -20 run.log; echo "eco equivalence: exit $$code"; exit 1; }
	@grep -h "Verdict" $$(realpath $(ECO_EQUIV_DIR))/run.log | sed 's/.*Verdict/eco equivalence: verdict/' | cut -c1-100

# sign-off of release 1.3, after the release 1.2 build in the same tree
# Views, power table, the sign-off command, the project's checks, the mask comparison, the
# equivalence and the scan shift each run even if an earlier one failed.
ECO_SIGNOFF_CONFIG := signoff/batten_mrc_eco.toml
ECO_VIEWS_DIR := build/views13
ECO_VIEWS_CHECK_DIR := build/checks/views13
ECO_CHECKS_DIR := $(CHECKS_DIR)/eco
ECO_SCAN_DIR := build/scan_eco
ECO_HANDOFF_DIR := build/handoff13
ECO_FAILURES = $(SIGNOFF_OUT)/eco_failures.txt
ECO_VIEWS_VARIABLES = VIEWS_SOURCE=$(CURDIR)/$(ECO_LAYOUT_RESULTS) VIEWS_DIR=$(ECO_VIEWS_DIR) \
    VIEWS_CHECK_DIR=$(ECO_VIEWS_CHECK_DIR) RTL="$$(echo $(ECO_SRC)/rtl/*.v)"
ECO_CHECKS_VARIABLES = CHECKS_NETLIST=$(ECO_LAYOUT_RESULTS)/6_final.v CHECKS_DIR=$(ECO_CHECKS_DIR) \
    CHECKS_SPEF=$(ECO_LAYOUT_RESULTS)/6_final.spef RTL="$$(echo $(ECO_SRC)/rtl/*.v)" \
    CHECKS_TB=$(ECO_SRC)/tb/batten_mrc_tb.sv RELEASE_TARGETS_ARGS="$(ECO_RELEASE_TARGETS_ARGS)"
# release 1.3: full-load cell power within 0.05 mW of the 12.19 mW of release 1.2
ECO_RELEASE_TARGETS_ARGS := --base-mw 12.19 --within-mw 0.05

# The base layout is taken as it stands, so that its dates alone never start it again.
ECO_HOLD_BASE := -o $(LAYOUT_RESULTS)/6_final.gds

.PHONY: signoff-eco eco-handoff eco-bench
signoff-eco:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(ECO_FAILURES)
	$(MAKE) --no-print-directory eco-src eco-synth
	$(MAKE) --no-print-directory $(ECO_HOLD_BASE) eco-layout
	$(MAKE) --no-print-directory views $(ECO_VIEWS_VARIABLES) || echo views >> $(ECO_FAILURES)
	$(MAKE) --no-print-directory -j3 power_table $(ECO_CHECKS_VARIABLES) \
	    && cp $(ECO_CHECKS_DIR)/power_table.rst $(ECO_VIEWS_DIR)/power_table.rst \
	    || echo power_table >> $(ECO_FAILURES)
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_OUT)/eco || echo "signoff run" >> $(ECO_FAILURES)
	$(MAKE) --no-print-directory eco-handoff || echo "stand-alone constraints" >> $(ECO_FAILURES)
	$(MAKE) --no-print-directory -k checks $(ECO_CHECKS_VARIABLES) || echo checks >> $(ECO_FAILURES)
	$(MAKE) --no-print-directory $(ECO_HOLD_BASE) eco-masks || echo "mask comparison" >> $(ECO_FAILURES)
	$(MAKE) --no-print-directory $(ECO_HOLD_BASE) eco-equivalence || echo equivalence >> $(ECO_FAILURES)
	$(MAKE) --no-print-directory $(ECO_HOLD_BASE) eco-compare || echo "timing of the changed nets" >> $(ECO_FAILURES)
	$(MAKE) --no-print-directory scan_shift SCAN_RESULTS=$(ECO_LAYOUT_RESULTS) SCAN_DIR=$(ECO_SCAN_DIR) \
	    RTL="$$(echo $(ECO_SRC)/rtl/*.v)" || echo scan_shift >> $(ECO_FAILURES)
	@if [ -s $(ECO_FAILURES) ]; then echo "signoff-eco: failed: $$(paste -sd, $(ECO_FAILURES))"; exit 1; fi
	@echo "signoff-eco: views, sign-off command and checks passed"

# hand-off of release 1.3, checked against the ECO's sign-off run
eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_VIEWS_VARIABLES) VIEWS_SDC_SIGNOFF=$(SIGNOFF_OUT)/eco HANDOFF_DIR=$(ECO_HANDOFF_DIR)

# continuous integration: lock, design and bench of the ECO configuration on the patched copy
eco-bench: $(ECO_STAMP)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench

# the changed nets' slacks with sign-off's extraction against the estimate made before routing
.PHONY: eco-compare
eco-compare: $(ECO_LAYOUT_RESULTS)/6_final.odb
	$(ECO_LAYOUT_MAKE) run RUN_SCRIPT=flow/eco/compare.tcl RUN_LOG_NAME_STEM=6_2_eco_compare \
	    ECO_SIGNOFF_SPEF=$(abspath $(SIGNOFF_OUT)/eco/parasitics)
	cat $(ECO_LAYOUT_RESULTS)/eco_signoff_slacks.txt
