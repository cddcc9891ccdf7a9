# ============================================================================
# check_sim.mk : simulator command of the reset check
# ============================================================================
# The reset check needs four states, which poppy keeps and Verilator does not.

POPPY       ?= poppy
RESET_X_SIM  = $(POPPY) sim --top reset_x_tb --timescale 1ns/1ps --threads 1 --build-threads $(CHECK_JOBS)
