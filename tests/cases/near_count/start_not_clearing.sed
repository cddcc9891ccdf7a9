# ============================================================================
# start_not_clearing.sed : near-pair count kept over the START of a run
# ============================================================================

s/^    end else if (start) begin$/    end else if (1'b0) begin/
