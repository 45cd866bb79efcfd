# usage: FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP_NETLIST=... FLAT_BANK_NETLIST=... FLAT_TOP_SPEF=... FLAT_BANK_SPEF=... sta -no_init -exit scripts/flat_timing.tcl

proc fail {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc input_file {name} {
  set file [setting $name ""]
  if {$file eq ""} {
    fail "$name is not set"
  }
  if {![file isfile $file]} {
    fail "$name names $file, which does not exist"
  }
  return $file
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set parasitics [setting FLAT_PARASITICS spef]
set clocks [setting FLAT_CLOCKS propagated]
set reports [setting FLAT_REPORTS build/checks/flat]
if {$mode ni {func bist shift}} {
  fail "unknown mode $mode"
}
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
if {$parasitics ni {spef none}} {
  fail "FLAT_PARASITICS is $parasitics, not spef or none"
}
if {$clocks ni {propagated ideal}} {
  fail "FLAT_CLOCKS is $clocks, not propagated or ideal"
}

# INPUTS
# Every input is looked for before the first is read, so a missing one
# stops the run at once with its name.
set top_netlist [input_file FLAT_TOP_NETLIST]
set bank_netlist [input_file FLAT_BANK_NETLIST]
if {$parasitics eq "spef"} {
  set top_spef [input_file FLAT_TOP_SPEF]
  set bank_spef [input_file FLAT_BANK_SPEF]
}
# Each mode adds its own constraints, as sign-off's modes do.
set sdc_files [list constraints/ftb_top.sdc]
if {$mode eq "shift"} {
  lappend sdc_files constraints/ftb_top_shift.sdc
} else {
  lappend sdc_files constraints/ftb_top_func.sdc
}
foreach sdc $sdc_files {
  if {![file isfile $sdc]} {
    fail "$sdc does not exist"
  }
}
file mkdir $reports
set run ${mode}_$corner

# LIBERTY
set platform [setting FLOW_HOME ""]/platforms/asap7
# The kit's simple cells give timing groups on output pins, which the
# reader reports once for each.
suppress_msg 1212
set process [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  foreach group [list AO_${flavor}_${process}_nldm_211120.lib.gz \
                      INVBUF_${flavor}_${process}_nldm_220122.lib.gz \
                      OA_${flavor}_${process}_nldm_211120.lib.gz \
                      SIMPLE_${flavor}_${process}_nldm_211120.lib.gz \
                      SEQ_${flavor}_${process}_nldm_220123.lib] {
    set lib $lib_dir/asap7sc7p5t_$group
    if {![file isfile $lib]} {
      fail "Liberty file $lib does not exist"
    }
    read_liberty $lib
  }
}

# The memory has a typical view only, read at both corners.
read_liberty $lib_dir/fakeram_256x128.lib

# NETLISTS
read_verilog $top_netlist
read_verilog $bank_netlist
if {![link_design -no_black_boxes ftb_top]} {
  fail "ftb_top did not link from $top_netlist and $bank_netlist"
}
set banks [lsort [lmap cell [get_cells -filter "ref_name == ftb_bank" *] {get_full_name $cell}]]
if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}} {
  fail "the top holds banks {$banks}, not u_bank0 to u_bank7"
}
set leaves [sta::network_leaf_instance_count]
puts "flat_timing: $leaves leaf cells, [llength $banks] banks, mode $mode, corner $corner"

# PARASITICS
# The top's SPEF holds its own nets, and each bank instance takes the
# bank's SPEF under its own path. A driver whose net reaches no other pin,
# such as an unused input port or the spare output of an adder, has nothing
# to annotate.
proc has_load {name} {
  if {[string first / $name] < 0} {
    set driver [get_ports -quiet $name]
    set owner ""
  } else {
    set driver [get_pins -quiet $name]
    set owner [file dirname $name]
  }
  if {$driver eq ""} {
    return 1
  }
  foreach pin [get_fanout -from $driver -flat -pin_levels 1] {
    set other [get_full_name $pin]
    if {$other ne $name && ($owner eq "" || [file dirname $other] ne $owner)} {
      return 1
    }
  }
  return 0
}

# A node or net of the SPEF that the reader cannot find is left out of the
# net with only a warning, so every warning stops the run.
proc read_level_spef {args} {
  global spef_warnings
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "read_spef $args: $message"
  }
  foreach line [split $text "\n"] {
    if {[string match Warning* $line]} {
      lappend spef_warnings $line
    }
  }
}

