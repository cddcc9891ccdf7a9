# ============================================================================
# checks.mk : project checks of the layouts, the scan chains and the resets
# ============================================================================

.PHONY: checks test-checks check-floorplan test-check-floorplan \
        check-scan-shift test-check-scan-shift check-reset-x test-check-reset-x

CHECK_BUILD   ?= build/checks
CHECK_CORES   ?= 0-3
CHECK_JOBS    ?= 4
CHECK_PIN      = taskset -c $(CHECK_CORES)
OPENROAD      ?= openroad
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

checks: equiv-top check-floorplan check-scan-shift check-reset-x check-flat-timing check-clock-tree check-slvt check-ir check-pins \
        check-arrival check-handoff
test-checks: test-equiv-top test-check-floorplan test-check-scan-shift test-check-reset-x test-check-ir test-check-pins \
             test-check-arrival

# ----------------------------------------------------------------------------
# Floorplans and scan chains of both levels
# ----------------------------------------------------------------------------
# The check reads the DEF files as they stand and builds nothing. A missing
# file fails the checks that need it.
# CI gives the placed top instead of the routed one.
FLOORPLAN_TOP_DEF ?= $(TOP_BUILD)/final.def
CHECK_INPUTS := CHECK_TILE_FLOORPLAN=build/pie_tile/floorplan.def \
                CHECK_TILE_DEF=build/pie_tile/place.def \
                CHECK_TILE_LEF=build/oolong_pie/views/pie_tile.lef \
                CHECK_TOP_DEF=$(FLOORPLAN_TOP_DEF) \
                CHECK_TILE_FLOW=flow/pie_tile \
                CHECK_TOP_FLOW=flow/oolong_pie
CHECK_OPENROAD = $(CHECK_PIN) $(OPENROAD) -no_init -no_splash -exit

check-floorplan:
	@mkdir -p $(CHECK_BUILD)
	@env $(CHECK_INPUTS) CHECK_REPORT=$(CHECK_BUILD)/floorplan_check.rpt \
	  $(CHECK_OPENROAD) tests/checks/floorplan_check.tcl > $(CHECK_BUILD)/floorplan_check.log 2>&1; \
	status=$$?; \
	cat $(CHECK_BUILD)/floorplan_check.rpt 2>/dev/null || tail -5 $(CHECK_BUILD)/floorplan_check.log; \
	tail -1 $(CHECK_BUILD)/floorplan_check.rpt 2>/dev/null | grep -qE '^[0-9]+ passed, 0 failed$$' && [ $$status = 0 ]

# Each planted fault of tests/cases/floorplan_check must fail its check
test-check-floorplan:
	@mkdir -p $(CHECK_BUILD)
	@env $(CHECK_INPUTS) CHECK_BUILD=$(CHECK_BUILD) CHECK_JOBS=$(CHECK_JOBS) \
	  CHECK_OPENROAD="$(CHECK_OPENROAD)" tests/checks/floorplan_cases.sh

# ----------------------------------------------------------------------------
# Scan shift of both routed levels
# ----------------------------------------------------------------------------
# Each level's DEF is cut to its scan and clock paths, and the top is shifted
# with the tile's cut netlist at each of its eight tiles. A netlist that is
# not written is missing, so the shift fails.
SHIFT_BUILD    := $(CHECK_BUILD)/scan_shift
SHIFT_TILE_DEF ?= build/pie_tile/final.def
SHIFT_TOP_DEF  ?= $(TOP_BUILD)/final.def
SHIFT_TILE_LEF ?= build/oolong_pie/views/pie_tile.lef
SHIFT_INPUTS    = SHIFT_TILE_DEF=$(SHIFT_TILE_DEF) SHIFT_TOP_DEF=$(SHIFT_TOP_DEF) CHECK_TILE_LEF=$(SHIFT_TILE_LEF)

