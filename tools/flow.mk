# Synthesis runs in gatesyn, the layout in laypnr under OpenROAD-flow-scripts, and the
# equivalence check in eqcheck. The layout's own scripts and settings are plain OpenROAD in flow/.
SYNTHESIS := gatesyn
LAYOUT := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
THREADS := 8

# synthesis
SYNTH_DIR := build/flow/synth
# gatesyn's price of the leakiest Vt twin (set_layout_estimate leak_price); a block may set its own
SYNTH_LEAK_PRICE ?= 0.3
NETLIST := $(SYNTH_DIR)/$(TOP).v

$(NETLIST): $(RTL) constraints/func.sdc tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(SYNTHESIS) tools/synth.tcl, log in $(SYNTH_DIR)/synth.log"
	@SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL)" SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(SYNTH_DIR) \
	    SYNTH_THREADS=$(THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) PLATFORM_DIR=$(PLATFORM_DIR) KIT_SLOW_LIBS="$(KIT_SLOW_LIBS)" KIT_LEFS="$(KIT_LEFS)" \
	    $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@awk '/^=== /{name=$$2; sub(/\$$[0-9]+$$/, "", name); next} \
	    name != "" && / cells$$/ {if (name != "design") {count[name]++; cells[name] += $$1; area[name] += $$2} name = ""} \
	    END {for (m in count) printf "%-26s %3d %7d %9.1f\n", m, count[m], cells[m], area[m]}' \
	    $(SYNTH_DIR)/cells_by_module.txt | sort -k3 -n -r > $(SYNTH_DIR)/units.txt

# layout
# The flow starts from the synthesized netlist; -o keeps make from synthesizing again.
LAYOUT_WORK := build/flow
LAYOUT_STAGES := results logs reports objects
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/$(TOP)/base
LAYOUT_REPORTS := $(LAYOUT_WORK)/reports/asap7/$(TOP)/base
# The register tree's skew and slew limits are laypnr's own options of clock_tree_synthesis.
CTS_TOOL_ARGS := -max_skew 30 -max_slew 50
FLOW_CONFIG ?= flow/config.mk
LAYOUT_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
    WORK_HOME=$(LAYOUT_WORK) OPENROAD_EXE=$(LAYOUT) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
    -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# A change of the flow's own scripts or settings starts the layout afresh.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(NETLIST) $(FLOW_SCRIPTS)
	rm -rf $(addprefix $(LAYOUT_WORK)/,$(LAYOUT_STAGES))
	mkdir -p $(LAYOUT_RESULTS)
	cp $(NETLIST) $@
	cp flow/flow.sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc

$(LAYOUT_RESULTS)/3_3_place_gp.odb: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT_MAKE) $@

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	$(LAYOUT_MAKE) $@

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_MAKE) $@

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb
	$(LAYOUT_MAKE) $@

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb
	$(LAYOUT_MAKE) $@

# final database, DEF, netlist and the GDS merged by KLayout
$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/5_route.odb
	$(LAYOUT_MAKE) finish

# checks of the design after global placement, in the layout tool
CHECK_DIR := build/flow/checks
CHECK_ENV = KIT_SLOW_LIBS="$(KIT_SLOW_LIBS)" CHECK_DB=$(LAYOUT_RESULTS)/3_3_place_gp.odb

