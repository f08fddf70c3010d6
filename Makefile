# Batten-MRC build. Tool names and their own options are in tools/flow.mk.
TOP := batten_mrc
RTL := $(filter-out rtl/batten_mrc_r5.v,$(sort $(wildcard rtl/*.v)))

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_SLOW_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
KIT_FAST_LIBS := $(subst _SS_nldm_,_FF_nldm_,$(KIT_SLOW_LIBS))
KIT_TYPICAL_LIBS := $(subst _SS_nldm_,_TT_nldm_,$(KIT_SLOW_LIBS))
export FLOW_HOME

FLOW_CONFIG ?= flow/config.mk
FLOW_SCRIPTS := $(sort $(wildcard flow/*.tcl flow/*.sdc $(dir $(FLOW_CONFIG))*.tcl) flow/config.mk $(FLOW_CONFIG)) \
    constraints/func.sdc constraints/shift.sdc

# the top module that the project's checks link
export CHECK_TOP = $(TOP)

include tools/flow.mk
include tools/checks.mk
include tools/scan.mk
include tools/views.mk

.PHONY: all synth place cts grt route final ci images check-floorplan clean-flow

all: place

synth: $(NETLIST)

place: $(LAYOUT_RESULTS)/3_place.odb
	@$(MAKE) --no-print-directory images
	@$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(LAYOUT_RESULTS)/3_5_place_dp.def
	@cat $(LAYOUT_REPORTS)/3_5_timing.txt | head -8

cts: $(LAYOUT_RESULTS)/4_cts.odb
	@$(MAKE) --no-print-directory images
	@cat $(LAYOUT_REPORTS)/4_clock_tree.txt | grep -v "^ " | head -24
	@head -8 $(LAYOUT_REPORTS)/4_timing.txt

grt: $(LAYOUT_RESULTS)/5_1_grt.odb
	@$(MAKE) --no-print-directory images
	@grep -h "overflow" $(LAYOUT_WORK)/logs/asap7/$(TOP)/base/5_1_grt.log | tail -3

route: $(LAYOUT_RESULTS)/5_route.odb
	@$(MAKE) --no-print-directory images
	@head -8 $(LAYOUT_REPORTS)/5_1_timing.txt

final: $(LAYOUT_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory images

# pictures of each stage
IMAGE_DIR := build/flow/images
images:
	@mkdir -p $(IMAGE_DIR)
	@for stage in 2_floorplan 3_3_place_gp 3_5_place_dp 4_cts 5_1_grt 5_2_route 6_final; do \
	    if [ -f $(LAYOUT_RESULTS)/$$stage.def ]; then \
	        QT_QPA_PLATFORM=offscreen KIT_LEFS="$(KIT_LEFS)" IMAGE_DEF=$(LAYOUT_RESULTS)/$$stage.def \
	            IMAGE_PNG=$(IMAGE_DIR)/$$stage.png openroad -exit -no_init flow/save_image.tcl \
	            > $(IMAGE_DIR)/$$stage.log 2>&1 || exit 1; \
	    fi; \
	done

# the README's picture of the final layout, committed
README_PICTURE := doc/images/batten_mrc.png
.PHONY: picture
picture: $(LAYOUT_RESULTS)/6_final.def
	@mkdir -p $(dir $(README_PICTURE))
	QT_QPA_PLATFORM=offscreen KIT_LEFS="$(KIT_LEFS)" IMAGE_DEF=$< IMAGE_PNG=$(README_PICTURE) IMAGE_WIDTH=640 \
	    openroad -exit -no_init flow/save_image.tcl > $(IMAGE_DIR)/readme.log 2>&1

# floorplan and scan targets on the placed design; CI's early sign-off reads the same DEF
# The derivative gives its own SRAM arrangement check and fixed outline.
PLACED_DEF := $(LAYOUT_RESULTS)/3_3_place_gp.def
SRAM_CHECK ?= check_floorplan_row.tcl
FIXED_DIE ?=
FIXED_CORE ?=
check-floorplan:
	@mkdir -p $(CHECK_DIR)
	@KIT_LEFS="$(KIT_LEFS)" FLOORPLAN_DEF=$(LAYOUT_RESULTS)/2_1_floorplan.def PLACED_DEF=$(PLACED_DEF) \
	    SCAN_CHAINS=$(LAYOUT_RESULTS)/scan_chains.txt FLOW_CONFIG="$(sort flow/config.mk $(FLOW_CONFIG))" \
	    SRAM_CHECK=$(SRAM_CHECK) FIXED_DIE="$(FIXED_DIE)" FIXED_CORE="$(FIXED_CORE)" \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1; \
	    code=$$?; grep "^check_floorplan" $(CHECK_DIR)/floorplan.log; exit $$code

# continuous integration: synthesis, layout through global placement with its checks, the
# equivalence of the placed netlist and the floorplan check; the DEF goes to the early sign-off
# It works in build/ci (build/r5/ci for the derivative), apart from the layout in build/flow.
CI_WORK := build/ci
CI_VARIABLES := LAYOUT_WORK=$(CI_WORK) CHECK_DIR=$(CI_WORK)/checks EQUIV_DIR=$(CI_WORK)/equivalence
.PHONY: ci-place ci-flow ci-early ci-layout
# The make flow runs with one job, since in parallel it looks for a stage's SDC before the stage
# has written it.
ci-place:
	rm -rf $(CI_WORK)
	$(MAKE) --no-print-directory -j1 $(CI_VARIABLES) $(CI_WORK)/results/asap7/$(TOP)/base/3_3_place_gp.odb

ci-flow: ci-place
	$(MAKE) --no-print-directory $(CI_VARIABLES) layout-checks equivalence check-floorplan $(NETLIST_CHECK)

# The four-read block is rebuilt from the synthesis script, hooks and constraints that the
# derivative shares, so its synthesized netlist is compared with release 1.4's: a change made for
# the derivative that moves it fails here, before the release build. The reference holds the
# netlist's MD5 and was written by make netlist-reference on a build of release 1.4 (commit
# 63156bf). The derivative's netlist changes in its own releases and has no reference.
NETLIST_REFERENCE := flow/batten_mrc.netlist.md5
NETLIST_CHECK ?= netlist-check
.PHONY: netlist-check netlist-reference
netlist-check: $(NETLIST)
	@test -s $(NETLIST_REFERENCE) || { echo "netlist-check: FAIL, no reference $(NETLIST_REFERENCE)"; exit 1; }
	@want=$$(grep -v '^#' $(NETLIST_REFERENCE) | awk 'NF {print $$1}'); \
	    got=$$(md5sum < $(NETLIST) | awk '{print $$1}'); \
	    test $$(echo "$$want" | wc -w) -eq 1 || { echo "netlist-check: FAIL, cannot read one MD5 in $(NETLIST_REFERENCE)"; exit 1; }; \
	    if [ "$$got" = "$$want" ]; then echo "netlist-check: PASS, $(NETLIST) is release 1.4's netlist ($$got)"; \
	    else echo "netlist-check: FAIL, $(NETLIST) has MD5 $$got, release 1.4's netlist $$want"; exit 1; fi

netlist-reference: $(NETLIST)
	@{ echo "# MD5 of the four-read block's synthesized netlist of release 1.4 (commit 63156bf)."; \
	    echo "# Generated by make netlist-reference on a build of that commit; make netlist-check compares with it."; \
	    md5sum < $(NETLIST) | awk '{print $$1 "  $(TOP).v"}'; } > $(NETLIST_REFERENCE)

ci-early: ci-place
	$(MAKE) --no-print-directory $(CI_VARIABLES) early

ci-layout: ci-flow ci-early

# reference model and its generated cases
.PHONY: model-test cases cases-check
model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py
	python3 model/make_cases.py --reads 5

cases-check:
	python3 model/make_cases.py --check
	python3 model/make_cases.py --reads 5 --check

# sign-off command: each partial run gets its own folder, since a run empties it
# SIGNOFF_JOBS caps the cores of these runs; left empty, the command takes its own default.
SIGNOFF_CONFIG := signoff/batten_mrc.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?=
.PHONY: bench early
BENCH_ITEMS ?= lock,design,bench,coverage,mutants
bench:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS:%=-j %) --only $(BENCH_ITEMS) --out $(SIGNOFF_OUT)/bench

early: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS:%=-j %) --early $(LAYOUT_RESULTS)/3_3_place_gp.def \
	    --out $(SIGNOFF_OUT)/early

# timing and electrical checks between layouts; the whole sign-off build is in tools/views.mk
.PHONY: signoff-timing
signoff-timing: $(LAYOUT_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(SIGNOFF_OUT)/timing

# every bench run also at core periods of 0.997 and 1.003 ns (1.108 and 1.114 ns for the
# derivative), which do not divide the fabric period, so the register port and reset crossings
# meet the fabric clock at drifting phases
# the register port's front end and core with a transport delay on each crossing wire, at delays
# up to the bounds of the functional constraints, through two core resets close together with a
# write pending: each write must be executed once (tests/crossing_delay_tb.v)
.PHONY: crossing-test
crossing-test: $(CROSSING_DIR)/rtl.log

.PHONY: bench-drift
bench-drift: bench-drift-runs
	$(PYTHON) scripts/bench_runs.py judge $(DESIGN_JSON) $(DRIFT_DIR) $(DRIFT_PERIODS)

# the test command of continuous integration
# Both blocks' parts run side by side, each in its own folders, and a failed part stops none of
# the others. make fails at the end if any part failed.
CI_JOBS ?= 8
CI_PARTS := model-test cases-check crossing-test bench bench-drift ci-layout r5-crossing-test r5-bench r5-bench-drift \
    r5-ci-layout
ci:
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target $(CI_PARTS)

clean-flow:
	rm -rf $(SYNTH_DIR) $(addprefix $(LAYOUT_WORK)/,$(LAYOUT_STAGES)) $(CHECK_DIR) $(EQUIV_DIR) $(IMAGE_DIR)

# stand-alone constraints of the hand-off, after the sign-off folders above
include tools/views_sdc.mk

# proofs that the mutant records rest on, outside CI
include tests/proof/proof.mk

# five-read derivative
# The same rules build it from its own top, design description, settings and folder:
# make r5-TARGET, for example make r5-place or make r5-signoff.
R5_WORK ?= build/r5/flow
# SYNTH_LEAK_PRICE: at a 1.000 ns core period, synthesis with the four-read block's price of 0.3
# on SLVT sized the cells to 53.0% of the derivative's fixed core; the price of 0.04 closes the
# same paths with SLVT twins of the same footprint and starts at 52.48%, under the 52.5% bound
# (Batten-MRC runs, Release 1.6, Synthesis at 1.000 ns).
R5_VARIABLES := TOP=batten_mrc_r5 SYNTH_LEAK_PRICE=0.04 NETLIST_CHECK= DESIGN_JSON=designs/batten_mrc_r5.json FLOW_CONFIG=flow/r5/config.mk \
    RTL="$(RTL) rtl/batten_mrc_r5.v" CORE_PERIOD_PS=1000 SYNTH_DIR=build/r5/flow/synth \
    LAYOUT_WORK=$(R5_WORK) CHECK_DIR=$(R5_WORK)/checks EQUIV_DIR=$(R5_WORK)/equivalence IMAGE_DIR=$(R5_WORK)/images \
    CHECKS_DIR=build/r5/checks SCAN_DIR=build/r5/scan VIEWS_DIR=build/r5/views VIEWS_CHECK_DIR=build/r5/checks/views \
    SIGNOFF_CONFIG=signoff/batten_mrc_r5.toml SIGNOFF_OUT=build/r5/signoff CI_WORK=build/r5/ci \
    README_PICTURE=doc/images/batten_mrc_r5.png SRAM_CHECK=check_floorplan_block_r5.tcl MACRO_ROWS=tracks \
    HANDOFF_DIR=build/r5/handoff \
    VIEWS_PIN_ORDER=doc/pt_pin_order_r5.txt POWER_TABLE_ARGS="--target r5-power_table --estimates" \
    PASS_THROUGH=u_core/u_pass_through SIGNOFF_CHECKS="power_ratios gated_share vt_share reset_xcheck release_targets" \
    FIXED_DIE="0 0 225.936 146.07" FIXED_CORE="6.48 6.48 219.456 139.59" DRIFT_PERIODS="0.997 1.003 1.108 1.114"
r5-%:
	$(MAKE) --no-print-directory $(R5_VARIABLES) $*

# release build of both blocks, one after the other, each to its views, sign-off command and
# checks; make signoff-block and make r5-signoff build one of them
SIGNOFF_BLOCKS_FAILED := build/signoff_blocks_failed.txt
.PHONY: signoff r5-signoff
signoff:
	@mkdir -p $(dir $(SIGNOFF_BLOCKS_FAILED))
	@rm -f $(SIGNOFF_BLOCKS_FAILED)
	$(MAKE) --no-print-directory signoff-block || echo $(TOP) >> $(SIGNOFF_BLOCKS_FAILED)
	$(MAKE) --no-print-directory $(R5_VARIABLES) signoff-block || echo batten_mrc_r5 >> $(SIGNOFF_BLOCKS_FAILED)
	@if [ -s $(SIGNOFF_BLOCKS_FAILED) ]; then echo "signoff: failed: $$(paste -sd, $(SIGNOFF_BLOCKS_FAILED))"; exit 1; fi
	@echo "signoff: both blocks passed"

r5-signoff:
	$(MAKE) --no-print-directory $(R5_VARIABLES) signoff-block
