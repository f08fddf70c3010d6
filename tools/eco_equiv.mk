# equivalence of the ECO layout's final netlist with the patched RTL
# As in the check of release 1.0, the scan outputs are taken off both sides and scan_en is held
# at 0. The database is copied into the work folder first, since the layout may be rebuilt.
ECO_EQUIV_DB ?= $(ECO_LAYOUT_RESULTS)/6_final.odb
ECO_EQUIV_DIR ?= $(ECO_WORK)/equivalence
ECO_EQUIV_SOURCE ?= $(ECO_SRC)/rtl
ECO_EQUIV_THREADS ?= $(THREADS)

# The stages of the patched synthesis guide the search, although the logic that the ECO left alone
# comes from the synthesis of 1.0. Without them, or with those of 1.0 alone, the search ran out
# of its 600 s without relating the registers. An empty list runs without hints.
ECO_EQUIV_HINTS ?= $(ECO_SYNTH_DIR)/stages

$(ECO_LAYOUT_RESULTS)/6_final.odb: $(ECO_LAYOUT_RESULTS)/6_final.gds

# The fill and decap cells have no timing model, so the pass line counts them as dropped.
.PHONY: eco-equivalence
eco-equivalence: $(ECO_EQUIV_DB) $(ECO_STAMP) $(ECO_NETLIST)
	@rm -rf $(ECO_EQUIV_DIR)
	@mkdir -p $(ECO_EQUIV_DIR)/in
	@cp $(ECO_EQUIV_DB) $(ECO_EQUIV_DIR)/layout.odb
	@echo "eco equivalence: $(EQUIVALENCE) --config job.yaml, log in $(ECO_EQUIV_DIR)/run.log"
	@$(SYNTHESIS) ref --top $(TOP) $(foreach lib,$(KIT_SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(ECO_EQUIV_DIR)/in/ref.found -o $(ECO_EQUIV_DIR)/in/ref.v $$(ls $(ECO_EQUIV_SOURCE)/*.v | LC_ALL=C sort) \
	    > $(ECO_EQUIV_DIR)/ref.log 2>&1 || { tail -5 $(ECO_EQUIV_DIR)/ref.log; exit 1; }
	@NETLIST_DB=$(ECO_EQUIV_DIR)/layout.odb NETLIST_OUT=$(ECO_EQUIV_DIR)/in/net.v NETLIST_DROP_PORTS='scan_out*' \
	    $(LAYOUT) -exit flow/write_netlist.tcl > $(ECO_EQUIV_DIR)/netlist.log 2>&1 \
	    || { tail -5 $(ECO_EQUIV_DIR)/netlist.log; exit 1; }
	@$(if $(ECO_EQUIV_HINTS),cp -r $(ECO_EQUIV_HINTS) $(ECO_EQUIV_DIR)/in/stages)
	@sed -e "s|LIBRARIES|$(EQUIV_LIBS)|" -e "s|^threads:.*|threads: $(ECO_EQUIV_THREADS)|" \
	    $(if $(ECO_EQUIV_HINTS),,-e "/^hints:/d") tools/eqcheck.yaml > $(ECO_EQUIV_DIR)/job.yaml
	@cd $$(realpath $(ECO_EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	    || { code=$$?; tail -20 run.log; echo "eco equivalence: exit $$code"; exit 1; }
	@grep -h "Verdict" $$(realpath $(ECO_EQUIV_DIR))/run.log | sed 's/.*Verdict/eco equivalence: verdict/' | cut -c1-100
