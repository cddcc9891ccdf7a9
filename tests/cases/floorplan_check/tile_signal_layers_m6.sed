# ============================================================================
# tile_signal_layers_m6.sed : tile signal layers set up to M6
# ============================================================================

s/^set signal_layers .*/set signal_layers  M2-M6/
