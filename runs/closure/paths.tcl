# ============================================================================
# paths.tcl : limiting paths of one level, corner, mode and side
# ============================================================================
# Writes the worst paths in full, with their input pins, and one summary
# line for each: slack, start and end points, logic depth, and the data
# path's delay split into cells and wires. The closure record quotes both.
#
#   CLOSURE_LEVEL    tile, top or flat (the top with its eight tiles)
#   CLOSURE_CORNER   SS, TT or FF
#   CLOSURE_MODE     func or shift
#   CLOSURE_SIDE     max (setup), min (hold) or legs (both, crossbar hops)
#   CLOSURE_COUNT    paths to write
#   CLOSURE_OUT      report stem: STEM.rpt and STEM.txt
#   CLOSURE_PAIRS    optional: a sign-off path report whose paths to time
#   CLOSURE_TILE_NETLIST, CLOSURE_TOP_NETLIST, CLOSURE_TILE_SPEF,
#   CLOSURE_TOP_SPEF, CLOSURE_TILE_LIB   inputs of the level

set level  $::env(CLOSURE_LEVEL)
set corner $::env(CLOSURE_CORNER)
set mode   $::env(CLOSURE_MODE)
set side   $::env(CLOSURE_SIDE)
set count  $::env(CLOSURE_COUNT)
set stem   $::env(CLOSURE_OUT)
set_thread_count $::env(CLOSURE_THREADS)

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set vt_names {L LVT SL SLVT R RVT}
set dates    {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {L SL R} {
  foreach {kind date} $dates {
    set lib_stem $platform/lib/NLDM/asap7sc7p5t_${kind}_[dict get $vt_names $flavour]_${corner}_nldm_$date
    read_liberty [lindex [glob $lib_stem.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
switch $level {
  tile {
    read_verilog $::env(CLOSURE_TILE_NETLIST)
    link_design -no_black_boxes pie_tile
    read_spef $::env(CLOSURE_TILE_SPEF)
    set design pie_tile
  }
  top {
    read_liberty $::env(CLOSURE_TILE_LIB)
    read_verilog $::env(CLOSURE_TOP_NETLIST)
    link_design -no_black_boxes oolong_pie
    read_spef $::env(CLOSURE_TOP_SPEF)
    set design oolong_pie
  }
  flat {
    read_verilog $::env(CLOSURE_TILE_NETLIST)
    read_verilog $::env(CLOSURE_TOP_NETLIST)
    link_design -no_black_boxes oolong_pie
    read_spef $::env(CLOSURE_TOP_SPEF)
    foreach tile [get_cells -filter "ref_name == pie_tile" *] {
      read_spef -path [get_full_name $tile] $::env(CLOSURE_TILE_SPEF)
    }
    set design oolong_pie
  }
  default { error "unknown level $level" }
}

set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Crossbar legs
# ----------------------------------------------------------------------------
# With side "legs" at the flat level: the worst setup and hold path of each
# of the four hops between the five leg edges, and the capture edge that
# times it, which names any exception that would cover the hop.
if {$side eq "legs"} {
  if {$level ne "flat"} { error "the legs report needs the flat level" }
  set edges {
    {u_tile_*/u_leg_port.xbar_out_*}
    {u_crossbar.center_valid* u_crossbar.g_center*.u_center.*}
    {u_crossbar.switch_valid* u_crossbar.g_leg*.u_switch.*}
    {u_crossbar.in_valid* u_crossbar.g_leg*.u_leg.*}
    {u_tile_*/u_leg_port.in_* u_tile_*/u_leg_port.u_gate_in.*}
  }
  set summary [open $stem.txt w]
  set full [open $stem.rpt w]
  for {set hop 0} {$hop < 4} {incr hop} {
    set from [get_cells [lindex $edges $hop]]
    set to   [get_cells [lindex $edges [expr {$hop + 1}]]]
    foreach check {max min} {
      with_output_to_variable text {
        report_checks -path_delay $check -from $from -to $to -format full -digits 1
      }
      puts $full $text
      if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "no $check path from edge $hop to edge [expr {$hop + 1}]"
      }
      regexp -line {^Startpoint: (\S+)} $text -> start
      regexp -line {^Endpoint: (\S+)} $text -> end
      set required [lindex [regexp -all -inline -line {^.*data required time$} $text] 0]
      set capture  [lindex [regexp -all -inline -line {^\s+-?[0-9.]+\s+-?[0-9.]+\s+(clock \S+ \(\S+ edge\)|max_delay|min_delay|multicycle).*$} $text] 2]
      puts $summary [format "legs %s edge %d to %d  %-3s %8.1f  %d and %d registers  capture: %s  %s -> %s" \
        $corner $hop [expr {$hop + 1}] $check $slack [llength $from] [llength $to] [string trim $capture] $start $end]
    }
  }
  close $full
  close $summary
  exit
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# With CLOSURE_PAIRS, a report of the sign-off command, the same start and
# end points are timed again here, one path each; otherwise the worst paths
# of each group. At the flat level only paths that cross a tile's edge are
# listed.
set through {}
if {$level eq "flat"} {
  set through [list -through [get_pins -of_objects [get_cells -filter "ref_name == pie_tile" *]]]
}
set fields {-fields {input_pin fanout} -digits 1}
if {[info exists ::env(CLOSURE_PAIRS)]} {
  set file [open $::env(CLOSURE_PAIRS)]
  set pairs [regexp -all -inline -line {^(?:Startpoint|Endpoint): (\S+)} [read $file]]
  close $file
  if {[llength $pairs] == 0 || [llength $pairs] % 4} {
    error "no start and end points in $::env(CLOSURE_PAIRS)"
  }
  set text ""
  foreach {- from - to} $pairs {
    set ends {}
    foreach name [list $from $to] {
      set found [get_ports -quiet $name]
      if {$found eq ""} { set found [get_cells -quiet $name] }
      if {$found eq ""} { error "$name of the sign-off report is neither a port nor an instance here" }
      lappend ends $found
    }
    with_output_to_variable one {
      report_checks -path_delay $side -from [lindex $ends 0] -to [lindex $ends 1] {*}$fields
    }
    append text $one
  }
} else {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 {*}$fields {*}$through
  }
}
set file [open $stem.rpt w]
puts $file $text
close $file

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# The data path runs from the report's header to the data arrival time;
# the clock's network delay, where the report gives it, is the launch. An output
# pin's increment is its cell's delay, an input pin's the wire's.
set summary [open $stem.txt w]
set paths 0
foreach block [lrange [split [string map [list "Startpoint: " "\x01"] $text] "\x01"] 1 end] {
  set lines [split $block \n]
  set start [lindex [split [lindex $lines 0]] 0]
  regexp -line {^Endpoint: (\S+)} $block -> end
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
    error "no slack for the path from $start"
  }
  set in_data 0
  set depth 0
  set cell_ps 0.0
  set wire_ps 0.0
  set launch_ps 0.0
  foreach line $lines {
    if {[regexp {data arrival time} $line]} break
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> launch_ps]} {
      set in_data 1
      continue
    }
    if {!$in_data} {
      if {[regexp {^-+$} $line]} { set in_data 1 }
      continue
    }
    if {![regexp {^\s*(?:\d+\s+)?(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> incr name kind]} continue
    if {$kind in {in out}} {
      set wire_ps [expr {$wire_ps + $incr}]
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "pin $name of the path from $start not found" }
    if {[get_property $pin direction] eq "output"} {
      set cell_ps [expr {$cell_ps + $incr}]
      incr depth
    } else {
      set wire_ps [expr {$wire_ps + $incr}]
    }
  }
  if {!$in_data} { error "no data path found for the path from $start" }
  puts $summary [format "%s %s %s %s %8.1f  depth %2d  cells %6.1f  wires %6.1f  launch %6.1f  %s -> %s" \
    $level $mode $corner $side $slack $depth $cell_ps $wire_ps $launch_ps $start $end]
  incr paths
}
if {$paths == 0} { error "no path reported" }
close $summary
