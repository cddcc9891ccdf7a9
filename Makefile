# ============================================================================
# Makefile : Oolong-PIE synthesis and layout stages
# ============================================================================

include tools/flow.mk

.DELETE_ON_ERROR:
.PHONY: synth-tile floorplan-tile place-tile cts-tile groute-tile route-tile gds-tile views-tile signoff-tile \
        ci-flow-tile test-flow-checks equiv-tile tool-versions FORCE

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
                pie_gated_register.sv pie_near_counter.sv)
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
                           flow/lib/scan_swap.tcl flow/lib/scan_stitch.tcl flow/lib/spare_cells.tcl \
                           $(TILE_SETUP) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT))

$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place.stamp
	$(TILE_ENV) $(call LAYOUT,$(TILE_BUILD)/place) flow/pie_tile/place.tcl \
	  > /dev/null || { tail -20 $(TILE_BUILD)/place.log; exit 1; }

# ----------------------------------------------------------------------------
# Tile clock tree, routing and fill
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own, with a
# DEF beside it. The ECO stage recovers power on the routed tile, and final
# fills it and writes the extracted parasitics.
cts-tile: $(TILE_BUILD)/cts.odb
groute-tile: $(TILE_BUILD)/groute.odb
route-tile: $(TILE_BUILD)/final.odb

define tile_stage
$(TILE_BUILD)/$(1).stamp: $(2) flow/pie_tile/$(1).tcl $(TILE_SETUP) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$$(LAYOUT))

$(TILE_BUILD)/$(1).odb: $(TILE_BUILD)/$(1).stamp
	$(TILE_ENV) $$(call LAYOUT,$(TILE_BUILD)/$(1)) flow/pie_tile/$(1).tcl \
	  > /dev/null || { tail -20 $(TILE_BUILD)/$(1).log; exit 1; }
endef

$(eval $(call tile_stage,cts,$(TILE_BUILD)/place.odb flow/lib/scan_stitch.tcl))
$(eval $(call tile_stage,groute,$(TILE_BUILD)/cts.odb))
$(eval $(call tile_stage,route,$(TILE_BUILD)/groute.odb tools/tile_route_repair.tcl))
$(eval $(call tile_stage,eco,$(TILE_BUILD)/route.odb flow/lib/recovery.tcl))
$(eval $(call tile_stage,final,$(TILE_BUILD)/eco.odb))

$(TILE_BUILD)/final.def $(TILE_BUILD)/final.spef: $(TILE_BUILD)/final.odb ;

# ----------------------------------------------------------------------------
# Tile views for the top
# ----------------------------------------------------------------------------
# The GDS, the abstract and one timing view for each corner, each view
# written in a session of its own.
TILE_VIEWS      := $(TILE_BUILD)/views
TILE_VIEW_FILES := $(TILE_VIEWS)/$(TILE).lef $(addprefix $(TILE_VIEWS)/$(TILE)_,ss.lib tt.lib ff.lib)
STREAM_TILE     := $(call STREAM,L SL R) --top $(TILE)

gds-tile: $(TILE_VIEWS)/$(TILE).gds
views-tile: $(TILE_VIEW_FILES) $(TILE_VIEWS)/$(TILE).gds

$(TILE_BUILD)/gds.stamp: $(TILE_BUILD)/final.def tools/def2gds.py FORCE
	$(call stamp,$(filter-out FORCE,$^),$(STREAM_TILE))

$(TILE_VIEWS)/$(TILE).gds: $(TILE_BUILD)/gds.stamp
	@mkdir -p $(@D)
	$(STREAM_TILE) $(TILE_BUILD)/final.def $@ > $(TILE_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/gds.log; exit 1; }
	@tail -1 $(TILE_BUILD)/gds.log

$(TILE_BUILD)/views.stamp: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef flow/pie_tile/views.tcl \
                           constraints/pie_tile.views.sdc $(TILE_SETUP) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT))

