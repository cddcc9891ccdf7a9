# ============================================================================
# eco.mk : release 1.1 functional ECO on the routed 1.0 top
# ============================================================================

.PHONY: eco-sources synth-eco patch-eco route-eco gds-eco eco check-eco-base

ECO_SOURCES := build/eco
ECO_BUILD   := build/oolong_pie_eco
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

eco-sources: $(ECO_SOURCES)/sources.stamp
synth-eco: $(ECO_BUILD)/synth.v
patch-eco: $(ECO_BUILD)/patch.tcl
route-eco: $(ECO_BUILD)/final.odb
gds-eco: $(ECO_BUILD)/oolong_pie.gds
eco: gds-eco

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------
# The rebuilt 1.0 layouts must be those of release 1.0, byte for byte
check-eco-base:
	@sha256sum --check --strict eco/base.sha256

# ----------------------------------------------------------------------------
# Patched copies of the RTL and the testbench
# ----------------------------------------------------------------------------
# The released rtl/ and tb/ stay as they are; their copies under build/eco
# take the patches. The stamp changes only when a source or patch does.
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/*.mk) $(wildcard tb/models/*.sv))

$(ECO_SOURCES)/inputs.stamp: $(ECO_BASE_FILES) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_BASE_FILES) $(ECO_PATCHES),patch)

$(ECO_SOURCES)/sources.stamp: $(ECO_SOURCES)/inputs.stamp
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	cd $(ECO_SOURCES) && for patch in $(ECO_PATCHES); do patch -s -p1 < $(CURDIR)/$$patch || exit 1; done
	cp $< $@

ECO_RTL = $(ECO_SOURCES)/rtl/pie_pkg.sv \
          $(filter-out $(ECO_SOURCES)/rtl/pie_pkg.sv,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv)))

# The release 1.1 sources as the design file names them: the released files
# that the patch leaves alone, and the patched copies of the rest
ECO_CHANGED := oolong_pie.sv pie_crossbar.sv pie_reg_port.sv pie_near_counter.sv
ECO_TOP_RTL := rtl/pie_pkg.sv \
               $(filter-out rtl/pie_pkg.sv $(addprefix rtl/,$(ECO_CHANGED)),$(sort $(wildcard rtl/*.sv))) \
               $(addprefix $(ECO_SOURCES)/rtl/,$(ECO_CHANGED))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same script and views as the released top. Its netlist is the one that
# the ECO'd layout is proved against.
SYNTH_ECO = $(call TOP_SYNTH,$(ECO_BUILD)/synth) constraints/oolong_pie.flow.sdc \
            $(ECO_BUILD) $(TOP_THREADS) $(TOP_BUILD)/views/pie_tile_ss.lib $(ECO_RTL)

$(ECO_BUILD)/synth.stamp: $(ECO_SOURCES)/sources.stamp $(TOP_SDC) $(TOP_SYNTH_SCRIPT) $(TOP_VIEWS) FORCE
	$(call stamp,$(ECO_SOURCES)/sources.stamp $(TOP_SDC) $(TOP_SYNTH_SCRIPT) $(TOP_VIEWS),synth)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	$(SYNTH_ECO) > $(ECO_BUILD)/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	@cat $(ECO_BUILD)/synth_results.txt

# ----------------------------------------------------------------------------
# Patch of the routed top
# ----------------------------------------------------------------------------
# The routed 1.0 top's netlist against the patched synthesis: the changed
# registers' cones, as commands for the ECO stage
ECO_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ECO_LIBS    := $(foreach vt,LVT SLVT RVT,\
                 $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(foreach kind,SIMPLE AO OA,$(ECO_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_211120.lib.gz))
ECO_MACROS  := pie_tile:broadcast_stop,partial_valid,partial_kind,partial_data,xbar_out_valid,xbar_out_data,scan_out \
               fakeram_256x128:rd_out

$(ECO_BUILD)/base.v: $(TOP_BUILD)/final.odb flow/lib/netlist.tcl
	@mkdir -p $(@D)
	FLOW_ODB=$< FLOW_NETLIST=$@ $(call TOP_LAYOUT,$(ECO_BUILD)/base) flow/lib/netlist.tcl \
	  > /dev/null || { tail -5 $(ECO_BUILD)/base.log; exit 1; }

$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/base.v $(ECO_BUILD)/synth.v eco/cone_patch.py
	python3 eco/cone_patch.py --base $(ECO_BUILD)/base.v --new $(ECO_BUILD)/synth.v \
	  $(addprefix --lib ,$(ECO_LIBS)) $(addprefix --macro ,$(ECO_MACROS)) \
	  --out $@ --report $(ECO_BUILD)/patch.rpt

# ----------------------------------------------------------------------------
# ECO stage and GDS
# ----------------------------------------------------------------------------
ECO_ENV := FLOW_BUILD=$(TOP_BUILD) FLOW_ECO=$(ECO_BUILD) FLOW_PATCH=$(ECO_BUILD)/patch.tcl FLOW_THREADS=$(TOP_THREADS)

$(ECO_BUILD)/final.stamp: $(TOP_BUILD)/final.odb $(ECO_BUILD)/patch.tcl flow/oolong_pie/eco.tcl \
                          flow/lib/eco_patch.tcl $(TOP_SETUP) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(call TOP_LAYOUT,$(ECO_BUILD)/eco))

# The top's views of the tile go along, for the scripts that read the ECO'd
# top as a build of its own
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	rm -rf $(ECO_BUILD)/views && cp -r $(TOP_BUILD)/views $(ECO_BUILD)/views
	$(ECO_ENV) $(call TOP_LAYOUT,$(ECO_BUILD)/eco) flow/oolong_pie/eco.tcl \
	  > /dev/null || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	@cat $(ECO_BUILD)/eco.rpt

$(ECO_BUILD)/final.def: $(ECO_BUILD)/final.odb ;

# Static drop of the ECO'd top, as the top's own analysis
$(ECO_BUILD)/ir_final.rpt: $(ECO_BUILD)/final.odb flow/oolong_pie/ir.tcl
	FLOW_STAGE=final FLOW_BUILD=$(ECO_BUILD) FLOW_THREADS=$(TOP_THREADS) \
	  $(call TOP_LAYOUT,$(ECO_BUILD)/ir_final) flow/oolong_pie/ir.tcl \
	  > /dev/null || { tail -20 $(ECO_BUILD)/ir_final.log; exit 1; }
	@cat $@

$(ECO_BUILD)/oolong_pie.gds: $(ECO_BUILD)/final.odb tools/top_gds.py $(TOP_BUILD)/gds.stamp
	$(call TOP_GDS,$(ECO_BUILD)/final.def,$(TOP_LEFS),$(TOP_CELL_GDS),$(TOP_EMPTY),$@) \
	  > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	@tail -1 $(ECO_BUILD)/gds.log

# ----------------------------------------------------------------------------
# Equivalence of the ECO'd top
# ----------------------------------------------------------------------------
# The routed ECO against the patched RTL with scan_en held low. The tiles are
# boxed in the reference and the SRAMs are library cells, so both are compared
# at their pins. The patched synthesis lends its stages as hints.
.PHONY: equiv-eco test-equiv-eco

ECO_EQ         := $(EQ_BUILD)/eco
ECO_EQ_FAULT   := $(EQ_BUILD)/eco_fault
ECO_EQ_JOB     := $(TOP)_eco
ECO_EQ_MACROS  := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
ECO_EQ_CASE    := $(EQ_CASES)/near_count_input.tcl
ECO_EQ_SOURCES := $(filter rtl/%,$(ECO_TOP_RTL)) $(ECO_SOURCES)/sources.stamp $(call EQ_JOB,$(ECO_EQ_JOB)) \
                  tools/drop_ports.py

equiv-eco: $(ECO_EQ)/$(EQ_RESULT)

# $(1) job folder, $(2) netlist
define eco_equiv_inputs
@rm -rf $(1)/eq && mkdir -p $(1)/eq
$(call EQ_REFERENCE,$(1),$(TOP),scan_out,$(ECO_TOP_RTL),$(TILE),$(ECO_EQ_MACROS)) > $(1)/reference.log 2>&1 \
  || { tail -5 $(1)/reference.log; exit 1; }
$(call EQ_NETLIST,$(1),$(TOP),scan_out,$(2))
$(call EQ_HINTS,$(1),$(ECO_BUILD),boxes)
endef

# Taps and fill have no function and leave the netlist
$(ECO_EQ)/layout.v: $(ECO_BUILD)/final.odb flow/lib/netlist.tcl
	@mkdir -p $(@D)
	FLOW_ODB=$< FLOW_NETLIST=$@ $(call LAYOUT,$(@D)/netlist) flow/lib/netlist.tcl \
	  > /dev/null || { tail -5 $(@D)/netlist.log; exit 1; }

$(ECO_EQ)/$(EQ_RESULT): $(ECO_EQ)/layout.v $(ECO_BUILD)/synth.v $(ECO_EQ_SOURCES)
	$(call eco_equiv_inputs,$(ECO_EQ),$<)
	$(call EQ_CHECK,$(ECO_EQ),$(ECO_EQ_JOB)) > $(ECO_EQ)/equiv.out 2>&1 \
	  || { $(call EQ_VERDICT,$(ECO_EQ)/equiv.out); tail -3 $(ECO_EQ)/equiv.out; exit 1; }
	@$(call EQ_VERDICT,$(ECO_EQ)/equiv.out)

# A copy of the ECO'd database takes one wrong connection in a copied cone
# and goes through the same job. Only a difference found counts as caught.
test-equiv-eco: $(ECO_BUILD)/final.odb $(ECO_BUILD)/synth.v $(ECO_EQ_SOURCES) flow/lib/netlist.tcl \
                $(ECO_EQ_CASE) tests/checks/equiv_fault.tcl
	@rm -rf $(ECO_EQ_FAULT) && mkdir -p $(ECO_EQ_FAULT)
	@CASE_IN=$(ECO_BUILD)/final.odb CASE_OUT=$(ECO_EQ_FAULT)/final.odb CASE_SCRIPT=$(ECO_EQ_CASE) \
	  $(call LAYOUT,$(ECO_EQ_FAULT)/plant) tests/checks/equiv_fault.tcl > /dev/null \
	  || { tail -3 $(ECO_EQ_FAULT)/plant.log; echo "near-count input: not planted"; exit 1; }
	@grep '^planted' $(ECO_EQ_FAULT)/plant.log
	@FLOW_ODB=$(ECO_EQ_FAULT)/final.odb FLOW_NETLIST=$(ECO_EQ_FAULT)/final.v \
	  $(call LAYOUT,$(ECO_EQ_FAULT)/netlist) flow/lib/netlist.tcl > /dev/null \
	  || { tail -3 $(ECO_EQ_FAULT)/netlist.log; exit 1; }
	$(call eco_equiv_inputs,$(ECO_EQ_FAULT),$(ECO_EQ_FAULT)/final.v)
	@$(call EQ_CHECK,$(ECO_EQ_FAULT),$(ECO_EQ_JOB)) > $(ECO_EQ_FAULT)/equiv.out 2>&1; \
	  status=$$?; \
	  $(call EQ_VERDICT,$(ECO_EQ_FAULT)/equiv.out); \
	  [ $$status = $(EQ_DIFFERENT) ] && echo "near-count input: caught" \
	  || { echo "near-count input: missed (exit $$status)"; exit 1; }

# ----------------------------------------------------------------------------
# Frozen table of the sign-off
# ----------------------------------------------------------------------------
# The committed table lists the cells that the ECO stage removed; a new
# patch that removes others needs it written again and committed.
.PHONY: frozen-eco
frozen-eco: $(ECO_BUILD)/final.odb eco/frozen_table.py
	python3 eco/frozen_table.py --removed $(ECO_BUILD)/removed.txt --start $(TOP_BUILD)/final.def \
	  --out signoff/oolong_pie_eco.frozen.toml

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The ECO'd top with its added cells in red and the removed ones in blue,
# whole and around the new registers, committed under doc/
ECO_PICTURE = $(PYTHON_EXE) eco/eco_picture.py --def $(ECO_BUILD)/final.def --base $(TOP_BUILD)/final.def \
              --added $(ECO_BUILD)/added.txt --removed $(ECO_BUILD)/removed.txt \
              $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(TOP_LEFS)))

.PHONY: picture-eco
picture-eco: $(ECO_BUILD)/final.odb eco/eco_picture.py
	$(ECO_PICTURE) --pixel 0.5 --out doc/layout_eco.png
	$(ECO_PICTURE) --pixel 0.1 --window 60,180,200,260 --out doc/layout_eco_spine.png

# ----------------------------------------------------------------------------
# Planted faults of the near-pair count
# ----------------------------------------------------------------------------
# Each case of tests/cases/eco_bench must fail its bench run on the patched
# sources. The script builds the bench once for each case, about 90 minutes
# on two cores, so it stays out of CI.
.PHONY: test-eco-bench
test-eco-bench: $(ECO_SOURCES)/sources.stamp
	CHECK_CORES=$(CHECK_CORES) CHECK_BUILD=$(CHECK_BUILD) \
	  tests/checks/eco_bench_cases.sh $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
