source flow/top/setup.tcl
set stage place
if {[info exists ::env(TOP_STAGE)]} {
  set stage $::env(TOP_STAGE)
}
load_design $build/$stage/ftb_top.odb
set mode $::env(SIGNOFF_MODE)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_mode $mode
check_top_constraints

# PARASITICS
if {$stage in {place cts}} {
  estimate_parasitics -placement
} elseif {$stage in {route final}} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage/ftb_top.spef
  }
} else {
  error "no parasitics for the $stage stage"
}

# SLACK
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts [format "top: %s %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $stage $mode $corner $wns $tns $hold]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build/$stage/${mode}_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pin} -digits 1 > $build/$stage/${mode}_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build/$stage/${mode}_hold_endpoints.rpt
