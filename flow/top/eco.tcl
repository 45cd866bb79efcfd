source flow/top/setup.tcl
source flow/top/names.tcl
source flow/top/clock.tcl
source flow/top/eco_steps.tcl
source flow/common/eco_route.tcl
load_design $build/route/ftb_top.odb
set block [ord::get_db_block]
# PARASITICS
# The parasitics come before the constraints, which pick the register
# nearest the mean clock arrival as the reference of every port delay.
# Picked on unloaded wires, it stood 12.8 ps before the mean in the bank.
foreach corner {slow fast} {
  read_spef -corner $corner $build/route/ftb_top.spef
}
set ::clock_tree_built 1
read_mode func
report_corner_slack route

# STARTING POINT
set cells [record_cells]
set pin_counts [record_pin_counts]

# INCREMENTAL ROUTING
set_eco_routing_layers
# The incremental router takes its congestion settings here, at the start,
# and not at the end. The route keeps the global router's overflow around the
# request registers, and in top-r4, started with the defaults, the end of the
# incremental route had not finished after two hours with 4,450 changed nets.
# With these settings 2,350 nets of top-r4 were routed in 29 s.
global_route -start_incremental -allow_congestion -congestion_iterations 10 \
  -resistance_aware -critical_nets_percentage 30

# CROSSING WIRES
# The north read data drivers and the north write data drivers drive
# their wires over a south bank whole, and they and their wires stay
# out of repair from the floorplan on. In top-r6 repair had put a BUFx2
# behind such a driver (wire19649, 322 ps of slew into 48 fF), and the read
# data outputs missed by 139.8 ps. Any buffer that stands between a driver
# and its output buffer is taken out.
proc net_load_ff {net} {
  tee -quiet -variable report [list report_net -digits 4 [$net getName]]
  if {![regexp {Total capacitance:\s+([0-9.]+)} $report -> load]} {
    error "no total capacitance in the report of net [$net getName]"
  }
  return $load
}
set drivers [crossing_drivers]
set detached {}
set rewired {}
foreach inst $drivers {
  set net [[$inst findITerm Y] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set next [[lindex $loads 0] getInst]
    if {![string match BUF* [[$next getMaster] getName]] || [regexp {^(output|rd[01]_data_driver)} [$next getName]]} break
    lappend detached [$next getName]
    if {$inst ni $rewired} {
      lappend rewired $inst
    }
    set net [[$next findITerm Y] getNet]
  }
}
if {[llength $detached]} {
  remove_buffers {*}$detached
}
puts "top: [llength $detached] repair buffers taken out behind [llength $drivers] crossing drivers"

