source flow/top/setup.tcl
load_design $build/pdn/ftb_top.odb
set block [ord::get_db_block]
read_mode func
check_top_constraints

# VT POLICY
# RVT is the main flavour. LVT and SLVT are held back until timing repair.
set fast_flavors [get_lib_cells {*_ASAP7_75t_L *_ASAP7_75t_SL}]
set_dont_use $fast_flavors

# GLOBAL PLACEMENT
# The top's cells fill 7% of the free area, but at a target density of 0.7
# the scoreboard's lookup (664 OA33x2, 222 AND4x1 and 107 AND5x1 among 2,226
# cells in 20 x 25 um, 21 pins per um2) was packed to 57% beside the request
# registers, and top-r7's router left 14,215 violations there with no global
# overflow. At 0.45 that logic spreads over about half as much area again.
global_placement -timing_driven -density 0.45 -pad_left 1 -pad_right 1

# SCAN CHAINS
set scan_chain_file $build/place/ftb_top.chains
source flow/common/scan_stitch.tcl

# SCAN INPUT BUFFERS
# The top's own scan inputs had no loads when the ports were buffered, so
# each gets its port buffer now, on the free site nearest its pin.
source flow/top/rows.tcl
rows_init
foreach port $ports {
  set bterm [$block findBTerm "scan_in\[$port\]"]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] \
    -buffer_name scan_in_buffer_$port -net_name scan_in_net_$port]
  set pin [$bterm getBBox]
  place_near [sta::sta_to_db_inst $buffer] [expr {([$pin xMin] + [$pin xMax]) / 2}] [$pin yMin]
}

# SCAN LINK REPEATERS
# A chain's ends can lie 400 um from its pins on the north edge, and repair
# left those wires whole (348 ps from the scan input buffer to the chain's
# first flop). Each link gets a repeater every 70 um on the straight line
# between its ends. Each new repeater takes over the net's loads, so they are
# placed from the driver out.
proc repeat_link {net_name x0 y0 x1 y1 prefix} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($length / 70000)}]
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {($x0 + ($x1 - $x0) * $k / ($count + 1.0)) / 1000.0}]
    set y [expr {($y0 + ($y1 - $y0) * $k / ($count + 1.0)) / 1000.0}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net_name -location [list $x $y] \
      -buffer_name ${prefix}_repeater -net_name ${prefix}_link
  }
  return $count
}
set repeaters 0
foreach port $ports {
  set in_term [$block findBTerm "scan_in\[$port\]"]
  set in_buffer [[lindex [[$in_term getNet] getITerms] 0] getInst]
  set in_net [[$in_buffer findITerm Y] getNet]
  set pin [$in_term getBBox]
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr repeaters [repeat_link [$in_net getName] [$pin xMin] [$pin yMin] $x $y scan_in_$port]
    }
  }
  set out_term [$block findBTerm "scan_out\[$port\]"]
  set out_net [$out_term getNet]
  set pin [$out_term getBBox]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr repeaters [repeat_link [$out_net getName] $x $y [$pin xMin] [$pin yMin] scan_out_$port]
    }
  }
}
puts "top: $repeaters scan link repeaters"
estimate_parasitics -placement
report_tns
report_wns

# SCAN ENABLE TREE
# scan_en is constant in the functional mode that repair works in, and repair
# on its own strings its 2,800 loads into one long chain. The tree is built
# here instead, bottom up: every 16 neighbouring loads in a 30 um bin get a
# buffer at their centre, then every 16 of those buffers in a bin three times
# larger, until the port buffer drives 16 or fewer.
set port_net [[$block findBTerm scan_en] getNet]
foreach iterm [$port_net getITerms] {
  set enable_net [[[$iterm getInst] findITerm Y] getNet]
}
set bin 30000
set cell BUFx4f_ASAP7_75t_R
while {1} {
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= 16} break
  set groups [dict create]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y $iterm]
  }
  dict for {key members} $groups {
    set members [lsort -integer -index 0 $members]
    for {set i 0} {$i < [llength $members]} {incr i 16} {
      set chunk [lrange $members $i [expr {$i + 15}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach member $chunk {
        lassign $member x y iterm
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr sum_x $x
        incr sum_y $y
      }
      set n [llength $chunk]
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name scan_enable -net_name scan_enable \
        -location [list [expr {$sum_x / $n / 1000.0}] [expr {$sum_y / $n / 1000.0}]]
    }
  }
  set bin [expr {$bin * 3}]
  set cell BUFx12f_ASAP7_75t_R
}

# The port buffers and write retiming flops were fixed for global placement
# only, so that repair can size them and legalization can move them.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "FIRM" && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    $inst setPlacementStatus PLACED
  }
}

# REPAIR
# Nets that cross the die, such as the bank commands, get a buffer at least
# every 200 um. Repair skips nets that the mode holds constant, so scan_en and
# test_mode are released while it runs, to buffer the scan enable tree that
# shift times at 5 ns.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 200
set_case_analysis 0 [get_ports {scan_en test_mode}]
unset_dont_use $fast_flavors
apply_kit_settings
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
check_macros
check_bank_plan

# Repair adds cells whose supply pins are still open.
global_connect
check_supply_pins
estimate_parasitics -placement

write_db $build/place/ftb_top.odb
report_stage place
