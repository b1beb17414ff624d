set reports $::env(RESULTS_DIR)/reports
estimate_parasitics -placement

report_wns > $reports/${stage}_summary.rpt
report_tns >> $reports/${stage}_summary.rpt
report_worst_slack -max >> $reports/${stage}_summary.rpt
report_worst_slack -min >> $reports/${stage}_summary.rpt
report_design_area >> $reports/${stage}_summary.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} > $reports/${stage}_paths.rpt
check_setup -verbose > $reports/${stage}_check_setup.rpt

puts [format "%s: wns %.1f ps, tns %.1f ps" $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
