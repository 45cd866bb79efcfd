source flow/top/setup.tcl
load_design $build/floorplan/ftb_top.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 in the strips and channels. M7 straps cross every bank
# and land on its M6 supply straps. M8 and a bump-aligned M9 carry the supply
# over the die, each rail's M9 bundle under its bump line, 50 um apart.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -extend_to_boundary

# The strap pattern left the last VSS strap 10.7 um from the east edge, and
# the rails beyond it, fed from one side, dropped 17.3 mV (2.47%) under the
# north read data drivers there, against 9.8 mV 14 um further west
# (top-r6). A net whose last strap stands more than 6 um from the east edge
# gets one more, 1.5 um inside it.
set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / 1000.0}]
foreach net {VSS VDD} first {2.7 8.1} {
  set last [expr {$first + 10.8 * floor(($die_width - $first - 0.272) / 10.8)}]
  if {$die_width - $last > 6.0} {
    add_pdn_stripe -grid top -layer M7 -width 0.544 -nets $net -number_of_straps 1 \
      -offset [expr {$die_width - 1.5}] -pitch 10.8 -extend_to_boundary
    puts "top: $net strap added at [expr {$die_width - 1.5}] um, the last of the pattern at $last um"
  }
}
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5 -extend_to_boundary

# The south strip lies 40 to 50 um from the nearest VSS bump line, and with
# single 1.6 um M9 straps VSS dropped 2.79% there (top-r3, limit 2.2%). The
# deck allows M8 and M9 at most 2 um wide, so each bump line gets five
# straps of 2 um, 4.5 um apart. pdngen drops a strap that stands closer than
# 2.5 um to another one.
foreach shift {-9.0 -4.5 0.0 4.5 9.0} {
  add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset [expr {12.5 + $shift}] -extend_to_boundary
}

# Vias above M5 at the default cut spacing break the deck's via spacing, so
# their cut pitch is set from the cut width and the deck's space.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# BANK SUPPLY PINS
define_pdn_grid -name bank -macro -cells ftb_bank -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen
check_grid

write_db $build/pdn/ftb_top.odb
report_stage pdn