check-scan-shift:
	@mkdir -p $(SHIFT_BUILD)
	@rm -f $(SHIFT_BUILD)/pie_tile.v $(SHIFT_BUILD)/oolong_pie.v
	@ls -l --time-style=+%F\ %T $(SHIFT_TILE_DEF) $(SHIFT_TOP_DEF) | awk '{print "input  " $$6 " " $$7 "  " $$8}'
	@CHECK_DEF=$(SHIFT_TILE_DEF) CHECK_NETLIST=$(SHIFT_BUILD)/pie_tile.v \
	  $(CHECK_OPENROAD) tests/checks/shift_netlist.tcl > $(SHIFT_BUILD)/netlist_tile.log 2>&1 \
	  || tail -3 $(SHIFT_BUILD)/netlist_tile.log
	@CHECK_DEF=$(SHIFT_TOP_DEF) CHECK_TILE_LEF=$(SHIFT_TILE_LEF) CHECK_NETLIST=$(SHIFT_BUILD)/oolong_pie.v \
	  $(CHECK_OPENROAD) tests/checks/shift_netlist.tcl > $(SHIFT_BUILD)/netlist_top.log 2>&1 \
	  || tail -3 $(SHIFT_BUILD)/netlist_top.log
	@$(CHECK_PIN) python3 tests/checks/scan_shift.py --tile $(SHIFT_BUILD)/pie_tile.v --top $(SHIFT_BUILD)/oolong_pie.v \
	  --work $(SHIFT_BUILD) --jobs $(CHECK_JOBS) > $(SHIFT_BUILD)/report 2>&1; \
	status=$$?; cat $(SHIFT_BUILD)/report; exit $$status

# Each planted fault of tests/cases/scan_shift must fail its result line
test-check-scan-shift:
	@mkdir -p $(CHECK_BUILD)
	@env $(SHIFT_INPUTS) CHECK_BUILD=$(CHECK_BUILD) CHECK_JOBS=$(CHECK_JOBS) \
	  CHECK_OPENROAD="$(CHECK_OPENROAD)" $(CHECK_PIN) tests/checks/scan_shift_cases.sh

# ----------------------------------------------------------------------------
# Control outputs of the top RTL after the resets, in four states
# ----------------------------------------------------------------------------
include tools/check_sim.mk

RESET_X_BUILD := $(CHECK_BUILD)/reset_x
RESET_X_FILES := $(TOP_RTL) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tests/checks/reset_x_tb.sv

check-reset-x:
	@mkdir -p $(RESET_X_BUILD)
	@$(CHECK_PIN) $(RESET_X_SIM) $(RESET_X_FILES) > $(RESET_X_BUILD)/run.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL)  |^[0-9]+ passed, [0-9]+ failed$$' $(RESET_X_BUILD)/run.log || tail -5 $(RESET_X_BUILD)/run.log; \
	grep -qE '^[0-9]+ passed, 0 failed$$' $(RESET_X_BUILD)/run.log && [ $$status = 0 ]

# Each planted fault of tests/cases/reset_x must show an unknown output
test-check-reset-x:
	@mkdir -p $(CHECK_BUILD)
	@CHECK_BUILD=$(CHECK_BUILD) RESET_X_FILES="$(RESET_X_FILES)" RESET_X_SIM="$(RESET_X_SIM)" \
	  $(CHECK_PIN) tests/checks/reset_x_cases.sh

# ----------------------------------------------------------------------------
# Flat timing, clock tree and SLVT share of both levels
# ----------------------------------------------------------------------------
# The routed databases as the flows left them: each check writes both
# netlists again and extracts the top, whose final stage writes no SPEF,
# and prints the time stamps of what it read.
include tools/checks.mk

.PHONY: check-flat-timing test-check-flat-timing check-clock-tree test-check-clock-tree \
        check-slvt test-check-slvt flat-inputs

FLAT_BUILD   := $(CHECK_BUILD)/flat
FLAT_TILE    ?= build/pie_tile
FLAT_TOP     ?= $(TOP_BUILD)
FLAT_INPUT    = CHECK_THREADS=4 $(CHECK_PIN) $(call CHECK_LAYOUT,4) tests/checks/flat_inputs.tcl
FLAT_FILES    = CHECK_FLAT=$(FLAT_BUILD) CHECK_TILE_NETLIST=$(FLAT_BUILD)/pie_tile.v \
                CHECK_TOP_NETLIST=$(FLAT_BUILD)/oolong_pie.v CHECK_TOP_SPEF=$(FLAT_BUILD)/oolong_pie.spef \
                CHECK_TILE_SPEF=$(FLAT_TILE)/final.spef CHECK_LAYOUT="$(call CHECK_LAYOUT,2)" CHECK_THREADS=2 \
                CHECK_SLACK_FLOOR=0 CHECK_INSERTION_LIMIT=595 CHECK_SKEW_LIMIT=100
