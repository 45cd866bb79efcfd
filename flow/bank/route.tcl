source flow/common/kit.tcl
set_thread_count 8
source flow/common/checks.tcl

read_db build/ftb_bank/7_grt.odb

# DETAILED ROUTE
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route \
  -output_drc build/ftb_bank/reports/8_route_drc.rpt \
  -verbose 1

# ANTENNAS
# ASAP7's technology has no antenna rules, so the check finds nothing to
# repair. It runs to show that.
check_antennas

write_db build/ftb_bank/8_route.odb

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/ftb_bank/8_route.spef
