# ============================================================================
# setup.tcl : hand-off level, corner, folders and timing views
# ============================================================================

source flow/$::env(FLOW_LEVEL)/setup.tcl

set corner  $::env(FLOW_CORNER)
set lower   [string tolower $corner]
set handoff $::env(FLOW_HANDOFF)
set folder  $handoff/$design
set work    $handoff/work/$design
file mkdir $folder $work

# The cells of one corner, and at the top the SRAM's typical view and the
# tile's hand-off view of that corner
proc read_handoff_views {} {
  global libraries design corner lower handoff
  read_asap7_views $libraries $corner
  if {$design eq "oolong_pie"} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
    read_liberty $handoff/pie_tile/pie_tile_$lower.lib
  }
}