FLAT_SESSIONS = SS:func FF:func SS:shift FF:shift

flat-inputs:
	@mkdir -p $(FLAT_BUILD)
	@ls -l --time-style=+%F\ %T $(FLAT_TILE)/final.odb $(FLAT_TILE)/final.spef $(FLAT_TOP)/final.odb \
	  | awk '{print "input  " $$6 " " $$7 "  " $$8}'
	@CHECK_ODB=$(FLAT_TILE)/final.odb CHECK_NETLIST=$(FLAT_BUILD)/pie_tile $(FLAT_INPUT) \
	  > $(FLAT_BUILD)/inputs_tile.log 2>&1 || { tail -3 $(FLAT_BUILD)/inputs_tile.log; exit 1; }
	@CHECK_ODB=$(FLAT_TOP)/final.odb CHECK_NETLIST=$(FLAT_BUILD)/oolong_pie CHECK_SPEF=$(FLAT_BUILD)/oolong_pie.spef \
	  $(FLAT_INPUT) > $(FLAT_BUILD)/inputs_top.log 2>&1 || { tail -3 $(FLAT_BUILD)/inputs_top.log; exit 1; }

# Worst setup and hold slack at SS and FF in both modes, each at least 0
check-flat-timing: flat-inputs
	@env $(FLAT_FILES) CHECK_SESSIONS="$(FLAT_SESSIONS)" tests/checks/flat_timing.sh

# Clock insertion from the clk pin to every flop of both levels within
# 595 ps at SS, and its spread within 100 ps
check-clock-tree: flat-inputs
	@env $(FLAT_FILES) CHECK_SESSIONS=SS:func CHECK_CLOCK_REPORT=$(FLAT_BUILD)/clock.rpt \
	  tests/checks/flat_timing.sh

# SLVT cells among the logic cells of eight tiles and the top
check-slvt: flat-inputs
	@python3 tests/checks/slvt_share.py --tile $(FLAT_BUILD)/pie_tile.full.v --top $(FLAT_BUILD)/oolong_pie.full.v

# Planted faults: a missing tile SPEF and a floor over the slack
test-check-flat-timing: flat-inputs
	@env $(FLAT_FILES) CHECK_SESSIONS=SS:func CHECK_TILE_SPEF=$(FLAT_BUILD)/missing.spef \
	  tests/checks/flat_timing.sh > $(FLAT_BUILD)/case_missing_spef.txt 2>&1; \
	  [ $$? != 0 ] && grep -q "missing.spef" $(FLAT_BUILD)/case_missing_spef.txt \
	  && echo "missing tile SPEF: caught" || { echo "missing tile SPEF: missed"; exit 1; }
	@env $(FLAT_FILES) CHECK_SESSIONS=SS:func CHECK_SLACK_FLOOR=50 \
	  tests/checks/flat_timing.sh > $(FLAT_BUILD)/case_floor.txt 2>&1; \
	  [ $$? != 0 ] && grep -q "^FAIL  setup.func.SS" $(FLAT_BUILD)/case_floor.txt \
	  && echo "slack floor of 50 ps: caught" || { echo "slack floor of 50 ps: missed"; exit 1; }

# Planted fault: a skew limit under the measured spread
test-check-clock-tree: flat-inputs
	@env $(FLAT_FILES) CHECK_SESSIONS=SS:func CHECK_CLOCK_REPORT=$(FLAT_BUILD)/clock.rpt CHECK_SKEW_LIMIT=20 \
	  tests/checks/flat_timing.sh > $(FLAT_BUILD)/case_skew.txt 2>&1; \
	  [ $$? != 0 ] && grep -q "^FAIL  skew.SS" $(FLAT_BUILD)/case_skew.txt \
	  && echo "skew limit of 20 ps: caught" || { echo "skew limit of 20 ps: missed"; exit 1; }

