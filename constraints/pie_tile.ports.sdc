# ============================================================================
# pie_tile.ports.sdc : tile derates, port environment and budgets
# ============================================================================
# Sourced by each mode file once its clock and case analysis stand.

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# An output drives the unbuffered spine wire to the register at the top,
# up to 170 um of M4 and M5 at about 0.18 fF/um plus its D pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 31.0 [all_outputs]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# Every data port has a register right at the pin, and the top joins it to
# one register of its own over up to 170 um of spine wire. The outside takes
# 70% of the period for that clock-to-q, wire and setup, which is about 250 ps
# at 909 ps, and leaves the tile 30% (273 ps) for a clock-to-q or setup, the
# short wire to the pin and the uncertainty.
# rst_n, scan_en and test_mode fan out to every register without a port
# register, so each side gets half the period for its buffer tree.
set period       [get_property [get_clocks clk] period]
set data_outside [expr {0.70 * $period}]
set tree_outside [expr {0.50 * $period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast and stop
set_input_delay  {*}$outside -max $data_outside [get_ports {broadcast_valid broadcast_kind broadcast_data[*]}]
set_input_delay  {*}$outside -min 0.0           [get_ports {broadcast_valid broadcast_kind broadcast_data[*]}]
set_output_delay {*}$outside -max $data_outside [get_ports broadcast_stop]
set_output_delay {*}$outside -min 0.0           [get_ports broadcast_stop]

# Partial port
set_output_delay {*}$outside -max $data_outside [get_ports {partial_valid partial_kind partial_data[*]}]
set_output_delay {*}$outside -min 0.0           [get_ports {partial_valid partial_kind partial_data[*]}]
set_input_delay  {*}$outside -max $data_outside [get_ports partial_credit]
set_input_delay  {*}$outside -min 0.0           [get_ports partial_credit]

# Crossbar legs
set_output_delay {*}$outside -max $data_outside [get_ports {xbar_out_valid xbar_out_data[*]}]
set_output_delay {*}$outside -min 0.0           [get_ports {xbar_out_valid xbar_out_data[*]}]
set_input_delay  {*}$outside -max $data_outside [get_ports {xbar_in_valid xbar_in_data[*]}]
set_input_delay  {*}$outside -min 0.0           [get_ports {xbar_in_valid xbar_in_data[*]}]

# Tile number
set_input_delay  {*}$outside -max $data_outside [get_ports {tile_id[*]}]
set_input_delay  {*}$outside -min 0.0           [get_ports {tile_id[*]}]

# Reset and test controls
set_input_delay  {*}$outside -max $tree_outside [get_ports {rst_n scan_en test_mode}]
set_input_delay  {*}$outside -min 0.0           [get_ports {rst_n scan_en test_mode}]

# Scan chains
set_input_delay  {*}$outside -max $data_outside [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0           [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $data_outside [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0           [get_ports {scan_out[*]}]
