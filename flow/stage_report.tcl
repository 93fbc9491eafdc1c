# Slack and electrical report of a stage, on the parasitics last estimated
proc stage_report {stage} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report build/flow/reports/${stage}_timing.rpt
  file delete -force $report
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format slack_only >> $report
    report_checks -path_delay min -scenes $corner -format slack_only >> $report
  }
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
  report_design_area
}
