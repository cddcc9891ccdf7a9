# ============================================================================
# constraints.tcl : stand-alone constraints of one level, mode and corner
# ============================================================================
# The mode's own constraints count each port budget from the clock arrival
# at a reference register of the routed tree. Here that reference becomes a
# plain number at this corner, so that the file sources nothing else.

source flow/handoff/setup.tcl

set mode $::env(FLOW_MODE)
set stem ${design}_${mode}_$lower

read_handoff_views
read_db $build/final.odb
read_spef $folder/${design}_$lower.spef
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc

set written $work/$stem.written.sdc
write_sdc -digits 4 $written

# ----------------------------------------------------------------------------
# Port delays against the ideal clock edge
# ----------------------------------------------------------------------------
# A budget counted from the reference register starts at that register's
# clock arrival: the late one for an input's maximum and an output's
# minimum, the early one otherwise. The timer then credits an output path
# with the pessimism of the clock path that its launching register shares
# with the reference, which a plain number cannot follow. Each delay takes
# the credit of its port's worst path, so that the port's worst slack stays
# as it was. Where that path runs from a clock edge, its own figures must
# give the same number. Only paths to the budget's own clock count: reg_req
# also reaches clk through a max-delay bound, which is a path group of its
# own and whose report would come first.
proc path_rows {text} {
  set rows {}
  foreach {match incr time label} [regexp -all -inline -line \
      {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]?\s*(clock \S+ \((?:rise|fall) edge\)|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism)$} $text] {
    regsub {^clock \S+ \((rise|fall) edge\)$} $label edge label
    lappend rows [list $label $incr $time]
  }
  foreach {match time} [regexp -all -inline -line {^\s+(-?\d+\.\d+)\s+data required time$} $text] {
    lappend rows [list required 0 $time]
  }
  return $rows
}

proc row_value {rows label field {which 0}} {
  set found [lsearch -all -inline -index 0 $rows $label]
  if {[llength $found] <= $which} { return "" }
  lindex $found $which [expr {$field eq "incr" ? 1 : 2}]
}

proc plain_delay {direction side clock port value reference} {
  set pin   [get_pins $reference]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$direction eq "input"} {
    with_output_to_variable text {
      report_checks -from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
        -format full_clock_expanded -digits 4
    }
    set arrival [expr {$side eq "max" ? $late : $early}]
  } else {
    with_output_to_variable text {
      report_checks -from [get_clocks $clock] -to [get_ports $port] -path_delay $side \
        -format full_clock_expanded -digits 4
    }
    set arrival [expr {$side eq "max" ? $early : $late}]
  }
  set rows   [path_rows $text]
  set credit [row_value $rows "clock reconvergence pessimism" incr]
  if {$credit eq ""} { set credit 0.0 }

  set edges [lsearch -all -index 0 $rows edge]
  if {$direction eq "input"} {
    set plain [expr {$value + $arrival - $credit}]
    if {[llength $edges] == 2} {
      set figure [expr {[row_value $rows "input external delay" time] - [row_value $rows edge time 0] - $credit}]
    }
  } else {
    set plain [expr {$value - $arrival - $credit}]
    if {[llength $edges] == 2} {
      set uncertainty [row_value $rows "clock uncertainty" incr]
      if {$uncertainty eq ""} { set uncertainty 0.0 }
      set figure [expr {[row_value $rows edge time 1] + $uncertainty - [row_value $rows required time]}]
    }
  }
  if {[info exists figure] && abs($figure - $plain) > 0.001} {
    error "constraints: $port $side takes [format %.4f $plain], its worst path [format %.4f $figure]:\n$text"
  }
  list $plain $credit
}

set pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$}
set table [open $work/$stem.delays.txt w]
puts $table [format "%-28s %-4s %-8s %10s %10s %10s" port side clock budget credit plain]
set lines {}
set resolved 0
set in [open $written]
foreach line [split [read $in] \n] {
  if {![string match "*-reference_pin*" $line]} {
    lappend lines $line
    continue
  }
  if {![regexp $pattern $line -> command value clock side reference port]} {
    error "constraints: unexpected form of a referenced delay: $line"
  }
  set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
  lassign [plain_delay $direction $side $clock $port $value $reference] plain credit
  puts $table [format "%-28s %-4s %-8s %10.4f %10s %10.4f" $port $side $clock $value $credit $plain]
  lappend lines [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
    $command $plain $clock $side $port]
  incr resolved
}
close $in
close $table

# ----------------------------------------------------------------------------
# Stand-alone file
# ----------------------------------------------------------------------------
set out [open $folder/$stem.sdc w]
puts $out "# $stem.sdc : $design $mode mode at $corner, stand-alone"
puts $out "# Written by flow/handoff/constraints.tcl from constraints/$design.$mode.sdc on the final"
puts $out "# layout and its $corner parasitics. Each port delay counts from the ideal clock"
puts $out "# edge and holds the clock arrival at the register that the budget counts from."
puts $out [join [lmap line $lines { if {[string match "# generated-by*" $line]} continue; set line }] \n]
close $out
puts "constraints: $resolved port delays resolved at $corner in $folder/$stem.sdc"
