# ============================================================================
# handoff.mk : views of both levels for chip integration
# ============================================================================

.PHONY: handoff

HANDOFF         := build/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_CORES   ?= 11-14
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_LEVELS  := pie_tile oolong_pie
handoff_upper    = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# The layout tool runs pinned to the hand-off's own cores
$(HANDOFF)/%: CORES   = $(HANDOFF_CORES)
$(HANDOFF)/%: THREADS = $(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Final databases and views of the flows
# ----------------------------------------------------------------------------
# These are targets of the flows, which the hand-off never runs. A stamp of
# their sums stands for them, so that a new layout redoes what it feeds and
# a missing one stops the hand-off.
HANDOFF_BUILD.pie_tile   := build/pie_tile
HANDOFF_BUILD.oolong_pie := $(TOP_BUILD)
HANDOFF_FINAL.pie_tile   := $(HANDOFF_BUILD.pie_tile)/final.odb
HANDOFF_FINAL.oolong_pie := $(HANDOFF_BUILD.oolong_pie)/final.odb
HANDOFF_RULES            := $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_SETUP.pie_tile   := flow/pie_tile/setup.tcl flow/lib/views.tcl flow/lib/stages.tcl
HANDOFF_SETUP.oolong_pie := flow/oolong_pie/setup.tcl flow/lib/views.tcl flow/lib/stages.tcl flow/lib/checks.tcl
HANDOFF_SDC.pie_tile     := constraints/pie_tile.ports.sdc /opt/signoff/sdc.tcl
HANDOFF_SDC.oolong_pie   := constraints/oolong_pie.ports.sdc /opt/signoff/sdc.tcl

# $(1) file in the hand-off, $(2) the flow's file
define handoff_copy
$(HANDOFF_WORK)/$(notdir $(1)).stamp: FORCE
	$$(call stamp,$(2),cp)

$(HANDOFF)/$(1): $(HANDOFF_WORK)/$(notdir $(1)).stamp
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

$(eval $(call handoff_copy,pie_tile/pie_tile.gds,build/pie_tile/views/pie_tile.gds))
$(eval $(call handoff_copy,pie_tile/pie_tile.lef,build/pie_tile/views/pie_tile.lef))
$(eval $(call handoff_copy,pie_tile/pie_tile_ss.lib,build/pie_tile/views/pie_tile_ss.lib))
$(eval $(call handoff_copy,pie_tile/pie_tile_tt.lib,build/pie_tile/views/pie_tile_tt.lib))
$(eval $(call handoff_copy,pie_tile/pie_tile_ff.lib,build/pie_tile/views/pie_tile_ff.lib))
$(eval $(call handoff_copy,oolong_pie/oolong_pie.gds,$(HANDOFF_BUILD.oolong_pie)/oolong_pie.gds))

# ----------------------------------------------------------------------------
# Netlist and parasitics of each level
# ----------------------------------------------------------------------------
# Cells without signal pins (fill, taps, decaps) leave the netlist. The
# parasitics are extracted from the final layout once and copied to each
# corner's name.
define handoff_level
$(HANDOFF_WORK)/$(1).netlist.stamp: flow/lib/netlist.tcl FORCE
	$$(call stamp,$(HANDOFF_FINAL.$(1)) flow/lib/netlist.tcl,$$(LAYOUT))

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1).netlist.stamp
	@mkdir -p $$(@D)
	FLOW_ODB=$(HANDOFF_FINAL.$(1)) FLOW_NETLIST=$$@ $$(call LAYOUT,$(HANDOFF_WORK)/$(1).netlist) \
	  flow/lib/netlist.tcl > /dev/null || { tail -20 $(HANDOFF_WORK)/$(1).netlist.log; exit 1; }

$(HANDOFF_WORK)/$(1).spef.stamp: flow/handoff/parasitics.tcl FORCE
	$$(call stamp,$(HANDOFF_FINAL.$(1)) $(HANDOFF_RULES) flow/handoff/parasitics.tcl,$$(LAYOUT))

$(addprefix $(HANDOFF)/$(1)/$(1)_,ss.spef tt.spef ff.spef) &: $(HANDOFF_WORK)/$(1).spef.stamp
	@mkdir -p $(HANDOFF)/$(1)
	FLOW_ODB=$(HANDOFF_FINAL.$(1)) FLOW_SPEF=$(HANDOFF)/$(1)/$(1)_ss.spef FLOW_THREADS=$$(THREADS) \
	  $$(call LAYOUT,$(HANDOFF_WORK)/$(1).spef) flow/handoff/parasitics.tcl \
	  > /dev/null || { tail -20 $(HANDOFF_WORK)/$(1).spef.log; exit 1; }
	cp $(HANDOFF)/$(1)/$(1)_ss.spef $(HANDOFF)/$(1)/$(1)_tt.spef
	cp $(HANDOFF)/$(1)/$(1)_ss.spef $(HANDOFF)/$(1)/$(1)_ff.spef
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# ----------------------------------------------------------------------------
# Top abstract and timing views
# ----------------------------------------------------------------------------
# The tile's views are its flow's own. The top's are written here, each
# timing view in a session of its own corner, against the tile's view of
# that corner.
HANDOFF_TOP_VIEWS := flow/handoff/liberty.tcl flow/handoff/setup.tcl constraints/oolong_pie.func.sdc \
                     $(HANDOFF_SETUP.oolong_pie) $(HANDOFF_SDC.oolong_pie)

