source flow/common/kit.tcl
set_thread_count 8
source flow/common/checks.tcl

set memory_view $platform/lib/NLDM/fakeram_256x128.lib
read_kit_liberty [dict create slow $memory_view fast $memory_view]
read_db build/ftb_bank/4_gpl.odb
apply_kit_settings

# Nets of over 32 loads are split in repair. A buffer of the first routed
# bank drove 143 pins, and its extracted wire gave them 340 ps of slew.
set_max_fanout 32 [current_design]

read_constraints constraints/ftb_bank.sdc
check_constraints

# TEST CONTROLS
# They are released as in global placement, so that repair builds and
# times their trees.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# READY TREES
# Each ready and its complement reach about 270 select inputs across the
# south half of the bank. Placement and repair strung them through eight
# buffers (160 ps), so their buffers are removed and the trees built again
# here by location before repair sizes them.
source flow/common/fanout_tree.tcl
set block [ord::get_db_block]
foreach port {rd0_ready rd1_ready} {
  set port_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set ready_net [[$port_buffer findITerm Y] getNet]
  set removed [collapse_buffers $ready_net]
  set inverters [lmap iterm [$ready_net getITerms] {
    expr {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $inverters] != 1} {
    error "$port: expected one inverter for its complement, found [llength $inverters]"
  }
  set complement_net [[[lindex $inverters 0] findITerm Y] getNet]
  incr removed [collapse_buffers $complement_net]
  set inverter [lindex $inverters 0]
  set count [build_fanout_tree $ready_net ${port}_tree BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL 16 20 [list [$inverter getName]]]
  incr count [build_fanout_tree $complement_net ${port}_complement_tree BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL 16 20]
  puts "$port: $removed buffers removed, $count tree buffers built"
}
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# TIMING REPAIR
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_macros
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/ftb_bank/5_place.odb

estimate_parasitics -placement
report_worst_slack -max
report_tns
