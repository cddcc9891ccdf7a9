# ============================================================================
# unit_top.mk : lint, elaboration and development benches of the top level
# ============================================================================
# Run from the project's root: make -f tools/unit_top.mk unit-top

.PHONY: unit-top unit-top-lint unit-top-elab unit-top-verilator unit-top-poppy

UNIT_TOP_BUILD   ?= build/top/unit
UNIT_TOP_THREADS ?= 4
VERILATOR        ?= verilator
POPPY            ?= poppy
YOSYS            ?= yosys

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
UNIT_TOP_RTL  := $(addprefix rtl/,pie_pkg.sv pie_clock_gate.sv pie_sync.sv pie_reset_sync.sv \
                   pie_sram.sv pie_gated_register.sv pie_fifo.sv pie_shift_fifo.sv \
                   pie_port_buffer.sv pie_crossbar.sv pie_feeder.sv pie_load_unit.sv \
                   pie_reduction.sv pie_sum_unit.sv pie_reg_port.sv oolong_pie.sv)
UNIT_TILE_RTL := $(filter-out $(UNIT_TOP_RTL),$(sort $(wildcard rtl/*.sv)))
UNIT_MODELS   := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv
UNIT_XBAR_RTL := $(addprefix rtl/,pie_pkg.sv pie_clock_gate.sv pie_gated_register.sv pie_crossbar.sv)

UNIT_XBAR_TB  := tests/unit/top/pie_crossbar_tb.sv
UNIT_TOP_TB   := tests/unit/top/oolong_pie_unit_tb.sv
UNIT_XBAR_RUNS := +seed=1 +seed=2+load=40 +seed=3+load=100

VERILATOR_BENCH = $(VERILATOR) --binary --timing --assert -j $(UNIT_TOP_THREADS) -Wno-fatal

# A run passes when its last line, the simulator's own report aside, is
# BENCH PASS and no line reports a failure.
define bench_verdict
	@grep -v '^- ' $(1) | tail -n 1 | grep -q '^BENCH PASS' \
	  && ! grep -q -E 'BENCH FAIL|%Error|ERROR|Assertion failed' $(1) \
	  || { tail -20 $(1); exit 1; }
endef

unit-top: unit-top-lint unit-top-elab unit-top-verilator unit-top-poppy

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
# A warning in the top's files fails, those of the tile are left to its
# owner. Any other end of the run, such as a missing tool, fails too.
UNIT_LINT_LOG   := $(UNIT_TOP_BUILD)/lint.log
UNIT_LINT_FILES := $(foreach file,$(UNIT_TOP_RTL),-e $(file))

unit-top-lint:
	@mkdir -p $(UNIT_TOP_BUILD)
	@$(VERILATOR) --lint-only -Wall tools/unit_top.vlt $(UNIT_TOP_RTL) $(UNIT_TILE_RTL) $(UNIT_MODELS) \
	  --top-module oolong_pie > $(UNIT_LINT_LOG) 2>&1; status=$$?; \
	if grep -E '^%(Warning|Error)-' $(UNIT_LINT_LOG) | grep -F $(UNIT_LINT_FILES); then \
	  echo "lint: warnings in the top's files"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] && ! grep -q '^%Error: Exiting due to [0-9]* warning' $(UNIT_LINT_LOG); then \
	  tail -20 $(UNIT_LINT_LOG); exit 1; \
	fi; \
	echo "lint: no warning in the top's files"

# ----------------------------------------------------------------------------
# Elaboration as synthesis reads it
# ----------------------------------------------------------------------------
unit-top-elab:
	@mkdir -p $(UNIT_TOP_BUILD)
	$(YOSYS) -q -l $(UNIT_TOP_BUILD)/elab.log -p "read_slang --ignore-assertions \
	  $(UNIT_TOP_RTL) $(UNIT_TILE_RTL) $(UNIT_MODELS) --top oolong_pie; hierarchy -check -top oolong_pie"
	@echo "elaboration: passed"

# ----------------------------------------------------------------------------
# Benches under Verilator and under poppy; each run must end in BENCH PASS
# ----------------------------------------------------------------------------
unit-top-verilator:
	@mkdir -p $(UNIT_TOP_BUILD)
	$(VERILATOR_BENCH) --top-module pie_crossbar_tb $(UNIT_XBAR_RTL) tb/models/ICGx1_ASAP7_75t_R.sv \
	  $(UNIT_XBAR_TB) -Mdir $(UNIT_TOP_BUILD)/xbar > $(UNIT_TOP_BUILD)/xbar_build.log 2>&1
	@for run in $(UNIT_XBAR_RUNS); do \
	  log=$(UNIT_TOP_BUILD)/xbar_run$$(echo $$run | tr '+=' '_-').log; \
	  $(UNIT_TOP_BUILD)/xbar/Vpie_crossbar_tb $$(echo $$run | sed 's/+/ +/g') > $$log 2>&1; \
	  grep -v '^- ' $$log | tail -n 1 | grep -q '^BENCH PASS' \
	    && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log || { tail -20 $$log; exit 1; }; \
	  echo "crossbar $$run: BENCH PASS"; \
	done
	$(VERILATOR_BENCH) --top-module oolong_pie_unit_tb $(UNIT_TOP_RTL) $(UNIT_TILE_RTL) $(UNIT_MODELS) \
	  $(UNIT_TOP_TB) -Mdir $(UNIT_TOP_BUILD)/top > $(UNIT_TOP_BUILD)/top_build.log 2>&1
	-$(UNIT_TOP_BUILD)/top/Voolong_pie_unit_tb +seed=1 > $(UNIT_TOP_BUILD)/top_run.log 2>&1
	$(call bench_verdict,$(UNIT_TOP_BUILD)/top_run.log)
	@echo "top +seed=1: BENCH PASS"

unit-top-poppy:
	@mkdir -p $(UNIT_TOP_BUILD)
	@for run in $(UNIT_XBAR_RUNS); do \
	  log=$(UNIT_TOP_BUILD)/poppy_xbar$$(echo $$run | tr '+=' '_-').log; \
	  $(POPPY) sim --top pie_crossbar_tb $(UNIT_XBAR_RTL) tb/models/ICGx1_ASAP7_75t_R.sv $(UNIT_XBAR_TB) \
	    $$(echo $$run | sed 's/+/ +/g') > $$log 2>&1; \
	  grep -v '^- ' $$log | tail -n 1 | grep -q '^BENCH PASS' \
	    && ! grep -q -E 'BENCH FAIL|ERROR' $$log || { tail -20 $$log; exit 1; }; \
	  echo "crossbar $$run under poppy: BENCH PASS"; \
	done
	-$(POPPY) sim --top oolong_pie_unit_tb $(UNIT_TOP_RTL) $(UNIT_TILE_RTL) $(UNIT_MODELS) $(UNIT_TOP_TB) \
	  +seed=1 > $(UNIT_TOP_BUILD)/poppy_top.log 2>&1
	$(call bench_verdict,$(UNIT_TOP_BUILD)/poppy_top.log)
	@echo "top +seed=1 under poppy: BENCH PASS"
