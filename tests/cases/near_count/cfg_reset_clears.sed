# ============================================================================
# cfg_reset_clears.sed : near-pair count reset by cfg_rst_n as well
# ============================================================================

/^  pie_near_counter u_near_counter ($/,/^  );$/s/(rst_n_sync)/(rst_n_sync \&\& cfg_rst_n_sync)/
