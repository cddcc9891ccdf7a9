# ============================================================================
# equiv.mk : equivalence of the routed top and planted faults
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

# ----------------------------------------------------------------------------
# Top equivalence
# ----------------------------------------------------------------------------
# The routed top against the RTL with scan_en held low. The tiles are boxed
# in the reference and the SRAMs are library cells, so both are compared at
# their pins. The top's synthesis lends its stages as hints.
.PHONY: equiv-top test-equiv-top

TOP_EQ         := $(EQ_BUILD)/top
TOP_EQ_FAULT   := $(EQ_BUILD)/top_fault
TOP_EQ_MACROS  := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
TOP_EQ_CASE    := $(EQ_CASES)/near_count_flipped.tcl
TOP_EQ_SOURCES := $(TOP_RTL) $(call EQ_JOB,$(TOP)) tools/drop_ports.py

equiv-top: $(TOP_EQ)/$(EQ_RESULT)

# $(1) job folder, $(2) netlist
define top_equiv_inputs
@rm -rf $(1)/eq && mkdir -p $(1)/eq
$(call EQ_REFERENCE,$(1),$(TOP),scan_out,$(TOP_RTL),$(TILE),$(TOP_EQ_MACROS)) > $(1)/reference.log 2>&1 \
  || { tail -5 $(1)/reference.log; exit 1; }
$(call EQ_NETLIST,$(1),$(TOP),scan_out,$(2))
$(call EQ_HINTS,$(1),$(TOP_BUILD),boxes)
endef

# Taps and fill have no function and leave the netlist
$(TOP_EQ)/layout.v: $(TOP_BUILD)/final.odb flow/lib/netlist.tcl
	@mkdir -p $(@D)
	FLOW_ODB=$< FLOW_NETLIST=$@ $(call LAYOUT,$(@D)/netlist) flow/lib/netlist.tcl \
	  > /dev/null || { tail -5 $(@D)/netlist.log; exit 1; }

$(TOP_EQ)/$(EQ_RESULT): $(TOP_EQ)/layout.v $(TOP_BUILD)/synth.v $(TOP_EQ_SOURCES)
	$(call top_equiv_inputs,$(TOP_EQ),$<)
	$(call EQ_CHECK,$(TOP_EQ),$(TOP)) > $(TOP_EQ)/equiv.out 2>&1 \
	  || { $(call EQ_VERDICT,$(TOP_EQ)/equiv.out); tail -3 $(TOP_EQ)/equiv.out; exit 1; }
	@$(call EQ_VERDICT,$(TOP_EQ)/equiv.out)

# A copy of the routed top takes one wrong connection in the near-pair count
# and goes through the same job. Only a difference found counts as caught.
test-equiv-top: $(TOP_BUILD)/final.odb $(TOP_BUILD)/synth.v $(TOP_EQ_SOURCES) flow/lib/netlist.tcl \
                $(TOP_EQ_CASE) tests/checks/equiv_fault.tcl
	@rm -rf $(TOP_EQ_FAULT) && mkdir -p $(TOP_EQ_FAULT)
	@CASE_IN=$(TOP_BUILD)/final.odb CASE_OUT=$(TOP_EQ_FAULT)/final.odb CASE_SCRIPT=$(TOP_EQ_CASE) \
	  $(call LAYOUT,$(TOP_EQ_FAULT)/plant) tests/checks/equiv_fault.tcl > /dev/null \
	  || { tail -3 $(TOP_EQ_FAULT)/plant.log; echo "near-count bit: not planted"; exit 1; }
	@grep '^planted' $(TOP_EQ_FAULT)/plant.log
	@FLOW_ODB=$(TOP_EQ_FAULT)/final.odb FLOW_NETLIST=$(TOP_EQ_FAULT)/final.v \
	  $(call LAYOUT,$(TOP_EQ_FAULT)/netlist) flow/lib/netlist.tcl > /dev/null \
	  || { tail -3 $(TOP_EQ_FAULT)/netlist.log; exit 1; }
	$(call top_equiv_inputs,$(TOP_EQ_FAULT),$(TOP_EQ_FAULT)/final.v)
	@$(call EQ_CHECK,$(TOP_EQ_FAULT),$(TOP)) > $(TOP_EQ_FAULT)/equiv.out 2>&1; \
	  status=$$?; \
	  $(call EQ_VERDICT,$(TOP_EQ_FAULT)/equiv.out); \
	  [ $$status = $(EQ_DIFFERENT) ] && echo "near-count bit: caught" \
	  || { echo "near-count bit: missed (exit $$status)"; exit 1; }
