source flow/top/setup.tcl
source flow/top/names.tcl
source flow/top/clock.tcl
source flow/top/eco_steps.tcl
source flow/common/eco_route.tcl
load_design $build/eco/ftb_top.odb
set block [ord::get_db_block]

# PARASITICS
# The ECO's own routes, extracted as sign-off extracts them. The ECO
# repaired on the route stage's wires, which its detailed route then drew
# anew: in top-r13 the wire of wr_data[634] to its retiming flop fell from
# 23.5 to 12.8 fF, and its hold slack at SS from +21.0 to -30.9 ps.
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco/ftb_top.spef
}
set ::clock_tree_built 1
read_mode func
report_corner_slack eco

# STARTING POINT
set cells [record_cells]
set pin_counts [record_pin_counts]

# CROSSING DRIVERS
set drivers [crossing_drivers]
foreach inst $drivers {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}

# GLOBAL ROUTE
# The ECO's guides leave some nets short of their pins, and repair stopped
# on them (RSZ-0074: net13341 routed to 1 of its 5 pins), while repair with
# no global route stopped in the router's callback (signal 11 in
# addDirtyNet). The block is therefore routed globally anew first. The
# detailed router draws every net again in any case. It comes ahead of every
# change to the netlist: run after one, it left every net without its
# extracted parasitics (0 fF on the write wires in a trial on top-r19's ECO
# database), and the tap step below then read a register mean 136 ps early.
set_eco_routing_layers
global_route -resistance_aware -critical_nets_percentage 30 \
  -allow_congestion -congestion_iterations 30

# SETUP
# Sizing only, so that the cells keep their nets. In top-r13 an INVx1 and a
# BUFx2 at the head of a bank command chain took 102 ps each. Buffer
# removal stays off, since it stopped on the net above.
repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -skip_pin_swap -repair_tns 100

global_route -start_incremental -allow_congestion -congestion_iterations 10 \
  -resistance_aware -critical_nets_percentage 30

# TAP DELAY CHAINS
# The tree stage sized each tap's delay chain on estimated wires. The
# chains are cells, which scale with the corner, while the routed spine's
# wires do not, so at SS a tap behind a long chain ends up late against the
# register mean. In top-r13 the tap behind 15 delay buffers clocked
# u_core_regs.masks[8] 61.6 ps after the mean, against 45.45 ps. A tap
# whose registers stand over 30 ps late at SS loses delay buffers from the
# end of its chain, one for each 30 ps beyond 15.
set target [mean [lmap pin [register_pins] {get_property $pin arrival_max_rise}]]
set shortened 0
foreach tap [get_cells clock_tap_*] {
  set output [get_pins -of_objects $tap -filter "direction == output"]
  set late [lmap sink [get_fanout -from $output -endpoints_only -flat] {
    expr {[get_property $sink is_clock] ? [get_property $sink arrival_max_rise] : [continue]}
  }]
  if {![llength $late]} continue
  set gap [expr {[mean $late] - $target}]
  set count [expr {int(($gap - 15.0) / 30.0)}]
  if {$gap <= 30.0 || $count < 1} continue
  set tap_inst [sta::sta_to_db_inst $tap]
  set removed 0
  for {set k 0} {$k < $count} {incr k} {
    set input_net [[$tap_inst findITerm A] getNet]
    set delay [lindex [lmap iterm [$input_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$delay eq "" || ![string match clock_delay* [$delay getName]]} break
    set upstream [[$delay findITerm A] getNet]
    set upstream_kept [$upstream isDoNotTouch]
    $upstream setDoNotTouch 0
    # The tree's cells and nets are marked dont_touch, which stops the
    # reconnection (ODB-0370).
    foreach iterm [$input_net getITerms] {
      set load [$iterm getInst]
      if {$load ne $delay} {
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $upstream
        $load setDoNotTouch $kept
      }
    }
    $upstream setDoNotTouch $upstream_kept
    $delay setDoNotTouch 0
    $input_net setDoNotTouch 0
    if {[$input_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$input_net getWire]
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $input_net
    incr removed
  }
  puts [format "top: tap %s %.1f ps after the register mean of %.1f ps, %d delay buffers taken out" \
    [get_full_name $tap] $gap $target $removed]
  incr shortened $removed
}
puts "top: $shortened delay buffers taken out of tap chains"
unset_case_analysis [get_ports {scan_en test_mode}]

# DETOURED CROSSING WIRES
# About a hundred crossing wires leave global routing's congestion passes on
# a detour below M6, through a column gap or along a strip, and such a wire
# is too long for its driver: in top-r13 its loads read up to 475 ps of slew
# at SS (u_write_stage.head_data[790]/D, 42 fF), and three read data outputs
# missed setup by up to 54 ps. Each crossing wire with a load over 280 ps
# gets a repeater at the point of its detour farthest from both ends, taken
# from its guides on M2 to M5, which lie outside the banks. The threshold
# stands 40 ps under the kit's 320 ps, since this round draws every wire
# anew: in top-r28 the load u_write_stage.head_data[533]/D read 322.7 ps at
# sign-off with the threshold at 300 ps (its reading here was not kept).
set repeaters 0
foreach inst $drivers {
  set net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set slow 0
  foreach iterm $loads {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > 280} {
      set slow 1
    }
  }
  if {!$slow} continue
  lassign [$inst getLocation] driver_x driver_y
  lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
  set best -1
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {M2 M3 M4 M5}} continue
    set box [$guide getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {min(abs($x - $driver_x) + abs($y - $driver_y), abs($x - $load_x) + abs($y - $load_y))}]
    if {$reach > $best} {
      set best $reach
      set point [list [expr {$x / 1e3}] [expr {$y / 1e3}]]
    }
  }
  if {$best < 20000} continue
  $net setDoNotTouch 0
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R \
    -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    -location $point -buffer_name detour_repeater -net_name detour_net
  $net setDoNotTouch 1
  incr repeaters
  puts [format "top: %s repeated at (%.1f, %.1f) um, %.1f um from its nearer end" [$net getName] {*}$point [expr {$best / 1e3}]]
}
puts "top: $repeaters detoured crossing wires given a repeater"

