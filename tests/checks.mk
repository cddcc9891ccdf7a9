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

checks: check-floorplan check-scan-shift check-reset-x
test-checks: test-check-floorplan test-check-scan-shift test-check-reset-x

# ----------------------------------------------------------------------------
# Floorplans and scan chains of both levels
# ----------------------------------------------------------------------------
# The check reads the DEF files as they stand and builds nothing. A missing
# file fails the checks that need it.
CHECK_INPUTS := CHECK_TILE_FLOORPLAN=build/pie_tile/floorplan.def \
                CHECK_TILE_DEF=build/pie_tile/place.def \
                CHECK_TILE_LEF=build/oolong_pie/views/pie_tile.lef \
                CHECK_TOP_DEF=build/oolong_pie/place.def \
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
# Scan shift of the placed tile
# ----------------------------------------------------------------------------
SHIFT_BUILD := $(CHECK_BUILD)/scan_shift

check-scan-shift:
	@mkdir -p $(SHIFT_BUILD)
	@CHECK_DEF=build/pie_tile/place.def CHECK_NETLIST=$(SHIFT_BUILD)/pie_tile.v \
	  $(CHECK_OPENROAD) tests/checks/shift_netlist.tcl > $(SHIFT_BUILD)/netlist.log 2>&1 \
	  || { tail -5 $(SHIFT_BUILD)/netlist.log; echo "FAIL  netlist    not written from build/pie_tile/place.def"; exit 1; }
	@$(CHECK_PIN) python3 tests/checks/scan_shift.py --netlist $(SHIFT_BUILD)/pie_tile.v --work $(SHIFT_BUILD) \
	  --jobs $(CHECK_JOBS) > $(SHIFT_BUILD)/report 2>&1; \
	status=$$?; cat $(SHIFT_BUILD)/report; exit $$status

# Each planted fault of tests/cases/scan_shift must fail a chain or the count
test-check-scan-shift:
	@mkdir -p $(CHECK_BUILD)
	@env $(CHECK_INPUTS) CHECK_BUILD=$(CHECK_BUILD) CHECK_JOBS=$(CHECK_JOBS) \
	  CHECK_OPENROAD="$(CHECK_OPENROAD)" $(CHECK_PIN) tests/checks/scan_shift_cases.sh

# ----------------------------------------------------------------------------
# Control outputs of the top RTL after the resets, in four states
# ----------------------------------------------------------------------------
include tools/check_sim.mk

RESET_X_BUILD := $(CHECK_BUILD)/reset_x
RESET_X_FILES := rtl/pie_pkg.sv $(filter-out rtl/pie_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                 tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tests/checks/reset_x_tb.sv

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
