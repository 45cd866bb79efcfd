# The fourth round gives the hold misses that the third round leaves delay
# cells on their own branch of the path, and routes them together with the
# nets of the second round's last router violations. It times the banks by
# their derated views, as the third round does.
set ::env(BANK_VIEWS) [file join $::env(BANK_VIEWS) derated]
source flow/top/setup.tcl
source flow/top/names.tcl
source flow/top/eco_steps.tcl
source flow/common/eco_route.tcl
load_design $build/eco3/ftb_top.odb
set block [ord::get_db_block]

# The third round's swaps keep every wire, so the second round's extracted
# routes still hold.
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco3/eco2.spef
}
set ::clock_tree_built 1
read_mode func
read_constraints constraints/ftb_top_func.sdc
report_corner_slack eco4

set cells [record_cells]
set pin_counts [record_pin_counts]
foreach inst [crossing_drivers] {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}

# GLOBAL ROUTE
# As in the second round: the block is routed globally anew ahead of any
# change to the netlist, and incremental routing starts before the changes.
set_eco_routing_layers
global_route -resistance_aware -critical_nets_percentage 30 \
  -allow_congestion -congestion_iterations 30
global_route -start_incremental -allow_congestion -congestion_iterations 10 \
  -resistance_aware -critical_nets_percentage 30

# HOLD DELAY CELLS
# A register that the second round's hold repair left short can share its
# data pin with a long path: in top-r30, u_read_port1.head_defer missed hold
# by 16.3 ps at FF from rq1_release, through an AND3 and an OA21, while its
# setup slack was -1.3 ps from rq1_row[5]. A delay cell at the data pin would
# delay both. The cell goes instead in front of the input pin on the hold
# path whose own setup slack (the worst path through that pin) is largest,
# and only where that slack is at least 45 ps, since a BUFx2 adds about
# 25 ps at SS. Up to four cells an endpoint, as long as its hold slack is
# under 5 ps at either corner. No cell is taken out again, since a removal
# left the timer's levels out of step in top-r30's second round.
set hold_floor 5.0
set setup_need 45.0
set hold_cells 0
set hold_ends {}
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $hold_floor] {
    set end [get_full_name [get_property $path endpoint]]
    if {$end ni $hold_ends} {
      lappend hold_ends $end
    }
  }
}
puts "top: [llength $hold_ends] endpoints under $hold_floor ps of hold at SS or FF"

proc hold_path_pins {end} {
  set pins {}
  foreach corner {fast slow} {
    set paths [find_timing_paths -path_delay min -corner $corner -to [get_pins $end] -group_path_count 1]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    if {[get_property $path slack] >= $::hold_floor} continue
    set first 1
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$first} {
        set first 0
        continue
      }
      if {[get_property $pin direction] ne "input"} continue
      set name [get_full_name $pin]
      if {$name ni $pins} {
        lappend pins $name
      }
    }
  }
  return $pins
}

proc end_hold {end} {
  return [get_property [get_pins $end] slack_min]
}

foreach end $hold_ends {
  if {![llength [get_pins -quiet $end]]} continue
  set count 0
  while {[end_hold $end] < $hold_floor && $count < 4} {
    set best ""
    set best_setup $setup_need
    foreach name [hold_path_pins $end] {
      set pin [get_pins $name]
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || [[$db_pin getInst] getMaster] eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} continue
      set net [$db_pin getNet]
      if {$net eq "NULL" || [$net isDoNotTouch]} continue
      set setup [get_property $pin slack_max]
      if {$setup >= $best_setup} {
        set best $name
        set best_setup $setup
      }
    }
    if {$best eq ""} {
      break
    }
    set before [end_hold $end]
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $best]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $best] \
      -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] -buffer_name hold_late -net_name hold_late_net
    incr count
    incr hold_cells
    puts [format "top: %s hold %.1f to %.1f ps by a delay cell at %s (setup through it was %.1f ps)" \
      $end $before [end_hold $end] $best $best_setup]
  }
  if {[end_hold $end] < $hold_floor} {
    puts [format "top: %s left at hold slack %.1f ps, setup %.1f ps" $end [end_hold $end] \
      [get_property [get_pins $end] slack_max]]
  }
}
puts "top: $hold_cells delay cells on hold paths"
report_corner_slack eco4

# ROUTING
# The nets of new cells and the nets of the second round's last router
# violations lose their wires. The second round's route stopped at its
# eighth pass with 413 violations in top-r30 (415 from the fourth pass on),
# so this route gets up to 30 passes.
legalize_changed_cells $cells
set changed [release_changed_nets $cells $pin_counts $build/eco2/drc.rpt]
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -resistance_aware -critical_nets_percentage 30
set_routing_layers -signal M2-M7 -clock M4-M7
eco_detailed_route top -droute_end_iter 30 -output_drc $build/eco4/drc.rpt -verbose 1
check_antennas

global_connect
check_supply_pins
puts "top: [rename_nets_apart_from_cells] nets renamed apart from cells"
write_db $build/eco4/ftb_top.odb
report_stage eco4
