# ============================================================================
# count_unreset.sed : near-pair accumulator left out of the reset
# ============================================================================

/^    if (!rst_n) begin$/{
  n
  s/^      near_count <= '0;$/      near_count <= near_count;/
}
