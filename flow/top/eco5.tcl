# The fifth round mends what the fourth round's routes leave: port
# registers ahead of the clock's mean, crossing wires with slow loads, hold
# delay cells on setup paths and the last setup misses. It reads the fourth
# round's routes, extracted in a session of their own (eco5_extract.tcl),
# and times the banks by their derated views, as the third round does.
set ::env(BANK_VIEWS) [file join $::env(BANK_VIEWS) derated]
source flow/top/setup.tcl
source flow/top/names.tcl
source flow/top/eco_steps.tcl
source flow/common/eco_route.tcl
source flow/common/slvt_swap.tcl
source flow/top/eco3_swaps.tcl
load_design $build/eco4/ftb_top.odb
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $build/eco5/eco4.spef
}
set ::clock_tree_built 1
read_mode func
read_constraints constraints/ftb_top_func.sdc
report_corner_slack eco5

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

set setup_margin 5.0
set hold_floor 5.0

# PORT REGISTERS AHEAD OF THE MEAN
# The specification holds every register on a port path within 5% of the
# period (45.45 ps) of the mean clock arrival at every corner, and the
# sign-off reads each register's arrival midway between its early and its
# late arrival, as mean_clock_arrival does for the mean. The second round's
# step read the late arrival alone: in top-r30 it put
# u_scoreboard.g_slot[24].consumers[3] 10.7 ps ahead of the mean, where
# its early arrival of 466.5 ps and its late one of 546.0 ps at SS put it
# 50.5 ps ahead, as the sign-off read it. Here a port register more than
# 35 ps ahead at SS by the midway arrival gets one BUFx4 at its clock pin
# for each 20 ps beyond 17.5 ps, provided that its data and scan pins keep
# 40 ps of hold at SS and 25 ps at FF for each buffer above the floor, and
# that the paths that it launches keep 40 ps of setup for each buffer above
# the margin; otherwise it is reported and left.
# The port paths are those of the func mode, whose constraints hold scan_en
# and test_mode at 0, since scan_en reaches every register. (The second
# round's step sets and then unsets that case analysis itself, which leaves
# both pins free for the rest of that round.)
proc port_register_cells {} {
  set pins [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]]
  set cells [dict create]
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    dict set cells [$inst getName] $cell
  }
  return $cells
}

# The arrival midway between the early and the late arrival of the active
# edge at a register's clock pin, in ps.
proc midway_arrival {clock_pin clock corner} {
  set vertex [lindex [$clock_pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    error "no active edge at [get_full_name $clock_pin]"
  }
  set times [::clock_arrival::at_vertex $vertex $edge]
  if {![dict exists $times $clock $corner]} {
    error "no arrival of $clock at [get_full_name $clock_pin] at $corner"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc pin_slack {cell direction property} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc corner_hold {cell corner} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set paths [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

proc delay_early_port_registers {limit step} {
  set port_cells [port_register_cells]
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk slow]
  set early {}
  set checked 0
  foreach cell [all_registers -clock [get_clocks clk] -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $port_cells $name]} continue
    incr checked
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        set clock_pin $pin
      }
    }
    set gap [expr {$mean - [midway_arrival $clock_pin clk slow]}]
    if {$gap > $limit} {
      lappend early [list $name $cell $clock_pin $gap]
    }
  }
  if {$checked == 0} {
    error "no port register clocked by clk"
  }
  set added 0
  foreach entry $early {
    lassign $entry name cell clock_pin gap
    set count [expr {max(1, int(($gap - $limit / 2.0) / $step))}]
    set hold_slow [corner_hold $cell slow]
    set hold_fast [corner_hold $cell fast]
    set launch [pin_slack $cell output slack_max]
    if {$hold_slow < $::hold_floor + 40.0 * $count || $hold_fast < $::hold_floor + 25.0 * $count \
        || $launch < $::setup_margin + 40.0 * $count} {
      puts [format "top: port register %s %.1f ps ahead of the mean left, since hold %.1f ps at SS and %.1f ps at FF or launch setup %.1f ps is short of %d delay buffers" \
        $name $gap $hold_slow $hold_fast $launch $count]
      continue
    }
    set db_pin [sta::sta_to_db_pin $clock_pin]
    set net [$db_pin getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    lassign [[$db_pin getInst] getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $clock_pin \
        -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] \
        -buffer_name port_clock_delay -net_name port_clock_delay
    }
    $net setDoNotTouch $kept
    incr added $count
    puts [format "top: port register %s %.1f ps ahead of the mean of %.1f ps at SS, %d delay buffers, now %.1f ps ahead" \
      $name $gap $mean $count [expr {[mean_clock_arrival clk slow] - [midway_arrival $clock_pin clk slow]}]]
  }
  puts [format "top: %d port registers, %d over %.1f ps ahead of the mean at SS, %d delay buffers" \
    $checked [llength $early] $limit $added]
}
delay_early_port_registers 35.0 20.0
report_corner_slack eco5

