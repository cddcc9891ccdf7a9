# ============================================================================
# unit_pairs.mk : pair pipeline unit benches on the simulator
# ============================================================================
# make -f tools/unit_pairs.mk unit-pairs-poppy

include $(dir $(lastword $(MAKEFILE_LIST)))../tests/unit/pairs/Makefile

POPPY         ?= poppy
PAIRS_THREADS ?= 2
PAIRS_POPPY    = $(POPPY) sim --threads $(PAIRS_THREADS) --build-threads $(PAIRS_THREADS) \
                 --cache $(PAIRS_WORK)/poppy_cache --timescale 1ns/1ps

.PHONY: unit-pairs-poppy unit-pairs-poppy-full unit-pairs-poppy-narrow unit-pairs-poppy-bad

unit-pairs-poppy: unit-pairs-poppy-full unit-pairs-poppy-narrow unit-pairs-poppy-bad

unit-pairs-poppy-full: $(PAIRS_WORK)/full.hex
	$(PAIRS_POPPY) --top pie_pair_full_tb $(PAIRS_FULL_RTL) $(PAIRS_DIR)/pie_pair_full_tb.sv \
	  +vectors=$< > $(PAIRS_WORK)/poppy_full.log 2>&1
	grep -qx "BENCH PASS" $(PAIRS_WORK)/poppy_full.log
	! grep -q "BENCH FAIL" $(PAIRS_WORK)/poppy_full.log

unit-pairs-poppy-narrow: $(PAIRS_WORK)/narrow.hex
	$(PAIRS_POPPY) --top pie_pair_narrow_tb $(PAIRS_NARROW_RTL) $(PAIRS_DIR)/pie_pair_narrow_tb.sv \
	  +vectors=$< > $(PAIRS_WORK)/poppy_narrow.log 2>&1
	grep -qx "BENCH PASS" $(PAIRS_WORK)/poppy_narrow.log
	! grep -q "BENCH FAIL" $(PAIRS_WORK)/poppy_narrow.log

unit-pairs-poppy-bad: $(PAIRS_WORK)/full_bad.hex $(PAIRS_WORK)/narrow_bad.hex
	! $(PAIRS_POPPY) --top pie_pair_full_tb $(PAIRS_FULL_RTL) $(PAIRS_DIR)/pie_pair_full_tb.sv \
	  +vectors=$(PAIRS_WORK)/full_bad.hex > $(PAIRS_WORK)/poppy_full_bad.log 2>&1
	grep -q "^MISMATCH" $(PAIRS_WORK)/poppy_full_bad.log
	! $(PAIRS_POPPY) --top pie_pair_narrow_tb $(PAIRS_NARROW_RTL) $(PAIRS_DIR)/pie_pair_narrow_tb.sv \
	  +vectors=$(PAIRS_WORK)/narrow_bad.hex > $(PAIRS_WORK)/poppy_narrow_bad.log 2>&1
	grep -q "^MISMATCH" $(PAIRS_WORK)/poppy_narrow_bad.log
	@echo "both benches fail on a wrong expected force"