# Planted faults: a limit under the share, and a netlist line of no cell
test-check-slvt: flat-inputs
	@python3 tests/checks/slvt_share.py --tile $(FLAT_BUILD)/pie_tile.full.v --top $(FLAT_BUILD)/oolong_pie.full.v \
	  --limit 10 > $(FLAT_BUILD)/case_limit.txt 2>&1 \
	  && { echo "SLVT limit of 10%: missed"; exit 1; } || echo "SLVT limit of 10%: caught"
	@sed '0,/^ *[A-Z][A-Za-z0-9]*_ASAP7_75t_L /s//  not_a_cell u_planted (.A(x));\n&/' $(FLAT_BUILD)/pie_tile.full.v > $(FLAT_BUILD)/unparsed.v
	@python3 tests/checks/slvt_share.py --tile $(FLAT_BUILD)/unparsed.v --top $(FLAT_BUILD)/oolong_pie.full.v \
	  > $(FLAT_BUILD)/case_unparsed.txt 2>&1 \
	  && { echo "unparsed netlist line: missed"; exit 1; } || echo "unparsed netlist line: caught"

# ----------------------------------------------------------------------------
# Mean clk arrival of the top
# ----------------------------------------------------------------------------
# The routed top's DEF, extracted by OpenROAD with the kit's via
# resistances and timed at SS, TT and FF with the tile's views; the mean
# clk arrival at the top's registers within 5 ps of 515, 401 and 337 ps.
.PHONY: check-arrival test-check-arrival

ARRIVAL_BUILD := $(CHECK_BUILD)/arrival
ARRIVAL_DEF   ?= $(TOP_BUILD)/final.def
ARRIVAL_CORES ?= 0 1 2
ARRIVAL_RUN    = CHECK_TILE_VIEWS=$(TOP_BUILD)/views CHECK_CORE_LIST="$(ARRIVAL_CORES)" \
                 CHECK_OPENROAD="$(OPENROAD) -no_init -no_splash -exit" tests/checks/clock_arrival.sh

check-arrival:
	@ls -l --time-style=+%F\ %T $(ARRIVAL_DEF) | awk '{print "input  " $$6 " " $$7 "  " $$8}'
	@CHECK_TOP_DEF=$(ARRIVAL_DEF) CHECK_WORK=$(ARRIVAL_BUILD) $(ARRIVAL_RUN)

# Planted faults: the trunk's buffers in RVT, and a DEF that is missing
test-check-arrival:
	@mkdir -p $(ARRIVAL_BUILD)/trunk_rvt
	@sed -f tests/cases/clock_arrival/trunk_rvt.sed $(ARRIVAL_DEF) > $(ARRIVAL_BUILD)/trunk_rvt/final.def
	@grep -q "clk_trunk[0-9]* BUFx16f_ASAP7_75t_R " $(ARRIVAL_BUILD)/trunk_rvt/final.def \
	  || { echo "trunk in RVT: not planted"; exit 1; }
	@CHECK_TOP_DEF=$(ARRIVAL_BUILD)/trunk_rvt/final.def CHECK_WORK=$(ARRIVAL_BUILD)/trunk_rvt $(ARRIVAL_RUN) \
	  > $(ARRIVAL_BUILD)/case_trunk_rvt.txt 2>&1; \
	  [ $$? != 0 ] && grep -q "^FAIL  arrival.SS" $(ARRIVAL_BUILD)/case_trunk_rvt.txt \
	  && echo "trunk in RVT: caught" || { echo "trunk in RVT: missed"; exit 1; }
	@CHECK_TOP_DEF=$(ARRIVAL_BUILD)/missing.def CHECK_WORK=$(ARRIVAL_BUILD)/missing $(ARRIVAL_RUN) \
	  > $(ARRIVAL_BUILD)/case_missing.txt 2>&1; \
	  [ $$? != 0 ] && grep -q "^FAIL  arrival.SS: no report line" $(ARRIVAL_BUILD)/case_missing.txt \
	  && echo "missing DEF: caught" || { echo "missing DEF: missed"; exit 1; }

# ----------------------------------------------------------------------------
# Static IR drop of the top
# ----------------------------------------------------------------------------
# The drop analysis of the final top database, fed from the M9 bumps with
# 8 mW on each SRAM, held to 2.5% of the supply on each rail.
.PHONY: check-ir test-check-ir

