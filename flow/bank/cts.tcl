source flow/common/kit.tcl
set_thread_count 8
source flow/common/checks.tcl
source flow/common/fanout_tree.tcl
source flow/bank/grid.tcl

set memory_view $platform/lib/NLDM/fakeram_256x128.lib
read_kit_liberty [dict create slow $memory_view fast $memory_view]
read_db build/ftb_bank/5_place.odb
apply_kit_settings

# Nets of over 32 loads are split in repair. A buffer of the first routed
# bank drove 143 pins, and its extracted wire gave them 340 ps of slew.
set_max_fanout 32 [current_design]
set block [ord::get_db_block]

read_constraints constraints/ftb_bank.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, away from
# the registers that drive them. Their clock pins are taken off the clock
# net here and hung on the register tree once it is built.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
set clock_net [[$block findBTerm clk] getNet]
foreach memory $memories {
  set pin [$memory findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "[$memory getName]/clk is not on the clock net"
  }
  $pin disconnect
}

# CLOCK GATE SPLIT
# A gate that drives a whole head or store register sits a full subtree
# ahead of its flops, and that subtree's delay comes off the rdN_ready path
# to its enable. Each gate is split by halving its flops along the longer
# side until a group holds at most 16, and every group gets its own gate
# beside it, which drives the flops without further buffers.
proc split_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] $index] $iterm}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_groups [lrange $sorted $half end] $limit]]
}

