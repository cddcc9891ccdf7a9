# ============================================================================
# unload_clears.sed : near-pair count cleared by UNLOAD
# ============================================================================

/^  pie_near_counter u_near_counter ($/,/^  );$/s/(start)/(start || unload_start)/