# SLEW ON EXTRACTED WIRES
# Loads that read over 300 ps of slew on their extracted wires, against
# the kit's 320 ps limit, are moved behind a buffer of their own, because
# repair here works on wire load models and misses them. The buffer stands
# halfway between the driver and the loads' centre, so that it splits a long
# wire. Placed among the loads, it left the wire whole: in top-r8 one such
# buffer on the north ready trunk took 134 ps, and 74 buffer inputs still
# read over 320 ps.
# The crossing wires are left out: their slew comes from the wire over the
# south bank, and a buffer among the loads leaves it as it is (top-r8: 801
# such buffers, 256 ps at an output buffer's input behind a BUFx12f whose own
# output slew was 33 ps). A net over 30 fF gets a BUFx12f, since a BUFx4
# left 457 ps on a 58 fF wire in top-r10.
set driven_nets [lmap inst $drivers {[$inst findITerm Y] getNet}]
set slow_loads [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || $net in $driven_nets} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] && [get_property $pin slew_max] > 300} {
      dict lappend slow_loads [$net getName] $iterm
    }
  }
}
set slew_buffers 0
dict for {name iterms} $slow_loads {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set driver [lindex [lmap iterm [[$block findNet $name] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq ""} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $driver_x) / 2e3}]
  set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $driver_y) / 2e3}]
  set cell [expr {[net_load_ff [$block findNet $name]] > 30.0 ? "BUFx12f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name slew_buffer -net_name slew_net
  incr slew_buffers
}
puts "top: [dict size $slow_loads] nets with loads over 300 ps of slew, $slew_buffers of them, driven by a cell, given a buffer"

# GATE GROUPS
# On the extracted wires the write lane groups spread further than on the
# tree stage's estimate. In top-r3 three groups of lane 7 stood 47 to 50 ps
# ahead of the register mean after routing, and at most 17 ps at the tree
# stage.
delay_gate_groups 30.0 1

# REPAIR
# Only new and resized cells move in legalization, so the rest of the
# routing stays as it is. The crossing drivers and their nets stay out of
# repair.
foreach inst $drivers {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]

# READY INTO THE RETURN TRACKERS
# The trackers' loads share nets of the ready port's buffer tree with the
# path to the banks, which stays out of hold repair, so repair could not
# delay them (top-r6: -26.3 ps of hold at SS from rd1_ready into
# u_tracker1.count[1], RSZ-0064). On every net of that tree that leads to
# the banks, the logic loads get a branch buffer of their own among them,
# and the buffers stay on the net: in top-r8, where repair had put a buffer ahead of the trunk, the
# trunk ran through the new branch, and rd0_ready missed setup into
# u_bank4 by 152.7 ps.
set_driver_path_dont_touch {u_bank*/rd0_ready u_bank*/rd1_ready} 1
set bank_path [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
set_driver_path_dont_touch {u_bank*/rd0_ready u_bank*/rd1_ready} 0
foreach port {rd0_ready rd1_ready} {
  set nets [list [[$block findBTerm $port] getNet]]
  set branches 0
  set found 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set branch_loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load_inst [$iterm getInst]
      set master [$load_inst getMaster]
      if {[$master isBlock]} continue
      if {[string match BUF* [$master getName]]} {
        lappend nets [[$load_inst findITerm Y] getNet]
        continue
      }
      lappend branch_loads [get_pins [$load_inst getName]/[[$iterm getMTerm] getName]]
      lappend xs [lindex [$load_inst getLocation] 0]
      lappend ys [lindex [$load_inst getLocation] 1]
    }
    incr found [llength $branch_loads]
    if {![llength $branch_loads] || $net ni $bank_path} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $branch_loads \
      -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1e3}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1e3}]] \
      -buffer_name ${port}_local -net_name ${port}_local
    incr branches
    puts "top: $port reaches [llength $branch_loads] logic loads on [$net getName], now through a branch of their own"
  }
  # In top-r17 the tracker loads of rd0_ready already sat on a net apart
  # from the path to the banks.
  if {!$found} {
    error "$port: no logic loads found in its buffer tree"
  } elseif {!$branches} {
    puts "top: $port reaches $found logic loads, none of them on the path to the banks"
  }
}

# The ready paths to the banks keep free of hold buffers. In top-r1 hold
# repair put three buffers (95 ps at SS) on the trunk that rd0_ready shares
# with the return tracker, whose own loads needed them.
# The crossing drivers are released for hold repair, which only inserts
# buffers, and their wires stay marked. Left marked, a driver was no load
# that a hold buffer could take, and top-r13's first ECO stopped on the
# north write bits (RSZ-3009 at input979/Y).
foreach inst $drivers {
  $inst setDoNotTouch 0
}
set_driver_path_dont_touch {u_bank*/rd0_ready u_bank*/rd1_ready} 1
repair_timing -hold -hold_margin 8
set_driver_path_dont_touch {u_bank*/rd0_ready u_bank*/rd1_ready} 0
set_case_analysis 0 [get_ports {scan_en test_mode}]
legalize_changed_cells $cells

# CHANGED NETS
# The nets of the route stage's last violations are drawn again too. In
# top-r12 and top-r13 the route stage ended on one M3 spacing marker between
# a scan enable wire and a grid via stack.
set changed [release_changed_nets $cells $pin_counts $build/route/drc.rpt \
  [lmap inst $rewired {[$inst findITerm Y] getNet}]]

# ROUTING
route_changed_nets $changed $build/eco/drc.rpt

global_connect
check_supply_pins

puts "top: [rename_nets_apart_from_cells] nets renamed apart from cells"
write_db $build/eco/ftb_top.odb

# PARASITICS
# The second ECO reads them.
write_parasitics $build/eco/ftb_top.spef
report_stage eco
