source flow/common/kit.tcl
set_thread_count 8
source flow/common/checks.tcl

read_db build/ftb_bank/8_ready.odb

# FILL
# Plain fillers only, because decap cells placed after routing can break
# the spacing to the wires above them. The placer matches each gap's
# threshold voltage, so every flavor is offered.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the
# router's patches.
file mkdir build/ftb_bank/final
write_db build/ftb_bank/final/ftb_bank.odb
write_def build/ftb_bank/final/ftb_bank.def
write_verilog build/ftb_bank/final/ftb_bank.v

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same
# file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/ftb_bank/final/ftb_bank.spef
