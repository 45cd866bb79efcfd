# usage: TREE_LEVEL=ftb_bank|ftb_top TREE_CASE=plain|broken|routed openroad -exit tests/cases/clock_tree.tcl
source flow/common/kit.tcl

set level $::env(TREE_LEVEL)
set case $::env(TREE_CASE)
set views [list $platform/lib/NLDM/fakeram_256x128.lib]
if {$level eq "ftb_top"} {
  lappend views build/ftb_bank/views/ftb_bank_slow.lib
}
read_kit_liberty [dict create slow $views]
read_db [dict get {ftb_bank build/ftb_bank/5_place.odb ftb_top build/ftb_top/place/ftb_top.odb} $level]
apply_kit_settings
set ::env(SIGNOFF_MODE) func
read_sdc constraints/$level.sdc
set block [ord::get_db_block]

# CLOCK TREE
# A plain tree on a copy of the placed level, so that the clock table can be
# read before the flow has a tree stage of its own.
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
detailed_placement

# BROKEN CASE
# A third of the logic cells turned to SLVT.
if {$level eq "ftb_bank" && $case eq "broken"} {
  set turned 0
  set index 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL fast_name]} continue
    if {[incr index] % 3} continue
    set fast [[ord::get_db] findMaster $fast_name]
    if {$fast ne "NULL" && [$inst swapMaster $fast]} {
      incr turned
    }
  }
  puts "clock_tree: $turned cells turned to SLVT"

  # Memory 1 is clocked late through two hold buffers of its own, so the
  # case fails the memory clock rule whatever the stock tree gives.
  set memory [$block findInst u_sram1.u_macro]
  set clock_pin [$memory findITerm clk]
  set net [$clock_pin getNet]
  lassign [$memory getLocation] x y
  set buffer_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  for {set k 0} {$k < 2} {incr k} {
    set buffer [odb::dbInst_create $block $buffer_master late_clock_$k]
    $buffer setLocation [expr {$x - 2000}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set delayed [odb::dbNet_create $block late_clock_net_$k]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    set net $delayed
  }
  $clock_pin disconnect
  $clock_pin connect $net
}

# ROUTING
# A short detailed route, so that the clock table's extraction can be tried
# on a routed database. Its violations do not matter here.
if {$case eq "routed"} {
  set_routing_layers -signal M2-M6 -clock M2-M6
  global_route -allow_congestion
  detailed_route -droute_end_iter 3 -verbose 0
}

write_db build/checks/cases/${level}_tree_$case.odb
