source flow/top/setup.tcl
source flow/top/clock.tcl
load_design $build/place/ftb_top.odb
set block [ord::get_db_block]
read_mode func
unset_case_analysis [get_ports {scan_en test_mode}]

# BANK CLOCK PINS
# The tree builder would put the banks on a macro tree of their own and
# balance their pins against the top's registers. Their registers follow
# the pin by the bank's own insertion delay, so the pins are taken off the
# clock net here and fed from a spine of their own.
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set clock_net [[$block findBTerm clk] getNet]
foreach bank $banks {
  set pin [$bank findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "[$bank getName]/clk is not on the clock net"
  }
  $pin disconnect
}

# CLOCK GATE SPLIT
# Each write lane gate drives 128 flops along the width of a bank. It is
# split by halving its flops along the longer side until a group holds at
# most 16, and every group gets its own gate beside it, which drives the
# flops without further buffers.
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
  $gate swapMaster $gate_master
  set part 0
  foreach group [split_groups $sinks 16] {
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
puts "top: [llength $gates] clock gates split into $gate_count"
global_connect
detailed_placement

# CLOCK SPINE
# clk enters at the middle of the north edge. A spine of strong buffers
# runs down the central vertical channel to the center channel and on to
# the south strip, and along both to the east and west, about 130 um a
# buffer. Taps every 32 um along the spine drive local trees, so that no
# tree spans more than its share of a channel.
set bank_master [[ord::get_db] findMaster ftb_bank]
set outline [plan_outline [$bank_master getWidth] [$bank_master getHeight]]
set die [$block getDieArea]
set middle_x [dict get $outline middle_x]
set center_y [expr {([dict get $outline center_low] + [dict get $outline center_high]) / 2}]
set south_y [expr {[lindex [dict get $outline origins] 0 1] / 2}]
set west_x [expr {[lindex [dict get $outline origins] 0 0] / 2}]
set x1 [expr {[lindex [dict get $outline origins] 1 0] - [dict get $outline column_gap] / 2}]
set x3 [expr {[lindex [dict get $outline origins] 3 0] - [dict get $outline column_gap] / 2}]

set spine [list \
  [list root $middle_x [expr {[$die yMax] - 2000}] ""] \
  [list junction $middle_x $center_y root] \
  [list center_west $x1 $center_y junction] \
  [list center_west_end $west_x $center_y center_west] \
  [list center_east $x3 $center_y junction] \
  [list south $middle_x $south_y junction] \
  [list south_west $x1 $south_y south] \
  [list south_west_end $west_x $south_y south_west] \
  [list south_east $x3 $south_y south] \
  [list bank_junction $middle_x $center_y root] \
  [list bank_west $x1 $center_y bank_junction] \
  [list bank_west_end $west_x $center_y bank_west] \
  [list bank_east $x3 $center_y bank_junction]]

# Segments longer than 65 um get repeaters, and the spine is SLVT. With
# 130 um segments in RVT each buffer took 70 to 90 ps behind its wire, and
# bank 0's pin was reached at 494 ps at the slow corner.
set expanded {}
foreach node $spine {
  lassign $node name x y parent
  if {$parent ne ""} {
    foreach other $spine {
      if {[lindex $other 0] eq $parent} {
        lassign $other - parent_x parent_y
      }
    }
    set length [expr {abs($x - $parent_x) + abs($y - $parent_y)}]
    set steps [expr {int(ceil($length / 65000.0))}]
    for {set k 1} {$k < $steps} {incr k} {
      set step_x [expr {$parent_x + ($x - $parent_x) * $k / $steps}]
      set step_y [expr {$parent_y + ($y - $parent_y) * $k / $steps}]
      lappend expanded [list ${name}_step$k $step_x $step_y $parent]
      set parent ${name}_step$k
    }
  }
  lappend expanded [list $name $x $y $parent]
}
set spine $expanded

set spine_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set spine_nets [dict create]
set spine_places [dict create]
foreach node $spine {
  lassign $node name x y parent
  set buffer [odb::dbInst_create $block $spine_master clock_spine_$name]
  set net [odb::dbNet_create $block clock_spine_net_$name]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect [expr {$parent eq "" ? $clock_net : [dict get $spine_nets $parent]}]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  dict set spine_nets $name $net
  dict set spine_places $name [list $x $y]
}

# TAPS
set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set taps [dict create]
proc add_tap {name x y net} {
  global block tap_master taps
  set tap [odb::dbInst_create $block $tap_master clock_tap_$name]
  set tap_net [odb::dbNet_create $block clock_tap_net_$name]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation [expr {int($x)}] [expr {int($y) + 600}]
  $tap setPlacementStatus PLACED
  dict set taps $name [list $x $y $tap]
}

# Each tap hangs on the spine net of the nearest register spine buffer on
# its line.
set pitch 32000
foreach {line y} [list center $center_y south $south_y] {
  set index 0
  for {set x $west_x} {$x <= [$die xMax] - 2000} {incr x $pitch} {
    set nearest ""
    dict for {name place} $spine_places {
      lassign $place spine_x spine_y
      if {$spine_y != $y || [string match bank_* $name]} continue
      if {$nearest eq "" || abs($spine_x - $x) < $distance} {
        set nearest $name
        set distance [expr {abs($spine_x - $x)}]
      }
    }
    add_tap ${line}_$index $x $y [dict get $spine_nets $nearest]
    incr index
  }
}
for {set y [expr {$south_y + 2 * $pitch}]} {$y < [$die yMax] - 4000} {incr y [expr {2 * $pitch}]} {
  add_tap vertical_[expr {$y / 1000}] $middle_x $y [dict get $spine_nets [expr {$y > $center_y ? "root" : "junction"}]]
}

# Every register and gate of clk goes to its nearest tap, and taps left
# without sinks are removed.
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match clock_spine_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set nearest ""
  dict for {name entry} $taps {
    lassign $entry tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $name
      set best $distance
    }
  }
  $iterm disconnect
  $iterm connect [[[lindex [dict get $taps $nearest] 2] findITerm Y] getNet]
}
set tap_nets {}
dict for {name entry} $taps {
  set tap [lindex $entry 2]
  set net [[$tap findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
    dict unset taps $name
  } else {
    lappend tap_nets [$net getName]
  }
}
puts "top: [dict size $taps] clock taps on [llength $spine] spine buffers"

# BANK CLOCK TAPS
# Each bank's clk pin gets a buffer of its own beside the pin, fed from
# the bank spine at its column. The bank spine carries no other load, so
# that the pins can lead the registers by the bank's insertion delay.
set column_nodes {bank_west_end bank_west bank_junction bank_east}
foreach bank $banks {
  set pin [$bank findITerm clk]
  set box [$pin getBBox]
  regexp {(\d)$} [$bank getName] -> index
  set tap [odb::dbInst_create $block $tap_master [$bank getName]_clock_tap]
  set tap_net [odb::dbNet_create $block [$bank getName]_clock]
  [$tap findITerm A] connect [dict get $spine_nets [lindex $column_nodes [expr {$index % 4}]]]
  [$tap findITerm Y] connect $tap_net
  $pin connect $tap_net
  $tap setLocation [expr {[$box xMin] - 2500}] [expr {[$box yMin] - 1000}]
  $tap setPlacementStatus PLACED
}
global_connect
detailed_placement

# LOCAL TREES
set_max_transition 50 -clock_path [get_clocks {clk pclk}]
clock_tree_synthesis \
  -clk_nets [concat $tap_nets pclk] \
  -root_buf BUFx8_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 \
  -apply_ndr none

# The builder drives the APB tree from the middle of its sinks. A strong
# buffer just inside the north edge takes the port's load instead.
set box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net pclk \
  -location [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3 - 2.0}]] \
  -buffer_name pclk_root_buffer -net_name pclk_root

