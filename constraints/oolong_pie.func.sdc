# ============================================================================
# oolong_pie.func.sdc : top constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 909.0  [get_ports clk]
create_clock -name cfg_clk -period 4000.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 27.3  [get_clocks clk]
set_clock_uncertainty -setup 120.0 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8.0   [get_clocks {clk cfg_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Outside test scan_en is low, so the scan flops take D and the clock gates
# follow their enables (Oolong-PIE Interface, section 2).
set_case_analysis 0 [get_ports scan_en]
# test_mode is low outside test, so the resets come from their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] oolong_pie.ports.sdc]
