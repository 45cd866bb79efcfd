# MODE
# SIGNOFF_MODE selects func, bist or shift. The top holds no BIST select of its
# own, so bist differs from func only inside the banks.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift}} {
  error "ftb_top.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 5000
  set apb_period 5000
} else {
  set core_period 909
  set apb_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CASE ANALYSIS
if {$mode eq "shift"} {
  # Shift takes the resets from the pins and leaves scan_en to be timed.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional and BIST operation run with scan shift off.
  set_case_analysis 0 [get_ports scan_en]
  # They also run with the resets from their synchronizers.
  set_case_analysis 0 [get_ports test_mode]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT REFERENCE
# Port delays count from the mean clock arrival at the registers, so the tree's
# insertion delay is not charged to the request-to-ready paths.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

if {$mode eq "shift"} {

  # SHIFT PORTS
  set core_inputs [get_ports {rst_n wr_* rd0_* rd1_* rq0_* rq1_* scan_en test_mode} -filter "direction == input"]
  set core_outputs [get_ports {wr_* rd0_* rd1_* rq0_* rq1_* cr_count[*]} -filter "direction == output"]
  set apb_inputs [get_ports {presetn apb_*} -filter "direction == input"]
  set apb_outputs [get_ports apb_* -filter "direction == output"]
  set_input_delay {*}$core -max 2000 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set_output_delay {*}$core -max 2000 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set_input_delay {*}$apb -max 2000 $apb_inputs
  set_input_delay {*}$apb -min 0 $apb_inputs
  set_output_delay {*}$apb -max 2000 $apb_outputs
  set_output_delay {*}$apb -min 0 $apb_outputs
  set scan_budget 2000

} else {

  # COMPUTE ARRAY WRITE PORT
  set write_inputs [get_ports {wr_valid wr_layer[*] wr_data[*]}]
  set_input_delay {*}$core -max 410 $write_inputs
  set_input_delay {*}$core -min 0 $write_inputs
  set_output_delay {*}$core -max 410 [get_ports wr_ready]
  set_output_delay {*}$core -min 0 [get_ports wr_ready]

  # COMPUTE ARRAY READ PORTS
  set read_inputs [get_ports {rd0_ready rd1_ready}]
  set read_outputs [get_ports {rd0_valid rd1_valid rd0_data[*] rd1_data[*]}]
  set_input_delay {*}$core -max 450 $read_inputs
  set_input_delay {*}$core -min 0 $read_inputs
  set_output_delay {*}$core -max 450 $read_outputs
  set_output_delay {*}$core -min 0 $read_outputs

  # SEQUENCER
  set request_inputs [get_ports {rq0_* rq1_*} -filter "direction == input"]
  set sequencer_outputs [get_ports {rq0_ready rq1_ready cr_count[*]}]
  set_input_delay {*}$core -max 480 $request_inputs
  set_input_delay {*}$core -min 0 $request_inputs
  set_output_delay {*}$core -max 480 $sequencer_outputs
  set_output_delay {*}$core -min 0 $sequencer_outputs

  # APB
  set apb_inputs [get_ports apb_* -filter "direction == input"]
  set apb_outputs [get_ports apb_* -filter "direction == output"]
  set_input_delay {*}$apb -max 4000 $apb_inputs
  set_input_delay {*}$apb -min 0 $apb_inputs
  set_output_delay {*}$apb -max 4000 $apb_outputs
  set_output_delay {*}$apb -min 0 $apb_outputs

  # TEST PORTS
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -max 450 $test_inputs
  set_input_delay {*}$core -min 0 $test_inputs
  set scan_budget 450

  # ASYNCHRONOUS RESETS
  # rst_n and presetn assert asynchronously and reach only the clear pins of
  # their reset synchronizers. Each gets the default budget against its own
  # clock.
  set_input_delay {*}$core -max 450 [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$apb -max 450 [get_ports presetn]
  set_input_delay {*}$apb -min 0 [get_ports presetn]
  # A bound of one core period replaces the recovery check, because the
  # synchronizer resolves a release near the clock edge. The bound keeps the
  # clock latencies, since the input delay counts from the registers' mean
  # arrival, and so it ends only at clocked pins.
  set_max_delay 900 -from [get_ports rst_n] -to [get_clocks clk]
  set_max_delay 900 -from [get_ports presetn] -to [get_clocks pclk]
  # Removal has no meaning for the same reason.
  set_false_path -hold -from [get_ports {rst_n presetn}]

}

# SCAN PORTS
# Each chain holds the flops of one clock, and the stitch puts the one pclk
# chain on whichever top port pair lies nearest. Each scan port is therefore
# timed against the clock of the flop at its end of the chain, so that no
# scan path runs between the clocks.
set apb_flops [all_registers -clock pclk -cells]
set core_scan_inputs {}
set apb_scan_inputs {}
foreach port [get_ports scan_in[*]] {
  set first [get_fanout -from $port -flat -only_cells -endpoints_only]
  if {[lindex $first 0] in $apb_flops} {
    lappend apb_scan_inputs $port
  } else {
    lappend core_scan_inputs $port
  }
}
set core_scan_outputs {}
set apb_scan_outputs {}
foreach port [get_ports scan_out[*]] {
  set last [get_fanin -to $port -flat -only_cells -startpoints_only]
  if {[lindex $last 0] in $apb_flops} {
    lappend apb_scan_outputs $port
  } else {
    lappend core_scan_outputs $port
  }
}
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max $scan_budget $apb_scan_inputs
set_input_delay {*}$apb -min 0 $apb_scan_inputs
set_output_delay {*}$apb -max $scan_budget $apb_scan_outputs
set_output_delay {*}$apb -min 0 $apb_scan_outputs
# scan_en reaches the flops of both clocks, and is timed against each.
set_input_delay {*}$apb -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]

# CLOCK CROSSINGS
# Core and APB clocks are asynchronous. Every crossing is a level through a
# two-flop synchronizer, the core's run flop and its request for the
# configuration included, or data that the sender of a four-phase handshake
# holds until acknowledged, so one core period bounds the skew between a
# request and its data. In shift both clocks come from the tester at 5 ns and
# are timed as related for setup. Hold between them has no meaning in any
# mode, and their trees differ by about 600 ps of insertion delay.
if {$mode ne "shift"} {
  set_max_delay 900 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  # The acknowledges and the status snapshot back to APB, bounded alike.
  set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
}
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
