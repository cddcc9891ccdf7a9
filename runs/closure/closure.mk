# ============================================================================
# closure.mk : limiting paths of the closing run, for the closure record
# ============================================================================
# make closure-paths   after make signoff; reads the sign-off command's own
#                      extraction of each level and the flat check's netlists

.PHONY: closure-paths

CLOSURE_BUILD   := build/closure
CLOSURE_SIGNOFF ?= build/signoff
CLOSURE_FILES    = CLOSURE_TILE_NETLIST=$(FLAT_BUILD)/pie_tile.v CLOSURE_TOP_NETLIST=$(FLAT_BUILD)/oolong_pie.v \
                   CLOSURE_THREADS=4 CLOSURE_COUNT=5
CLOSURE_RUN      = $(CHECK_PIN) $(call CHECK_LAYOUT,4) runs/closure/paths.tcl

# Level, mode, corner and side of each report. At each level alone the
# paths are those of the sign-off command's own report, timed again with
# its extraction to split cells from wires; the flat level reads the flow's
# extraction, as the flat timing check does, and lists its worst paths
# across a tile's edge.
CLOSURE_REPORTS := tile:func:SS:max tile:func:FF:min tile:shift:SS:max tile:shift:FF:min \
                   top:func:SS:max top:func:FF:min top:shift:SS:max top:shift:FF:min \
                   flat:func:SS:max flat:func:FF:min flat:func:SS:min flat:func:FF:max \
                   flat:func:SS:legs flat:func:FF:legs

closure-paths: flat-inputs
	@mkdir -p $(CLOSURE_BUILD)
	@failed=0; \
	for item in $(CLOSURE_REPORTS); do \
	  set -- $$(echo $$item | tr : ' '); level=$$1; mode=$$2; corner=$$3; side=$$4; \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  check=setup; [ $$side = min ] && check=hold; \
	  case $$level in \
	    tile) spefs="CLOSURE_TILE_SPEF=$(CLOSURE_SIGNOFF)/pie_tile/parasitics/$$corner.spef \
	                 CLOSURE_PAIRS=$(CLOSURE_SIGNOFF)/pie_tile/timing/$$mode/$$corner/$$check.rpt" ;; \
	    top)  spefs="CLOSURE_TOP_SPEF=$(CLOSURE_SIGNOFF)/oolong_pie/parasitics/$$corner.spef \
	                 CLOSURE_PAIRS=$(CLOSURE_SIGNOFF)/oolong_pie/timing/$$mode/$$corner/$$check.rpt \
	                 CLOSURE_TILE_LIB=build/pie_tile/views/pie_tile_$$lower.lib" ;; \
	    flat) spefs="CLOSURE_TOP_SPEF=$(FLAT_BUILD)/oolong_pie.spef CLOSURE_TILE_SPEF=$(FLAT_TILE)/final.spef" ;; \
	  esac; \
	  stem=$(CLOSURE_BUILD)/$$level.$$mode.$$corner.$$side; \
	  env $(CLOSURE_FILES) $$spefs CLOSURE_LEVEL=$$level CLOSURE_MODE=$$mode CLOSURE_CORNER=$$corner \
	    CLOSURE_SIDE=$$side CLOSURE_OUT=$$stem $(CLOSURE_RUN) > $$stem.log 2>&1 \
	    && cat $$stem.txt || { echo "FAIL  $$item:"; grep -E "^Error|ERROR" $$stem.log | head -3; failed=1; }; \
	done; \
	exit $$failed
