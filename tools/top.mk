# ============================================================================
# top.mk : tool commands of the top flow
# ============================================================================
# The top runs beside the tile flow on cores of its own.

TOP_THREADS ?= 6
TOP_CORES   ?= 0-2,12-14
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

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout streams the final DEF with the platform's layer map.
# $(1) DEF, $(2) LEFs, $(3) cell GDS files, $(4) cells allowed empty, $(5) output
PYTHON_EXE ?= python3
TOP_GDS     = $(TOP_PIN) $(PYTHON_EXE) tools/top_gds.py --def $(1) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
              --lef $(2) --gds $(3) --empty '$(4)' --out $(5)
