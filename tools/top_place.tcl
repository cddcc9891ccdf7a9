# ============================================================================
# top_place.tcl : layout tool setting for the top's timing-driven placement
# ============================================================================
# Sourced by flow/oolong_pie/place.tcl. Repair keeps the tool's own price
# of area against slack, at its high effort.
set_effort high
