# ============================================================================
# oolong_pie.shift.sdc : top constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 10000.0 [get_ports clk]
create_clock -name cfg_clk -period 10000.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 300.0 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  8.0   [get_clocks {clk cfg_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shifting holds scan_en high, so every scan flop takes SI and every clock
# gate stays open (Oolong-PIE Interface, section 2).
set_case_analysis 1 [get_ports scan_en]
# test_mode is high for the whole scan test, so both resets bypass their
# synchronizers and reach every register straight from the pins.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while it shifts, since a reset
# passed straight on would clear the chains.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

source [file join [file dirname [info script]] oolong_pie.ports.sdc]
