# Hand-off views of the final layout, written by laypnr, and the sign-off build.
include $(dir $(lastword $(MAKEFILE_LIST)))stamps.mk

VIEWS_DIR := build/views
VIEWS_CHECK_DIR := build/checks/views
VIEWS_THREADS := 4
# The views take the final layout as it stands. Its absolute path keeps make from rebuilding it
# through the flow's rules, so that a missing file stops the run instead.
VIEWS_SOURCE := $(CURDIR)/$(LAYOUT_RESULTS)
KIT_FAST_LIBS := $(subst _SS_,_FF_,$(KIT_SLOW_LIBS))
VIEWS_LIBERTY_ss := $(KIT_SLOW_LIBS)
VIEWS_LIBERTY_ff := $(KIT_FAST_LIBS)

# pass-through pin order committed for the chip team, which the abstract must match; the
# derivative names its own
VIEWS_PIN_ORDER := doc/pt_pin_order.txt
VIEWS_MODES := func shift

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef _ss.lib _ff.lib .v .spef $(VIEWS_MODES:%=_%.sdc)) \
    $(VIEWS_DIR)/pt_pin_order.txt $(VIEWS_DIR)/pin_table.txt
VIEW_CHECKS := $(addprefix $(VIEWS_CHECK_DIR)/,gds.pass lef.pass liberty.pass $(VIEWS_MODES:%=netlist_%.pass))

.PHONY: views
views: $(VIEW_FILES) $(VIEW_CHECKS)
	@echo "views: $(VIEW_FILES) written and checked"

# copies
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).spef: $(VIEWS_SOURCE)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# constraints of each mode
# The constraints take the core period from CORE_PERIOD_PS where a block's build sets it, as the
# derivative's does. Such a block's copy sets it on its first line, so that it reads alone.
$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	$(if $(CORE_PERIOD_PS),{ printf '%s\n' "# core period of $(TOP) for the constraints below" \
	    "set ::env(CORE_PERIOD_PS) $(CORE_PERIOD_PS)"; cat $<; } > $@.tmp && mv $@.tmp $@,cp $< $@)

# abstract, netlist and timing models from the routed database
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_SOURCE)/6_final.odb flow/views/abstract.tcl
	@mkdir -p $(@D) $(VIEWS_CHECK_DIR)
	VIEWS_DB=$< VIEWS_OUT=$@.tmp $(LAYOUT) -threads $(VIEWS_THREADS) -exit flow/views/abstract.tcl \
	    > $(VIEWS_CHECK_DIR)/lef.log 2>&1 || { tail -5 $(VIEWS_CHECK_DIR)/lef.log; exit 1; }
	mv $@.tmp $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_SOURCE)/6_final.odb flow/views/netlist.tcl
	@mkdir -p $(@D) $(VIEWS_CHECK_DIR)
	VIEWS_DB=$< VIEWS_OUT=$@.tmp $(LAYOUT) -threads $(VIEWS_THREADS) -exit flow/views/netlist.tcl \
	    > $(VIEWS_CHECK_DIR)/netlist_write.log 2>&1 || { tail -5 $(VIEWS_CHECK_DIR)/netlist_write.log; exit 1; }
	mv $@.tmp $@

# Each corner is written in a session of its own, with only that corner's libraries read.
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_SOURCE)/6_final.odb $(VIEWS_SOURCE)/6_final.spef constraints/views.sdc \
        constraints/func.sdc flow/views/timing_model.tcl
	@mkdir -p $(@D) $(VIEWS_CHECK_DIR)
	VIEWS_DB=$< VIEWS_SPEF=$(VIEWS_SOURCE)/6_final.spef VIEWS_SDC=constraints/views.sdc \
	    VIEWS_LIBERTY="$(VIEWS_LIBERTY_$*)" VIEWS_CORNER=$* VIEWS_OUT=$@.tmp \
	    VIEWS_ARRIVAL=$(VIEWS_CHECK_DIR)/clock_arrival_$*.txt \
	    $(LAYOUT) -threads $(VIEWS_THREADS) -exit flow/views/timing_model.tcl \
	    > $(VIEWS_CHECK_DIR)/model_$*.log 2>&1 || { tail -5 $(VIEWS_CHECK_DIR)/model_$*.log; exit 1; }
	mv $@.tmp $@

