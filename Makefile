# ============================================================================
# Makefile : Oolong-PIE synthesis and layout stages
# ============================================================================

include tools/flow.mk

.DELETE_ON_ERROR:
.PHONY: synth-tile floorplan-tile place-tile ci-flow-tile test-flow-checks eqcheck-tile tool-versions FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage waits on a stamp that holds its command and the sums of its inputs.
# The stamp is rewritten only when these change, so a touched file or a rerun
# that writes the same bytes starts no later stage.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
TILE       := pie_tile
TILE_BUILD := build/pie_tile
TOP_ONLY   := $(addprefix rtl/,oolong_pie.sv pie_crossbar.sv pie_feeder.sv pie_reduction.sv \
                pie_port_buffer.sv pie_sum_unit.sv pie_load_unit.sv pie_reg_port.sv \
                pie_sram.sv pie_sync.sv pie_reset_sync.sv pie_fifo.sv pie_shift_fifo.sv \
                pie_gated_register.sv)
TILE_RTL   := rtl/pie_pkg.sv $(filter-out rtl/pie_pkg.sv $(TOP_ONLY),$(sort $(wildcard rtl/*.sv)))
TILE_SDC   := constraints/pie_tile.flow.sdc constraints/pie_tile.ports.sdc /opt/signoff/sdc.tcl
TILE_MODES := constraints/pie_tile.flow.sdc constraints/pie_tile.func.sdc constraints/pie_tile.shift.sdc
TILE_SETUP := flow/pie_tile/setup.tcl flow/lib/views.tcl flow/lib/stages.tcl $(TILE_SDC)
TILE_ENV   := FLOW_BUILD=$(TILE_BUILD) FLOW_THREADS=$(THREADS)

SYNTH_TILE := SYNTH_RESETS=rst_n $(call SYNTH,$(TILE_BUILD)/synth) $(TILE) \
              constraints/pie_tile.flow.sdc $(TILE_BUILD) $(THREADS) $(TILE_RTL)

synth-tile: $(TILE_BUILD)/synth.v
floorplan-tile: $(TILE_BUILD)/floorplan.odb
place-tile: $(TILE_BUILD)/place.odb

$(TILE_BUILD)/synth.stamp: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT),$(SYNTH_TILE))

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.stamp
	$(SYNTH_TILE) > $(TILE_BUILD)/synth.log 2>&1 || { tail -20 $(TILE_BUILD)/synth.log; exit 1; }
	@cat $(TILE_BUILD)/synth_report.txt

$(TILE_BUILD)/floorplan.stamp: $(TILE_BUILD)/synth.v flow/pie_tile/floorplan.tcl $(TILE_SETUP) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT))

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.stamp
	$(TILE_ENV) $(call LAYOUT,$(TILE_BUILD)/floorplan) flow/pie_tile/floorplan.tcl \
	  > /dev/null || { tail -20 $(TILE_BUILD)/floorplan.log; exit 1; }

$(TILE_BUILD)/place.stamp: $(TILE_BUILD)/floorplan.odb flow/pie_tile/place.tcl \
                           flow/lib/scan_swap.tcl flow/lib/scan_stitch.tcl $(TILE_SETUP) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT))

$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place.stamp
	$(TILE_ENV) $(call LAYOUT,$(TILE_BUILD)/place) flow/pie_tile/place.tcl \
	  > /dev/null || { tail -20 $(TILE_BUILD)/place.log; exit 1; }

# Synthesis through placement, then each mode's constraints on the placed tile
ci-flow-tile: $(TILE_BUILD)/place.odb
	@for sdc in $(TILE_MODES); do \
	  mode=$$(basename $$sdc .sdc); \
	  FLOW_CHECK_SDC=$$sdc $(TILE_ENV) $(call LAYOUT,$(TILE_BUILD)/check.$$mode) flow/pie_tile/check.tcl \
	    > /dev/null || { cat $(TILE_BUILD)/check.$$mode.rpt; exit 1; }; \
	  head -1 $(TILE_BUILD)/check.$$mode.rpt; \
	done

# Each flow check must fail once on a planted fault
FAULT_CASES := tests/cases/flow_checks

test-flow-checks: $(TILE_BUILD)/place.odb
	@FLOW_CHECK_SDC=$(FAULT_CASES)/missing_port.sdc $(TILE_ENV) \
	  $(call LAYOUT,$(TILE_BUILD)/check.missing_port) flow/pie_tile/check.tcl > /dev/null; \
	  grep -q "^sdc: .*broadcast_parity" $(TILE_BUILD)/check.missing_port.rpt \
	  && echo "unmatched constraint: caught" || { echo "unmatched constraint: missed"; exit 1; }
	@FLOW_CHECK_SDC=$(FAULT_CASES)/no_port_delays.sdc $(TILE_ENV) \
	  $(call LAYOUT,$(TILE_BUILD)/check.no_port_delays) flow/pie_tile/check.tcl > /dev/null; \
	  grep -q "^timing: unconstrained" $(TILE_BUILD)/check.no_port_delays.rpt \
	  && echo "unconstrained endpoint: caught" || { echo "unconstrained endpoint: missed"; exit 1; }
	@$(TILE_ENV) $(call LAYOUT,$(TILE_BUILD)/check.faults) $(FAULT_CASES)/faults.tcl > /dev/null \
	  && echo "stray macro and open supply pin: caught" || { echo "stray macro or open supply pin: missed"; exit 1; }

# Synthesized netlist against the RTL, with scan_en held low
eqcheck-tile: $(TILE_BUILD)/eq/eqcheck.json

$(TILE_BUILD)/eq/eqcheck.json: $(TILE_BUILD)/synth.v tools/$(TILE).eqcheck.yaml tools/drop_ports.py
	@mkdir -p $(@D)
	$(call EQ_REFERENCE,$(TILE_BUILD),$(TILE),scan_out,$(TILE_RTL)) > $(@D)/ref.log 2>&1
	$(call EQ_NETLIST,$(TILE_BUILD),$(TILE),scan_out)
	$(call EQ_CHECK,$(TILE_BUILD),$(TILE)) > $(abspath $(@D))/eqcheck.out 2>&1 \
	  || { tail -5 $(@D)/eqcheck.out; exit 1; }
	@tail -1 $(@D)/eqcheck.out

tool-versions:
	@$(TOOL_VERSIONS)

# ============================================================================
# Top: oolong_pie
# ============================================================================
include tools/top.mk
include flow/oolong_pie.mk