# PORT REGISTERS AHEAD OF THE MEAN
# The specification holds every register on a port path within 5% of the
# period (45.45 ps) of the registers' mean clock arrival at every corner.
# The tree stage balances taps and gate groups, not single registers, and
# this round's route draws the clock wires anew: in top-r28 one scoreboard
# register at the end of a scan chain, u_scoreboard.g_slot[24].consumers[3],
# stood 50.5 ps ahead of the mean at SS on the final wires. A register on a
# port path that stands over 35 ps ahead of the mean at SS on the ECO's
# wires gets BUFx4 delay buffers in front of its clock pin, one for each
# 20 ps beyond 17.5 ps, ahead of hold repair, which then sees its later
# clock. A register late of the mean gets none: its tap's chain is the
# step above.
# The port paths are those of the func mode, with scan_en and test_mode at
# 0, since scan_en reaches every register.
proc port_register_cells {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set pins [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]]
  unset_case_analysis [get_ports {scan_en test_mode}]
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

# Each register is held against the mean of its own clock.
proc delay_early_port_registers {limit step} {
  set port_cells [port_register_cells]
  set delayed 0
  set added 0
  set clocked 0
  foreach clock {clk pclk} {
    set mean [mean_clock_arrival $clock slow]
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set name [[sta::sta_to_db_inst $cell] getName]
      if {![dict exists $port_cells $name]} continue
      incr clocked
      if {[delay_early_register $name $cell $mean $limit $step count]} {
        incr delayed
        incr added $count
      }
    }
  }
  if {$clocked != [dict size $port_cells]} {
    error "[dict size $port_cells] port registers, of which $clocked are clocked by clk or pclk"
  }
  puts "top: $clocked port registers, $delayed over [format %.1f $limit] ps ahead of their clock's mean given $added delay buffers"
}

# Gives one register the delay buffers that its gap asks for, sets count
# to their number, and returns whether it gave any.
proc delay_early_register {name cell mean limit step count_var} {
  upvar $count_var count
  set count 0
  set clock_pin ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    error "$name has no clock pin"
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    error "no clock arrival at [get_full_name $clock_pin]"
  }
  set gap [expr {$mean - $arrival}]
  if {$gap <= $limit} {
    return 0
  }
  set count [expr {max(1, int(($gap - $limit / 2.0) / $step))}]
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
  puts [format "top: port register %s %.1f ps ahead of its clock's register mean of %.1f ps, %d delay buffers" \
    $name $gap $mean $count]
  return 1
}
delay_early_port_registers 35.0 20.0

