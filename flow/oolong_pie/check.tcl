# ============================================================================
# check.tcl : oolong_pie constraints and placement checked for one mode
# ============================================================================

source flow/oolong_pie/setup.tcl

read_top_views
read_db $build/place.odb

set mode_sdc $::env(FLOW_CHECK_SDC)
set faults   [check_sdc_reads $mode_sdc]
lappend faults {*}[check_unconstrained]
lappend faults {*}[check_macros]
lappend faults {*}[check_supplies {VDD VSS}]
check_placement

# Slack at SS with ideal clocks and placement wires
set_asap7_wires
estimate_parasitics -placement
set slack [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

set report $build/check.[file rootname [file tail $mode_sdc]].rpt
set out [open $report w]
puts $out "$mode_sdc: [llength $faults] faults"
puts $out $slack
foreach fault $faults { puts $out $fault }
close $out

puts "$mode_sdc: [llength $faults] faults, $slack"
foreach fault [lrange $faults 0 19] { puts "  $fault" }
if {[llength $faults]} { exit 1 }
