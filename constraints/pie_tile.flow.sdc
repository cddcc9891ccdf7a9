# ============================================================================
# pie_tile.flow.sdc : tile constraints for synthesis and layout
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 909.0 [get_ports clk]
set_clock_uncertainty -setup 27.3 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# scan_en and test_mode stay free here, so that repair sees both the
# functional and the shift paths of every scan flop, hold on the chains too.
source [file join [file dirname [info script]] pie_tile.ports.sdc]
