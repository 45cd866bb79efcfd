source flow/top/setup.tcl
load_design $build/cts/ftb_top.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode func

# ROUTING LAYERS
# Signals route from M2 and the clock from M4, both up to M7. The banks'
# abstracts block M1 to M5 and the used part of M6 over each bank, so the
# wires that cross the south row take the M6 bands and M7.
# With M7 as the top routing layer, the global router takes M7 over a bank
# for a shelf between a blocked M6 and the end of the range, and blocks it:
# the placed top read 205,000 of its 314,000 overflow on M7. M8 therefore
# joins the range with no capacity, so that no guide uses it, and the
# detailed router stops at M7.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

# GLOBAL ROUTE
# A route with overflow is kept for its congestion map, and the stage then
# stops, since detailed routing starts only from a route without overflow.
global_route \
  -allow_congestion \
  -congestion_iterations 30 \
  -congestion_report_file $build/grt/congestion.rpt \
  -verbose
if {[file size $build/grt/congestion.rpt] > 0} {
  write_db $build/grt/ftb_top_congested.odb
  error "global route left overflow, see $build/grt/congestion.rpt"
}

# TIMING REPAIR
# The routed wires replace the placement estimate, so the last setup and
# hold misses are repaired on them and the changed nets routed again.
# Extraction reads long nets up to a fifth slower than the estimate, so
# slew and capacitance are repaired with that margin.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
# The ready paths to the banks keep free of hold buffers. In top-r1 hold
# repair put three buffers (95 ps at SS) on the trunk that rd0_ready shares
# with the return tracker, whose own loads needed them.
set_driver_path_dont_touch {u_bank*/rd0_ready u_bank*/rd1_ready} 1
repair_timing -hold -hold_margin 12
set_driver_path_dont_touch {u_bank*/rd0_ready u_bank*/rd1_ready} 0
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $build/grt/congestion_repair.rpt

# CHECKS
global_connect
check_supply_pins

write_db $build/grt/ftb_top.odb

estimate_parasitics -global_routing
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "top: grt %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_stage grt
