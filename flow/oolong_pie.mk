# ============================================================================
# oolong_pie.mk : top synthesis and layout stages
# ============================================================================

.PHONY: views-top synth-top floorplan-top pdn-top ir-top place-top image-top ci-flow-top \
        cts-top groute-top route-top eco-top final-top gds-top sources-top

TOP        := oolong_pie
TOP_BUILD  := build/oolong_pie
TOP_RTL    := rtl/pie_pkg.sv $(filter-out rtl/pie_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC    := constraints/oolong_pie.flow.sdc constraints/oolong_pie.ports.sdc /opt/signoff/sdc.tcl
TOP_VIEWS  := $(TOP_BUILD)/views/pie_tile.lef $(addprefix $(TOP_BUILD)/views/pie_tile_,ss.lib tt.lib ff.lib)
# The library files that the top's scripts source, so that a new picture or
# netlist script starts no layout stage again
TOP_LIB    := $(addprefix flow/lib/,views.tcl stages.tcl checks.tcl scan_stitch.tcl \
                top_clock.tcl top_floorplan.tcl top_power.tcl top_scan.tcl spare_cells.tcl)
TOP_SETUP  := flow/oolong_pie/setup.tcl $(TOP_LIB) $(TOP_SDC) $(TOP_VIEWS)
TOP_ENV    := FLOW_BUILD=$(TOP_BUILD) FLOW_THREADS=$(TOP_THREADS)
TOP_MODES  := constraints/oolong_pie.flow.sdc constraints/oolong_pie.func.sdc constraints/oolong_pie.shift.sdc

views-top: $(TOP_VIEWS)
synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn.odb
ir-top: $(TOP_BUILD)/ir_pdn.rpt $(TOP_BUILD)/ir_place.rpt
place-top: $(TOP_BUILD)/place.odb
cts-top: $(TOP_BUILD)/cts.odb
groute-top: $(TOP_BUILD)/groute.odb
route-top: $(TOP_BUILD)/route.odb
eco-top: $(TOP_BUILD)/eco.odb
final-top: $(TOP_BUILD)/final.odb
gds-top: $(TOP_BUILD)/oolong_pie.gds
sources-top: signoff/oolong_pie.sources.toml
image-top: $(TOP_BUILD)/floorplan.png $(TOP_BUILD)/place.png

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# The routed tile's own views once its flow has published them. Before that,
# views of the tile's placed database, one session for each corner, and
# before that again the estimate. The tile's files are targets of the tile
# flow, which this include never runs: a stamp of their sums stands for them,
# and a copy that leaves the views unchanged starts no later stage.
TOP_TILE_DIR   := $(TILE_BUILD)/views
TOP_TILE_FILES := $(addprefix $(TOP_TILE_DIR)/pie_tile,.lef _ss.lib _tt.lib _ff.lib)
TOP_TILE_GDS   := $(wildcard $(TOP_TILE_DIR)/pie_tile.gds)
TILE_ROUTED    := $(wildcard $(TOP_TILE_DIR)/pie_tile.lef)
TILE_PLACED    := $(wildcard $(TILE_BUILD)/place.odb)
TILE_SOURCE    := $(if $(TILE_ROUTED),$(TOP_TILE_FILES),$(TILE_PLACED))

$(TOP_BUILD)/views/tile.stamp: FORCE
	$(call stamp,$(TILE_SOURCE),views)

ifneq ($(TILE_ROUTED),)
$(TOP_VIEWS) &: $(TOP_BUILD)/views/tile.stamp
	@mkdir -p $(TOP_BUILD)/views
	cp $(TOP_TILE_FILES) $(TOP_BUILD)/views/
else ifneq ($(TILE_PLACED),)
$(TOP_VIEWS) &: $(TOP_BUILD)/views/tile.stamp flow/oolong_pie/tile_views.tcl constraints/pie_tile.func.sdc constraints/pie_tile.ports.sdc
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
$(eval $(call top_stage,cts,$(TOP_BUILD)/place.odb))
$(eval $(call top_stage,groute,$(TOP_BUILD)/cts.odb))
$(eval $(call top_stage,route,$(TOP_BUILD)/groute.odb))

# Recovery after route: the clock step and the data step of eco.tcl, each in
# a session of its own (FLOW_ECO_STEP)
TOP_ECO_INPUTS := $(TOP_BUILD)/route.rc.spef flow/oolong_pie/eco.tcl flow/lib/recovery.tcl $(TOP_SETUP)

$(TOP_BUILD)/eco_clock.stamp: $(TOP_BUILD)/route.odb $(TOP_ECO_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(call TOP_LAYOUT,$(TOP_BUILD)/eco_clock))

$(TOP_BUILD)/eco_clock.odb: $(TOP_BUILD)/eco_clock.stamp
	FLOW_ECO_STEP=clock $(TOP_ENV) $(call TOP_LAYOUT,$(TOP_BUILD)/eco_clock) flow/oolong_pie/eco.tcl \
	  > /dev/null || { tail -20 $(TOP_BUILD)/eco_clock.log; exit 1; }

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/eco_clock.odb $(TOP_ECO_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(call TOP_LAYOUT,$(TOP_BUILD)/eco))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.stamp
	FLOW_ECO_STEP=data $(TOP_ENV) $(call TOP_LAYOUT,$(TOP_BUILD)/eco) flow/oolong_pie/eco.tcl \
	  > /dev/null || { tail -20 $(TOP_BUILD)/eco.log; exit 1; }

$(eval $(call top_stage,final,$(TOP_BUILD)/eco.odb))

# The global route's repair also reads the layout tool's settings, and the
# floorplan the pins of release 1.1
$(TOP_BUILD)/groute.stamp: tools/top_repair.tcl
$(TOP_BUILD)/place.stamp: tools/top_place.tcl
$(TOP_BUILD)/route.stamp: tools/top_route_repair.tcl
$(TOP_BUILD)/floorplan.stamp: flow/oolong_pie/release_pins.csv

# The recovery stage times the routed top on OpenROAD's extraction, which
# takes the kit's via resistances as sign-off's does; the layout tool's own
# leaves them out (flow/oolong_pie/extract.tcl)
OPEN_ROAD ?= openroad
$(TOP_BUILD)/route.rc.spef: $(TOP_BUILD)/route.odb flow/oolong_pie/extract.tcl
	FLOW_BUILD=$(TOP_BUILD) FLOW_SPEF=$@ $(TOP_PIN) $(OPEN_ROAD) -no_init -no_splash -threads $(TOP_THREADS) \
	  -exit flow/oolong_pie/extract.tcl > $(TOP_BUILD)/extract.log 2>&1 || { tail -20 $(TOP_BUILD)/extract.log; exit 1; }
	@grep '^extract:' $(TOP_BUILD)/extract.log

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The final DEF with the standard cells' layouts and the tile's own. The
# SRAMs have no layout in the platform and stay empty cells. Until the tile
# publishes its GDS, the tile stays empty too.
TOP_CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,L_220121a.gds SL_220121a.gds R_220121a.gds) \
                $(TOP_TILE_GDS)