# SLEW AT THE BANK INPUTS
# The bank's timing view holds its input constraints only over the slews of
# its own characterization. In top-r16 the scan-in link of u_bank2 arrived
# with 308 ps of slew through a BUFx2, and flat timing put the bank's input
# buffer at 215 ps, where the view had passed the pin with +15.8 ps. Each
# driver of a bank input over 150 ps at SS is sized up until the pin is
# under that. The step runs again after hold repair, which in top-r16d put
# a BUFx2 on the wire into u_bank0/scan_in[0] (196 ps of slew), and then
# stops short of a size that takes the pin's hold slack under the margin.
proc size_bank_input_drivers {label {hold_floor -1e9}} {
  set sizes {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  set resized 0
  foreach pin [get_pins u_bank*/* -filter "direction == input"] {
    if {[get_property $pin slew_max] <= 150} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    set step [lsearch $sizes [regsub {_ASAP7_75t_[A-Z]+$} $master {_ASAP7_75t_R}]]
    if {$step < 0} continue
    set before [get_property $pin slew_max]
    set first $step
    while {[get_property $pin slew_max] > 150 && $step < [llength $sizes] - 1} {
      set floor [expr {min($hold_floor, [get_property $pin slack_min])}]
      incr step
      replace_cell [get_cells -of_objects $driver] [lindex $sizes $step]
      if {[get_property $pin slack_min] < $floor} {
        incr step -1
        replace_cell [get_cells -of_objects $driver] [lindex $sizes $step]
        break
      }
    }
    if {$step == $first} continue
    puts [format "top: %s driven by %s as %s, slew %.1f ps, was %.1f ps with %s" \
      [get_full_name $pin] [$inst getName] [lindex $sizes $step] [get_property $pin slew_max] $before $master]
    incr resized
  }
  puts "top: $resized drivers of bank inputs sized for slew $label"
}
size_bank_input_drivers "before hold repair"

# HOLD ON STRAIGHT WRITE WIRES
# A write crossing wire that the ECO's route drew on a detour can come out
# straight in this round's route, and its hold slack then falls by most of
# its wire delay. In top-r16 the wire of wr_data[641] was read at 23.8 fF
# and drawn at 14.6 fF, and hold at SS went from over 15 ps to -15.3 ps.
# Each write wire is therefore counted as if drawn straight, at the
# capacitance per um of span of the tenth percentile of all write wires,
# with its wire delay scaled down by that ratio. BUFx2 delay cells of about
# 25 ps at SS go in front of its driver for what that leaves under the
# margin. In top-r16b a reference at the median missed wr_data[641].
set hold_margin 30
proc wire_capacitance {net} {
  tee -quiet -variable report [list report_net -digits 4 [$net getName]]
  if {![regexp {Wire capacitance:\s+([0-9.]+)} $report -> load]} {
    error "no wire capacitance in the report of net [$net getName]"
  }
  return $load
}
set write_wires {}
foreach inst $drivers {
  if {![string match wr_data_driver* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  if {[string match detour_repeater* [[$load getInst] getName]]} continue
  lassign [$inst getLocation] driver_x driver_y
  lassign [[$load getInst] getLocation] load_x load_y
  set span [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / 1e3}]
  if {$span < 20} continue
  lappend write_wires [list $inst $load [expr {[wire_capacitance $net] / $span}]]
}
if {[llength $write_wires] < 100} {
  error "only [llength $write_wires] write crossing wires found"
}
set ratios [lsort -real [lmap wire $write_wires {lindex $wire 2}]]
set straight [lindex $ratios [expr {[llength $ratios] / 10}]]
set delay_cells 0
set delayed 0
foreach wire $write_wires {
  lassign $wire inst load ratio
  if {$ratio <= $straight} continue
  set driver_pin [get_pins [$inst getName]/Y]
  set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  # The slack comes first, since reading it brings the arrivals up to date.
  set slack [get_property $load_pin slack_min]
  set load_arrival [get_property $load_pin arrival_min_rise]
  set driver_arrival [get_property $driver_pin arrival_min_rise]
  if {![string is double -strict $load_arrival] || ![string is double -strict $driver_arrival] || ![string is double -strict $slack] || $load_arrival > 1e6} {
    error "no hold timing at [get_full_name $load_pin]"
  }
  set wire_delay [expr {$load_arrival - $driver_arrival}]
  set missing [expr {$hold_margin + $wire_delay * (1.0 - $straight / $ratio) - $slack}]
  if {$missing <= 0} continue
  set count [expr {int(ceil($missing / 25.0))}]
  $inst setDoNotTouch 0
  lassign [$inst getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$inst getName]/A] \
      -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] -buffer_name straight_hold -net_name straight_hold_net
  }
  $inst setDoNotTouch 1
  incr delayed
  incr delay_cells $count
}
puts [format "top: %d write wires read against %.3f fF/um, %d given %d delay cells in front of their drivers" \
  [llength $write_wires] $straight $delayed $delay_cells]

# HOLD BUFFERS ON SHARED INPUT PATHS
# Hold repair puts a buffer where one buffer serves the most loads, which
# for a request valid is the wire from its port, shared with the long paths
# into the return trackers. In top-r17c three such buffers took 121 ps on
# the path from rq0_valid into u_tracker0.outstanding[0] (-64.5 ps at SS),
# while the short paths that needed them end at the head registers. Every
# input that fans out to several registers and whose paths under the setup
# margin plus one such buffer (61 ps in top-r17c, which repair does not
# weigh) carry hold buffers therefore loses the hold buffers in its
# fan-out, and that fan-out stays out of hold repair. Its registers get
# their hold delay at their own data pins after the repair.
proc remove_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$output_net getBTerms]] || [$input_net isDoNotTouch] || [$output_net isDoNotTouch]} {
    return ""
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  return [$input_net getName]
}

set setup_margin 40
set_case_analysis 0 [get_ports {scan_en test_mode}]
set shared_ports {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max [expr {$setup_margin + 60}]] {
  set start [get_full_name [get_property $path startpoint]]
  if {![llength [get_ports -quiet $start]] || $start in $shared_ports} continue
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [regexp {^hold[0-9]+$} [get_full_name [get_cells -quiet -of_objects $pin]]]} {
      lappend shared_ports $start
      break
    }
  }
}
set shared_ports [lmap port $shared_ports {
  expr {[llength [get_fanout -from [get_ports $port] -endpoints_only -flat]] > 1 ? $port : [continue]}
}]

set shared_buffers {}
set shared_nets {}
set shared_ends {}
set shared_cone [expr {[llength $shared_ports] ? [get_fanout -from [get_ports $shared_ports] -flat] : {}}]
foreach pin $shared_cone {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
  set db_pin [sta::sta_to_db_pin $pin]
  set net [$db_pin getNet]
  if {$net ne "NULL" && [$net getName] ni $shared_nets} {
    lappend shared_nets [$net getName]
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[get_property $pin direction] eq "output" && [regexp {^hold[0-9]+$} $cell] && $cell ni $shared_buffers} {
    lappend shared_buffers $cell
  }
}
foreach pin [expr {[llength $shared_ports] ? [get_fanout -from [get_ports $shared_ports] -endpoints_only -flat] : {}}] {
  if {[get_property $pin direction] eq "input" && ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend shared_ends [get_full_name $pin]
  }
}
foreach port $shared_ports {
  set net [[$block findBTerm $port] getNet]
  if {[$net getName] ni $shared_nets} {
    lappend shared_nets [$net getName]
  }
}
set shared_rerouted {}
foreach name $shared_buffers {
  lappend shared_rerouted [remove_buffer [$block findInst $name]]
}
unset_case_analysis [get_ports {scan_en test_mode}]
puts "top: [llength $shared_buffers] hold buffers taken out of the fan-out of [join $shared_ports {, }], which reaches [llength $shared_ends] registers"
set shared_marked {}
foreach name $shared_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend shared_marked $name
  }
}

# HOLD
# The crossing drivers are released for hold repair, which only inserts
# buffers, and their wires stay marked. The ready paths to the banks keep
# free of hold buffers, as in the ECO. The margin covers the next detailed
# route, which draws every wire again: in top-r16c, repaired to +15 ps,
# the route took 24.6 ps from the write lane of wr_data[892].
foreach inst $drivers {
  $inst setDoNotTouch 0
}
set_driver_path_dont_touch {u_bank*/rd0_ready u_bank*/rd1_ready} 1
# Repair weighs a net's setup slack only against its hold shortfall, not
# against the buffer's own delay. In top-r16d a BUFx2 on six loads of
# rq1_valid took 66 ps and left u_tracker1.outstanding[1] at -33.8 ps, so a
# setup margin keeps such nets out.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_driver_path_dont_touch {u_bank*/rd0_ready u_bank*/rd1_ready} 0
foreach name $shared_marked {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}

# A register behind a shared input that repair left under the hold margin
# gets delay cells at its data pin as long as each is expected to raise the
# smaller of its hold and setup slacks. A BUFx2 there adds about 25 ps at SS
# and 8 ps at FF, so a cell goes in only while the setup slack exceeds the
# hold slack by those 25 ps and 5 ps more. The decision is taken before the
# cell goes in, since a trial cell taken out again by an odb-level removal
# left the timer's levels out of step (STA-2300 at the next full update).
# A cell that lowers the smaller slack all the same stays, and is reported.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set endpoint_cells 0
set endpoints 0
set shared_cell_setup 25.0
set shared_cell_hold 8.0
set shared_cell_margin 5.0
foreach name $shared_ends {
  set pin [get_pins $name]
  set count 0
  while {[get_property $pin slack_min] < $hold_margin && $count < 4} {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set least [expr {min($hold, $setup)}]
    if {min($hold + $shared_cell_hold, $setup - $shared_cell_setup - $shared_cell_margin) <= $least} {
      break
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] -buffer_name shared_hold -net_name shared_hold_net
    incr count
    if {min([get_property $pin slack_min], [get_property $pin slack_max]) <= $least} {
      puts [format "top: %s delay cell %d lowered the smaller slack from %.1f ps to %.1f ps" $name $count \
        $least [expr {min([get_property $pin slack_min], [get_property $pin slack_max])}]]
      break
    }
  }
  if {$count} {
    incr endpoints
    incr endpoint_cells $count
  }
  if {[get_property $pin slack_min] < $hold_margin} {
    puts [format "top: %s left at hold slack %.1f ps, setup %.1f ps" $name [get_property $pin slack_min] [get_property $pin slack_max]]
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
puts "top: $endpoints registers behind shared inputs given $endpoint_cells delay cells at their data pins"
size_bank_input_drivers "after hold repair" $hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# LATE NETLIST CHANGES
# The four steps below change the netlist after all repair. In top-r20c they
# stood ahead of setup repair, the resizer then reported that it had no
# estimated parasitics and took wire load models (EST-0027), hold repair put
# in 3,137 buffers where top-r19's put in 26, and the round's route drew 13
# short nets in the request register square on detours of 42 to 76 um.

# READ LANE OUTPUT BUFFERS
# A read lane's output buffer takes the slew of its crossing wire. In top-r19
# rd0_data[604], on a wire drawn 31 um aside to a free M7 track, reached its
# RVT BUFx2 with 265 ps of slew at SS, the buffer took 92 ps, and the output
# missed setup by 14.1 ps. The SLVT BUFx2 has the same footprint and pins,
# so the swap moves no cell and no wire, and on that path it read 31 ps
# faster. Every read lane's RVT BUFx2 takes it, since any of the lanes can
# be drawn aside. The swapped buffers are recorded as they now stand, so
# that their wires stay: released, the 1,888 crossing wires of a trial
# were drawn again over the banks, and the round's route ended with 140
# shorts on M7.
set swapped 0
foreach inst $drivers {
  if {![string match rd* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [[$load getMaster] getName] eq "BUFx2_ASAP7_75t_R" && [llength [[[$load findITerm Y] getNet] getBTerms]]} {
      replace_cell [$load getName] BUFx2_ASAP7_75t_SL
      dict set cells [$load getName] [list BUFx2_ASAP7_75t_SL {*}[$load getLocation]]
      incr swapped
    }
  }
}
puts "top: $swapped read lane output buffers swapped to SLVT"

# READY COMPLEMENT AT THE TRACKER SELECTS
# Each return tracker chooses its count through kept AND-OR selects, with
# the ready at one input pair and its complement at the other. Synthesis
# made the complement once, beside the ready's port buffers, and the placer
# split the selects between the south strip and the west strip, so the
# complement ran some 130 um north behind buffers of its own. In top-r19 its
# AO22 read 95.6 ps and rd1_ready missed setup into u_tracker1 by 15.8 ps
# at SS. Every group of selects that take the complement now gets an
# inverter beside it, fed by the ready wire that already reaches the same
# selects, and the old inverter and its buffers come out.
proc ready_tree {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

set complement_master [[ord::get_db] findMaster INVx3_ASAP7_75t_SL]
set complements 0
foreach port {rd0_ready rd1_ready} {
  set tree [ready_tree $port]
  set inverters {}
  foreach net $tree {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
        lappend inverters [$iterm getInst]
      }
    }
  }
  foreach inverter $inverters {
    set removed [list $inverter]
    set loads {}
    set nets [list [[$inverter findITerm Y] getNet]]
    for {set k 0} {$k < [llength $nets]} {incr k} {
      foreach iterm [[lindex $nets $k] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend removed $inst
          lappend nets [[$inst findITerm Y] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set groups [dict create]
    foreach iterm $loads {
      set ready ""
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL" && [$other getNet] in $tree} {
          set ready [$other getNet]
        }
      }
      if {$ready eq ""} {
        set groups {}
        break
      }
      dict lappend groups [$ready getName] $iterm
    }
    if {![dict size $groups]} {
      puts "top: [$inverter getName] on $port has a load without the ready beside it, left as it is"
      continue
    }
    dict for {ready_name iterms} $groups {
      set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
      set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set name ${port}_complement[incr complements]
      set inst [odb::dbInst_create $block $complement_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm A] connect [$block findNet $ready_name]
      [$inst findITerm Y] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      puts [format "top: %s makes the complement of %s at (%.1f, %.1f) um for %d selects, from %s" \
        $name $port [expr {$x / 1e3}] [expr {$y / 1e3}] [llength $iterms] $ready_name]

      # The wire to a far group now carries the complement's load too,
      # and the feed to it was sized for the selects alone. In top-r19 a
      # BUFx2 and a BUFx3 fed the west group of u_tracker1 over 200 um.
      set driver [[$block findNet $ready_name] getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) < 50000} continue
      set strength 12
      while {$driver ne "NULL" && [regexp {^BUFx(\d+)} [[[$driver getInst] getMaster] getName] -> drive]} {
        set buffer [$driver getInst]
        if {$drive < $strength} {
          set cell [expr {$strength == 12 ? "BUFx12f_ASAP7_75t_SL" : "BUFx6f_ASAP7_75t_SL"}]
          puts "top: [$buffer getName] on the feed of $name sized from [[$buffer getMaster] getName] to $cell"
          replace_cell [$buffer getName] $cell
        }
        set strength 6
        set input_net [[$buffer findITerm A] getNet]
        if {[llength [$input_net getITerms]] != 2} break
        set driver [$input_net getFirstOutput]
      }
    }
    foreach inst $removed {
      set output_net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }
    puts "top: [llength $removed] cells of the old complement of $port taken out"
  }

  # A tree buffer left with no load, such as the one that fed the old
  # inverter alone, comes out too.
  set idle 1
  while {$idle} {
    set idle 0
    foreach net [ready_tree $port] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output_net [[$inst findITerm Y] getNet]
        if {![llength [$output_net getBTerms]] && [llength [$output_net getITerms]] == 1} {
          puts "top: [$inst getName] on $port drives nothing and is taken out"
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $output_net
          set idle 1
          break
        }
      }
      if {$idle} break
    }
  }
}

# READY LEG REPEATERS
# The floorplan's ready trunk drives the north banks' ready buffers from the
# middle of the center channel, and repair left the buffers of the end banks
# 160 to 170 um from their drivers. In top-r22 the leg to u_bank4's buffer
# took 119 ps at SS, every cell on the path was already SLVT, and rd0_ready
# missed setup into u_bank4 by 0.6 ps (flat timing -38.1 ps). Every ready
# buffer of a bank whose driver stands over 100 um away gets an SLVT
# repeater halfway along its leg.
source flow/top/rows.tcl
rows_init
set reach [ord::microns_to_dbu 100]
foreach port {rd0_ready rd1_ready} {
  foreach inst [$block getInsts] {
    if {![regexp "^${port}_(north|column)\\d+\$" [$inst getName]]} continue
    set input [$inst findITerm A]
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] [$inst getName]_repeater]
    set leg [odb::dbNet_create $block [$inst getName]_repeater_net]
    $input disconnect
    $input connect $leg
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $leg
    place_near $repeater [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
    puts [format "top: %s gets a repeater at (%.1f, %.1f) um on its %.1f um leg from %s" [$inst getName] \
      {*}[lmap value [$repeater getLocation] {expr {$value / 1000.0}}] \
      [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}] [$driver getName]]
  }
}