# REPEATERS ON SLOW CROSSING WIRES
# The second round's route draws the crossing wires after its repeater step
# has run: in top-r30 the wire from u_bank4/rd1_data[123] to the output
# buffer of rd1_data[635] came out at 33.7 fF, with 356.3 ps of slew at
# that buffer against the 320 ps limit and -16.1 ps of setup at the
# output. A crossing wire any of whose loads reads over 280 ps of slew at
# SS gets an SLVT BUFx12f in front of its loads, at the point of its global
# route guides farthest from both its driver and its first load, so that it
# splits the wire where it is longest. The crossing drivers themselves keep
# their cells.
set repeaters 0
foreach inst [crossing_drivers] {
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set slow_loads 0
  foreach iterm $loads {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > 280} {
      incr slow_loads
    }
  }
  if {!$slow_loads} continue
  lassign [$inst getLocation] driver_x driver_y
  lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
  set best -1
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {M2 M3 M4 M5 M6 M7}} continue
    set box [$guide getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {min(abs($x - $driver_x) + abs($y - $driver_y), abs($x - $load_x) + abs($y - $load_y))}]
    if {$reach > $best} {
      set best $reach
      set point [list [expr {$x / 1e3}] [expr {$y / 1e3}]]
    }
  }
  if {$best < 0} {
    error "crossing wire [$net getName] has slow loads but no global route guide"
  }
  $net setDoNotTouch 0
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL \
    -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    -location $point -buffer_name crossing_repeater -net_name crossing_repeater_net
  $net setDoNotTouch 1
  incr repeaters
  puts [format "top: crossing wire %s repeated at (%.1f, %.1f) um, %d of %d loads over 280 ps" \
    [$net getName] {*}$point $slow_loads [llength $loads]]
}
puts "top: $repeaters crossing wires repeated"
report_corner_slack eco5

