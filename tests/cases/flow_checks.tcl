# Each case breaks one thing that the flow's checks must stop on, and the
# session must end in an error.
source flow/common/kit.tcl
source flow/common/checks.tcl

set case $::env(FLOW_CASE)
set memory_view $platform/lib/NLDM/fakeram_256x128.lib
read_kit_liberty [dict create slow $memory_view fast $memory_view]
read_db build/ftb_bank/3_pdn.odb
set block [ord::get_db_block]

# A constraint on a port that does not exist.
if {$case eq "unmatched_name"} {
  set sdc build/ftb_bank/cases/unmatched_name.sdc
  set file [open $sdc w]
  puts $file "create_clock -name clk -period 909 \[get_ports clk\]"
  puts $file "set_input_delay -clock clk 100 \[get_ports rd2_ready\]"
  close $file
  read_constraints $sdc
}

# Only the clock, so every port path is unconstrained.
if {$case eq "unconstrained"} {
  set sdc build/ftb_bank/cases/unconstrained.sdc
  set file [open $sdc w]
  puts $file "create_clock -name clk -period 909 \[get_ports clk\]"
  close $file
  read_constraints $sdc
  check_constraints
}

# Memory 1 moved onto memory 2.
if {$case eq "overlap"} {
  set memory [$block findInst u_sram1.u_macro]
  lassign [[$block findInst u_sram2.u_macro] getLocation] x y
  $memory setPlacementStatus PLACED
  $memory setLocation [expr {$x - 1000}] $y
  $memory setPlacementStatus FIRM
  check_macros
}

# One tap cell off its ground net.
if {$case eq "supply"} {
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      [$inst findITerm VSS] disconnect
      break
    }
  }
  check_supply_pins
}

puts "flow_checks: case $case passed"
