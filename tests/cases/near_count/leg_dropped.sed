# ============================================================================
# leg_dropped.sed : requests of center leg 0 left out of the count
# ============================================================================

s/\$countones(request)/$countones(request[TILES-1:1])/
