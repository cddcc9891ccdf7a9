# ============================================================================
# check.tcl : pie_tile constraints and placement checked for one mode
# ============================================================================

source flow/pie_tile/setup.tcl
source flow/lib/checks.tcl

read_asap7_views $libraries
read_db $build/place.odb
set_asap7_wires

set mode_sdc $::env(FLOW_CHECK_SDC)
set faults   [check_sdc_reads $mode_sdc]
lappend faults {*}[check_unconstrained]
lappend faults {*}[check_macros]
lappend faults {*}[check_supplies {VDD VSS}]
check_placement

# Slack of the mode, for the record
estimate_parasitics -placement
with_output_to_variable slack {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

set report $build/check.[file rootname [file tail $mode_sdc]].rpt
set out [open $report w]
puts $out "$mode_sdc: [llength $faults] faults"
foreach fault $faults { puts $out $fault }
puts -nonewline $out $slack
close $out

puts "$mode_sdc: [llength $faults] faults"
foreach fault [lrange $faults 0 19] { puts "  $fault" }
if {[llength $faults]} { exit 1 }
