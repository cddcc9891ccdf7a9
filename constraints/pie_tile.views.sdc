# ============================================================================
# pie_tile.views.sdc : tile function mode for the top's timing views
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The tree is built, so the views carry its insertion delay. Uncertainty is
# the top's to add once, on its own paths into and out of the tile.
create_clock -name clk -period 909.0 [get_ports clk]
set_propagated_clock [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en and test_mode are low in functional mode at the top
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# No driving cell: the timing model would count the clock port's driver into
# every arc. No derates either, since the top derates the tile's arcs as it
# does its own cells.
set_load 31.0 [all_outputs]