TOP_EMPTY    := $(if $(TOP_TILE_GDS),^fakeram_256x128$$,^(fakeram_256x128|pie_tile)$$)
TOP_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,L_1x_220121a.lef SL_1x_220121a.lef R_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_BUILD)/views/pie_tile.lef

$(TOP_BUILD)/gds.stamp: FORCE
	$(call stamp,$(TOP_CELL_GDS),$(TOP_EMPTY))

$(TOP_BUILD)/oolong_pie.gds: $(TOP_BUILD)/final.odb tools/top_gds.py $(TOP_BUILD)/gds.stamp
	$(call TOP_GDS,$(TOP_BUILD)/final.def,$(TOP_LEFS),$(TOP_CELL_GDS),$(TOP_EMPTY),$@) \
	  > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }
	@tail -1 $(TOP_BUILD)/gds.log

# ----------------------------------------------------------------------------
# Static IR drop, sign-off feed points and pictures
# ----------------------------------------------------------------------------
# The sign-off's feed points are those of the drop analysis: the bump pads
# on the M9 straps of the grid. The file is committed with this rule.
signoff/oolong_pie.sources.toml: $(TOP_BUILD)/pdn.odb flow/oolong_pie/sources.tcl
	$(TOP_ENV) FLOW_SOURCES=$@ $(call TOP_LAYOUT,$(TOP_BUILD)/sources) flow/oolong_pie/sources.tcl \
	  > /dev/null || { tail -20 $(TOP_BUILD)/sources.log; exit 1; }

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
