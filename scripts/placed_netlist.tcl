# usage: PLACED_DB=X.odb PLACED_OUT=DIR openroad -exit scripts/placed_netlist.tcl
source flow/common/kit.tcl

set out $::env(PLACED_OUT)
set views [list $platform/lib/NLDM/fakeram_256x128.lib]
if {[file isfile build/ftb_bank/views/ftb_bank_slow.lib]} {
  lappend views build/ftb_bank/views/ftb_bank_slow.lib
}
read_kit_liberty [dict create slow $views]
read_db $::env(PLACED_DB)
apply_kit_settings
file mkdir $out/layout $out/parasitics

# NETLIST
# Taps, fillers and decaps have no timing view and no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/layout/final.v

# PARASITICS
# Wires estimated from placement, in the place of an extraction.
estimate_parasitics -placement -spef_file $out/parasitics/estimated.spef
