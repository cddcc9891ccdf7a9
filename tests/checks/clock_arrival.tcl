# ============================================================================
# clock_arrival.tcl : mean clk arrival at the top's registers, one corner
# ============================================================================
# The chip is balanced to release 1.1's mean clk arrival at the top's own
# registers: 515, 401 and 337 ps at SS, TT and FF, each within 5 ps
# (Oolong-PIE Block Specification, section 12.2). This session reads the
# top's routed DEF, extracts it with the kit's via resistances, as sign-off
# does (the layout tool's own extraction leaves them out and read the mean
# 5 to 14 ps early on two builds), and times it at CHECK_CORNER in the
# functional mode with the tile's timing view of that corner.
#
# The figure is the mean over the top's rising-edge clk registers of each
# clock pin's arrival midway between its early and late time. The tiles,
# the SRAMs and the clock gates are no registers of the top's tree and are
# left out. It writes one line, PASS or FAIL, to CHECK_REPORT.

set corner   $::env(CHECK_CORNER)
set platform $::env(PLATFORM_DIR)
set report   $::env(CHECK_REPORT)
set_thread_count $::env(CHECK_THREADS)
file delete -force $report

set targets {SS 515.0 TT 401.0 FF 337.0}
set window  5.0
if {![dict exists $targets $corner]} { error "arrival: no target for corner $corner" }

# ----------------------------------------------------------------------------
# Liberty of the corner, ahead of the layout so that the cells link
# ----------------------------------------------------------------------------
set vt_names {L LVT SL SLVT R RVT}
set dates    {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {L SL R} {
  foreach {kind date} $dates {
    set stem $platform/lib/NLDM/asap7sc7p5t_${kind}_[dict get $vt_names $flavour]_${corner}_nldm_$date
    read_liberty [lindex [glob $stem.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(CHECK_TILE_LIB)

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(CHECK_TILE_LEF)
read_def $::env(CHECK_TOP_DEF)

# The kit's via resistances are in kilohms in its parasitics file
set tech [ord::get_db_tech]
set in [open $platform/setRC.tcl]
set text [read $in]
close $in
set cuts {}
foreach {line cut kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  [$tech findLayer $cut] setResistance [expr {1000.0 * $kilohms}]
  lappend cuts $cut
}
foreach cut {V1 V2 V3 V4 V5 V6 V7} {
  if {$cut ni $cuts} { error "arrival: the kit gives no resistance for $cut" }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
read_spef $::env(CHECK_SPEF)

# ----------------------------------------------------------------------------
# Functional constraints, with the tree built
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/oolong_pie.func.sdc
set_propagated_clock [all_clocks]

# Every driver whose net has a load must carry parasitics. Outputs left
# open, such as unused carries, have no wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "arrival: no count of unannotated drivers in the annotation report"
}
set loaded 0
set open 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { incr loaded; continue }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
  } else {
    incr open
  }
}
if {$loaded + $open < $listed} { error "arrival: $listed unannotated drivers counted, [expr {$loaded + $open}] read" }
if {$loaded > 0} { error "arrival: $loaded drivers of loaded nets without parasitics" }
puts "arrival: $open open outputs without parasitics"

# ----------------------------------------------------------------------------
# Mean arrival
# ----------------------------------------------------------------------------
set sum   0.0
set count 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { error "arrival: no clk arrival at [get_full_name $pin]" }
  set sum [expr {$sum + ($early + $late) / 2.0}]
  incr count
}
if {$count == 0} { error "arrival: no register of the top is clocked by clk" }

set mean   [expr {$sum / $count}]
set target [dict get $targets $corner]
set verdict [expr {abs($mean - $target) <= $window ? "PASS" : "FAIL"}]
set out [open $report w]
puts $out [format "%-5s arrival.%-4s %7.1f ps over %d registers (%.1f to %.1f)" \
  $verdict $corner $mean $count [expr {$target - $window}] [expr {$target + $window}]]
close $out
