# ============================================================================
# ci.mk : continuous integration and the full sign-off build
# ============================================================================

.PHONY: ci signoff

# Test command of the project: model, bench, mutants, flows through
# placement, equivalence, early sign-off and the project's checks
ci:
	@bash tests/ci.sh

# Every level from a clean checkout to GDS, then the sign-off command at
# each level and the project's own checks. Whole sign-off runs wait on one
# lock, since each takes most of the machine's memory.
SIGNOFF_LOCK ?= /var/cache/oolong-pie/signoff.lock

signoff: views-tile gds-top
	@mkdir -p $(dir $(SIGNOFF_LOCK))
	flock $(SIGNOFF_LOCK) signoff run signoff/pie_tile.toml -j 4 ; \
	flock $(SIGNOFF_LOCK) signoff run signoff/oolong_pie.toml -j 4 ; \
	$(MAKE) checks
