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
# M7 STRAPS
# VSS and VDD straps alternate every 5.4 um. They keep clear of the banks'
# clock pins, which stand on M6 at each bank's west edge, so that the clock
# can drop onto them from M7. At an offset of 2.7 um the VSS strap at
# 434.7 um covered column 3's pins, and top-r8's router left 12 of its 45
# violations on them. The offset is the one in 10 nm steps whose straps
# stand farthest from every clock pin.
set block [ord::get_db_block]
set strap_width 0.544
set clock_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ftb_bank"} continue
  set pin [[$inst findITerm clk] getBBox]
  lappend clock_spans [list [expr {[$pin xMin] / 1000.0}] [expr {[$pin xMax] / 1000.0}]]
}
set strap_offset ""
set best_clearance -1.0
for {set step 0} {$step < 540} {incr step} {
  set centre [expr {$step * 0.01}]
  set clearance 5.4
  foreach span $clock_spans {
    lassign $span low high
    set start [expr {fmod($low - $centre - $strap_width / 2 + 54.0, 5.4)}]
    set end [expr {$start + ($high - $low)}]
    set clearance [expr {min($clearance, $start, 5.4 - $strap_width - $end)}]
  }
  if {$clearance > $best_clearance + 1e-6} {
    set best_clearance $clearance
    set strap_offset $centre
  }
}
if {$best_clearance <= 0} {
  error "no M7 strap offset clears the banks' clock pins"
}
puts [format "top: M7 straps at an offset of %.2f um, %.2f um clear of every bank clock pin" $strap_offset $best_clearance]
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing [expr {5.4 - $strap_width}] -pitch 10.8 \
  -offset $strap_offset -extend_to_boundary

# The pattern left the last VSS strap 10.7 um from the east edge in top-r6,
# and the rails beyond it, fed from one side, dropped 17.3 mV (2.47%) under
# the north read data drivers there, against 9.8 mV 14 um further west. A
# net whose strap nearest an edge stands more than 6 um from it gets one
# more, 1.5 um inside the edge.
set die_width [expr {[[$block getDieArea] xMax] / 1000.0}]
foreach net {VSS VDD} first [list $strap_offset [expr {$strap_offset + 5.4}]] {
  set last [expr {$first + 10.8 * floor(($die_width - $first - $strap_width / 2) / 10.8)}]
  foreach gap [list $first [expr {$die_width - $last}]] position [list 1.5 [expr {$die_width - 1.5}]] {
    if {$gap > 6.0} {
      add_pdn_stripe -grid top -layer M7 -width $strap_width -nets $net -number_of_straps 1 \
        -offset $position -pitch 10.8 -extend_to_boundary
      puts [format "top: %s strap added at %.3f um, %.3f um from the edge's nearest one" $net $position $gap]
    }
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
