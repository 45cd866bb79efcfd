source flow/top/setup.tcl
load_design $build/place/ftb_top.odb
set mode $::env(SIGNOFF_MODE)
read_mode $mode
check_top_constraints
estimate_parasitics -placement

# SLACK
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  puts [format "top: %s %s setup WNS %.1f ps TNS %.1f ps" $mode $corner $wns $tns]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build/place/${mode}_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pin} -digits 1 > $build/place/${mode}_paths.rpt