# BUFFER CHAINS ON THE READY TRUNKS
# Repair left buffers on the ready trunks closer together than the trunk
# needs. In top-r24 rd1_ready's north trunk passed rebuffer13936 (BUFx4f,
# 19.5 ps at SS) 3.2 um before wire6517 (BUFx16f, 31.1 ps), which drives
# wire9815 26.5 um on, while rd0_ready's trunk has no such rebuffer; with
# the bank's derated view, rd1_ready missed setup into u_bank4 by 3.3 ps
# with every cell on its path SLVT (top-r25). The legs run 50 to 90 um
# between repeaters. A buffer on a ready trunk whose one load is another
# buffer within 40 um is taken out, and that buffer takes its input net,
# unless either is a hold buffer or the buffer's output has less than 30 ps
# of hold slack, which no repair restores after this point.
proc chain_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc chain_link {inst} {
  if {![regexp {^BUFx} [[$inst getMaster] getName]] || [regexp {^(shared_)?hold} [$inst getName]] || [$inst isDoNotTouch]} {
    return ""
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  if {![regexp {^BUFx} [[$load getMaster] getName]] || [regexp {^(shared_)?hold} [$load getName]]} {
    return ""
  }
  lassign [chain_center $inst] x y
  lassign [chain_center $load] load_x load_y
  return [list $load [expr {abs($x - $load_x) + abs($y - $load_y)}]]
}
set chain_reach [ord::microns_to_dbu 40]
set chain_hold 30.0
foreach port {rd0_ready rd1_ready} {
  set trunk {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^BUFx} [[$inst getMaster] getName]] || [$inst getName] in $trunk} continue
      lappend trunk [$inst getName]
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  foreach name $trunk {
    set inst [$block findInst $name]
    set link [chain_link $inst]
    if {$link eq ""} continue
    lassign $link load distance
    if {$distance > $chain_reach} continue
    set hold [get_property [get_pins $name/Y] slack_min]
    if {$hold < $chain_hold} {
      puts [format "top: %s kept on %s's trunk, %.1f um before %s, since its hold slack is %.1f ps" \
        $name $port [expr {$distance / 1000.0}] [$load getName] $hold]
      continue
    }
    set master [[$inst getMaster] getName]
    set net [remove_buffer $inst]
    if {$net eq ""} continue
    lappend shared_rerouted $net
    puts [format "top: %s (%s) taken out of %s's trunk, %.1f um before %s, hold slack %.1f ps" \
      $name $master $port [expr {$distance / 1000.0}] [$load getName] $hold]
  }
}

