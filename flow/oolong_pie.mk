# ============================================================================
# oolong_pie.mk : top synthesis and layout stages
# ============================================================================

.PHONY: views-top synth-top floorplan-top pdn-top ir-top place-top image-top ci-flow-top groute-top

TOP        := oolong_pie
TOP_BUILD  := build/oolong_pie
TOP_RTL    := rtl/pie_pkg.sv $(filter-out rtl/pie_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC    := constraints/oolong_pie.flow.sdc constraints/oolong_pie.ports.sdc /opt/signoff/sdc.tcl
TOP_VIEWS  := $(TOP_BUILD)/views/pie_tile.lef $(addprefix $(TOP_BUILD)/views/pie_tile_,ss.lib tt.lib ff.lib)
TOP_SETUP  := flow/oolong_pie/setup.tcl $(wildcard flow/lib/*.tcl) $(TOP_SDC) $(TOP_VIEWS)
TOP_ENV    := FLOW_BUILD=$(TOP_BUILD) FLOW_THREADS=$(TOP_THREADS)
TOP_MODES  := constraints/oolong_pie.flow.sdc constraints/oolong_pie.func.sdc constraints/oolong_pie.shift.sdc

views-top: $(TOP_VIEWS)
synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn.odb
ir-top: $(TOP_BUILD)/ir_pdn.rpt $(TOP_BUILD)/ir_place.rpt
place-top: $(TOP_BUILD)/place.odb
image-top: $(TOP_BUILD)/floorplan.png $(TOP_BUILD)/place.png

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# The abstract and timing views of the tile's placed database, one session
# for each corner, once that database exists; until then the estimate.
TILE_PLACED := $(wildcard $(TILE_BUILD)/place.odb)

ifneq ($(TILE_PLACED),)
$(TOP_VIEWS) &: $(TILE_PLACED) flow/oolong_pie/tile_views.tcl constraints/pie_tile.func.sdc constraints/pie_tile.ports.sdc
	@mkdir -p $(TOP_BUILD)/views
	for corner in SS TT FF; do \
	  FLOW_CORNER=$$corner FLOW_VIEWS=$(TOP_BUILD)/views $(TILE_ENV) FLOW_THREADS=$(TOP_THREADS) \
	    $(call TOP_LAYOUT,$(TOP_BUILD)/views/tile_$$corner) flow/oolong_pie/tile_views.tcl \
	    > /dev/null || { tail -20 $(TOP_BUILD)/views/tile_$$corner.log; exit 1; }; \
	done
else
$(TOP_VIEWS) &: flow/oolong_pie/tile_stub.tcl
	tclsh flow/oolong_pie/tile_stub.tcl $(TOP_BUILD)/views
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_TOP := $(call TOP_SYNTH,$(TOP_BUILD)/synth) constraints/oolong_pie.flow.sdc \
             $(TOP_BUILD) $(TOP_THREADS) $(TOP_BUILD)/views/pie_tile_ss.lib $(TOP_RTL)

$(TOP_BUILD)/synth.stamp: $(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SCRIPT) $(TOP_VIEWS) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SCRIPT) $(TOP_VIEWS),$(SYNTH_TOP))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	$(SYNTH_TOP) > $(TOP_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	@cat $(TOP_BUILD)/synth_results.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Each stage writes its database and DEF; placement also writes those of
# scan, global and timing-driven placement on its way.
define top_stage
$(TOP_BUILD)/$(1).stamp: $(2) flow/oolong_pie/$(1).tcl $(TOP_SETUP) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$$(call TOP_LAYOUT,$(TOP_BUILD)/$(1)))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).stamp
	$(TOP_ENV) $$(call TOP_LAYOUT,$(TOP_BUILD)/$(1)) flow/oolong_pie/$(1).tcl \
	  > /dev/null || { tail -20 $(TOP_BUILD)/$(1).log; exit 1; }
endef

$(eval $(call top_stage,floorplan,$(TOP_BUILD)/synth.v))
$(eval $(call top_stage,pdn,$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_stage,place,$(TOP_BUILD)/pdn.odb))

# ----------------------------------------------------------------------------
# Static IR drop and pictures
# ----------------------------------------------------------------------------
$(TOP_BUILD)/ir_%.rpt: $(TOP_BUILD)/%.odb flow/oolong_pie/ir.tcl
	FLOW_STAGE=$* $(TOP_ENV) $(call TOP_LAYOUT,$(TOP_BUILD)/ir_$*) flow/oolong_pie/ir.tcl \
	  > /dev/null || { tail -20 $(TOP_BUILD)/ir_$*.log; exit 1; }
	@cat $@

$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb flow/oolong_pie/image.tcl
	FLOW_STAGE=$* $(TOP_ENV) $(TOP_PICTURE) flow/oolong_pie/image.tcl > $(TOP_BUILD)/image_$*.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/image_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Synthesis through placement, then each mode's constraints on the placed top
ci-flow-top: $(TOP_BUILD)/place.odb
	@for sdc in $(TOP_MODES); do \
	  mode=$$(basename $$sdc .sdc); \
	  FLOW_CHECK_SDC=$$sdc $(TOP_ENV) $(call TOP_LAYOUT,$(TOP_BUILD)/check.$$mode) flow/oolong_pie/check.tcl \
	    > /dev/null || { cat $(TOP_BUILD)/check.$$mode.rpt; exit 1; }; \
	  head -2 $(TOP_BUILD)/check.$$mode.rpt; \
	done

# Trial global route of the placed top, congestion by region of the spine
groute-top: $(TOP_BUILD)/groute.rpt

$(TOP_BUILD)/groute.rpt: $(TOP_BUILD)/place.odb flow/oolong_pie/groute.tcl
	$(TOP_ENV) $(call TOP_LAYOUT,$(TOP_BUILD)/groute) flow/oolong_pie/groute.tcl \
	  > /dev/null || { tail -20 $(TOP_BUILD)/groute.log; exit 1; }
	@cat $@
