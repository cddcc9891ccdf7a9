# ============================================================================
# oolong_pie.flow.sdc : top constraints for synthesis and layout
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 909.0  [get_ports clk]
create_clock -name cfg_clk -period 4000.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 27.3  [get_clocks clk]
set_clock_uncertainty -setup 120.0 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8.0   [get_clocks {clk cfg_clk}]

# scan_en and test_mode stay free here, so that repair sees the functional
# and the shift paths of every scan flop and clock gate, hold on the chains too.
source [file join [file dirname [info script]] oolong_pie.ports.sdc]

# ----------------------------------------------------------------------------
# Test controls, south edge
# ----------------------------------------------------------------------------
# scan_en changes only between shift and capture, so it takes no time
# outside. It reaches every flop, clock gate and tile, and its buffer tree
# gets the whole period.
set_input_delay {*}$clk_outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_en test_mode}]

# test_mode is set for a whole test and never switches while the clocks
# run, so no path starts at it. Both arms of the reset muxes behind it stay
# timed.
set_false_path -from [get_ports test_mode]

# scan_en also reaches the cfg_clk chain. There it takes a cfg_clk period,
# not the one clk period that bounds the register port's crossing from clk:
# behind the tree its delay counts from the mean arrival of clk, which that
# bound would take as logic.
set_max_delay [get_property [get_clocks cfg_clk] period] -ignore_clock_latency \
  -from [get_ports scan_en] -to [get_clocks cfg_clk]

