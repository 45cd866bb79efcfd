# The third round times the banks by their derated views, whose check arcs
# hold the bank's own derates (flow/views/derate.tcl).
set ::env(BANK_VIEWS) [file join $::env(BANK_VIEWS) derated]
source flow/top/setup.tcl
source flow/top/names.tcl
source flow/top/eco_steps.tcl
source flow/common/slvt_swap.tcl
source flow/top/eco3_swaps.tcl
load_design $build/eco2/ftb_top.odb
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $build/eco3/eco2.spef
}
set ::clock_tree_built 1
read_mode func
read_constraints constraints/ftb_top_func.sdc
report_corner_slack eco3

# THRESHOLD SWAPS
# The last few picoseconds of setup come from giving cells on the failing
# paths the SLVT twin of their own footprint, so that no cell moves and no
# wire is drawn again. Hold buffers, the crossing drivers and the clock
# network keep their cells, as do the flops, whose clock pins load the
# balanced tree and the port registers' skew. Each round ranks every
# other cell on the worst path by what its swap gives the endpoint on
# incremental timing, tries the three best in turn with every delay
# dropped, and keeps the first that raises the endpoint, as long as the
# setup TNS does not grow and hold through the cell stays at 5 ps or more
# (flow/top/eco3_swaps.tcl).
set margin 3.0
set hold_floor 5.0
set kept [dict create]
foreach inst [crossing_drivers] {
  dict set kept [$inst getName] 1
}

set swaps [swap_failing_paths_ranked top $margin $hold_floor $kept 3]
puts "top: [llength $swaps] cells swapped to SLVT"
report_corner_slack eco3

# HOLD
# The fourth round gives the hold misses that are left delay cells and
# routes them (flow/top/eco4.tcl), so they are only reported here.
foreach corner {slow fast} {
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  if {$hold < 0} {
    puts [format "top: eco3 hold misses by %.1f ps at %s after the swaps" $hold $corner]
  }
}

# The swaps keep each cell's footprint, so its pins and the wires on them
# stay where they were.
global_connect
check_supply_pins
set record [open $build/eco3/swaps.txt w]
foreach swap $swaps {
  puts $record [join $swap " "]
}
close $record
write_db $build/eco3/ftb_top.odb
report_stage eco3
