source flow/views/setup.tcl
source flow/common/checks.tcl

set corner $::env(VIEW_CORNER)

read_corner_liberty $corner [macro_views ftb_top $corner]
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The constraints drive every input with a BUFx2, and write_timing_model
# would add that driver's delay to every arc from the clock port. The
# command is therefore set aside while the constraints are read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_mode_constraints ftb_top func
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
# Both test controls are released, since the model writes no arc for a pin
# held by case analysis, and an integrator times scan_en in shift.
unset_case_analysis [get_ports {scan_en test_mode}]

write_timing_model -library_name ftb_top_$corner -cell_name ftb_top $::env(VIEW_LIB)
puts "views: $::env(VIEW_LIB)"