$(HANDOFF_WORK)/oolong_pie.lef.stamp: flow/handoff/abstract.tcl $(HANDOFF_SETUP.oolong_pie) FORCE
	$(call stamp,$(HANDOFF_FINAL.oolong_pie) $(filter-out FORCE,$^),$(LAYOUT))

$(HANDOFF)/oolong_pie/oolong_pie.lef: $(HANDOFF_WORK)/oolong_pie.lef.stamp
	@mkdir -p $(@D)
	FLOW_BUILD=$(HANDOFF_BUILD.oolong_pie) FLOW_THREADS=$(THREADS) FLOW_WORK=$(HANDOFF_WORK) FLOW_LEF=$@ \
	  $(call LAYOUT,$(HANDOFF_WORK)/oolong_pie.lef) flow/handoff/abstract.tcl \
	  > /dev/null || { tail -20 $(HANDOFF_WORK)/oolong_pie.lef.log; exit 1; }

define handoff_top_liberty
$(HANDOFF_WORK)/oolong_pie_$(1).lib.stamp: $(HANDOFF)/oolong_pie/oolong_pie_$(1).spef \
                                           $(HANDOFF)/pie_tile/pie_tile_$(1).lib $(HANDOFF_TOP_VIEWS) FORCE
	$$(call stamp,$(HANDOFF_FINAL.oolong_pie) $$(filter-out FORCE,$$^),$$(LAYOUT))

$(HANDOFF)/oolong_pie/oolong_pie_$(1).lib: $(HANDOFF_WORK)/oolong_pie_$(1).lib.stamp
	FLOW_LEVEL=oolong_pie FLOW_BUILD=$(HANDOFF_BUILD.oolong_pie) FLOW_THREADS=$$(THREADS) FLOW_HANDOFF=$(HANDOFF) \
	  FLOW_CORNER=$(call handoff_upper,$(1)) $$(call LAYOUT,$(HANDOFF_WORK)/oolong_pie_$(1).lib) \
	  flow/handoff/liberty.tcl > /dev/null || { tail -20 $(HANDOFF_WORK)/oolong_pie_$(1).lib.log; exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_liberty,$(corner))))

# ----------------------------------------------------------------------------
# Stand-alone constraints of each level, mode and corner
# ----------------------------------------------------------------------------
# $(1) level, $(2) mode, $(3) corner
define handoff_sdc
$(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc.stamp: $(HANDOFF)/$(1)/$(1)_$(3).spef constraints/$(1).$(2).sdc \
    flow/handoff/constraints.tcl flow/handoff/setup.tcl $(HANDOFF_SETUP.$(1)) $(HANDOFF_SDC.$(1)) \
    $(if $(filter oolong_pie,$(1)),$(HANDOFF)/pie_tile/pie_tile_$(3).lib) FORCE
	$$(call stamp,$(HANDOFF_FINAL.$(1)) $$(filter-out FORCE,$$^),$$(LAYOUT))

$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc.stamp
	FLOW_LEVEL=$(1) FLOW_BUILD=$(HANDOFF_BUILD.$(1)) FLOW_THREADS=$$(THREADS) FLOW_HANDOFF=$(HANDOFF) \
	  FLOW_CORNER=$(call handoff_upper,$(3)) FLOW_MODE=$(2) $$(call LAYOUT,$(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc) \
	  flow/handoff/constraints.tcl > /dev/null || { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc.log; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
# Tile pin order
# ----------------------------------------------------------------------------
$(HANDOFF_WORK)/pie_tile_pins.stamp: $(HANDOFF)/pie_tile/pie_tile.lef flow/handoff/pin_order.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT))

$(HANDOFF)/pie_tile/pie_tile_pins.csv: $(HANDOFF_WORK)/pie_tile_pins.stamp
	FLOW_LEF=$(HANDOFF)/pie_tile/pie_tile.lef FLOW_PINS=$@ $(call LAYOUT,$(HANDOFF_WORK)/pie_tile_pins) \
	  flow/handoff/pin_order.tcl > /dev/null || { tail -20 $(HANDOFF_WORK)/pie_tile_pins.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
HANDOFF_FILES := $(addprefix $(HANDOFF)/,pie_tile/pie_tile.gds pie_tile/pie_tile.lef oolong_pie/oolong_pie.gds) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/pie_tile/pie_tile_$(corner).lib) \
                 $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).v \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef \
                     $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc))) \
                 $(HANDOFF)/oolong_pie/oolong_pie.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/oolong_pie/oolong_pie_$(corner).lib) \
                 $(HANDOFF)/pie_tile/pie_tile_pins.csv

handoff: $(HANDOFF_FILES)
	@ls -l --time-style=+%F\ %T $(HANDOFF_FINAL.pie_tile) $(HANDOFF_FINAL.oolong_pie) \
	  | awk '{print "from   " $$6 " " $$7 "  " $$8}'
	@echo "hand-off: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"
