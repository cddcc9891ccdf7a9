# ============================================================================
# taken_unreset.sed : population-count register without a reset
# ============================================================================

s/^      taken <= '0;$/      taken <= 4'($countones(request));/
