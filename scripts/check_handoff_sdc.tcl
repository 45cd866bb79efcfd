# usage: HANDOFF_SDC=... HANDOFF_NETLIST=... HANDOFF_SPEF=... HANDOFF_LIBS="..." HANDOFF_TOP=ftb_bank HANDOFF_CORNER=SS sta -no_init -exit scripts/check_handoff_sdc.tcl

proc fail {message} {
  puts "check_handoff_sdc: FAIL, $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  set file $::env($name)
  if {![file isfile $file]} {
    fail "$name names $file, which does not exist"
  }
  return $file
}

set sdc [input_file HANDOFF_SDC]
set netlist [input_file HANDOFF_NETLIST]
set spef [input_file HANDOFF_SPEF]
set top $::env(HANDOFF_TOP)
set corner $::env(HANDOFF_CORNER)
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}

# STANDALONE
# The constraints may read no file and no variable of the session that
# loads them.
set file [open $sdc]
set text [read $file]
close $file
foreach {pattern what} {
  {(?n)^\s*source\s} "sources a file"
  {-reference_pin} "counts a port delay from a pin inside the design"
  {::env\(} "reads an environment variable"
  {\$::} "reads a global variable"
} {
  if {[regexp $pattern $text]} {
    fail "$sdc $what"
  }
}

# LIBERTY
# The kit's views of the corner, then the macros' views in HANDOFF_LIBS.
# The kit's simple cells give timing groups on output pins, which the
# reader reports once for each, so that one message is held back.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach flavor {RVT LVT SLVT} {
  foreach group [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
                      OA_${flavor}_${corner}_nldm_211120.lib.gz SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
                      SEQ_${flavor}_${corner}_nldm_220123.lib] {
    lappend libs $lib_dir/asap7sc7p5t_$group
  }
}
foreach lib [concat $libs $::env(HANDOFF_LIBS)] {
  if {![file isfile $lib]} {
    fail "Liberty file $lib does not exist"
  }
  read_liberty $lib
}

# DESIGN
read_verilog $netlist
if {![link_design $top]} {
  fail "$top did not link from $netlist"
}
read_spef $spef
read_sdc $sdc

# Unclocked registers, unconstrained endpoints and loops also count.
check_setup -verbose

set clocks [lmap clock [all_clocks] {get_full_name $clock}]
if {$clocks eq ""} {
  fail "$sdc defines no clock"
}
puts "check_handoff_sdc: clocks $clocks"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