$(TILE_VIEW_FILES) &: $(TILE_BUILD)/views.stamp
	@mkdir -p $(TILE_VIEWS)
	for corner in SS TT FF; do \
	  FLOW_CORNER=$$corner $(TILE_ENV) $(call LAYOUT,$(TILE_VIEWS)/$$corner) flow/pie_tile/views.tcl \
	    > /dev/null || { tail -20 $(TILE_VIEWS)/$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Tile sign-off
# ----------------------------------------------------------------------------
# Runs whole each time, on the final layout and its GDS; the report lands in
# build/signoff/pie_tile. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-tile: $(TILE_BUILD)/final.odb $(TILE_VIEWS)/$(TILE).gds
	$(SIGNOFF_RUN) signoff/$(TILE).toml -j 4 $(SIGNOFF_FLAGS)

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

# ----------------------------------------------------------------------------
# Tile equivalence
# ----------------------------------------------------------------------------
# The placed tile, the last netlist of the CI flow, against the RTL with
# scan_en held low. equiv-tile-synth and equiv-tile-final prove the
# synthesized netlist and the routed tile the same way. Each job runs in a
# folder of its own under build/equiv.
EQ_BUILD   := build/equiv
EQ_SOURCES := $(TILE_RTL) $(call EQ_JOB,$(TILE)) tools/drop_ports.py

# $(1) job folder, $(2) netlist
define equiv_inputs
@rm -rf $(1)/eq && mkdir -p $(1)/eq
$(call EQ_REFERENCE,$(1),$(TILE),scan_out,$(TILE_RTL)) > $(1)/reference.log 2>&1 \
  || { tail -5 $(1)/reference.log; exit 1; }
$(call EQ_NETLIST,$(1),$(TILE),scan_out,$(2))
$(call EQ_HINTS,$(1),$(TILE_BUILD))
endef

define equiv_proof
$(call equiv_inputs,$(1),$(2))
$(call EQ_CHECK,$(1),$(TILE)) > $(1)/equiv.out 2>&1 \
  || { $(call EQ_VERDICT,$(1)/equiv.out); tail -3 $(1)/equiv.out; exit 1; }
@$(call EQ_VERDICT,$(1)/equiv.out)
endef

.PHONY: equiv-tile-synth equiv-tile-final test-equiv-tile
equiv-tile: $(EQ_BUILD)/place/$(EQ_RESULT)
equiv-tile-synth: $(EQ_BUILD)/synth/$(EQ_RESULT)
equiv-tile-final: $(EQ_BUILD)/final/$(EQ_RESULT)

# Taps and fill have no function and leave the netlist
EQ_LAYOUTS := $(EQ_BUILD)/place/layout.v $(EQ_BUILD)/final/layout.v

$(EQ_LAYOUTS): $(EQ_BUILD)/%/layout.v: $(TILE_BUILD)/%.odb flow/lib/netlist.tcl
	@mkdir -p $(@D)
	FLOW_ODB=$< FLOW_NETLIST=$@ $(call LAYOUT,$(@D)/netlist) flow/lib/netlist.tcl \
	  > /dev/null || { tail -5 $(@D)/netlist.log; exit 1; }

$(EQ_LAYOUTS:layout.v=$(EQ_RESULT)): $(EQ_BUILD)/%/$(EQ_RESULT): $(EQ_BUILD)/%/layout.v \
                                     $(TILE_BUILD)/synth.v $(EQ_SOURCES)
	$(call equiv_proof,$(EQ_BUILD)/$*,$<)

$(EQ_BUILD)/synth/$(EQ_RESULT): $(TILE_BUILD)/synth.v $(EQ_SOURCES)
	$(call equiv_proof,$(EQ_BUILD)/synth,$<)

tool-versions:
	@$(TOOL_VERSIONS)

# ============================================================================
# Top: oolong_pie
# ============================================================================
include tools/top.mk
include flow/oolong_pie.mk
include flow/handoff.mk
include tests/equiv.mk

# ============================================================================
# Project checks and continuous integration
# ============================================================================
include tests/checks.mk
include tests/ci.mk
include runs/closure/closure.mk
