# The sixth round gives the paths that the fifth round's route left short
# SLVT cells of their own footprints, so that no cell moves and no wire is
# drawn again. The detailed router redraws wires near the ones it was given:
# in top-r30's fifth round the wire from command_west4087 to
# command_west4086, which the round had not changed, grew from 13.6 to
# 19.5 fF, and u_bank3/rq0_shift[1] went from +5.2 to -12.2 ps. The round
# reads the fifth round's routes as that round extracted them after writing
# its database, and times the banks by their derated views.
set ::env(BANK_VIEWS) [file join $::env(BANK_VIEWS) derated]
source flow/top/setup.tcl
source flow/top/names.tcl
source flow/top/eco_steps.tcl
source flow/common/slvt_swap.tcl
source flow/top/eco3_swaps.tcl
load_design $build/eco5/ftb_top.odb
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $build/eco5/eco5.spef
}
set ::clock_tree_built 1
read_mode func
read_constraints constraints/ftb_top_func.sdc
report_corner_slack eco6

set margin 5.0
set hold_floor 5.0
set kept [dict create]
foreach inst [crossing_drivers] {
  dict set kept [$inst getName] 1
}

# THRESHOLD SWAPS
# As in the third round (flow/top/eco3_swaps.tcl).
set swaps [swap_failing_paths_ranked top $margin $hold_floor $kept 3]
puts "top: [llength $swaps] cells swapped to SLVT"
report_corner_slack eco6

# CAPTURE REGISTERS
# A path whose other cells are all SLVT may still end at an RVT or LVT
# register, whose setup time is the larger: in the fifth round the
# scoreboard's consumers[0] registers gained 7 to 10 ps each from their
# SLVT twin, whose clock pin differs by 0.03 fF. Each register at the end
# of a path that misses setup by less than the margin takes its twin if
# that raises the endpoint by more than 0.1 ps, hold at each of its pins
# stays at the floor or at what it was, and the setup TNS does not grow.
proc pin_hold {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set registers 0
foreach endpoint [failing_endpoints $margin] {
  if {[string first / $endpoint] < 0} continue
  set pin [get_pins $endpoint]
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [$inst isDoNotTouch]} continue
  set twin [slvt_twin $inst]
  if {$twin eq ""} continue
  set master [[$inst getMaster] getName]
  sta::delays_invalid
  set before [get_property $pin slack_max]
  set tns [setup_tns]
  set hold_before [pin_hold $cell]
  swap_cell [$inst getName] $twin
  set gain [expr {[get_property $pin slack_max] - $before}]
  if {$gain > 0.1 && [pin_hold $cell] >= min($hold_before, $hold_floor) && [setup_tns] >= $tns - 0.05} {
    lappend swaps [list [$inst getName] $master $twin]
    incr registers
    puts [format "top: %s %s to SLVT, %s from %.1f to %.1f ps" [$inst getName] $master $endpoint $before \
      [get_property $pin slack_max]]
  } else {
    swap_cell [$inst getName] $master
  }
}
puts "top: $registers capture registers swapped to SLVT"
report_corner_slack eco6

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  if {$setup < 0 || $hold < 0} {
    puts [format "top: eco6 leaves setup %.1f ps and hold %.1f ps at %s" $setup $hold $corner]
  }
}

# The swaps keep each cell's footprint, so its pins and the wires on them
# stay where they were.
global_connect
check_supply_pins
set record [open $build/eco6/swaps.txt w]
foreach swap $swaps {
  puts $record [join $swap " "]
}
close $record
write_db $build/eco6/ftb_top.odb
report_stage eco6