# SPACING MARKERS AT THE GRID
# A spacing marker between a supply net and a signal wire that the route
# and the ECO both leave is a pin whose access lies beside a grid via stack.
# In top-r12, top-r13 and top-r13's second round the scan enable pin of a
# write retiming flop, u_write_stage.head_data[280] in top-r13, stood
# beside the M3 pad of a stack at (338.85, 10.28) um, and drawing its net
# again did not clear it. The cell whose pin is nearest each such marker
# moves until that pin's whole shape clears the marker by 0.2 um. The pin is
# the flop's M2 scan enable bar, 1.02 um long, and the stacks of a strap
# stand on every other rail, so the move is along the rows.
proc pin_clearance {iterm x} {
  set box [$iterm getBBox]
  return [expr {max([$box xMin] - $x, $x - [$box xMax])}]
}

set report [open $build/eco/drc.rpt]
set markers [regexp -all -inline -line {srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\)} [read $report]]
close $report
set clearance [ord::microns_to_dbu 0.2]
set marked_pins {}
foreach {match sources x y} $markers {
  if {![regexp {net:(VDD|VSS)\M} $sources] || ![regexp {net:(\S+)} [regsub -all {net:(VDD|VSS)\M} $sources {}] -> name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set nearest ""
  set best 500
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
    if {$distance <= $best && ![[[$iterm getInst] getMaster] isBlock]} {
      set nearest $iterm
      set best $distance
    }
  }
  if {$nearest ne ""} {
    lappend marked_pins [list $nearest $x $y]
  }
}

# The retiming flops stand shoulder to shoulder in their rows, and in
# top-r19 legalization put a flop moved along its own row straight back.
# Each such cell therefore goes to the nearest free span, within four rows,
# where its pin clears the marker, and stays locked there while the other
# changed cells are legalized.
rows_init
set marker_moved {}
foreach marked $marked_pins {
  lassign $marked iterm x y
  set inst [$iterm getInst]
  # The detailed placer flips cells about their vertical axis (MY, R180),
  # and a cell moved here takes its new row's orientation, which flips
  # none. The pin's offsets are therefore read with the cell in its own
  # row's orientation: in top-r28, _29534_ (R180) took its row's MX and
  # its pin came 7 nm short of the clearance.
  # The box moves with the orientation, so the cell's span is read first.
  set cell_box [$inst getBBox]
  set start [$cell_box xMin]
  set row [$cell_box yMin]
  dict set row_taken $row [lsearch -all -inline -not -exact [dict get $row_taken $row] [list $start [$cell_box xMax]]]
  $inst setOrient [dict get $row_orient $row]
  set cell_box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set low [expr {[$pin_box xMin] - [$cell_box xMin]}]
  set high [expr {[$pin_box xMax] - [$cell_box xMin]}]
  set width [$cell_box getDX]
  set best ""
  foreach candidate_row [dict keys $row_segments] {
    if {abs($candidate_row - $row) > 4 * $plan_row_height} continue
    set right [row_fit $candidate_row [expr {$x + $clearance - $low}] $width]
    set candidates [expr {$right eq "" ? {} : [list $right]}]
    for {set left [plan_floor [expr {$x - $clearance - $high}] $plan_site_width]} {$left > $x - 20000} {incr left -$plan_site_width} {
      if {[row_fit $candidate_row $left $width] eq $left} {
        lappend candidates $left
        break
      }
    }
    foreach fit $candidates {
      set cost [expr {abs($fit - $start) + abs($candidate_row - $row)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $fit $candidate_row]
      }
    }
  }
  if {$best eq ""} {
    error "[$inst getName]: no free span within four rows where its pin clears the marker at ([expr {$x / 1e3}], [expr {$y / 1e3}]) um"
  }
  lassign $best cost fit fit_row
  $inst setOrient [dict get $row_orient $fit_row]
  $inst setLocation $fit $fit_row
  dict lappend row_taken $fit_row [list $fit [expr {$fit + $width}]]
  lappend marker_moved $inst
  puts [format "top: %s moved to (%.3f, %.3f) um, its pin clear of the marker at (%.3f, %.3f) um" \
    [$inst getName] [expr {$fit / 1e3}] [expr {$fit_row / 1e3}] [expr {$x / 1e3}] [expr {$y / 1e3}]]
}
# legalize_changed_cells sets every locked cell but the banks back to
# PLACED once it has legalized.
foreach inst $marker_moved {
  $inst setPlacementStatus LOCKED
}
legalize_changed_cells $cells
foreach marked $marked_pins {
  lassign $marked iterm x y
  if {[pin_clearance $iterm $x] < $clearance} {
    error "[[$iterm getInst] getName]: its pin stays within 0.2 um of the marker at ([expr {$x / 1e3}], [expr {$y / 1e3}]) um"
  }
}

# CHANGED NETS AND ROUTING
set rerouted {}
foreach name [lsort -unique $shared_rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend rerouted $net
  }
}
set changed [release_changed_nets $cells $pin_counts $build/eco/drc.rpt $rerouted]
route_changed_nets $changed $build/eco2/drc.rpt

global_connect
check_supply_pins

puts "top: [rename_nets_apart_from_cells] nets renamed apart from cells"
write_db $build/eco2/ftb_top.odb
report_stage eco2
