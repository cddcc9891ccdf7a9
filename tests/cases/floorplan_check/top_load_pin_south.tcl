# ============================================================================
# top_load_pin_south.tcl : load_valid moved to the south edge
# ============================================================================

place_pin -pin_name load_valid -layer M7 -location {250.016 0.25} -pin_size {0.032 0.5}
