set build $::env(TOP_BUILD)
set bank_views $::env(BANK_VIEWS)
set start_time [clock seconds]
source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/fanout_tree.tcl
source flow/top/checks.tcl
source flow/top/plan.tcl
# The fast views of a few XOR and half-adder cells have arcs that the slow
# views lack. The slow views bind for setup.
suppress_message STA 1111

# VIEWS
read_kit_lef
read_lef $bank_views/ftb_bank.lef
read_kit_liberty [dict create slow $bank_views/ftb_bank_slow.lib fast $bank_views/ftb_bank_fast.lib]

# Reads the synthesized netlist or a stage's database and sets the cell
# choice and wire models. The platform gives M8 and M9 no resistance, which
# stops power grid analysis, so they get the values of the extraction rules.
proc load_design {file} {
  if {[file extension $file] eq ".odb"} {
    read_db $file
  } else {
    read_verilog $file
    link_design ftb_top
  }
  apply_kit_settings
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Reads the constraints of one mode, which stop the stage on any warning.
proc read_mode {mode} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints constraints/ftb_top.sdc
}
