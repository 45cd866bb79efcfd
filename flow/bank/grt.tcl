source flow/common/kit.tcl
set_thread_count 8
source flow/common/checks.tcl
source flow/common/fanout_tree.tcl

set memory_view $platform/lib/NLDM/fakeram_256x128.lib
read_kit_liberty [dict create slow $memory_view fast $memory_view]
read_db build/ftb_bank/6_cts.odb
apply_kit_settings

# Nets of over 32 loads are split in repair. A buffer of the first routed
# bank drove 143 pins, and its extracted wire gave them 340 ps of slew.
set_max_fanout 32 [current_design]

set ::clock_tree_built 1
read_constraints constraints/ftb_bank.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# ROUTING LAYERS
# Signals route from M2 and the clock from M4, both up to M6. M7 and the
# M6 bands, which are blockages in this database, stay free for the top.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# GLOBAL ROUTE
global_route \
  -congestion_iterations 100 \
  -congestion_report_file build/ftb_bank/reports/7_grt_congestion.rpt \
  -verbose

# TIMING REPAIR
# The routed wires replace the placement estimate, so the last setup and
# hold misses are repaired on them and every net is routed again after.
# Extraction reads long nets up to a fifth slower than the estimate, so
# slew and capacitance are repaired with that margin. The incremental
# router is not used here: on bank-s16 it stopped inside repair_timing on
# GRT-0228 with an edge usage of 65535, an underflow of its usage count.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
# The ready inputs keep their paths free of hold buffers, since the hold
# buffers that repair put behind the select gates cost the ready path 40 ps
# (bank-s7) while the register side of those gates had slack to spare.
foreach port {rd0_ready rd1_ready} { set_port_path_dont_touch $port 1 }
repair_timing -hold -hold_margin 12
foreach port {rd0_ready rd1_ready} { set_port_path_dont_touch $port 0 }
detailed_placement
check_placement -verbose
global_route \
  -congestion_iterations 100 \
  -congestion_report_file build/ftb_bank/reports/7_grt_congestion_repair.rpt

# CHECKS
global_connect
check_supply_pins

write_db build/ftb_bank/7_grt.odb

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
