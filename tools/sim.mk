# ============================================================================
# sim.mk : top-level bench runs on the four-state simulator
# ============================================================================
# make -f tools/sim.mk sim            every run of tb/bench.mk, with a time table
# make -f tools/sim.mk sim-registers  one run

SIM_MAKEFILE := $(lastword $(MAKEFILE_LIST))

include $(dir $(SIM_MAKEFILE))../tb/bench.mk

SIM_BUILD    ?= build/bench/poppy
POPPY        ?= poppy
SIM_LIST     := $(SIM_BUILD)/files.f
SIM_POPPY     = $(BENCH_PIN) $(POPPY) sim -f $(SIM_LIST) --top $(BENCH_TOP) --timescale 1ns/1ps \
                --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(SIM_BUILD)/cache

.PHONY: sim $(addprefix sim-,$(BENCH_RUNS))

# The list is rewritten only when the sources change
$(SIM_LIST): $(BENCH_FILES)
	@mkdir -p $(SIM_BUILD)
	printf '%s\n' $(BENCH_FILES) > $@

$(addprefix sim-,$(BENCH_RUNS)): sim-%: $(SIM_LIST) $(BENCH_DATA)
	@start=$$(date +%s.%N); \
	$(SIM_POPPY) $(BENCH_ARGS_$*) $(BENCH_PERIOD) > $(SIM_BUILD)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	printf '%-14s %6.2f s  %s\n' $* $$(echo "$$end - $$start" | bc) \
	  "$$(grep -v '^- ' $(SIM_BUILD)/$*.log | tail -1)" | tee $(SIM_BUILD)/$*.time
	@$(call bench_judge,$(SIM_BUILD)/$*.log) || { grep 'BENCH FAIL' $(SIM_BUILD)/$*.log | head -20; exit 1; }

sim: $(SIM_LIST)
	@failed=0; \
	for run in $(BENCH_RUNS); do $(MAKE) -s -f $(SIM_MAKEFILE) sim-$$run || failed=1; done; \
	grep -h '^FIGURE' $(SIM_BUILD)/*.log; \
	awk '{ total += $$2 } END { printf "all runs       %6.2f s\n", total }' \
	  $(addprefix $(SIM_BUILD)/,$(addsuffix .time,$(BENCH_RUNS))); \
	exit $$failed
