source flow/common/kit.tcl
set_thread_count 8
source flow/common/checks.tcl
source flow/bank/grid.tcl

read_db build/ftb_bank/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps across the whole bank including the
# macros, and M6 straps between the reserved bands, which are the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $bank_height -offset $m6_south_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORY GRID
# The memories' supply pins are M4 stripes across their width, which the
# M5 straps above them cross.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x128 -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# BLOCK PINS
# pdngen also makes pins of the rail ends on the west and east edges. The
# top feeds the bank over its M6 pins only, so those shapes are removed.
set block [ord::get_db_block]
foreach supply {VDD VSS} {
  foreach pin [[$block findBTerm $supply] getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ne "M6"} {
        odb::dbBox_destroy $shape
      }
    }
  }
}

# CHECKS
# No standard cell is placed yet, so the grid check sees the macros and
# the grid's own shapes.
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/ftb_bank/3_pdn.odb