# pass-through pin order from the DEF; the generator stops on a bit out of order
$(VIEWS_DIR)/pt_pin_order.txt: $(VIEWS_SOURCE)/6_final.def flow/views/pin_order.tcl
	@mkdir -p $(@D) $(VIEWS_CHECK_DIR)
	VIEWS_LEFS="$(KIT_LEFS)" VIEWS_DEF=$< VIEWS_OUT=$@.tmp \
	    $(LAYOUT) -threads $(VIEWS_THREADS) -exit flow/views/pin_order.tcl \
	    > $(VIEWS_CHECK_DIR)/pin_order.log 2>&1 || { tail -5 $(VIEWS_CHECK_DIR)/pin_order.log; exit 1; }
	@grep "^pin_order" $(VIEWS_CHECK_DIR)/pin_order.log
	mv $@.tmp $@

# outline and every pin shape, which sign-off holds to the committed table of release 1.1
$(VIEWS_DIR)/pin_table.txt: $(VIEWS_SOURCE)/6_final.def flow/views/pin_table.tcl
	@mkdir -p $(@D) $(VIEWS_CHECK_DIR)
	VIEWS_LEFS="$(KIT_LEFS)" VIEWS_DEF=$< VIEWS_OUT=$@.tmp \
	    $(LAYOUT) -threads $(VIEWS_THREADS) -exit flow/views/pin_table.tcl \
	    > $(VIEWS_CHECK_DIR)/pin_table.log 2>&1 || { tail -5 $(VIEWS_CHECK_DIR)/pin_table.log; exit 1; }
	@grep "^pin_table" $(VIEWS_CHECK_DIR)/pin_table.log
	mv $@.tmp $@

# checks of the views
# Each one writes its log and, if it passes, a .pass file.
$(VIEWS_CHECK_DIR)/rtl_ports.json: $(RTL)
	@mkdir -p $(@D)
	$(SYNTHESIS) ports --top $(TOP) -o $@.tmp $(RTL) > $(@D)/rtl_ports.log 2>&1 \
	    || { tail -5 $(@D)/rtl_ports.log; exit 1; }
	mv $@.tmp $@

VIEWS_CHECK_ENV := VIEWS_PORTS=$(VIEWS_CHECK_DIR)/rtl_ports.json

$(VIEWS_CHECK_DIR)/lef.pass: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_SOURCE)/6_final.def $(VIEWS_CHECK_DIR)/rtl_ports.json \
        $(VIEWS_PIN_ORDER) flow/views/check_lef.tcl flow/views/rtl_ports.tcl
	@rm -f $@
	@$(VIEWS_CHECK_ENV) VIEWS_LEFS="$(KIT_LEFS)" VIEWS_LEF=$< VIEWS_DEF=$(VIEWS_SOURCE)/6_final.def \
	    VIEWS_PIN_ORDER=$(VIEWS_PIN_ORDER) \
	    openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views/check_lef.tcl \
	    > $(@:.pass=.log) 2>&1; status=$$?; \
	    grep -v "^\[INFO" $(@:.pass=.log) | grep "^LEF\|^check_lef\|^Error"; exit $$status
	@touch $@

# The slow model must also fit the port budgets of the functional constraints, counted from the
# mean clock arrival that its own session measured.
$(VIEWS_CHECK_DIR)/liberty.pass: $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ff.lib $(VIEWS_CHECK_DIR)/rtl_ports.json \
        constraints/func.sdc flow/views/check_liberty.tcl flow/views/rtl_ports.tcl
	@rm -f $@
	@$(VIEWS_CHECK_ENV) VIEWS_SLOW_LIBERTY=$(VIEWS_DIR)/$(TOP)_ss.lib VIEWS_FAST_LIBERTY=$(VIEWS_DIR)/$(TOP)_ff.lib \
	    VIEWS_KIT_LIBERTY="$(KIT_SLOW_LIBS)" VIEWS_SDC=constraints/func.sdc \
	    VIEWS_SLOW_ARRIVAL=$(VIEWS_CHECK_DIR)/clock_arrival_ss.txt \
	    VIEWS_WORK=$(@D) sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views/check_liberty.tcl \
	    > $(@:.pass=.log) 2>&1; status=$$?; \
	    grep "^Liberty\|^clock\|^budget\|^check_liberty\|^Error" $(@:.pass=.log); exit $$status
	@touch $@