# HOLD DELAY CELLS ON SETUP PATHS
# The second round's hold repair put delay cells on inputs that several
# registers share: in top-r30 rq1_row[0] reached u_read_port1.head_armed
# through hold22304, a BUFx2 of 65 ps at SS, and missed setup by 5.2 ps,
# while the hold paths through that branch kept 36 ps at FF. On each path
# that misses setup by less than the margin, the load pin that a hold delay
# cell drives is moved to the cell's input net, where the hold slack through
# that pin less the cell's own delay stays at the floor at both corners;
# the cell keeps its other loads. The move is undone if hold through the pin
# then reads under the floor.
proc hold_cell_loads {endpoint} {
  set found {}
  set paths [find_timing_paths -path_delay max -corner slow -to $endpoint -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set names [lmap point [get_property [lindex $paths 0] points] {get_full_name [get_property $point pin]}]
  for {set k 0} {$k + 1 < [llength $names]} {incr k} {
    set name [lindex $names $k]
    if {[regexp {^((?:shared_)?hold[^/]*)/Y$} $name -> cell]} {
      lappend found [list $cell [lindex $names $k+1]]
    }
  }
  return $found
}

proc cell_delay {cell corner} {
  set paths [find_timing_paths -path_delay min -corner $corner -through [get_pins $cell/Y] -group_path_count 1]
  if {![llength $paths]} {
    return 0.0
  }
  set arrivals [dict create]
  foreach point [get_property [lindex $paths 0] points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return [expr {[dict get $arrivals $cell/Y] - [dict get $arrivals $cell/A]}]
}

proc hold_through_pin {name corner} {
  set paths [find_timing_paths -path_delay min -corner $corner -through [get_pins $name] -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc move_pin {name net} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {$iterm eq "NULL"} {
    error "$name is not a cell pin"
  }
  $iterm disconnect
  $iterm connect $net
}

set bypassed 0
set tried {}
foreach endpoint [failing_endpoints $setup_margin] {
  set endpoint_pin [expr {[string first / $endpoint] > 0 ? [get_pins $endpoint] : [get_ports $endpoint]}]
  foreach entry [hold_cell_loads $endpoint] {
    lassign $entry cell load
    if {$load in $tried} continue
    lappend tried $load
    set inst [$block findInst $cell]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set room {}
    foreach corner {slow fast} {
      lappend room [expr {[hold_through_pin $load $corner] - [cell_delay $cell $corner]}]
    }
    if {[tcl::mathfunc::min {*}$room] < $hold_floor} {
      puts [format "top: %s keeps its hold cell %s, hold less its delay %.1f ps at SS and %.1f ps at FF" \
        $load $cell {*}$room]
      continue
    }
    set before [get_property $endpoint_pin slack_max]
    move_pin $load $in_net
    set hold [lmap corner {slow fast} {hold_through_pin $load $corner}]
    if {[tcl::mathfunc::min {*}$hold] < $hold_floor} {
      move_pin $load $out_net
      puts [format "top: %s back on its hold cell %s, hold %.1f ps at SS and %.1f ps at FF without it" \
        $load $cell {*}$hold]
      continue
    }
    incr bypassed
    puts [format "top: %s moved ahead of its hold cell %s, %s from %.1f to %.1f ps, hold %.1f ps at SS and %.1f ps at FF" \
      $load $cell $endpoint $before [get_property $endpoint_pin slack_max] {*}$hold]
  }
}
puts "top: $bypassed load pins moved ahead of hold cells"
report_corner_slack eco5

# THRESHOLD SWAPS
# As in the third round, on the paths that still miss setup by less than
# the margin (flow/top/eco3_swaps.tcl).
set kept [dict create]
foreach inst [crossing_drivers] {
  dict set kept [$inst getName] 1
}
set swaps [swap_failing_paths_ranked top $setup_margin $hold_floor $kept 3]
puts "top: [llength $swaps] cells swapped to SLVT"
report_corner_slack eco5

# SIZES
# The swaps leave paths on which every cell is SLVT already. In top-r30's
# fourth round, wr_ready (-2.5 ps at SS) came from u_read_port0.head_row[0]
# through an OR5x2 of 71.6 ps that drives an AND3x4, and the scoreboard's
# consumers[0] registers (down to -1.2 ps) were RVT SDFHx1 flops behind the
# broadcast of u_write_stage.head_row_index[6]. Here each cell on such a
# path may take any drive of its own SLVT family, and the capture register
# the SLVT twin of its own cell, whose clock pin differs by 0.03 fF. Every
# choice is ranked by what it gives the endpoint on incremental timing; the
# three best are tried in turn with every delay dropped, and one is kept on
# the third round's terms: it raises the endpoint by more than 0.1 ps, hold
# at each of the cell's pins stays at the floor or at what it was, and the
# setup TNS does not grow. A cell that changes size is placed again and its
# nets routed again below.
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^([A-Z0-9]+?)x(p?[0-9]+f?)_ASAP7_75t_SL$} [$master getName] -> family]} {
      dict lappend families $family [$master getName]
    }
  }
}

proc size_choices {inst capture} {
  set master [[$inst getMaster] getName]
  if {$capture} {
    if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} {
      return [list $twin]
    }
    return {}
  }
  if {![regexp {^([A-Z0-9]+?)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> family]} {
    return {}
  }
  if {![dict exists $::families $family]} {
    return {}
  }
  return [lsearch -all -inline -not -exact [dict get $::families $family] $master]
}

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

