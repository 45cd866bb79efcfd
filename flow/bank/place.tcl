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
