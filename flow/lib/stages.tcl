# ============================================================================
# stages.tcl : saving and reporting a layout stage
# ============================================================================

# Database for the next stage, DEF for the open tools and the early sign-off
proc save_stage {build name} {
  write_db  $build/$name.odb
  write_def $build/$name.def
}

# Slack at the loaded corners with the SDC's derates, area and worst paths
proc report_stage {build name} {
  set report $build/$name.timing.rpt
  with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_design_area
  }
  set scenes [lmap scene [sta::scenes] { $scene name }]
  if {[llength $scenes] > 1} {
    foreach scene $scenes {
      append summary [format "%-3s setup %7.1f tns %9.1f   hold %7.1f tns %9.1f\n" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
  puts $summary

  set out [open $report w]
  puts $out $summary
  close $out
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
}

# Insertion delay and skew of the built tree at each loaded corner
proc report_clock_stage {build name} {
  set report $build/$name.clock.rpt
  with_output_to_variable text {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
      puts "corner $scene"
      report_clock_latency -scenes $scene -digits 1
      report_clock_skew -setup -scenes $scene -digits 1
      report_clock_skew -hold -scenes $scene -digits 1
    }
  }
  puts $text
  set out [open $report w]
  puts -nonewline $out $text
  close $out
}
