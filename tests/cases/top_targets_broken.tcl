# usage: openroad -exit tests/cases/top_targets_broken.tcl
read_db build/ftb_top/place/ftb_top.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Bank 1 moved 1.296 um east, which widens its west channel past 12 um.
set bank [$block findInst u_bank1]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 1296}] $y
$bank setPlacementStatus FIRM

# apb_psel moved to the south edge, and wr_data[0] of lane 0 moved under
# column 2.
proc move_pin {name x y} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  $pin setPlacementStatus FIRM
}
set column2 [[$block findInst u_bank2] getBBox]
move_pin apb_psel [expr {[$column2 xMin] + 2000}] [expr {[$die yMin] - 150}]
move_pin {wr_data[0]} [expr {[$column2 xMin] + 4000}] [expr {[$die yMin] - 150}]

# The bank's abstract blocks M6 whole, as it would if written with every
# layer bloated.
set m6 [$tech findLayer M6]
set master [$bank getMaster]
odb::dbBox_create $master $m6 0 0 [$master getWidth] [$master getHeight]

# Routing allowed up to M8.
$block setMaxRoutingLayer [[$tech findLayer M8] getRoutingLevel]

write_db build/checks/cases/top_targets_broken.odb
