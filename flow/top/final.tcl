# The final stage times the banks by their derated views, whose check arcs
# hold the bank's own derates (flow/views/derate.tcl).
set ::env(BANK_VIEWS) [file join $::env(BANK_VIEWS) derated]
source flow/top/setup.tcl
source flow/top/names.tcl
load_design $build/eco6/ftb_top.odb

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

# CHECKS
check_placement -verbose
check_macros
check_bank_plan
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# Every signal pin of a cell or bank is on a net, except outputs that the
# netlist leaves open.
set open {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open]} {
  error "[llength $open] input pins are not connected, first [lindex $open 0]"
}

# NET NAMES
# The ECO's repair buffers can bring new pairs.
puts "top: [rename_nets_apart_from_cells] nets renamed apart from cells"

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/final/ftb_top.odb
write_def $build/final/ftb_top.def
write_verilog $build/final/ftb_top.v

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same
# file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/ftb_top.spef
report_stage final
