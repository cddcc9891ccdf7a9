# ============================================================================
# flow.mk : tool commands and options of the block flow
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8
CORES        ?= 3-10
PIN           = taskset -c $(CORES)

export PLATFORM_DIR

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(1) run record stem; the script takes top, SDC, folder, threads, sources
GATESYN      ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH         = $(PIN) $(GATESYN) --run-record $(1).run.json $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(1) log stem; the script follows
LAYPNR       ?= laypnr
LAYOUT        = $(PIN) $(LAYPNR) -no_init -no_splash -threads $(THREADS) -log $(1).log -exit

# ----------------------------------------------------------------------------
# Layout stream
# ----------------------------------------------------------------------------
# KLayout merges the routed DEF with the cells' own layouts under the
# platform's layer map; $(1) flavours of the cells, L, SL or R
PYTHON_EXE   ?= python3
STREAM        = $(PIN) $(PYTHON_EXE) tools/def2gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
                --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,$(1),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(foreach flavour,$(1),--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# A whole run takes up to 36 GB, so runs wait for each other on a lock that
# lies beside the build area.
SIGNOFF      ?= signoff
SIGNOFF_LOCK ?= $(dir $(realpath build))signoff.lock
SIGNOFF_RUN   = $(PIN) flock $(SIGNOFF_LOCK) $(SIGNOFF) run

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The reference leaves out the scan outputs, and a copy of the netlist keeps
# them as wires. eqcheck refuses links and inputs in its own folder, so a job
# runs in the physical path of its folder with its inputs in eq/ below it.
# Synthesis leaves its stages as hints, which speed the search several times
# over and are not believed. Only exit status 0 is a proof, and 1
# (EQ_DIFFERENT) is a difference found.
# $(1) job folder, $(2) top, $(3) scan outputs, $(4) sources or netlist;
# EQ_REFERENCE takes boxed modules as $(5) and macro libraries as $(6),
# EQ_HINTS the synthesis folder as $(2), EQ_VERDICT the job's output
# The stages of a synthesis with boxed modules instance them without a
# definition, and eqcheck then leaves out every hint, so EQ_HINTS given a
# third word (boxes) appends the reference's box file to each stage.
EQCHECK      ?= eqcheck
EQ_LIB        = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
EQ_REFERENCE  = $(PIN) $(GATESYN) ref --threads $(THREADS) --top $(2) $(addprefix --lib ,$(EQ_LIB) $(6)) \
                $(addprefix --blackbox ,$(5)) --remove-port $(3) \
                -o $(1)/eq/ref.v --findings $(1)/eq/ref.found $(4)
EQ_NETLIST    = python3 tools/drop_ports.py $(4) $(1)/eq/net.v $(3)
EQ_HINTS      = rm -rf $(1)/eq/stages && cp -r $(2)/stages $(1)/eq/stages \
                $(if $(3),&& for stage in $(1)/eq/stages/*.v; do cat $(1)/eq/ref.v.boxes >> $$stage; done)
EQ_JOB        = tools/$(1).eqcheck.yaml
EQ_RESULT    := eq/eqcheck.json
EQ_CHECK      = (cd -P $(1) && $(PIN) $(EQCHECK) --config $(CURDIR)/$(call EQ_JOB,$(2)))
EQ_DIFFERENT := 1
EQ_VERDICT    = sed -n 's/.*\] \(Found difference .*\|Verdict: .*\)/\1/p' $(1)

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; poppy --version; $(EQCHECK) --version; \
                $(PYTHON_EXE) -c "import klayout.db; print('klayout', klayout.db.__version__)"
