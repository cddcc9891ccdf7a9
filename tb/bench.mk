# ============================================================================
# bench.mk : top-level bench runs in Verilator
# ============================================================================
# make -f tb/bench.mk bench            every run, with a time table
# make -f tb/bench.mk bench-registers  one run

BENCH_MAKEFILE := $(lastword $(MAKEFILE_LIST))
BENCH_BUILD   ?= build/bench/verilator
BENCH_THREADS ?= 4
BENCH_CORES   ?= 7-10
BENCH_PIN      = taskset -c $(BENCH_CORES)
VERILATOR     ?= verilator

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
BENCH_TOP    := oolong_pie_tb
BENCH_RTL    := rtl/pie_pkg.sv $(filter-out rtl/pie_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
BENCH_OWN    := tb/pie_bench_pkg.sv tb/pie_bench_hold_check.sv tb/oolong_pie_tb.sv
BENCH_FILES  := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_OWN)
BENCH_DATA   := $(sort $(wildcard tests/cases/*/*.hex))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The clk period is added last to every run, as the sign-off runs do.
BENCH_PERIOD := +period_ns=0.909
BENCH_RUNS   := workload backpressure registers reset_clk reset_cfg cluster sorted \
                back_to_back sweeps edges faces

BENCH_ARGS_workload     := +test=workload
BENCH_ARGS_backpressure := +test=backpressure +seed=2
BENCH_ARGS_registers    := +test=registers +seed=3
BENCH_ARGS_reset_clk    := +test=reset_clk +seed=4
BENCH_ARGS_reset_cfg    := +test=reset_cfg +seed=5
BENCH_ARGS_cluster      := +test=cluster
BENCH_ARGS_sorted       := +test=sorted
BENCH_ARGS_back_to_back := +test=back_to_back +seed=6
BENCH_ARGS_sweeps       := +test=sweeps +seed=7
BENCH_ARGS_edges        := +test=edges
BENCH_ARGS_faces        := +test=faces

# A run passes when its last line before the simulator's own report is
# BENCH PASS, with no failure, error or assertion anywhere in the log.
define bench_judge
	grep -v '^- ' $(1) | tail -1 | grep -qx 'BENCH PASS' \
	  && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|\$$error' $(1)
endef

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
BENCH_BIN := $(BENCH_BUILD)/obj/V$(BENCH_TOP)

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	$(BENCH_PIN) $(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/obj $(BENCH_FILES) \
	  > $(BENCH_BUILD)/build.log 2>&1 || { grep -A4 '%Error' $(BENCH_BUILD)/build.log | head -40; exit 1; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN) $(BENCH_DATA)
	@start=$$(date +%s.%N); \
	$(BENCH_PIN) $(BENCH_BIN) $(BENCH_ARGS_$*) $(BENCH_PERIOD) > $(BENCH_BUILD)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	printf '%-14s %6.2f s  %s\n' $* $$(echo "$$end - $$start" | bc) \
	  "$$(grep -v '^- ' $(BENCH_BUILD)/$*.log | tail -1)" | tee $(BENCH_BUILD)/$*.time
	@$(call bench_judge,$(BENCH_BUILD)/$*.log) || { grep 'BENCH FAIL' $(BENCH_BUILD)/$*.log | head -20; exit 1; }

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do $(MAKE) -s -f $(BENCH_MAKEFILE) bench-$$run || failed=1; done; \
	grep -h '^FIGURE' $(BENCH_BUILD)/*.log; \
	awk '{ total += $$2 } END { printf "all runs       %6.2f s\n", total }' \
	  $(addprefix $(BENCH_BUILD)/,$(addsuffix .time,$(BENCH_RUNS))); \
	exit $$failed
