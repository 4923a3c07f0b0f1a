# txsched timing report for one mode

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

set mode [env_required TXS_MODE]
read_libraries
read_stage_input
read_sdc [env_required TXS_MODE_SDC]
apply_timing_settings
estimate_parasitics -placement

set report [file join $out_dir timing_$mode.rpt]
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set failing [sta::endpoint_violation_count max]
puts [format "Mode %s: worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" $mode $worst $total $failing]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay max -group_path_count 100 -format end -digits 1 >> $report
puts "Wrote $report"