set ::clock_tree_built 1
read_mode func
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# BALANCE
# Port budgets count from the mean arrival at each level's registers, and
# the bank's timing views count from its clock pin, so a bank's pin must
# lead the top's mean by the bank's own mean register latency, which its
# views stage writes beside the models. The timing model's latest register
# would put the bank's mean 38 ps ahead of the top's (bank-s9, 332 against
# 294 ps at the slow corner) and take that from every path into the bank.
# The registers of banks 0 and 4, at the west end of the bank spine, are
# reached last. Every tap and bank tap is brought up to the latest of them
# by delay buffers in front of it, at the slow corner, in a few rounds.
proc view_latency {file} {
  set handle [open $file]
  set value [string trim [read $handle]]
  close $handle
  if {![string is double -strict $value]} {
    error "$file holds no latency"
  }
  return $value
}
set insertion [dict create \
  slow [view_latency $bank_views/ftb_bank_slow.latency] \
  fast [view_latency $bank_views/ftb_bank_fast.latency]]

# Mean late arrival at the slow corner and early arrival at the fast
# corner of the clock pins that a tap reaches.
proc tap_arrivals {tap} {
  set late {}
  set early {}
  foreach pin [get_fanout -from [get_pins [$tap getName]/Y] -endpoints_only -flat] {
    if {![get_property $pin is_clock]} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list [mean $late] [mean $early] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}

proc balance_targets {} {
  global taps banks insertion block
  set lags [dict create]
  set latest 0
  dict for {name entry} $taps {
    dict set lags [lindex $entry 2] [lindex [tap_arrivals [lindex $entry 2]] 0]
  }
  foreach bank $banks {
    set arrival [expr {[get_property [get_pins [$bank getName]/clk] arrival_max_rise] + [dict get $insertion slow]}]
    dict set lags [$block findInst [$bank getName]_clock_tap] $arrival
  }
  dict for {tap arrival} $lags {
    if {$arrival > $latest} {
      set latest $arrival
      set last [$tap getName]
    }
  }
  return [list $latest $lags $last]
}

# The first round takes a little over half of each gap, because a delay
# buffer's share is not known until it has been measured, and a tap that
# overshoots moves the target for all others.
set step 25.0
set share 0.6
for {set round 0} {$round < 8} {incr round} {
  lassign [balance_targets] latest lags last
  set added 0
  set before [dict create]
  dict for {tap arrival} $lags {
    set count [expr {int($share * ($latest - $arrival) / $step)}]
    if {$count < 1} continue
    lassign [$tap getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [$tap getName]/A] \
        -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] -buffer_name clock_delay -net_name clock_delay
    }
    dict set before $tap [list $arrival $count]
    incr added $count
  }
  puts [format "top: balance round %d, latest %.1f ps at %s, %d delay buffers" $round $latest $last $added]
  if {!$added} break
  estimate_parasitics -placement
  lassign [balance_targets] latest lags
  set gained 0.0
  set total 0
  dict for {tap entry} $before {
    lassign $entry arrival count
    set gained [expr {$gained + [dict get $lags $tap] - $arrival}]
    incr total $count
  }
  set step [expr {max(5.0, $gained / $total)}]
  set share 0.9
}

