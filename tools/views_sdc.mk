# Stand-alone constraints of each mode and corner for the hand-off, and their check against a
# sign-off run of the same layout. They use the views' netlist (tools/views.mk) and take the
# parasitics that sign-off extracted, with the variables of tools/views.mk for the layout and the
# folders.
VIEWS_SDC_SIGNOFF := $(SIGNOFF_OUT)/full
VIEWS_SDC_CORNERS := SS TT FF
# Half of the 1 ps step of every budget, so that a budget off by a whole picosecond fails.
VIEWS_SDC_TOLERANCE_PS := 0.5

VIEWS_SDC_KIT_SS := $(KIT_SLOW_LIBS)
VIEWS_SDC_KIT_TT := $(subst _SS_,_TT_,$(KIT_SLOW_LIBS))
VIEWS_SDC_KIT_FF := $(KIT_FAST_LIBS)
# The kit's Liberty as sign-off reads it. Its run-time copies drop the 'when' of the clock gate's
# arcs, without which the timer passes no edge through a gate whose SE is held at 1 and leaves the
# shift mode's gated registers untimed.
views_sdc_liberty = $(foreach library,$(VIEWS_SDC_KIT_$(1)),$(firstword $(wildcard $(VIEWS_SDC_SIGNOFF)/liberty$(library)) $(library)))
views_sdc_lower = $(shell echo $(1) | tr A-Z a-z)

VIEWS_SDC_FILES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_SDC_CORNERS),\
    $(VIEWS_DIR)/$(TOP)_$(mode)_$(call views_sdc_lower,$(corner)).sdc))
VIEWS_SDC_SLACKS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_SDC_CORNERS),\
    $(VIEWS_CHECK_DIR)/$(mode)_$(call views_sdc_lower,$(corner)).tsv))

.PHONY: views-sdc views-sdc-check
views-sdc: $(VIEWS_SDC_FILES)
	@echo "views-sdc: $(VIEWS_SDC_FILES) written"

views-sdc-check: $(VIEWS_CHECK_DIR)/port_slack.pass

# one mode at one corner: its constraints, then the port paths, clock arrivals and port delays
# that they give in a fresh session
define views_sdc_rules
$(VIEWS_DIR)/$(TOP)_$(1)_$(3).sdc: constraints/$(1).sdc $(VIEWS_DIR)/$(TOP).v $(VIEWS_SDC_SIGNOFF)/parasitics/$(2).spef \
        flow/views/sdc.tcl
	@mkdir -p $$(@D) $(VIEWS_CHECK_DIR)
	VIEWS_LIBERTY="$$(call views_sdc_liberty,$(2))" VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_TOP=$(TOP) \
	    VIEWS_SPEF=$(VIEWS_SDC_SIGNOFF)/parasitics/$(2).spef VIEWS_CONSTRAINTS=constraints/$(1).sdc \
	    VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_OUT=$$@.tmp \
	    sta -no_init -no_splash -threads 1 -exit flow/views/sdc.tcl \
	    > $(VIEWS_CHECK_DIR)/sdc_$(1)_$(3).log 2>&1 || { tail -5 $(VIEWS_CHECK_DIR)/sdc_$(1)_$(3).log; exit 1; }
	@grep "^reference" $(VIEWS_CHECK_DIR)/sdc_$(1)_$(3).log
	mv $$@.tmp $$@

$(VIEWS_CHECK_DIR)/$(1)_$(3).tsv: $(VIEWS_DIR)/$(TOP)_$(1)_$(3).sdc $(VIEWS_DIR)/$(TOP).v \
        $(VIEWS_SDC_SIGNOFF)/parasitics/$(2).spef flow/views/check_sdc.tcl
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@:.tsv=.sdc)
	@VIEWS_LIBERTY="$$(call views_sdc_liberty,$(2))" VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_TOP=$(TOP) \
	    VIEWS_SPEF=$(VIEWS_SDC_SIGNOFF)/parasitics/$(2).spef VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_$(1)_$(3).sdc \
	    VIEWS_CORNER=$(2) VIEWS_OUT=$$@.tmp VIEWS_READ=$$(@:.tsv=.sdc) \
	    sta -no_init -no_splash -threads 1 -exit flow/views/check_sdc.tcl \
	    > $(VIEWS_CHECK_DIR)/check_sdc_$(1)_$(3).log 2>&1; status=$$$$?; \
	    grep "^constraints\|^port paths\|^check_sdc\|^Error" $(VIEWS_CHECK_DIR)/check_sdc_$(1)_$(3).log; exit $$$$status
	mv $$@.tmp $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_SDC_CORNERS),\
    $(eval $(call views_sdc_rules,$(mode),$(corner),$(call views_sdc_lower,$(corner))))))

# Every port slack and port delay of the sign-off run must be matched within the tolerance. The
# delays are compared too, because sign-off lists a port's slack only where it starts or ends the
# worst path of some endpoint.
$(VIEWS_CHECK_DIR)/port_slack.pass: $(VIEWS_SDC_SLACKS) $(VIEWS_SDC_SIGNOFF)/report.json scripts/port_slack.py
	@rm -f $@
	$(PYTHON) scripts/port_slack.py --signoff $(VIEWS_SDC_SIGNOFF) --own $(VIEWS_CHECK_DIR) \
	    --modes $(VIEWS_MODES) --corners $(VIEWS_SDC_CORNERS) --tolerance-ps $(VIEWS_SDC_TOLERANCE_PS) \
	    --table $(VIEWS_CHECK_DIR)/port_slack.txt
	@touch $@

# hand-off: the views, the stand-alone constraints of each mode and corner checked against the
# sign-off run, sign-off's own extraction of each corner and the scan chains' order
HANDOFF_DIR := build/handoff
HANDOFF_VIEWS := $(TOP).gds $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP).v pt_pin_order.txt power_table.rst \
    $(foreach mode,$(VIEWS_MODES),$(foreach corner,ss tt ff,$(TOP)_$(mode)_$(corner).sdc))

.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory views-sdc-check
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/
	cp $(VIEWS_SOURCE)/scan_chains.txt $(HANDOFF_DIR)/$(TOP)_scan_chains.txt
	for corner in $(VIEWS_SDC_CORNERS); do \
	    cp $(VIEWS_SDC_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(TOP)_$$(echo $$corner | tr A-Z a-z).spef || exit 1; \
	done
	@echo "handoff: $$(ls $(HANDOFF_DIR) | wc -l) files in $(HANDOFF_DIR)"
