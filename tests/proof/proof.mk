# The output unit never has room while its sector is formed, so its take needs no sector_formed
# term (mutant 90 of the derivative's draw). The proof runs in SymbiYosys with Yosys and the Yices
# solver, outside CI, on copies of the unit, its clock gate and the gate cell's model in build/.
# PROOF_PATCH applies a patch to the copies first, so that the proof can be seen to fail.
PROOF_DIR ?= build/proof/output
PROOF_PATCH ?=
PROOF_TIMEOUT ?= 900

.PHONY: proof-output
proof-output:
	@command -v sby > /dev/null || { echo "proof-output: sby not found"; exit 1; }
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/source/rtl $(PROOF_DIR)/source/tb/models
	cp tests/proof/output_room.sby tests/proof/output_room.sv $(PROOF_DIR)/
	cp rtl/mrc_output.v rtl/mrc_clock_gate.v $(PROOF_DIR)/source/rtl/
	cp tb/models/ICGx1_ASAP7_75t_L.v $(PROOF_DIR)/source/tb/models/
	$(if $(PROOF_PATCH),patch -d $(PROOF_DIR)/source -p1 < $(PROOF_PATCH))
	@cd $(PROOF_DIR) && timeout $(PROOF_TIMEOUT) sby -f -j 1 output_room.sby > sby.log 2>&1; \
	    code=$$?; grep -E "summary: (engine|successful|  failed)|DONE" sby.log; \
	    [ $$code -eq 124 ] && echo "proof-output: timed out after $(PROOF_TIMEOUT) s"; \
	    if [ $$code -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" sby.log; then \
	        echo "proof-output: no proof, exit $$code (see $(PROOF_DIR)/sby.log)"; exit 1; \
	    fi
