# ============================================================================
# ci.mk : continuous integration and the full sign-off build
# ============================================================================

.PHONY: ci signoff

# Test command of the project: model, bench, mutants, flows through
# placement, equivalence, early sign-off and the project's checks
ci:
	@bash tests/ci.sh

# Every level from a clean checkout to GDS and its hand-off views, then the
# sign-off command at each level and the project's own checks. Whole sign-off runs wait on one
# lock, since each takes most of the machine's memory.
SIGNOFF_LOCK ?= /var/cache/oolong-pie/signoff.lock

# The top's drc reads 489 windows of 10 um, about 2 minutes each: with 14
# jobs the whole top run took an hour, and with 4 it would take several.
# The tile's gate-level runs and mutants took 90 minutes with 4 jobs.
SIGNOFF_JOBS_TILE ?= 14
SIGNOFF_JOBS_TOP  ?= 14

# The top's flow chooses the tile's views by what the build folder holds
# when make reads it, so each level is built by a make of its own. Each
# sign-off part runs whatever the one before gave, and the target fails if
# any of them failed.
signoff:
	$(MAKE) views-tile
	$(MAKE) gds-top
	$(MAKE) handoff
	@mkdir -p $(dir $(SIGNOFF_LOCK))
	@failed=0; \
	flock $(SIGNOFF_LOCK) signoff run signoff/pie_tile.toml -j $(SIGNOFF_JOBS_TILE) $(SIGNOFF_FLAGS) || failed=1; \
	flock $(SIGNOFF_LOCK) signoff run signoff/oolong_pie.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) checks || failed=1; \
	exit $$failed

# Pictures of the routed levels, committed under doc/: the top and the tile
# at about 1,000 pixels across, and the top at about 320 for the README.
# The spare pictures mark in red the spare cells of each level's own DEF.
SPARE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,L_1x_220121a.lef SL_1x_220121a.lef R_1x_220121a.lef)

.PHONY: pictures
pictures:
	PICTURE_DEF=build/oolong_pie/final.def PICTURE_FILE=doc/layout.png PICTURE_RESOLUTION=0.5 \
	  PICTURE_LEFS=build/oolong_pie/views/pie_tile.lef QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > build/picture_top.log 2>&1
	PICTURE_DEF=build/pie_tile/final.def PICTURE_FILE=doc/layout_tile.png PICTURE_LEFS= PICTURE_RESOLUTION=0.2 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/lib/picture.tcl \
	  > build/picture_tile.log 2>&1
	PICTURE_DEF=build/oolong_pie/final.def PICTURE_FILE=doc/layout_small.png PICTURE_RESOLUTION=1.6 \
	  PICTURE_LEFS=build/oolong_pie/views/pie_tile.lef QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > build/picture_small.log 2>&1
	$(PYTHON_EXE) flow/lib/spare_picture.py --gds build/pie_tile/views/pie_tile.gds \
	  --def build/pie_tile/final.def $(addprefix --lef ,$(SPARE_LEFS)) --width 700 \
	  --out doc/layout_tile_spares.png > build/picture_tile_spares.log 2>&1
	$(PYTHON_EXE) flow/lib/spare_picture.py --gds build/oolong_pie/oolong_pie.gds \
	  --def build/oolong_pie/final.def $(addprefix --lef ,$(SPARE_LEFS)) --width 1000 --mark 4 \
	  --out doc/layout_top_spares.png > build/picture_top_spares.log 2>&1
