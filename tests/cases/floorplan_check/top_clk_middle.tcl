# ============================================================================
# top_clk_middle.tcl : clk moved to the middle of the south edge
# ============================================================================

place_pin -pin_name clk -layer M7 -location {247.312 0.25} -pin_size {0.032 0.5}
