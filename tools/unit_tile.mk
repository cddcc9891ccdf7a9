# ============================================================================
# unit_tile.mk : tile development bench, lint and model case
# ============================================================================
# make -f tools/unit_tile.mk unit-tile

TILE_BENCH_BUILD   ?= build/unit_tile
TILE_BENCH_THREADS ?= 4

.PHONY: unit-tile unit-tile-lint unit-tile-elab unit-tile-verilator unit-tile-poppy unit-tile-case \
        unit-tile-fault

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
TILE_BENCH_OWN   := $(addprefix rtl/,pie_input_fifo.sv pie_tile_registers.sv pie_slots.sv \
                     pie_pair_test.sv pie_filter.sv pie_pair_queue.sv pie_far_issue.sv \
                     pie_leg_port.sv pie_window.sv pie_tile.sv)
TILE_BENCH_RTL   := $(addprefix rtl/,pie_pkg.sv pie_clock_gate.sv pie_gated_register.sv \
                     pie_narrow_table.sv pie_near_table.sv pie_pair_narrow.sv pie_pair_full.sv) \
                   $(TILE_BENCH_OWN)
TILE_BENCH_FILES := tb/models/ICGx1_ASAP7_75t_R.sv $(TILE_BENCH_RTL) tests/unit/tile/pie_tile_tb.sv
TILE_BENCH_CASE  := tests/cases/tile_model_pass

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# One run a word, plusargs joined by colons. Every run is made with one and
# with two narrow pipelines.
TILE_BENCH_RUNS  := test=mixed:seed=1 test=mixed:seed=2:feed_gap=40 test=burst:seed=1 \
                   test=burst:seed=3:credit_stall=20 test=passes:seed=1 \
                   test=passes:seed=2:credit_stall=30 test=edges:seed=1 test=collide:seed=1 \
                   case=$(TILE_BENCH_CASE)
TILE_BENCH_WIDTHS := 1 2

# A run passes when its last line is BENCH PASS and no assertion failed.
# Lines that open with a dash are the simulator's own closing report.
define unit_tile_judge
	grep -v '^- ' $(1) | tail -1 | grep -q '^BENCH PASS$$' && ! grep -q -i -E 'assert|%Error' $(1)
endef

unit-tile: unit-tile-lint unit-tile-elab unit-tile-verilator unit-tile-poppy unit-tile-case \
           unit-tile-fault

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
# Warnings in the pipelines are their owner's; the tile's own units must be
# clean apart from the waivers in unit_tile.vlt.
unit-tile-lint:
	@mkdir -p $(TILE_BENCH_BUILD)
	@for width in $(TILE_BENCH_WIDTHS); do \
	  verilator --lint-only -Wall -GNARROW_COUNT=$$width tools/unit_tile.vlt \
	    tb/models/ICGx1_ASAP7_75t_R.sv $(TILE_BENCH_RTL) --top-module pie_tile \
	    > $(TILE_BENCH_BUILD)/lint_$$width.log 2>&1; \
	  if grep -E '^%(Warning|Error)' $(TILE_BENCH_BUILD)/lint_$$width.log \
	     | grep -q -F $(addprefix -e ,$(TILE_BENCH_OWN)); then \
	    grep -E '^%(Warning|Error)' $(TILE_BENCH_BUILD)/lint_$$width.log; exit 1; \
	  fi; \
	  echo "lint, $$width narrow: tile units clean"; \
	done

