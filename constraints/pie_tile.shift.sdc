# ============================================================================
# pie_tile.shift.sdc : tile constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000.0 [get_ports clk]
set_clock_uncertainty -setup 300.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0   [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shifting holds scan_en high, so every scan flop takes SI and every clock
# gate stays open (Oolong-PIE Interface, section 2).
set_case_analysis 1 [get_ports scan_en]
# test_mode is high for the whole of a scan test at the top.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] pie_tile.ports.sdc]