if {$parasitics eq "spef"} {
  set spef_warnings {}
  read_level_spef $top_spef
  foreach bank $banks {
    read_level_spef -path $bank $bank_spef
  }
  if {[llength $spef_warnings]} {
    set file [open $reports/${run}_spef_warnings.rpt w]
    puts $file [join $spef_warnings "\n"]
    close $file
    fail "[llength $spef_warnings] warnings while reading the SPEF, first: [lindex $spef_warnings 0]"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts $annotation
    fail "the annotation report could not be read"
  }
  set missing {}
  set unannotated_part [string range $annotation 0 [string first "partially" $annotation]]
  foreach line [split $unannotated_part "\n"] {
    if {[regexp {^ (\S+)$} $line -> name] && [has_load $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing] || $partial} {
    set file [open $reports/${run}_unannotated.rpt w]
    puts $file $annotation
    close $file
    fail "[llength $missing] loaded drivers without parasitics and $partial with some loads left out, listed in $reports/${run}_unannotated.rpt"
  }
  puts "flat_timing: every loaded driver annotated from $top_spef and $bank_spef, and $unannotated unannotated drivers have no load"
} else {
  puts "flat_timing: no parasitics read, so wires are not counted"
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
foreach sdc $sdc_files {
  read_sdc $sdc
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The top's constraints see each bank as one cell. Inside the banks the
# memory's doubled derate and, in bist, the collar select held at 1 are
# set here as the bank's own constraints set them.
set memory [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $memory
set_timing_derate -late 1.10 -cell_delay $memory
set_timing_derate -early 1.10 -cell_check $memory
set_timing_derate -late 1.10 -cell_check $memory
if {$mode eq "bist"} {
  foreach bank $banks {
    set select [get_cells $bank/u_bist.select*]
    if {[llength $select] != 1} {
      fail "found [llength $select] BIST select registers in $bank"
    }
    set pin [get_pins -of_objects $select -filter "direction == output"]
    set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin
  }
}

# An unconstrained endpoint or a loop would hide its paths from the slack
# below, so any finding of check_setup stops the run.
check_setup -verbose > $reports/${run}_check_setup.rpt
set file [open $reports/${run}_check_setup.rpt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
  fail "check_setup reports problems, listed in $reports/${run}_check_setup.rpt"
}

# PATH GROUPS
# A path from the top into a bank passes a bank input pin, and a path from
# a bank into the top passes a bank output pin.
set bank_inputs [get_pins -of_objects [get_cells $banks] -filter "direction == input"]
set bank_outputs [get_pins -of_objects [get_cells $banks] -filter "direction == output"]
set groups [list all {} top_to_bank [list -through $bank_inputs] bank_to_top [list -through $bank_outputs]]

proc worst_slack {delay selection} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$selection] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc failing_endpoints {delay selection} {
  llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 {*}$selection]
}

# SLACK
puts [format "flat_timing: %-12s %10s %8s %10s %8s" group setup_ps failing hold_ps failing]
set negative {}
foreach {group selection} $groups {
  set row [list $group]
  foreach delay {max min} check {setup hold} {
    set slack [worst_slack $delay $selection]
    if {$slack eq ""} {
      fail "no $check path found in the group $group"
    }
    set count [failing_endpoints $delay $selection]
    lappend row [format %.1f $slack] $count
    if {$slack < 0} {
      lappend negative "$check $group [format %.1f $slack] ps"
    }
    report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 {*}$selection \
      > $reports/${run}_${check}_$group.rpt
  }
  puts [format "flat_timing: %-12s %10s %8s %10s %8s" {*}$row]
}

# PORT GROUPS
# The worst slack through each of the banks' port groups, over all eight
# banks, for the port budgets. A group with no timed path reads none.
set port_groups [dict create]
foreach pin [concat $bank_inputs $bank_outputs] {
  regexp {^u_bank\d+/([^\[]+)} [get_full_name $pin] -> name
  dict lappend port_groups $name $pin
}
set file [open $reports/${run}_port_groups.rpt w]
puts $file [format "%-18s %6s %10s %10s" group pins setup_ps hold_ps]
foreach name [lsort [dict keys $port_groups]] {
  set row {}
  foreach delay {max min} {
    set slack [worst_slack $delay [list -through [dict get $port_groups $name]]]
    lappend row [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
  }
  puts $file [format "%-18s %6d %10s %10s" $name [llength [dict get $port_groups $name]] {*}$row]
}
close $file
puts "flat_timing: slack of [dict size $port_groups] bank port groups in $reports/${run}_port_groups.rpt"

if {[llength $negative]} {
  fail "negative slack in $mode at $corner: [join $negative {, }]"
}
puts "flat_timing: PASS, no negative slack in $mode at $corner"
