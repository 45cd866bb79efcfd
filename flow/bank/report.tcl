source flow/common/kit.tcl
set_thread_count 8
source flow/common/checks.tcl

set stage $::env(BANK_STAGE)
set mode $::env(SIGNOFF_MODE)
set memory_view $platform/lib/NLDM/fakeram_256x128.lib
read_kit_liberty [dict create slow $memory_view fast $memory_view]
set database [dict get {5_place 5_place.odb 6_cts 6_cts.odb 7_grt 7_grt.odb final final/ftb_bank.odb} $stage]
read_db build/ftb_bank/$database
apply_kit_settings
set ::clock_tree_built [expr {$stage ne "5_place"}]
read_constraints constraints/ftb_bank.sdc
check_constraints

# PARASITICS
# The routed bank reads its extracted parasitics once for each corner.
switch $stage {
  5_place - 6_cts {
    estimate_parasitics -placement
  }
  7_grt {
    estimate_parasitics -global_routing
  }
  final {
    foreach corner {slow fast} {
      read_spef -corner $corner build/ftb_bank/final/ftb_bank.spef
    }
  }
}

set report [open build/ftb_bank/reports/${stage}_$mode.rpt w]

# CELLS
set block [ord::get_db_block]
set counts {cells 0 flops 0 clock_gates 0 buffers 0 taps 0 macros 0 R 0 L 0 SL 0}
set areas {cells 0 taps 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[string match FILLER* $name]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[string match SDF* $name] || [string match DFF* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor
  dict incr counts $flavor
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
puts $report "stage $stage, mode $mode"
puts $report [format "cells %d (flops %d, clock gates %d, buffers %d), taps %d, macros %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts clock_gates] \
  [dict get $counts buffers] [dict get $counts taps] [dict get $counts macros]]
puts $report [format "cell area %.1f um2, tap area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
  [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] $core_area [expr {100 * $used / $core_area}]]
puts $report [format "flavors RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" \
  {*}[lmap flavor {R L SL} {expr {100.0 * [dict get $counts $flavor] / [dict get $counts cells]}}]]

# TIMING
foreach corner {slow fast} {
  foreach check {setup hold} min_max {max min} {
    puts $report [format "%s %s: WNS %.1f ps, TNS %.1f ps" $check $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $min_max]]]
  }
}
puts $report "\nworst endpoints at the slow corner"
foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -corner slow] {
  puts $report [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report "\nworst hold endpoints at the fast corner"
foreach path [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -corner fast] {
  puts $report [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
set file build/ftb_bank/reports/${stage}_$mode.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file
report_checks -path_delay min -corner fast -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $file
if {$::clock_tree_built} {
  report_clock_skew -digits 1 >> $file
  report_clock_latency -digits 1 >> $file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
