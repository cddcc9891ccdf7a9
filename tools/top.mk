# ============================================================================
# top.mk : tool commands of the top flow
# ============================================================================
# The top runs beside the tile flow on cores of its own.

TOP_THREADS ?= 4
TOP_CORES   ?= 11-14
TOP_PIN      = taskset -c $(TOP_CORES)

# ----------------------------------------------------------------------------
# Synthesis with boxed tiles
# ----------------------------------------------------------------------------
TOP_SYNTH_SCRIPT := tools/top_synth.tcl
TOP_SYNTH         = $(TOP_PIN) $(GATESYN) --run-record $(1).run.json $(TOP_SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Layout and pictures
# ----------------------------------------------------------------------------
TOP_LAYOUT   = $(TOP_PIN) $(LAYPNR) -no_init -no_splash -threads $(TOP_THREADS) -log $(1).log -exit
OPENROAD    ?= openroad
TOP_PICTURE  = QT_QPA_PLATFORM=offscreen $(TOP_PIN) $(OPENROAD) -no_init -no_splash -exit
