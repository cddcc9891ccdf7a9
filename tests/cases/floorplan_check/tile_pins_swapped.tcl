# ============================================================================
# tile_pins_swapped.tcl : xbar_in_data[3] and xbar_in_data[5] of the tile swapped
# ============================================================================

set first  [box_centre [$block findBTerm {xbar_in_data[3]}]]
set second [box_centre [$block findBTerm {xbar_in_data[5]}]]
set layer  [[[lindex [[lindex [[$block findBTerm {xbar_in_data[3]}] getBPins] 0] getBoxes] 0] getTechLayer] getName]
set size   [expr {$layer eq "M3" ? {0.018 0.5} : {0.024 0.5}}]
place_pin -pin_name {xbar_in_data[3]} -layer $layer -location $second -pin_size $size
place_pin -pin_name {xbar_in_data[5]} -layer $layer -location $first -pin_size $size
