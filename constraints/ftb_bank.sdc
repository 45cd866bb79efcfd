# MODE
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func bist shift}} {
  error "ftb_bank.sdc: unknown mode $mode"
}

# CLOCK
set period [dict get {func 909 bist 909 shift 5000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory has only a typical view, so it gets twice the cells' derate.
# Its setup and hold checks both grow by 10% (the hold to 55 ps), which
# takes an early factor above 1 on the checks.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# TEST CONTROLS
# Scan shift is off and the collar bypass is closed outside the shift mode.
if {$mode in {func bist}} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift runs with the test mode set, and scan_en stays free so that its
# tree is timed at the shift clock.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# The bist mode times the memory paths with the collars on the BIST side.
# The select is the engine's register, held at 1 on its output pin, which
# is QN on the kit's flops.
if {$mode eq "bist"} {
  set registers [lmap register [all_registers -cells] {get_full_name $register}]
  set select_register [get_cells u_bist.select*]
  if {[llength $select_register] != 1 || [get_full_name $select_register] ni $registers} {
    error "ftb_bank.sdc: expected one BIST select register, found [llength $select_register] cells"
  }
  set select_pin [get_pins -of_objects $select_register -filter "direction == output"]
  set_case_analysis [expr {[get_property $select_pin lib_pin_name] eq "QN" ? 0 : 1}] $select_pin
}

# PORT DRIVERS AND LOADS
# The timing model is written without drivers, because write_timing_model
# would add the clock port's driver to every arc of the view.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SHIFT MODE PORTS
if {$mode eq "shift"} {
  set shift_inputs [get_ports -filter "direction == input" {rst scan_en scan_in* wr_* rq0_* rq1_* rd0_ready rd1_ready bist_start}]
  set shift_outputs [get_ports -filter "direction == output" {scan_out* rd0_data* rd1_data* bist_*}]
  set_input_delay {*}$outside -max 3400 $shift_inputs
  set_input_delay {*}$outside -min 0 $shift_inputs
  set_output_delay {*}$outside -max 3400 $shift_outputs
  set_output_delay {*}$outside -min 0 $shift_outputs
  # The ready's minimum as in functional use.
  set_input_delay {*}$outside -min 50 [get_ports {rd0_ready rd1_ready}]
}

if {$mode ne "shift"} {

  # COMMAND
  set command [get_ports {wr_valid wr_subbank* wr_entry* rq0_* rq1_*}]
  set_input_delay {*}$outside -max 570 $command
  set_input_delay {*}$outside -min 0 $command

  set write_data [get_ports wr_data*]
  set_input_delay {*}$outside -max 445 $write_data
  set_input_delay {*}$outside -min 0 $write_data

  # RESET
  set reset [get_ports rst]
  set_input_delay {*}$outside -max 625 $reset
  set_input_delay {*}$outside -min 0 $reset

  # READ RETURN
  set return_ready [get_ports {rd0_ready rd1_ready}]
  set_input_delay {*}$outside -max 715 $return_ready
  # The top's ready passes its die port buffer, a trunk and a column buffer
  # before any bank pin, and reached the banks at least 59 ps after their
  # mean register arrival at the fast corner (top-r3 after its tree).
  set_input_delay {*}$outside -min 50 $return_ready

  set return_data [get_ports {rd0_data* rd1_data*}]
  set_output_delay {*}$outside -max 635 $return_data
  set_output_delay {*}$outside -min 0 $return_data

  # BIST
  set bist_command [get_ports bist_start]
  set_input_delay {*}$outside -max 450 $bist_command
  set_input_delay {*}$outside -min 0 $bist_command

  set bist_status [get_ports {bist_busy bist_pass bist_fail*}]
  set_output_delay {*}$outside -max 540 $bist_status
  set_output_delay {*}$outside -min 0 $bist_status

  # SCAN
  # The test controls are held at 0 in these modes. Their delays serve the
  # flow, which releases them to build and time their trees at this clock.
  set test_controls [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -max 400 $test_controls
  set_input_delay {*}$outside -min 0 $test_controls

  set scan_input [get_ports scan_in*]
  set_input_delay {*}$outside -max 600 $scan_input
  set_input_delay {*}$outside -min 0 $scan_input

  set scan_output [get_ports scan_out*]
  set_output_delay {*}$outside -max 655 $scan_output
  set_output_delay {*}$outside -min 0 $scan_output

}
