# ============================================================================
# table_write_clears.sed : near-pair count cleared by a write to the tiles
# ============================================================================

/^  pie_near_counter u_near_counter ($/,/^  );$/s/(start)/(start || control_valid)/