# ----------------------------------------------------------------------------
# Elaboration as synthesis reads it
# ----------------------------------------------------------------------------
# The reader takes no property with an implication, so assertions are left out.
unit-tile-elab:
	@mkdir -p $(TILE_BENCH_BUILD)
	@for width in $(TILE_BENCH_WIDTHS); do \
	  yosys -q -l $(TILE_BENCH_BUILD)/elab_$$width.log -p "read_slang --ignore-assertions \
	    -G NARROW_COUNT=$$width tb/models/ICGx1_ASAP7_75t_R.sv $(TILE_BENCH_RTL) --top pie_tile; \
	    hierarchy -check -top pie_tile; proc; check -assert" > /dev/null \
	    || { tail -20 $(TILE_BENCH_BUILD)/elab_$$width.log; exit 1; }; \
	  echo "elaboration, $$width narrow: passed"; \
	done

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
unit-tile-verilator:
	@for width in $(TILE_BENCH_WIDTHS); do \
	  dir=$(TILE_BENCH_BUILD)/verilator_$$width; mkdir -p $$dir; \
	  verilator --binary --timing --assert -j $(TILE_BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    -GNARROW_COUNT=$$width --top-module pie_tile_tb -Mdir $$dir/obj $(TILE_BENCH_FILES) \
	    > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	  for run in $(TILE_BENCH_RUNS); do \
	    log=$$dir/$$(echo $$run | tr ':=/' '_-_').log; \
	    $$dir/obj/Vpie_tile_tb $$(echo +$$run | sed 's/:/ +/g') > $$log 2>&1; \
	    if $(call unit_tile_judge,$$log); then echo "verilator, $$width narrow, $$run: pass"; \
	    else echo "verilator, $$width narrow, $$run: FAIL ($$log)"; exit 1; fi; \
	  done; \
	done

# ----------------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------------
unit-tile-poppy:
	@for width in $(TILE_BENCH_WIDTHS); do \
	  dir=$(TILE_BENCH_BUILD)/poppy_$$width; mkdir -p $$dir; \
	  for run in $(TILE_BENCH_RUNS); do \
	    log=$$dir/$$(echo $$run | tr ':=/' '_-_').log; \
	    poppy sim --threads $(TILE_BENCH_THREADS) -G NARROW_COUNT=$$width --top pie_tile_tb \
	      $(TILE_BENCH_FILES) $$(echo +$$run | sed 's/:/ +/g') > $$log 2>&1; \
	    if $(call unit_tile_judge,$$log); then echo "poppy, $$width narrow, $$run: pass"; \
	    else echo "poppy, $$width narrow, $$run: FAIL ($$log)"; exit 1; fi; \
	  done; \
	done

# ----------------------------------------------------------------------------
# Model case
# ----------------------------------------------------------------------------
# The committed case must be what its generator writes today.
unit-tile-case:
	@mkdir -p $(TILE_BENCH_BUILD)
	@rm -rf $(TILE_BENCH_BUILD)/case_committed
	@cp -r $(TILE_BENCH_CASE) $(TILE_BENCH_BUILD)/case_committed
	@python3 tests/unit/tile/make_tile_case.py
	@diff -r $(TILE_BENCH_BUILD)/case_committed $(TILE_BENCH_CASE) \
	  && echo "model case: generator output matches the committed files"; \
	  status=$$?; rm -rf $(TILE_BENCH_BUILD)/case_committed; exit $$status

# ----------------------------------------------------------------------------
# Bench seen to fail
# ----------------------------------------------------------------------------
# One partial of the model case is changed by one bit, and the bench must fail.
unit-tile-fault:
	@dir=$(TILE_BENCH_BUILD)/fault; mkdir -p $$dir/case; \
	cp $(TILE_BENCH_CASE)/words.hex $$dir/case/; \
	python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); \
	  lines[5] = lines[5][:-1] + format(int(lines[5][-1], 16) ^ 1, "x"); \
	  open(sys.argv[2], "w").write("\n".join(lines))' $(TILE_BENCH_CASE)/partials.hex $$dir/case/partials.hex; \
	poppy sim --threads $(TILE_BENCH_THREADS) --top pie_tile_tb $(TILE_BENCH_FILES) +case=$$dir/case \
	  > $$dir/run.log 2>&1; \
	if $(call unit_tile_judge,$$dir/run.log); then echo "changed partial: missed"; exit 1; \
	else echo "changed partial: caught"; fi
