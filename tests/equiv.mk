# ============================================================================
# equiv.mk : planted fault for the tile's equivalence check
# ============================================================================
# A copy of the placed database takes the fault, and its netlist goes through
# the same job as the placed tile. Only a difference found counts as caught:
# a proof, no answer, a time-out or a refused input is a miss.
EQ_CASES := tests/cases/equiv
EQ_FAULT := $(EQ_BUILD)/fault

test-equiv-tile: $(TILE_BUILD)/place.odb $(TILE_BUILD)/synth.v $(EQ_SOURCES) flow/lib/netlist.tcl \
                 $(EQ_CASES)/output_inverted.tcl tests/checks/equiv_fault.tcl
	@rm -rf $(EQ_FAULT) && mkdir -p $(EQ_FAULT)
	@CASE_IN=$(TILE_BUILD)/place.odb CASE_OUT=$(EQ_FAULT)/place.odb CASE_SCRIPT=$(EQ_CASES)/output_inverted.tcl \
	  $(call LAYOUT,$(EQ_FAULT)/plant) tests/checks/equiv_fault.tcl > /dev/null \
	  || { tail -3 $(EQ_FAULT)/plant.log; echo "inverted output: not planted"; exit 1; }
	@grep '^planted' $(EQ_FAULT)/plant.log
	@FLOW_ODB=$(EQ_FAULT)/place.odb FLOW_NETLIST=$(EQ_FAULT)/place.v $(call LAYOUT,$(EQ_FAULT)/netlist) \
	  flow/lib/netlist.tcl > /dev/null || { tail -3 $(EQ_FAULT)/netlist.log; exit 1; }
	$(call equiv_inputs,$(EQ_FAULT),$(EQ_FAULT)/place.v)
	@$(call EQ_CHECK,$(EQ_FAULT),$(TILE)) > $(EQ_FAULT)/equiv.out 2>&1; \
	  status=$$?; \
	  $(call EQ_VERDICT,$(EQ_FAULT)/equiv.out); \
	  [ $$status = $(EQ_DIFFERENT) ] && echo "inverted output: caught" \
	  || { echo "inverted output: missed (exit $$status)"; exit 1; }
