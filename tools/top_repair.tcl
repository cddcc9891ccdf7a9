# ============================================================================
# top_repair.tcl : layout tool settings for the top's repair
# ============================================================================

# The tool's own noise cure buffers every net into or over a tile for
# edges of about 70 ps at SS, which no limit asks for, with 12,000 buffers
# at the global route. It is turned off, and the repair's slew margin in
# the flow bounds the long nets' edges instead.
set_signoff_parts -noise_cures 0