# GATE GROUPS
# In top-r3 a group of lane 7 stood 47 ps ahead of the register mean after
# routing, over the port skew limit of 45 ps.
delay_gate_groups 20.0 2

# CLOCK REPORT
# Arrivals in ps, late at the slow corner and early at the fast corner.
# A bank's registers follow its pin by the bank's mean latency.
global_connect
estimate_parasitics -placement
set registers [register_pins]
puts [format "%-16s %8s %8s %8s %8s" sinks corner min mean max]
foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
  set values [lmap pin $registers {get_property $pin $property}]
  puts [format "%-16s %8s %8.1f %8.1f %8.1f" "clk registers" $corner \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  set values [lmap bank $banks {expr {[get_property [get_pins [$bank getName]/clk] $property] + [dict get $insertion $corner]}}]
  puts [format "%-16s %8s %8.1f %8.1f %8.1f" "bank registers" $corner \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  set values [lmap pin [all_registers -clock [get_clocks pclk] -clock_pins] {get_property $pin $property}]
  puts [format "%-16s %8s %8.1f %8.1f %8.1f" "pclk registers" $corner \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
foreach bank $banks {
  set pin [get_pins [$bank getName]/clk]
  puts [format "top: %s/clk at %.1f ps slow, %.1f ps fast" [$bank getName] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
report_clock_skew

# The tree's buffers keep their size and flavor from here on, because
# timing repair would otherwise swap single tree buffers to faster flavors
# and move whole branches against each other. The gates stay free, since
# their enables must be buffered.
proc tree_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend drivers $inst
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} {
      lappend drivers {*}[tree_drivers $out]
    }
  }
  return $drivers
}
foreach port {clk pclk} {
  foreach inst [tree_drivers [[$block findBTerm $port] getNet]] {
    $inst setDoNotTouch 1
  }
}

# TIMING REPAIR
# Setup is repaired in the functional mode. Hold is repaired with the test
# controls free, so that the shift paths along the chains get their
# buffers too, with a margin at both corners for the routed parasitics.
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
# The ready paths to the banks keep free of hold buffers. In top-r1 hold
# repair put three buffers (95 ps at SS) on the trunk that rd0_ready shares
# with the return tracker, whose own loads needed them.
set_driver_path_dont_touch {u_bank*/rd0_ready u_bank*/rd1_ready} 1
repair_timing -hold -hold_margin 12
set_driver_path_dont_touch {u_bank*/rd0_ready u_bank*/rd1_ready} 0

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_macros
check_bank_plan
check_supply_pins

write_db $build/cts/ftb_top.odb

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "top: cts %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_stage cts
