# ============================================================================
# checks.mk : layout tool command of the flat timing checks
# ============================================================================
# The checks time the whole design in the layout tool, which takes
# OpenROAD's commands and reads the flat netlist several times faster.

LAYPNR       ?= laypnr
CHECK_LAYOUT  = $(LAYPNR) -no_init -no_splash -threads $(1) -exit
