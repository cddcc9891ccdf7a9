# ============================================================================
# idle_start_clears.sed : near-pair count cleared by START with pass count 0
# ============================================================================

/^  pie_near_counter u_near_counter ($/,/^  );$/s/(start)/(u_reg_port.command \&\& reg_wdata[0])/
