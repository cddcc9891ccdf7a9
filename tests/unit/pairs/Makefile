# ============================================================================
# Makefile : unit benches of the pair pipelines
# ============================================================================
# make -f tests/unit/pairs/Makefile [unit-pairs | unit-pairs-full | ...]

PAIRS_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PAIRS_ROOT := $(abspath $(PAIRS_DIR)/../../..)
PAIRS_WORK ?= $(PAIRS_ROOT)/build/pairs/unit
PAIRS_SEED ?= 1
PYTHON     ?= python3
VERILATOR  ?= verilator

PAIRS_COMMON     := $(addprefix $(PAIRS_ROOT)/,rtl/pie_pkg.sv rtl/pie_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv)
PAIRS_FULL_RTL   := $(PAIRS_COMMON) $(addprefix $(PAIRS_ROOT)/rtl/,pie_near_table.sv pie_pair_full.sv)
PAIRS_NARROW_RTL := $(PAIRS_COMMON) $(addprefix $(PAIRS_ROOT)/rtl/,pie_narrow_table.sv pie_pair_narrow.sv)
PAIRS_VECTORS    := $(PAIRS_DIR)/pair_vectors.py $(wildcard $(PAIRS_ROOT)/model/pie_model.py)

.PHONY: unit-pairs unit-pairs-full unit-pairs-narrow unit-pairs-bad unit-pairs-clean

unit-pairs: unit-pairs-full unit-pairs-narrow unit-pairs-bad

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
# The bad set carries one wrong expected force, which its bench must report.
$(PAIRS_WORK)/full.hex $(PAIRS_WORK)/narrow.hex: $(PAIRS_WORK)/%.hex: $(PAIRS_VECTORS)
	$(PYTHON) $(PAIRS_DIR)/pair_vectors.py $* $@ --seed $(PAIRS_SEED)

$(PAIRS_WORK)/full_bad.hex $(PAIRS_WORK)/narrow_bad.hex: $(PAIRS_WORK)/%_bad.hex: $(PAIRS_VECTORS)
	$(PYTHON) $(PAIRS_DIR)/pair_vectors.py $* $@ --seed $(PAIRS_SEED) --corrupt 100

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
$(PAIRS_WORK)/full/sim: $(PAIRS_FULL_RTL) $(PAIRS_DIR)/pie_pair_full_tb.sv
	mkdir -p $(PAIRS_WORK)
	$(VERILATOR) --binary --timing -j 2 --timescale 1ns/1ps --top-module pie_pair_full_tb \
	  --Mdir $(PAIRS_WORK)/full -o sim $^ > $(PAIRS_WORK)/full_build.log 2>&1

$(PAIRS_WORK)/narrow/sim: $(PAIRS_NARROW_RTL) $(PAIRS_DIR)/pie_pair_narrow_tb.sv
	mkdir -p $(PAIRS_WORK)
	$(VERILATOR) --binary --timing -j 2 --timescale 1ns/1ps --top-module pie_pair_narrow_tb \
	  --Mdir $(PAIRS_WORK)/narrow -o sim $^ > $(PAIRS_WORK)/narrow_build.log 2>&1

unit-pairs-full: $(PAIRS_WORK)/full/sim $(PAIRS_WORK)/full.hex
	$< +vectors=$(PAIRS_WORK)/full.hex > $(PAIRS_WORK)/full.log
	grep -qx "BENCH PASS" $(PAIRS_WORK)/full.log
	! grep -q "BENCH FAIL" $(PAIRS_WORK)/full.log

unit-pairs-narrow: $(PAIRS_WORK)/narrow/sim $(PAIRS_WORK)/narrow.hex
	$< +vectors=$(PAIRS_WORK)/narrow.hex > $(PAIRS_WORK)/narrow.log
	grep -qx "BENCH PASS" $(PAIRS_WORK)/narrow.log
	! grep -q "BENCH FAIL" $(PAIRS_WORK)/narrow.log

unit-pairs-bad: $(PAIRS_WORK)/full/sim $(PAIRS_WORK)/narrow/sim $(PAIRS_WORK)/full_bad.hex $(PAIRS_WORK)/narrow_bad.hex
	! $(PAIRS_WORK)/full/sim +vectors=$(PAIRS_WORK)/full_bad.hex > $(PAIRS_WORK)/full_bad.log 2>&1
	grep -q "^MISMATCH" $(PAIRS_WORK)/full_bad.log
	! $(PAIRS_WORK)/narrow/sim +vectors=$(PAIRS_WORK)/narrow_bad.hex > $(PAIRS_WORK)/narrow_bad.log 2>&1
	grep -q "^MISMATCH" $(PAIRS_WORK)/narrow_bad.log
	@echo "both benches fail on a wrong expected force"

unit-pairs-clean:
	rm -rf $(PAIRS_WORK)