IR_REPORT := $(TOP_BUILD)/ir_final.rpt

check-ir: $(IR_REPORT)
	@python3 tests/checks/ir_check.py $(IR_REPORT)

# Planted faults: a limit under the drop, a missing rail, half the SRAM
# power, a rail without bumps and a line that the check cannot read
test-check-ir: $(IR_REPORT)
	@tests/checks/ir_cases.sh $(IR_REPORT) $(CHECK_BUILD)/ir_cases

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------
# The views in build/handoff as the hand-off left them, read as chip
# integration would. Four sessions of the layout tool run at a time, one
# thread each, on cores of their own.
.PHONY: check-handoff test-check-handoff

HANDOFF_CHECK_CORES ?= 11-14
HANDOFF_CHECK_ENV    = CHECK_LAYOUT="taskset -c $(HANDOFF_CHECK_CORES) $(call CHECK_LAYOUT,1)" CHECK_JOBS=4 \
                       PYTHON_EXE="taskset -c $(HANDOFF_CHECK_CORES) $(PYTHON_EXE)"

check-handoff:
	@ls -l --time-style=+%F\ %T build/handoff/pie_tile/pie_tile.v build/handoff/oolong_pie/oolong_pie.v 2>/dev/null \
	  | awk '{print "input  " $$6 " " $$7 "  " $$8}'
	@env $(HANDOFF_CHECK_ENV) CHECK_HANDOFF=build/handoff CHECK_WORK=$(CHECK_BUILD)/handoff \
	  tests/checks/handoff_check.sh

# Each planted fault of tests/cases/handoff must fail its items, in a copy
# of the hand-off under build/handoff-test
test-check-handoff:
	@env $(HANDOFF_CHECK_ENV) CHECK_HANDOFF=build/handoff CHECK_CASES=build/handoff-test \
	  tests/checks/handoff_cases.sh

# ----------------------------------------------------------------------------
# Planted faults of the near-pair count
# ----------------------------------------------------------------------------
# Each case of tests/cases/near_count must fail its bench run. The script
# builds the bench once for each case, about 90 minutes on two cores, so it
# stays out of CI.
.PHONY: test-near-count
test-near-count:
	CHECK_CORES=$(CHECK_CORES) CHECK_BUILD=$(CHECK_BUILD) tests/checks/near_count_cases.sh rtl tb

# ----------------------------------------------------------------------------
# Abstract pins of both levels against release 1.1
# ----------------------------------------------------------------------------
# The chip's integration is kept, so the hand-off abstracts of both levels
# must carry the released signal pins, shapes and outlines exactly.
.PHONY: check-pins test-check-pins

PINS_CASES := tests/cases/release_pins

check-pins:
	@failed=0; \
	for level in pie_tile oolong_pie; do \
	  python3 tests/checks/release_pins.py --lef build/handoff/$$level/$$level.lef --macro $$level \
	    --reference $(PINS_CASES)/$$level.csv || failed=1; \
	done; \
	exit $$failed

# Each planted fault of tests/cases/release_pins must fail its level
test-check-pins:
	@mkdir -p $(CHECK_BUILD)/pins
	@failed=0; \
	while read -r name level expression; do \
	  case $$name in ''|'#'*) continue ;; esac; \
	  sed "$$expression" build/handoff/$$level/$$level.lef > $(CHECK_BUILD)/pins/$$name.lef; \
	  if cmp -s build/handoff/$$level/$$level.lef $(CHECK_BUILD)/pins/$$name.lef; then \
	    echo "$$name: not planted"; failed=1; \
	  elif python3 tests/checks/release_pins.py --lef $(CHECK_BUILD)/pins/$$name.lef --macro $$level \
	       --reference $(PINS_CASES)/$$level.csv > $(CHECK_BUILD)/pins/$$name.txt 2>&1; then \
	    echo "$$name: missed"; failed=1; \
	  elif grep -q "^FAIL  pins.$$level" $(CHECK_BUILD)/pins/$$name.txt; then \
	    echo "$$name: caught"; \
	  else \
	    echo "$$name: no verdict"; failed=1; \
	  fi; \
	done < $(PINS_CASES)/cases.txt; \
	exit $$failed
