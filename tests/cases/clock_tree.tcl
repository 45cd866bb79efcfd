# usage: TREE_LEVEL=ftb_bank|ftb_top TREE_CASE=plain|broken openroad -exit tests/cases/clock_tree.tcl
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

# The stock tree gives the memories a tree of their own, which clocks them
# well apart from the registers that drive them. The broken case also turns
# a third of the logic cells to SLVT.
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
}

write_db build/checks/cases/${level}_tree_$case.odb
