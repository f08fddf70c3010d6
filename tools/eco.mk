# Release 1.1: the sector quality counts as a functional ECO on the released layout.
# eco/*.patch are applied to a copy of rtl/ and tb/ under build/eco/src; rtl/ and tb/ stay as
# they are. The patched copy is synthesized by gatesyn with the release's own script.
ECO_WORK := build/eco
ECO_SRC := $(ECO_WORK)/src
ECO_STAMP := $(ECO_SRC)/patched.stamp
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH_DIR := $(ECO_WORK)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_STAMP): $(RTL) $(wildcard tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	find $(ECO_SRC) -name '*.orig' -delete
	touch $@

.PHONY: eco-src eco-synth
eco-src: $(ECO_STAMP)
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_STAMP) constraints/func.sdc tools/synth.tcl
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "synthesis of the patched copy: $(SYNTHESIS) tools/synth.tcl, log in $(ECO_SYNTH_DIR)/synth.log"
	@SYNTH_TOP=$(TOP) SYNTH_FILES="$$(ls $(ECO_SRC)/rtl/*.v | LC_ALL=C sort)" SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(ECO_SYNTH_DIR) \
	    SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) KIT_SLOW_LIBS="$(KIT_SLOW_LIBS)" KIT_LEFS="$(KIT_LEFS)" \
	    $(SYNTHESIS) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log

# sign-off of release 1.1, after the release 1.0 build in the same tree
# The ECO's layout rules are in tools/eco_layout.mk. Views, power table, the sign-off command,
# the project's checks and the scan shift each run even if an earlier one failed.
ECO_SIGNOFF_CONFIG := signoff/batten_mrc_eco.toml
ECO_VIEWS_DIR := build/views11
ECO_VIEWS_CHECK_DIR := build/checks/views11
ECO_CHECKS_DIR := $(CHECKS_DIR)/eco
ECO_SCAN_DIR := build/scan_eco
ECO_FAILURES = $(SIGNOFF_OUT)/eco_failures.txt
ECO_VIEWS_VARIABLES = VIEWS_SOURCE=$(CURDIR)/$(ECO_LAYOUT_RESULTS) VIEWS_DIR=$(ECO_VIEWS_DIR) \
    VIEWS_CHECK_DIR=$(ECO_VIEWS_CHECK_DIR)
ECO_CHECKS_VARIABLES = CHECKS_NETLIST=$(ECO_LAYOUT_RESULTS)/6_final.v CHECKS_DIR=$(ECO_CHECKS_DIR) \
    CHECKS_SPEF=$(ECO_LAYOUT_RESULTS)/6_final.spef RTL="$$(echo $(ECO_SRC)/rtl/*.v)"

.PHONY: signoff-eco
signoff-eco:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(ECO_FAILURES)
	$(MAKE) --no-print-directory eco-src eco-synth
	$(MAKE) --no-print-directory eco-layout eco-frozen ECO_LAYOUT_SPEF=$(SIGNOFF_OUT)/full/parasitics
	$(MAKE) --no-print-directory views $(ECO_VIEWS_VARIABLES) || echo views >> $(ECO_FAILURES)
	$(MAKE) --no-print-directory -j3 power_table $(ECO_CHECKS_VARIABLES) \
	    && cp $(ECO_CHECKS_DIR)/power_table.rst $(ECO_VIEWS_DIR)/power_table.rst \
	    || echo power_table >> $(ECO_FAILURES)
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_OUT)/eco || echo "signoff run" >> $(ECO_FAILURES)
	$(MAKE) --no-print-directory eco-handoff || echo "stand-alone constraints" >> $(ECO_FAILURES)
	$(MAKE) --no-print-directory -k checks $(ECO_CHECKS_VARIABLES) || echo checks >> $(ECO_FAILURES)
	$(MAKE) --no-print-directory eco-equivalence ECO_EQUIV_THREADS=4 ECO_LAYOUT_SPEF=$(SIGNOFF_OUT)/full/parasitics \
	    || echo equivalence >> $(ECO_FAILURES)
	$(MAKE) --no-print-directory scan_shift SCAN_RESULTS=$(ECO_LAYOUT_RESULTS) SCAN_DIR=$(ECO_SCAN_DIR) \
	    RTL="$$(echo $(ECO_SRC)/rtl/*.v)" || echo scan_shift >> $(ECO_FAILURES)
	@if [ -s $(ECO_FAILURES) ]; then echo "signoff-eco: failed: $$(paste -sd, $(ECO_FAILURES))"; exit 1; fi
	@echo "signoff-eco: views, sign-off command and checks passed"

# continuous integration: lock, design and bench of the ECO configuration on the patched copy
.PHONY: eco-bench
eco-bench: $(ECO_STAMP)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench
include tools/eco_layout.mk

# hand-off of release 1.1: the views, the stand-alone constraints of each mode and corner checked
# against the sign-off run, sign-off's own extraction of each corner and the scan chains' order
ECO_HANDOFF_DIR := build/handoff11
ECO_HANDOFF_VIEWS := $(TOP).gds $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP).v pt_pin_order.txt power_table.rst \
    $(foreach mode,$(VIEWS_MODES),$(foreach corner,ss tt ff,$(TOP)_$(mode)_$(corner).sdc))

.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory views-sdc-check $(ECO_VIEWS_VARIABLES) VIEWS_SDC_SIGNOFF=$(SIGNOFF_OUT)/eco
	rm -rf $(ECO_HANDOFF_DIR)
	mkdir -p $(ECO_HANDOFF_DIR)
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(ECO_HANDOFF_VIEWS)) $(ECO_HANDOFF_DIR)/
	cp $(ECO_LAYOUT_RESULTS)/scan_chains.txt $(ECO_HANDOFF_DIR)/$(TOP)_scan_chains.txt
	for corner in SS TT FF; do \
	    cp $(SIGNOFF_OUT)/eco/parasitics/$$corner.spef $(ECO_HANDOFF_DIR)/$(TOP)_$$(echo $$corner | tr A-Z a-z).spef || exit 1; \
	done
	@echo "eco-handoff: $$(ls $(ECO_HANDOFF_DIR) | wc -l) files in $(ECO_HANDOFF_DIR)"

# the [frozen] exceptions of the ECO's sign-off, which sign-off holds to the committed copy
ECO_FROZEN := $(ECO_WORK)/batten_mrc_eco.removed.toml
.PHONY: eco-frozen
eco-frozen: $(ECO_FROZEN)
$(ECO_FROZEN): $(ECO_LAYOUT_RESULTS)/6_final.gds scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py $(ECO_LAYOUT_RESULTS)/eco_removed.txt $@