# Every check runs even after one has failed, and the target fails at the end.
.PHONY: layout-checks
layout-checks: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(CHECK_DIR)
	@failed=""; \
	echo "layout check: macros and supplies, report in $(CHECK_DIR)/layout.txt"; \
	$(CHECK_ENV) CHECK_REPORT=$(CHECK_DIR)/layout.txt \
	    $(LAYOUT) -exit flow/check_layout.tcl > $(CHECK_DIR)/layout.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/layout.log; failed="$$failed layout"; }; \
	for mode in flow func shift; do \
	    echo "constraint check: $$mode mode, report in $(CHECK_DIR)/$${mode}_sdc.txt"; \
	    sdc=constraints/$$mode.sdc; [ $$mode = flow ] && sdc=constraints/func.sdc; \
	    $(CHECK_ENV) CHECK_REPORT=$(CHECK_DIR)/$${mode}_sdc.txt CHECK_MODE=$$mode CHECK_SDC=$$sdc \
	        $(LAYOUT) -exit flow/check_constraints.tcl > $(CHECK_DIR)/$${mode}_sdc.log 2>&1 \
	        || { tail -5 $(CHECK_DIR)/$${mode}_sdc.log; failed="$$failed $$mode"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "layout-checks: failed:$$failed"; exit 1; fi

# failing endpoints by class on a placed or clock-tree database, in the layout tool
# make timing-classes CLASSES_DB=<odb> CLASSES_STAGE=place|cts [CLASSES_LABEL=<text>] [CLASSES_THREADS=<n>]
CLASSES_THREADS ?= $(THREADS)
CLASSES_REPORT ?= $(CHECK_DIR)/timing_classes_$(CLASSES_STAGE).txt

.PHONY: timing-classes
timing-classes:
	@test -f "$(CLASSES_DB)" || { echo "timing-classes: no database CLASSES_DB=$(CLASSES_DB)"; exit 1; }
	@mkdir -p $(dir $(CLASSES_REPORT))
	@echo "timing classes: $(LAYOUT) on $(CLASSES_DB), report in $(CLASSES_REPORT)"
	@KIT_SLOW_LIBS="$(KIT_SLOW_LIBS)" KIT_FAST_LIBS="$(KIT_FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    CLASSES_DB=$(CLASSES_DB) CLASSES_STAGE=$(CLASSES_STAGE) CLASSES_REPORT=$(CLASSES_REPORT) CLASSES_LABEL="$(CLASSES_LABEL)" \
	    $(LAYOUT) -threads $(CLASSES_THREADS) -exit tools/timing_classes.tcl > $(basename $(CLASSES_REPORT)).log 2>&1 \
	    || { tail -5 $(basename $(CLASSES_REPORT)).log; exit 1; }
	@grep -E "^(Setup at the slow|Hold at the fast) corner:" $(CLASSES_REPORT)

# static drop of both rails before routing, in the layout tool
# make ir-estimate IR_DB=<odb>
IR_REPORT ?= $(CHECK_DIR)/ir_estimate.log

.PHONY: ir-estimate
ir-estimate:
	@test -f "$(IR_DB)" || { echo "ir-estimate: no database IR_DB=$(IR_DB)"; exit 1; }
	@mkdir -p $(dir $(IR_REPORT))
	@IR_DB=$(IR_DB) IR_LIBS="$(KIT_TYPICAL_LIBS)" IR_SDC=constraints/func.sdc \
	    $(LAYOUT) -threads $(THREADS) -exit scripts/ir_estimate.tcl > $(IR_REPORT) 2>&1 \
	    || { tail -5 $(IR_REPORT); exit 1; }
	@grep -E "^(ir_estimate|Total power|Worstcase IR drop|Percentage drop)" $(IR_REPORT)
	@test $$(grep -c "^Percentage drop" $(IR_REPORT)) -eq 2 || { echo "ir-estimate: FAIL, no drop of both rails"; exit 1; }

# equivalence of the netlist after global placement with the RTL
# The scan outputs are taken off both sides and scan_en is held at 0, so the chains drop out.
# eqcheck refuses paths through links and inputs in its own folder: it runs in the real folder,
# with its inputs in in/.
EQUIV_DIR := build/flow/equivalence
comma := ,
EQUIV_LIBS := $(subst ' ','$(comma) ',$(foreach lib,$(KIT_SLOW_LIBS),'$(lib)'))

.PHONY: equivalence
equivalence: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: $(EQUIVALENCE) --config job.yaml, log in $(EQUIV_DIR)/run.log"
	@$(SYNTHESIS) ref --top $(TOP) $(foreach lib,$(KIT_SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -5 $(EQUIV_DIR)/ref.log; exit 1; }
	@NETLIST_DB=$(LAYOUT_RESULTS)/3_3_place_gp.odb NETLIST_OUT=$(EQUIV_DIR)/in/net.v NETLIST_DROP_PORTS='scan_out*' \
	    $(LAYOUT) -exit flow/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	    || { tail -5 $(EQUIV_DIR)/netlist.log; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@sed -e "s|LIBRARIES|$(EQUIV_LIBS)|" -e "s|DESIGN_TOP|$(TOP)|" -e "s|THREAD_COUNT|$(THREADS)|" tools/eqcheck.yaml \
	    > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	    || { code=$$?; tail -20 run.log; echo "equivalence: exit $$code"; exit 1; }
	@grep -h "Verdict" $$(realpath $(EQUIV_DIR))/run.log | sed 's/.*Verdict/equivalence: verdict/' | cut -c1-100

# ECO on the routed layout, as the flow variant eco: repair on sign-off's extracted parasitics,
# then the flow's final report and GDS merge on the result
ECO_RESULTS := $(LAYOUT_WORK)/results/asap7/$(TOP)/eco
ECO_SPEF ?= $(SIGNOFF_OUT)/timing/parasitics/SS.spef
# A hold margin of 0 or more lets laypnr pad every end that meets hold narrowly (RSZ-9495, 494
# buffers on a layout that passed sign-off), so only ends that fail are repaired.
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= -0.1
ECO_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=eco ECO_SPEF=$(abspath $(ECO_SPEF)) \
    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

$(ECO_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.gds flow/eco.tcl
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	$(ECO_MAKE) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(ECO_RESULTS)/6_1_fill.odb || { echo "eco: no repaired database"; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_MAKE) do-6_report do-gds
