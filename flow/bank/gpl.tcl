source flow/common/kit.tcl
set_thread_count 8
source flow/common/checks.tcl

set memory_view $platform/lib/NLDM/fakeram_256x128.lib
read_kit_liberty [dict create slow $memory_view fast $memory_view]
read_db build/ftb_bank/3_pdn.odb
apply_kit_settings

# CONSTRAINTS
read_constraints constraints/ftb_bank.sdc
check_constraints

# TIE CELLS
# One tie cell for each load, placed by its pin and then moved by the placer.
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# TEST CONTROLS
# They are constants in the func mode, which buffer_ports and repair would
# skip. The flow releases them, so that their trees are built and timed at
# the core clock against their own budget.
unset_case_analysis [get_ports {scan_en test_mode}]

# PORT BUFFERS
buffer_ports -inputs -outputs

# READY BUFFERS
# The bank keeps only 167 ps of the rdN_ready path, so the port buffer of
# each ready is fixed beside its pin, one in each of the two south rows,
# and drives the wire to the clock gates itself.
set block [ord::get_db_block]
set south_rows [lsort -integer -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] $row}]]
foreach port {rd0_ready rd1_ready} entry [lrange $south_rows 0 1] {
  set row [lindex $entry 1]
  set bterm [$block findBTerm $port]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] pins after buffer_ports"
  }
  set buffer [[lindex $loads 0] getInst]
  set site [[$row getSite] getWidth]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$buffer getMaster] getWidth]}]
  $buffer setOrient [$row getOrient]
  $buffer setLocation [expr {$x - $x % $site}] [lindex $entry 0]
  $buffer setPlacementStatus FIRM
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

# SCAN CHAINS
set scan_chain_file build/ftb_bank/4_gpl.chains
source flow/common/scan_stitch.tcl

# SCAN INPUT BUFFERS
# The scan inputs had no loads when the ports were buffered, so each gets
# its port buffer now, under its pin.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2e3}]
  set y [expr {[$pin yMin] / 1e3 - 1.0}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name scan_in_buffer_$port -net_name scan_in_net_$port
}

# CHECKS
global_connect
check_macros
check_supply_pins

write_db build/ftb_bank/4_gpl.odb

# REPORT
estimate_parasitics -placement
report_worst_slack -max
report_tns
