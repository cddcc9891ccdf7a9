# ============================================================================
# flow.mk : tool commands and options of the block flow
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 6

export PLATFORM_DIR

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(1) run record stem; the script takes top, SDC, folder, threads, sources
GATESYN      ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH         = $(GATESYN) --run-record $(1).run.json $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(1) log stem; the script follows
LAYPNR       ?= laypnr
LAYOUT        = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -log $(1).log -exit

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The reference leaves out the scan outputs, and so does a copy of the
# netlist. eqcheck refuses links and inputs in its own folder, so it runs in
# the build folder's real path with its inputs one folder down.
# $(1) build folder, $(2) top, $(3) scan outputs, $(4) sources
EQCHECK      ?= eqcheck
EQ_LIB        = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
EQ_REFERENCE  = $(GATESYN) ref --threads $(THREADS) --top $(2) --lib $(EQ_LIB) --remove-port $(3) \
                -o $(1)/eq/ref.v --findings $(1)/eq/ref.found $(4)
EQ_NETLIST    = python3 tools/drop_ports.py $(1)/synth.v $(1)/eq/net.v $(3)
EQ_CHECK      = cd $(realpath $(1)) && $(EQCHECK) --config $(CURDIR)/tools/$(2).eqcheck.yaml

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; poppy --version; $(EQCHECK) --version
