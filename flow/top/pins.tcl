set die_height [expr {[dict get $outline die_height] / 1000.0}]

# place_pin centres the shape on its location, so each location stands half
# a pin inside the edge. Centred on the edge, half of every pin lay outside
# the die (GRT-0036 in top-r7) and so outside the abstract's outline. Pins
# are 0.15 um long, the part that lay inside: 0.3 um pins reached the M5
# pads of the grid's via stacks on the edge rows, the grid builder left out
# 200 of the 256 VSS stacks on the south rail, and top-r8's VSS dropped
# 354 mV (50.6%) along the south edge.
set pin_length 0.15
set pin_inset [expr {$pin_length / 2}]
set north_y [expr {$die_height - $pin_inset}]

# SOUTH EDGE
foreach pin [plan_south_pins $outline] {
  lassign $pin name x
  place_pin -pin_name $name -layer M5 -location [list [expr {$x / 1000.0}] $pin_inset] -pin_size [list 0.024 $pin_length]
}

# WEST EDGE
foreach pin [plan_west_pins $outline] {
  lassign $pin name y
  place_pin -pin_name $name -layer M4 -location [list $pin_inset [expr {$y / 1000.0}]] -pin_size [list $pin_length 0.024]
}

# NORTH EDGE
foreach pin [plan_north_pins $outline] {
  lassign $pin name x
  place_pin -pin_name $name -layer M5 -location [list [expr {$x / 1000.0}] $north_y] -pin_size [list 0.024 $pin_length]
}

# SCAN PORTS
# Each scan port stands over the column of the bank whose chain it reaches,
# found through its net. Ports of the top's own chains follow the test
# controls east of clk.
set groups [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set group top
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {u_bank(\d)$} [[$iterm getInst] getName] -> bank]} {
      set group [expr {$bank % 4}]
    }
  }
  dict lappend groups $group $name
}

dict for {group names} $groups {
  set names [lsort -dictionary $names]
  set span [expr {[llength $names] * $plan_bus_pitch}]
  if {$group eq "top"} {
    set x [expr {[plan_m5_track [dict get $outline middle_x]] + 8 * $plan_bus_pitch}]
  } else {
    set column_x [lindex [dict get $outline origins] $group 0]
    set x [plan_m5_track [expr {$column_x + ([dict get $outline width] - $span) / 2}]]
  }
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [expr {$x / 1000.0}] $north_y] -pin_size [list 0.024 $pin_length]
    incr x $plan_bus_pitch
  }
}

# Every port has its place from the plan.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