set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gates [lsort [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set gate_count 0
foreach name $gates {
  set gate [$block findInst $name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [split_groups $sinks 16]
  $gate swapMaster $gate_master
  set part 0
  foreach group $groups {
    if {$part == 0} {
      set part_gate $gate
    } else {
      set part_gate [odb::dbInst_create $block $gate_master ${name}_part$part]
      foreach pin {CLK ENA SE} {
        [$part_gate findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set part_net [odb::dbNet_create $block [$gated_net getName]_part$part]
      [$part_gate findITerm GCLK] connect $part_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $part_net
      }
    }
    set xs [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]
    $part_gate setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $part_gate setPlacementStatus PLACED
    incr part
    incr gate_count
  }
}
puts "clock gates: [llength $gates] split into $gate_count"
detailed_placement

# CLOCK TREE
# Leaves of at most 16 sinks within 20 um keep every clock pin well under
# the 60 ps slew limit at the slow corner.
set_max_transition 50 -clock_path [get_clocks clk]
clock_tree_synthesis \
  -clk_nets clk \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 \
  -apply_ndr none

# ROOT BUFFER
# The builder drives its branches from the middle of the sinks, over 100 um
# from the pin, so the port's driver would see the whole wire. A strong
# buffer at the west channel, the nearest free place to the pin over
# memory 0, takes the port's loads and drives that wire itself.
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {[[[lindex $memories 0] getBBox] xMax] / 1e3 + $macro_halo + 0.5}]
set root_y [expr {[$clock_pin yMin] / 1e3}]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net clk -location [list $root_x $root_y] \
  -buffer_name clock_root_buffer -net_name clock_root
puts [format "root buffer at %.1f %.1f um" $root_x $root_y]

set ::clock_tree_built 1
read_constraints constraints/ftb_bank.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# GATED BRANCH DELAY
# The builder balances the gates' clock pins, not the flops behind them, so
# the gated flops come a gate delay ahead of the others. Buffers are put in
# front of the gates' branch until the two groups' mean arrivals are within
# 15 ps at the slow corner, which also moves the gates' clock towards the
# mean and gives their rdN_ready enables that time.
proc clock_driver {pin} {
  set net [$pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc group_means {} {
  set gated {}
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    set driver [clock_driver [$inst findITerm CLK]]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      lappend gated $arrival
    } else {
      lappend free $arrival
    }
  }
  return [list [mean $gated] [mean $free]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set branch [clock_driver [[$block findInst [lindex $gates 0]] findITerm CLK]]
while 1 {
  set upper [clock_driver [$branch findITerm A]]
  if {$upper eq "" || [string match clock_root* [$upper getName]]} break
  set branch $upper
}
lassign [$branch getLocation] branch_x branch_y
for {set added 0} {$added < 6} {incr added} {
  lassign [group_means] gated_mean free_mean
  puts [format "gated flops %.1f ps, other flops %.1f ps" $gated_mean $free_mean]
  if {$free_mean - $gated_mean <= 15} break
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R \
    -load_pins [get_pins [$branch getName]/A] -location [list [expr {$branch_x / 1e3}] [expr {$branch_y / 1e3}]] \
    -buffer_name gated_branch_delay -net_name gated_branch
  estimate_parasitics -placement
}
puts "gated branch: $added delay buffers in front of [$branch getName]"

# READY REGISTERS
# The state registers whose next value rdN_ready selects capture from an
# input whose budget counts from the mean register arrival, and the 5%
# derates then take a tenth of the insertion delay off the window (bank-s8
# missed setup by 37 ps there). Their hold at the slow corner bounds the
# window from the other side. Each of their leaf nets gets the delay buffers
# in front of its clock pins that bring it nearest to 40 ps after the mean
# at the slow corner. One BUFx4 on 15 flops added 48 ps in a first try, so
# each step keeps whichever size comes nearest, or none.
proc register_mean {} {
  set values {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend values [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  return [mean $values]
}

set ready_leaves [dict create]
foreach pin [get_fanout -from [get_ports {rd0_ready rd1_ready}] -endpoints_only -flat] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set leaf [[[$inst findITerm CLK] getNet] getName]
  if {![dict exists $ready_leaves $leaf] || $inst ni [dict get $ready_leaves $leaf]} {
    dict lappend ready_leaves $leaf $inst
  }
}
set ready_target [expr {[register_mean] + 40}]
set ready_delays 0
dict for {leaf insts} $ready_leaves {
  set pins [lmap inst $insts {get_pins [$inst getName]/CLK}]
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set location [list [expr {[mean $xs] / 1e3}] [expr {[mean $ys] / 1e3}]]
  for {set k 0} {$k < 3} {incr k} {
    set error [expr {abs([mean [lmap pin $pins {get_property $pin arrival_max_rise}]] - $ready_target)}]
    set delay [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -location $location \
      -buffer_name ready_clock_delay -net_name ready_clock]]
    set best ""
    foreach size {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
      $delay swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set size_error [expr {abs([mean [lmap pin $pins {get_property $pin arrival_max_rise}]] - $ready_target)}]
      if {$size_error < $error} {
        set best $size
        set error $size_error
      }
    }
    if {$best eq ""} {
      set upstream [[$delay findITerm A] getNet]
      set downstream [[$delay findITerm Y] getNet]
      foreach iterm [$downstream getITerms] {
        if {[$iterm getInst] eq $delay} continue
        $iterm disconnect
        $iterm connect $upstream
      }
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $downstream
      estimate_parasitics -placement
      break
    }
    $delay swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    incr ready_delays
  }
  puts [format "ready registers on %s: %d, at %.1f ps against %.1f ps" $leaf [llength $insts] \
    [mean [lmap pin $pins {get_property $pin arrival_max_rise}]] $ready_target]
}
puts "ready registers: [dict size $ready_leaves] leaf nets, $ready_delays delay buffers"

# MEMORY CLOCK TAPS
# Each memory gets a clock chain of its own from the root buffer: repeaters
# along the way to the memory's channel and a tap beside its clock pin.
# Bank-s12b fed each tap from a tree net 80 um or more away. That wire's
# delay does not scale with the corner, so its memories led their drivers
# by 37 to 140 ps at SS but 9 to 88 ps at FF. Cut into short pieces, the
# chain scales with the corner as the register tree does. The chains leave
# the trunk to the register tree alone, because its wire is the part of the
# registers' delay that does not scale, and a chain without it gains the
# same lead at both corners.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} {
      lappend nets {*}[tree_nets $out]
    }
  }
  return $nets
}

# The midpoint of the early and late arrival at each corner, as the design
# targets check reads it. The property query brings the arrivals up to date
# after a change, which the vertex reading does not.
proc clock_arrivals {pin} {
  get_property $pin arrival_max_rise
  set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  list [sta::time_sta_ui [dict get $corners slow]] [sta::time_sta_ui [dict get $corners fast]]
}

proc driver_clock_pins {memory} {
  set inputs [get_pins -of_objects [get_cells [$memory getName]] -filter "direction == input"]
  set pins {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

# The memory's lead on its first and last driver at the slow and the fast
# corner, after the margin of the worst of them to the window of 0 to 30 ps.
proc memory_leads {memory drivers} {
  lassign [clock_arrivals [get_pins [$memory getName]/clk]] slow fast
  set slow_drivers {}
  set fast_drivers {}
  foreach pin $drivers {
    lassign [clock_arrivals $pin] driver_slow driver_fast
    lappend slow_drivers $driver_slow
    lappend fast_drivers $driver_fast
  }
  set slow_first [expr {[tcl::mathfunc::min {*}$slow_drivers] - $slow}]
  set slow_last [expr {[tcl::mathfunc::max {*}$slow_drivers] - $slow}]
  set fast_first [expr {[tcl::mathfunc::min {*}$fast_drivers] - $fast}]
  set fast_last [expr {[tcl::mathfunc::max {*}$fast_drivers] - $fast}]
  set margin [tcl::mathfunc::min $slow_first [expr {30 - $slow_last}] $fast_first [expr {30 - $fast_last}]]
  return [list $margin $slow_first $slow_last $fast_first $fast_last]
}

report_worst_slack -max
set tree [tree_nets $clock_net]
# The root buffer is found from the port again, since insert_buffer moved
# the port to a new net and left the old net object on the buffer's output.
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set root [$iterm getInst]
  }
}
set root_net [[$root findITerm Y] getNet]

# A chain whose straight run to its channel would cross a memory runs below
# the memories.
set floor_y [expr {[tcl::mathfunc::min {*}[lmap memory $memories {[$memory getBBox] yMin}]] - int(($macro_halo + 1.0) * 1000)}]
set chains [dict create]
foreach memory $memories {
  set pin [$memory findITerm clk]
  set box [$pin getBBox]
  set name [$memory getName]
  regsub {\.u_macro$} $name {} name
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] ${name}_clock_tap]
  set tap_net [odb::dbNet_create $block ${name}_clock]
  [$tap findITerm Y] connect $tap_net
  $pin connect $tap_net
  set tap_x [expr {int([$box xMin] < [[$memory getBBox] xMin] + 1000 ? [$box xMin] - ($macro_halo + 1.0) * 1000 : [$box xMax] + ($macro_halo + 0.5) * 1000)}]
  set tap_y [expr {int([$box yMin] - ($macro_halo + 1.0) * 1000)}]
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED

  set drivers [driver_clock_pins $memory]
  lassign [$root getLocation] start_x start_y
  set corners [list [list $start_x $start_y]]
  foreach other $memories {
    set other_box [$other getBBox]
    if {$start_y > $floor_y && [$other_box yMin] < $start_y && [$other_box xMax] > min($start_x, $tap_x) && [$other_box xMin] < max($start_x, $tap_x)} {
      lappend corners [list $start_x $floor_y] [list $tap_x $floor_y]
      break
    }
  }
  if {[llength $corners] == 1} {
    lappend corners [list $tap_x $start_y]
  }
  lappend corners [list $tap_x $tap_y]

  set repeaters {}
  set nets {}
  for {set k 1} {$k <= 6} {incr k} {
    lappend repeaters [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] ${name}_clock_repeater$k]
    lappend nets [odb::dbNet_create $block ${name}_clock_stage$k]
    [[lindex $repeaters end] findITerm Y] connect [lindex $nets end]
  }
  dict set chains [$memory getName] [dict create tap $tap corners $corners repeaters $repeaters nets $nets drivers $drivers]
}

