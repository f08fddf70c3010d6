# Functional ECO of release 1.1 on the released routed database, as the flow variant eco11 of the
# layout: the patched netlist is read by laypnr in a session of its own, then flow/eco/function.tcl
# edits a copy of 6_final.odb, and the flow's final report and GDS merge follow.
ECO_LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/$(TOP)/eco11
ECO_LAYOUT_SPEF := build/signoff/timing/parasitics
# The ECO's own settings are layout settings and stand in flow/eco/config.mk.
include flow/eco/config.mk
ECO_LAYOUT_MAKE := $(LAYOUT_MAKE) FLOW_VARIANT=eco11 \
    ECO_SPEF="slow $(abspath $(ECO_LAYOUT_SPEF))/SS.spef fast $(abspath $(ECO_LAYOUT_SPEF))/FF.spef" \
    ECO_SETUP_MARGIN=$(ECO_LAYOUT_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_LAYOUT_HOLD_MARGIN) \
    ECO_FREE_PORTS="$(ECO_LAYOUT_FREE_PORTS)" ECO_EXTRA_REGISTERS="$(ECO_LAYOUT_EXTRA_REGISTERS)" \
    ECO_CLOCK_BUFFER=$(ECO_LAYOUT_CLOCK_BUFFER) ECO_PLACE_PULL=$(ECO_LAYOUT_PLACE_PULL)

# sign-off parasitics of the released layout
$(ECO_LAYOUT_SPEF)/SS.spef: $(LAYOUT_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory signoff-timing

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT_RESULTS)/6_final.gds

$(ECO_LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.gds $(ECO_NETLIST) $(ECO_LAYOUT_SPEF)/SS.spef \
        flow/eco/netlist.tcl flow/eco/function.tcl flow/eco/config.mk
	rm -rf $(ECO_LAYOUT_RESULTS) $(LAYOUT_WORK)/logs/asap7/$(TOP)/eco11 $(LAYOUT_WORK)/reports/asap7/$(TOP)/eco11
	mkdir -p $(ECO_LAYOUT_RESULTS)
	cp $(ECO_NETLIST) $(ECO_LAYOUT_RESULTS)/eco_synth.v
	cp flow/flow.sdc $(ECO_LAYOUT_RESULTS)/eco_synth.sdc
	cp $(LAYOUT_RESULTS)/6_final.odb $(ECO_LAYOUT_RESULTS)/6_0_routed.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_LAYOUT_RESULTS)/6_0_routed.sdc
	cp $(LAYOUT_RESULTS)/scan_chains.txt $(ECO_LAYOUT_RESULTS)/6_0_scan_chains.txt
	$(ECO_LAYOUT_MAKE) run RUN_SCRIPT=flow/eco/netlist.tcl RUN_LOG_NAME_STEM=6_0_eco_netlist
	test -s $(ECO_LAYOUT_RESULTS)/eco_netlist.txt || { echo "eco: the patched netlist was not read"; exit 1; }
	$(ECO_LAYOUT_MAKE) run RUN_SCRIPT=flow/eco/function.tcl RUN_LOG_NAME_STEM=6_0_eco_function
	test -f $(ECO_LAYOUT_RESULTS)/6_1_fill.odb || { echo "eco: no edited database"; exit 1; }
	cp $(ECO_LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_LAYOUT_RESULTS)/6_final.sdc
	$(ECO_LAYOUT_MAKE) do-6_report do-gds
