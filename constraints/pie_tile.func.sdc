# ============================================================================
# pie_tile.func.sdc : tile constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 909.0 [get_ports clk]
set_clock_uncertainty -setup 27.3 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The top holds scan_en low outside test, so the scan muxes pass D and the
# clock gates follow their enables (Oolong-PIE Interface, section 2).
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional mode at the top as well.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] pie_tile.ports.sdc]