# The cells of the worst path to the endpoint that may change, each with
# whether it is the capture register.
proc sizing_cells {endpoint kept} {
  tee -quiet -variable text [list report_checks -path_delay max -corner slow -to $endpoint -format full \
    -digits 3]
  set text [string range $text 0 [string first "data arrival time" $text]]
  set names {}
  foreach {line pin} [regexp -all -inline -line {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+(\S+)\s+\(} $text] {
    if {[string match */CLK $pin]} {
      set names {}
    } elseif {[string first / $pin] > 0} {
      lappend names [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
  }
  set found [dict create]
  foreach instance $names {
    set inst [sta::sta_to_db_inst [get_cells $instance]]
    set name [$inst getName]
    if {[dict exists $found $name]} continue
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    if {[$inst isDoNotTouch] || [dict exists $kept $name]} continue
    if {[string match hold* $name] || [string match shared_hold* $name]} continue
    dict set found $name 0
  }
  if {[string first / $endpoint] > 0} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $endpoint]]]
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
      dict set found [$inst getName] 1
    }
  }
  return $found
}

proc size_failing_paths {label margin hold_floor kept tries} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set changes {}
  set finished {}
  while {1} {
    set endpoint ""
    foreach name [failing_endpoints $margin] {
      if {$name ni $finished} {
        set endpoint $name
        break
      }
    }
    if {$endpoint eq ""} break
    set endpoint_pin [expr {[string first / $endpoint] > 0 ? [get_pins $endpoint] : [get_ports $endpoint]}]
    sta::delays_invalid
    set before [get_property $endpoint_pin slack_max]
    set tns [setup_tns]

    set ranking {}
    dict for {name capture} [sizing_cells $endpoint $kept] {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      foreach choice [size_choices $inst $capture] {
        if {![$inst swapMaster [$db findMaster $choice]]} continue
        set gain [expr {[get_property $endpoint_pin slack_max] - $before}]
        $inst swapMaster [$db findMaster $master]
        lappend ranking [list $gain $name $master $choice]
      }
    }
    set ranking [lsort -real -decreasing -index 0 $ranking]
    sta::delays_invalid

    set chosen ""
    foreach entry [lrange $ranking 0 [expr {$tries - 1}]] {
      lassign $entry ranked_gain name master choice
      if {$ranked_gain <= 0.1} break
      set cell [get_cells [[$block findInst $name] getName]]
      set hold_before [pin_hold $cell]
      swap_cell $name $choice
      set gain [expr {[get_property $endpoint_pin slack_max] - $before}]
      set hold_after [pin_hold $cell]
      if {$gain > 0.1 && $hold_after >= min($hold_before, $hold_floor) && [setup_tns] >= $tns - 0.05} {
        set chosen [list $name $master $choice]
        break
      }
      swap_cell $name $master
    }

    if {$chosen eq ""} {
      lappend finished $endpoint
      puts [format "$label: %s left at %.1f ps, none of the %d best ranked sizes on its path helps" \
        $endpoint $before [expr {min($tries, [llength $ranking])}]]
      continue
    }
    lappend changes $chosen
    puts [format "$label: %s %s to %s, %s from %.1f to %.1f ps" {*}$chosen $endpoint $before \
      [get_property $endpoint_pin slack_max]]
  }
  return $changes
}
set sizes [size_failing_paths top $setup_margin $hold_floor $kept 3]
puts "top: [llength $sizes] cells given another size"
set swaps [concat $swaps $sizes]
report_corner_slack eco5

# ROUTING
# The nets of new and moved cells and the nets whose pins changed lose their
# wires and are routed again, with up to 30 passes as in the fourth round.
legalize_changed_cells $cells
set changed [release_changed_nets $cells $pin_counts $build/eco4/drc.rpt]
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -resistance_aware -critical_nets_percentage 30
set_routing_layers -signal M2-M7 -clock M4-M7
eco_detailed_route top -droute_end_iter 30 -output_drc $build/eco5/drc.rpt -verbose 1
check_antennas

global_connect
check_supply_pins
puts "top: [rename_nets_apart_from_cells] nets renamed apart from cells"
write_db $build/eco5/ftb_top.odb

# The routed result on its own extraction, after the database is written,
# since extraction drops the router's patches from the database in memory.
set record [open $build/eco5/swaps.txt w]
foreach swap $swaps {
  puts $record [join $swap " "]
}
close $record
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco5/eco5.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco5/eco5.spef
}
report_corner_slack eco5_routed
report_stage eco5
