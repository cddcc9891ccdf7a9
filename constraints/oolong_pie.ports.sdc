# ============================================================================
# oolong_pie.ports.sdc : top derates, port budgets, resets and crossings
# ============================================================================
# Sourced by each mode file once its clocks and case analysis stand.

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it carries 10% in every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# ----------------------------------------------------------------------------
# clk: atom stream in, west edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$clk_outside -max 410.0 [get_ports {atom_in_data[*] atom_in_valid}]
set_input_delay  {*}$clk_outside -min 0.0   [get_ports {atom_in_data[*] atom_in_valid}]
set_output_delay {*}$clk_outside -max 410.0 [get_ports atom_in_ready]
set_output_delay {*}$clk_outside -min 0.0   [get_ports atom_in_ready]

# ----------------------------------------------------------------------------
# clk: force stream out, east edge
# ----------------------------------------------------------------------------
set_output_delay {*}$clk_outside -max 450.0 [get_ports {force_out_data[*] force_out_valid}]
set_output_delay {*}$clk_outside -min 0.0   [get_ports {force_out_data[*] force_out_valid}]
set_input_delay  {*}$clk_outside -max 450.0 [get_ports force_out_ready]
set_input_delay  {*}$clk_outside -min 0.0   [get_ports force_out_ready]

# ----------------------------------------------------------------------------
# clk: atom memory load and force memory unload, north edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$clk_outside -max 360.0 [get_ports {load_data[*] load_valid unload_ready}]
set_input_delay  {*}$clk_outside -min 0.0   [get_ports {load_data[*] load_valid unload_ready}]
set_output_delay {*}$clk_outside -max 360.0 [get_ports {load_ready unload_data[*] unload_valid}]
set_output_delay {*}$clk_outside -min 0.0   [get_ports {load_ready unload_data[*] unload_valid}]

# ----------------------------------------------------------------------------
# cfg_clk: register port, south edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$cfg_outside -max 2000.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$cfg_outside -min 0.0    [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg_outside -max 2000.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0.0    [get_ports {reg_ack reg_rdata[*]}]

# ----------------------------------------------------------------------------
# Scan chains, south edge
# ----------------------------------------------------------------------------
# Ports 0 to 63 serve the tile chains and 64 to 70 the top's clk chains,
# port 71 the cfg_clk chain. Each has one flop or one tile pin behind it,
# and the tester takes 30% of its clock's period outside.
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 71} {incr chain} {
  lappend clk_scan_in  "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_outside [expr {0.30 * [get_property [get_clocks clk] period]}]
set cfg_scan_outside [expr {0.30 * [get_property [get_clocks cfg_clk] period]}]

set_input_delay  {*}$clk_outside -max $clk_scan_outside [get_ports $clk_scan_in]
set_input_delay  {*}$clk_outside -min 0.0               [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max $clk_scan_outside [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0.0               [get_ports $clk_scan_out]

set_input_delay  {*}$cfg_outside -max $cfg_scan_outside [get_ports {scan_in[71]}]
set_input_delay  {*}$cfg_outside -min 0.0               [get_ports {scan_in[71]}]
set_output_delay {*}$cfg_outside -max $cfg_scan_outside [get_ports {scan_out[71]}]
set_output_delay {*}$cfg_outside -min 0.0               [get_ports {scan_out[71]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and cfg_rst_n are asserted at any time and released through the
# two-flop synchronizers, so a release only has to settle within the two
# periods of its own clock that they take. Each path from them keeps that
# bound and no hold check. The test bypass behind the synchronizers falls
# under the same bound.
set_max_delay 1818.0 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 8000.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ----------------------------------------------------------------------------
# Register port crossing
# ----------------------------------------------------------------------------
# clk and cfg_clk are asynchronous. The register port's inputs cross
# straight into clk. reg_req passes the two flops of its synchronizer, and
# its path keeps a bound of the 2.0 ns outside and one clk period inside.
set_max_delay 2909.0 -ignore_clock_latency -from [get_ports reg_req] -to [get_clocks clk]
set_false_path -hold -from [get_ports reg_req] -to [get_clocks clk]

# reg_write, reg_addr and reg_wdata are stable before reg_req rises and stay
# so until the acknowledge. The registers that they reach load only when the
# synchronized request performs the access, two clk edges after reg_req
# reached the first synchronizer flop at the earliest, so these paths keep a
# bound of the 2.0 ns outside and two clk periods inside.
set reg_words [get_ports {reg_write reg_addr[*] reg_wdata[*]}]
set_max_delay 3818.0 -ignore_clock_latency -from $reg_words -to [get_clocks clk]
set_false_path -hold -from $reg_words -to [get_clocks clk]

# The acknowledge crosses into cfg_clk through its synchronizer, and the
# read data, written in the same clk cycle, is taken only once the
# synchronized acknowledge rises. One clk period bounds both, well inside
# the cfg_clk period that the second synchronizer flop adds.
set_max_delay 909.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# The clk side follows the outcome of a reset of clk from the cfg_clk side:
# reg_ack and the flag that marks the reset taken come back through two
# synchronizers into clk. One clk period bounds both paths, well inside the
# cfg_clk cycles that each round trip takes.
set_max_delay 909.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Port readys behind the clk reset
# ----------------------------------------------------------------------------
# load_ready and atom_in_ready are their registers gated by the synchronized
# reset. The reset's release finds both registers at 0 (assertions
# ready_low_at_release in the load unit and the feeder), so neither the rise
# of rst_n nor that of the last synchronizer flop reaches the ports. What
# reaches them is the fall of rst_n, which is asynchronous and has no clock
# edge to be timed against.
set_false_path -from [list [get_ports rst_n] [get_cells {u_reset_sync.stage_2*}]] \
  -to [get_ports {load_ready atom_in_ready}]
