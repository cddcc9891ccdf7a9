# ============================================================================
# stages.tcl : saving and reporting a layout stage
# ============================================================================

# Database for the next stage, DEF for the open tools and the early sign-off
proc save_stage {build name} {
  write_db  $build/$name.odb
  write_def $build/$name.def
}

# Slack at the loaded corner with the SDC's derates, area and worst paths
proc report_stage {build name} {
  set report $build/$name.timing.rpt
  with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_design_area
  }
  puts $summary

  set out [open $report w]
  puts $out $summary
  close $out
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
}