# Connects the first count repeaters of a chain, the first beside the root
# buffer and the others spread evenly from there to the tap, and leaves the
# rest off it. The first repeater is a BUFx12f, as the register tree's
# first buffer is, and it keeps its place and size, so that no choice
# changes the root net that every chain and register shares.
proc connect_chain {chain count size} {
  set tap [dict get $chain tap]
  foreach inst [concat [dict get $chain repeaters] [list $tap]] {
    if {[[$inst findITerm A] getNet] ne "NULL"} {
      [$inst findITerm A] disconnect
    }
  }
  set corners [dict get $chain corners]
  set legs {}
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x0 y0
    lassign [lindex $corners $i] x1 y1
    lappend legs [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set length [tcl::mathop::+ {*}$legs]
  set net $::root_net
  for {set k 0} {$k < $count} {incr k} {
    set step [expr {$length * $k / $count}]
    set i 0
    while {$step > [lindex $legs $i]} {
      set step [expr {$step - [lindex $legs $i]}]
      incr i
    }
    lassign [lindex $corners $i] x0 y0
    lassign [lindex $corners [expr {$i + 1}]] x1 y1
    set fraction [expr {[lindex $legs $i] > 0 ? double($step) / [lindex $legs $i] : 0.0}]
    set repeater [lindex [dict get $chain repeaters] $k]
    if {$k > 0} {
      $repeater swapMaster [[ord::get_db] findMaster $size]
    }
    $repeater setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [lindex [dict get $chain nets] $k]
  }
  [$tap findITerm A] connect $net
}

proc try_chain {memory chain count repeater_size tap_size} {
  connect_chain $chain $count $repeater_size
  [dict get $chain tap] swapMaster [[ord::get_db] findMaster $tap_size]
  estimate_parasitics -placement
  return [list {*}[memory_leads $memory [dict get $chain drivers]] $count $repeater_size $tap_size]
}

# Every memory is judged with the other chains in place, so each chain
# starts from a first guess. Each memory then gets the number and size of
# repeaters and the tap size that leave the widest margin to the window at
# both corners. Every number and size of repeaters is tried with a middle
# tap size, and the best two with every tap size. A memory whose margin has
# since moved by over 1 ps is searched again. The tap drives the memory's
# 25 fF clock pin, so BUFx4 and smaller are left out there for their slew.
set repeater_sizes {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set tap_sizes {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
foreach memory $memories {
  connect_chain [dict get $chains [$memory getName]] 2 BUFx4_ASAP7_75t_R
}
set margins [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  set searched 0
  foreach memory $memories {
    set chain [dict get $chains [$memory getName]]
    if {$pass > 1} {
      estimate_parasitics -placement
      set margin [lindex [memory_leads $memory [dict get $chain drivers]] 0]
      if {abs($margin - [dict get $margins [$memory getName]]) <= 1.0} continue
    }
    set results {}
    foreach count {1 2 3 4 5 6} {
      foreach repeater_size [expr {$count > 1 ? $repeater_sizes : [lrange $repeater_sizes 0 0]}] {
        lappend results [try_chain $memory $chain $count $repeater_size BUFx10_ASAP7_75t_R]
      }
    }
    foreach result [lrange [lsort -real -decreasing -index 0 $results] 0 1] {
      foreach tap_size $tap_sizes {
        if {$tap_size ne "BUFx10_ASAP7_75t_R"} {
          lappend results [try_chain $memory $chain [lindex $result 5] [lindex $result 6] $tap_size]
        }
      }
    }
    set best [lindex [lsort -real -decreasing -index 0 $results] 0]
    lassign $best margin slow_first slow_last fast_first fast_last count repeater_size tap_size
    connect_chain $chain $count $repeater_size
    [dict get $chain tap] swapMaster [[ord::get_db] findMaster $tap_size]
    dict set margins [$memory getName] $margin
    incr searched
    puts [format "pass %d: %s clocked through %d %s and %s, ahead of its drivers by %.1f to %.1f ps at the slow and %.1f to %.1f ps at the fast corner" \
      $pass [$memory getName] $count $repeater_size $tap_size $slow_first $slow_last $fast_first $fast_last]
  }
  if {!$searched} break
}

# Repeaters that no chain uses are removed.
dict for {name chain} $chains {
  foreach repeater [dict get $chain repeaters] net [dict get $chain nets] {
    if {[[$repeater findITerm A] getNet] eq "NULL"} {
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $net
    }
  }
}

# MEMORY CLOCK CHECK
# Offsets are the memory's clock arrival less that of its earliest, mean
# and latest driving register at each corner. A memory clocked after the
# mean of its drivers is reported, and its hold is left to repair. The
# memory clock item of the design targets check judges the offsets.
estimate_parasitics -placement
report_worst_slack -max
puts [format "%-18s %8s %8s %8s %8s %8s" memory corner arrival first mean last]
set late_memories {}
foreach memory $memories {
  set drivers [dict get [dict get $chains [$memory getName]] drivers]
  set arrivals [clock_arrivals [get_pins [$memory getName]/clk]]
  set driver_arrivals [lmap pin $drivers {clock_arrivals $pin}]
  foreach corner {slow fast} index {0 1} {
    set arrival [lindex $arrivals $index]
    set values [lmap pair $driver_arrivals {lindex $pair $index}]
    puts [format "%-18s %8s %8.1f %8.1f %8.1f %8.1f" [$memory getName] $corner $arrival \
      [expr {$arrival - [tcl::mathfunc::min {*}$values]}] [expr {$arrival - [mean $values]}] [expr {$arrival - [tcl::mathfunc::max {*}$values]}]]
    if {$arrival > [mean $values]} {
      lappend late_memories "[$memory getName] at $corner"
    }
  }
}
if {[llength $late_memories]} {
  puts "memory clock later than the mean of its drivers: [join $late_memories {, }]"
}

# CLOCK REPORT
report_clock_skew
report_clock_latency -include_internal_latency

# The tree's buffers keep their size and flavor from here on, because
# timing repair would otherwise swap single tree buffers to faster flavors
# and move whole branches against each other. The gates stay free, since
# their enables must be buffered.
# Their supply pins are connected first, because global_connect skips
# cells that are not to be touched.
global_connect
foreach net $tree {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {_clock_(tap|repeater[0-9]+)$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# TIMING REPAIR
# Hold is repaired at both corners with a margin, because the fast corner's
# hold inside a bank reads 4 to 6 ps worse in flat timing and the routed
# parasitics differ from the placement estimate.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
# The ready inputs keep their paths free of hold buffers, since the hold
# buffers that repair put behind the select gates cost the ready path 40 ps
# (bank-s7) while the register side of those gates had slack to spare.
foreach port {rd0_ready rd1_ready} { set_port_path_dont_touch $port 1 }
repair_timing -hold -hold_margin 12
foreach port {rd0_ready rd1_ready} { set_port_path_dont_touch $port 0 }

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_macros
check_supply_pins

write_db build/ftb_bank/6_cts.odb

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
