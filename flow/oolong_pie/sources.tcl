# ============================================================================
# sources.tcl : sign-off feed points of the top from the bump pattern
# ============================================================================

source flow/oolong_pie/setup.tcl
source flow/lib/top_floorplan.tcl
source flow/lib/top_power.tcl

read_top_views
read_db $build/pdn.odb

set file $::env(FLOW_SOURCES)
top_write_signoff_sources $file.new {VDD VSS} M9 $bump_pitch $bump_pad

# The table is the drop analysis's own pads, so the file says what made it
set out [open $file w]
puts $out "# oolong_pie.sources.toml : written by flow/oolong_pie/sources.tcl from the top's"
puts $out "# power grid (make sources-top); not edited by hand. Each rail's bumps stand"
puts $out [format "# %.0f um apart, and a %.0f um pad feeds its M9 strap every 2 um." $bump_pitch $bump_pad]
set in [open $file.new]
puts -nonewline $out [read $in]
close $in
close $out
file delete $file.new