# The netlist is checked with each mode's constraints in turn. The check runs without
# CORE_PERIOD_PS, so a copy that does not carry the design's core period fails.
$(VIEWS_CHECK_DIR)/netlist_%.pass: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_DIR)/$(TOP).spef \
        $(VIEWS_CHECK_DIR)/rtl_ports.json flow/views/check_netlist.tcl flow/views/rtl_ports.tcl $(DESIGN_JSON)
	@rm -f $@
	@env -u CORE_PERIOD_PS $(VIEWS_CHECK_ENV) VIEWS_LIBERTY="$(KIT_SLOW_LIBS)" VIEWS_NETLIST=$< \
	    VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_$*.sdc VIEWS_MODE=$* VIEWS_CORE_PERIOD_NS=$(CORE_PERIOD_NS) \
	    VIEWS_SPEF=$(VIEWS_DIR)/$(TOP).spef sta -no_init -no_splash -threads $(VIEWS_THREADS) \
	    -exit flow/views/check_netlist.tcl > $(@:.pass=.log) 2>&1; status=$$?; \
	    grep "^netlist\|^constraints\|^parasitics\|^check_netlist\|^Error" $(@:.pass=.log); exit $$status
	@touch $@

# The GDS must hold one top cell, the block, with the abstract's outline.
$(VIEWS_CHECK_DIR)/gds.pass: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef
	@rm -f $@
	@$(PYTHON) -c 'import sys, re, klayout.db; \
	    gds, lef, top = sys.argv[1:]; \
	    layout = klayout.db.Layout(); layout.read(gds); \
	    cells = [cell.name for cell in layout.top_cells()]; \
	    box = layout.top_cell().dbbox(); \
	    outline = [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)]; \
	    size = re.findall(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", open(lef).read(), re.M); \
	    wanted = [0.0, 0.0] + [float(value) for value in size[0]] if size else None; \
	    print("gds: top cells %s, outline %s, abstract %s" % (cells, outline, wanted)); \
	    sys.exit(0 if cells == [top] and outline == wanted else "check_gds: FAIL")' \
	    $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(TOP)
	@echo "check_gds: PASS"
	@touch $@

# sign-off build
# Synthesis and layout are redone when their content stamps change. The views, the sign-off
# command and the project's checks then each run even if an earlier one failed, and the build
# fails at the end if any of them did. The checks judge the final netlist. The power table is
# built ahead of the sign-off command, which holds the committed copy to it.
SIGNOFF_FAILURES = $(SIGNOFF_OUT)/full_failures.txt
# --record, for the run that writes runs/signoff.csv
SIGNOFF_RUN_ARGS ?=
# Set empty, the build skips the views, the power table and the hand-off, as for a layout that
# is not to be handed off.
SIGNOFF_HANDOFF ?= yes
SIGNOFF_CHECKS_NETLIST = $(LAYOUT_RESULTS)/6_final.v
SIGNOFF_CHECKS_DIR = $(CHECKS_DIR)/final

.PHONY: signoff-block
signoff-block:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory $(STAMPED) synth
	$(MAKE) --no-print-directory $(STAMPED) -o $(NETLIST) place cts route final
	$(if $(SIGNOFF_HANDOFF),$(MAKE) --no-print-directory views || echo views >> $(SIGNOFF_FAILURES))
	$(if $(SIGNOFF_HANDOFF),$(MAKE) --no-print-directory -j3 power_table CHECKS_NETLIST=$(SIGNOFF_CHECKS_NETLIST) CHECKS_DIR=$(SIGNOFF_CHECKS_DIR) \
	    CHECKS_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	    && cp $(SIGNOFF_CHECKS_DIR)/power_table.rst $(VIEWS_DIR)/power_table.rst \
	    || echo power_table >> $(SIGNOFF_FAILURES))
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_OUT)/full || echo "signoff run" >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory -k checks CHECKS_NETLIST=$(SIGNOFF_CHECKS_NETLIST) CHECKS_DIR=$(SIGNOFF_CHECKS_DIR) \
	    CHECKS_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	    || echo checks >> $(SIGNOFF_FAILURES)
	$(if $(SCAN_NETLIST),$(MAKE) --no-print-directory scan_shift || echo scan_shift >> $(SIGNOFF_FAILURES))
	$(if $(SIGNOFF_HANDOFF),$(MAKE) --no-print-directory handoff || echo handoff >> $(SIGNOFF_FAILURES))
	@if [ -s $(SIGNOFF_FAILURES) ]; then echo "signoff: failed: $$(paste -sd, $(SIGNOFF_FAILURES))"; exit 1; fi
	@echo "signoff: views, sign-off command and checks passed"
