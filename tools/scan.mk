# Scan shift through every chain of the routed netlist, in Poppy (four-state).
TOP ?= batten_mrc
RTL ?= $(sort $(wildcard rtl/*.v))
PYTHON ?= python3
SCAN_DIR ?= build/scan
SCAN_RESULTS ?= $(if $(LAYOUT_RESULTS),$(LAYOUT_RESULTS),build/flow/results/asap7/$(TOP)/base)
SCAN_NETLIST ?= $(SCAN_RESULTS)/6_final.v
SCAN_CHAINS ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_TIMEOUT ?= 600

ifndef KIT_CELL_VERILOG
include $(dir $(lastword $(MAKEFILE_LIST)))sim.mk
endif

# cell models with a flop delay
# The renamed kit models switch at zero delay, where a flop behind a deeper clock branch can take
# its neighbour's new value at the same edge. The flops therefore get 50 ps from clock to output.
SCAN_CELL_MODELS := $(SCAN_DIR)/cells/asap7_L.v $(SCAN_DIR)/cells/asap7_SL.v

$(SCAN_DIR)/cells/asap7_%.v: $(CHECKS_DIR)/cells/asap7_%.v
	@mkdir -p $(@D)
	sed 's/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' $< > $@.tmp
	@grep -q 'module SDFHx1_ASAP7_75t_.*' $@.tmp && grep -q 'buf #0.05 (QN' $@.tmp \
	    || { echo "scan_shift: no scan flop model to delay in $<"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# chain order against the netlist, then the shift itself
.PHONY: scan_shift
scan_shift: tests/scan_shift_tb.v scripts/scan_chains.py tb/models/fakeram_256x64.v $(SCAN_CELL_MODELS)
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS); do \
	    test -s $$file || { echo "scan_shift: FAIL, $$file is missing"; exit 1; }; done
	@rm -f $(SCAN_DIR)/lengths.f $(SCAN_DIR)/chains.log $(SCAN_DIR)/shift.log
	@echo "scan_shift: $(SCAN_NETLIST) with $(SCAN_CHAINS)"
	@$(PYTHON) scripts/scan_chains.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_DIR)/lengths.f --rtl $(RTL) \
	    > $(SCAN_DIR)/chains.log 2>&1; order=$$?; \
	cat $(SCAN_DIR)/chains.log; \
	test -s $(SCAN_DIR)/lengths.f || exit 1; \
	timeout $(SCAN_TIMEOUT) poppy sim $(BENCH_DEFINES) tests/scan_shift_tb.v tb/models/fakeram_256x64.v $(SCAN_CELL_MODELS) \
	    $(SCAN_NETLIST) -f $(SCAN_DIR)/lengths.f --top scan_shift_tb -nospecify --threads $(SIM_THREADS) \
	    > $(SCAN_DIR)/shift.log 2>&1; shift=$$?; \
	grep '^SCAN' $(SCAN_DIR)/shift.log; \
	if [ $$shift -ne 0 ]; then \
	    tail -n 20 $(SCAN_DIR)/shift.log; \
	    [ $$shift -eq 124 ] && echo "scan_shift: the simulator ran out of $(SCAN_TIMEOUT) s"; \
	    echo "scan_shift: FAIL, the simulator stopped with exit $$shift"; exit 1; \
	fi; \
	if ! grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log || grep -q '^SCAN FAIL' $(SCAN_DIR)/shift.log; then \
	    echo "scan_shift: FAIL, the shift simulation"; exit 1; \
	fi; \
	if [ $$order -ne 0 ]; then echo "scan_shift: FAIL, the chains differ from $(SCAN_CHAINS)"; exit 1; fi; \
	echo "scan_shift: PASS"
