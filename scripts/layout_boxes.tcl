# Writes the die, the instances and the routing blockages of a database as
# boxes in microns, one a line, for scripts/layout_picture.py.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(PICTURE_BOXES) w]

proc microns {box dbu} {
  return [format "%.3f %.3f %.3f %.3f" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

puts $out "die [microns [$block getDieArea] $dbu]"
puts $out "core [microns [$block getCoreArea] $dbu]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  if {[$inst isBlock]} {
    set kind macro
  } elseif {[string match "TAPCELL*" [$master getName]]} {
    set kind tap
  } elseif {[$master isFiller]} {
    set kind fill
  } elseif {[string match "clkbuf*" [$inst getName]] || [string match "ICG*" [$master getName]]} {
    set kind clock
  }
  puts $out "$kind [microns [$inst getBBox] $dbu]"
}

foreach blockage [$block getObstructions] {
  set layer [[$blockage getBBox] getTechLayer]
  if {$layer ne "NULL"} {
    puts $out "blockage_[$layer getName] [microns [$blockage getBBox] $dbu]"
  }
}

foreach bterm [$block getBTerms] {
  set kind pin
  if {[$bterm getSigType] in {POWER GROUND}} {
    set kind supply_pin
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "$kind [microns $box $dbu]"
    }
  }
}
close $out
