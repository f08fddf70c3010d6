# Content stamps of synthesis and layout, used by the sign-off build.
# A stamp holds the sha256 sums of a stage's inputs and the settings of its command. It is
# rewritten only when that list changes, so a target that depends on it is redone when its
# inputs change in content, and never for their dates alone.
STAMP_DIR := $(LAYOUT_WORK)/stamps
SYNTH_STAMP := $(STAMP_DIR)/synthesis.stamp
LAYOUT_STAMP := $(STAMP_DIR)/layout.stamp

SYNTH_INPUTS := $(RTL) tools/synth.tcl constraints/func.sdc
SYNTH_SETTINGS = $(SYNTHESIS) top $(TOP) period $(CORE_PERIOD_PS) leak_price $(SYNTH_LEAK_PRICE) $(KIT_SLOW_LIBS) $(KIT_LEFS)
LAYOUT_INPUTS := $(FLOW_SCRIPTS)
LAYOUT_SETTINGS = $(LAYOUT_MAKE)

shell_quote = '$(subst ','\'',$(1))'

# $(call content_stamp,FILES,SETTINGS) as the recipe of a stamp; a missing input stops it
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && printf 'settings %s\n' $(call shell_quote,$(2)); } > $@.new || { rm -f $@.new; exit 1; }
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "content stamp: $@ changed"; fi
endef

.PHONY: stamps-always
$(SYNTH_STAMP): stamps-always
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(LAYOUT_STAMP): stamps-always
	$(call content_stamp,$(NETLIST) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS))

# With CONTENT_STAMPS set, the netlist and the start of the layout also follow the stamps. The
# caller then names the plain inputs with -o (assume old), so that their dates alone redo nothing.
ifdef CONTENT_STAMPS
$(NETLIST): $(SYNTH_STAMP)
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_STAMP)
endif
STAMPED = CONTENT_STAMPS=1 $(addprefix -o ,$(SYNTH_INPUTS) $(LAYOUT_INPUTS))
