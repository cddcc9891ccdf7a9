# ============================================================================
# clear_clears.sed : near-pair count cleared by CLEAR
# ============================================================================

/^  pie_near_counter u_near_counter ($/,/^  );$/s/(start)/(start || clear_start)/
