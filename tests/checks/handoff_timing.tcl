# ============================================================================
# handoff_timing.tcl : one level's hand-off netlist timed under one SDC
# ============================================================================

set level   $::env(CHECK_LEVEL)
set corner  $::env(CHECK_CORNER)
set lower   [string tolower $corner]
set handoff $::env(CHECK_HANDOFF)
set_thread_count $::env(CHECK_THREADS)

# Files that are missing stop the session before anything is read
proc needed {file} {
  if {![file isfile $file] || [file size $file] == 0} { error "missing $file" }
  return $file
}

# ----------------------------------------------------------------------------
# Liberty of the corner and the level's netlist
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set vt_names {L LVT SL SLVT R RVT}
set dates    {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {L SL R} {
  foreach {kind date} $dates {
    set stem $platform/lib/NLDM/asap7sc7p5t_${kind}_[dict get $vt_names $flavour]_${corner}_nldm_$date
    read_liberty [lindex [glob $stem.lib*] 0]
  }
}
if {$level eq "oolong_pie"} {
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty [needed $handoff/pie_tile/pie_tile_$lower.lib]
}

read_verilog [needed $handoff/$level/$level.v]
link_design -no_black_boxes $level
read_spef [needed $handoff/$level/${level}_$lower.spef]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode's own file needs the built tree to count its budgets; a hand-off
# file needs nothing.
set sdc [needed $::env(CHECK_SDC)]
if {$::env(CHECK_OWN)} { set ::clock_tree_built 1 }
with_output_to_variable text { read_sdc $sdc }
set warnings [regexp -all -inline -line {^\[WARNING.*$} $text]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# The warnings of the constraints, the worst setup and hold slack, and the
# worst of each port on each side, one line each. The report is written
# whole or not at all.
set lines [list "warnings [llength $warnings]"]
foreach warning $warnings { lappend lines "warning $warning" }
foreach {check side} {setup max hold min} {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  if {![regexp "worst slack $side (-?\[0-9.\]+)" $text -> slack]} {
    error "no worst $check slack in: $text"
  }
  lappend lines "$check $slack"
}

foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
  set from [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    with_output_to_variable text {
      report_checks $from [get_ports $port] -path_delay $side -format end -digits 4
    }
    set slack none
    regexp -line {^\S+ \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)( \(\S+\))?$} $text -> slack
    if {$slack eq "none" && ![string match "*No paths found*" $text]} {
      error "no slack for $port in: $text"
    }
    lappend lines "port.$side $port $slack"
  }
}
set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines \n]
close $report
