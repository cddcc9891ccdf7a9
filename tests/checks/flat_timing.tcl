# ============================================================================
# flat_timing.tcl : flat timing of the top and its eight tiles
# ============================================================================

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set report [open $::env(CHECK_REPORT) w]
set_thread_count $::env(CHECK_THREADS)

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------
# Every kind of the three flavours that the flows use. The SRAM has its
# typical view alone, under the 10% derate of the constraints.
set platform $::env(PLATFORM_DIR)
set vt_names {L LVT SL SLVT R RVT}
set dates    {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {L SL R} {
  foreach {kind date} $dates {
    set stem $platform/lib/NLDM/asap7sc7p5t_${kind}_[dict get $vt_names $flavour]_${corner}_nldm_$date
    read_liberty [lindex [glob $stem.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Both netlists, linked from Liberty alone
# ----------------------------------------------------------------------------
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
if {![link_design -no_black_boxes oolong_pie]} {
  error "oolong_pie does not link: a cell has no Liberty view"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(CHECK_TOP_SPEF)
set tiles [lsort [lmap cell [get_cells -filter "ref_name == pie_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
  error "the top holds [llength $tiles] instances of pie_tile, not 8"
}
foreach tile $tiles {
  read_spef -path $tile $::env(CHECK_TILE_SPEF)
}

# ----------------------------------------------------------------------------
# Sign-off constraints of the mode
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/oolong_pie.$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
# Each line holds the item, its figure in ps and PASS or FAIL at the floor.
set floor $::env(CHECK_SLACK_FLOOR)
foreach {check side} {setup max hold min} {
  with_output_to_variable text { report_worst_slack -$side -digits 1 }
  if {![regexp "worst slack $side (-?\[0-9.\]+)" $text -> slack]} {
    error "no worst $check slack in: $text"
  }
  puts $report [format "%s  %-24s %8.1f ps" [expr {$slack >= $floor ? "PASS" : "FAIL"}] $check.$mode.$corner $slack]
}

# ----------------------------------------------------------------------------
# Parasitics read
# ----------------------------------------------------------------------------
# A driver that neither file annotates is timed with no wire at all. Outputs
# left open, such as unused adder carries and SRAM read bits, have no net
# or a net without a load, and need none.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $text \
        -> bare bare_pins partial partial_pins]} {
  error "no annotation counts in: $text"
}
set missing 0
set open_outputs 0
foreach name [concat $bare_pins $partial_pins] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads] == 0} {
    incr open_outputs
  } else {
    incr missing
  }
}
if {$open_outputs + $missing != $bare + $partial} {
  error "annotation report lists [expr {$open_outputs + $missing}] drivers of [expr {$bare + $partial}]"
}
puts $report [format "%s  %-24s %8d drivers without parasitics, %d open outputs" \
  [expr {$missing == 0 ? "PASS" : "FAIL"}] parasitics.$mode.$corner $missing $open_outputs]

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------
# The insertion of a flop is the clk arrival at its clock pin midway
# between early and late, which takes the symmetric 5% derates back out.
# Clock gates and the SRAMs are no flops and stay out.
if {[info exists ::env(CHECK_CLOCK_REPORT)]} {
  set clock_report [open $::env(CHECK_CLOCK_REPORT) w]
  set insertion_limit $::env(CHECK_INSERTION_LIMIT)
  set skew_limit      $::env(CHECK_SKEW_LIMIT)
  set insertion {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    lappend insertion [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  }
  if {[llength $insertion] == 0} {
    error "clk reaches no flop"
  }
  set insertion [lsort -real -index 0 $insertion]
  lassign [lindex $insertion 0] least least_pin
  lassign [lindex $insertion end] most most_pin
  set skew [expr {$most - $least}]
  puts $clock_report [format "%s  %-24s %8.1f ps  limit %.1f, worst %s, %d flops" \
    [expr {$most <= $insertion_limit ? "PASS" : "FAIL"}] insertion.max.$corner $most $insertion_limit \
    $most_pin [llength $insertion]]
  puts $clock_report [format "PASS  %-24s %8.1f ps  at %s" insertion.min.$corner $least $least_pin]
  puts $clock_report [format "%s  %-24s %8.1f ps  limit %.1f" \
    [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] skew.$corner $skew $skew_limit]
  close $clock_report
}
close $report
