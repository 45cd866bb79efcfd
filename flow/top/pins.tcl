set die_height [expr {[dict get $outline die_height] / 1000.0}]

# place_pin centres the shape on its location, so each location stands half
# a pin inside the edge. Centred on the edge, half of every pin lay outside
# the die (GRT-0036 in top-r7) and so outside the abstract's outline.
set pin_inset 0.15
set north_y [expr {$die_height - $pin_inset}]

# SOUTH EDGE
foreach pin [plan_south_pins $outline] {
  lassign $pin name x
  place_pin -pin_name $name -layer M5 -location [list [expr {$x / 1000.0}] $pin_inset] -pin_size {0.024 0.3}
}

# WEST EDGE
foreach pin [plan_west_pins $outline] {
  lassign $pin name y
  place_pin -pin_name $name -layer M4 -location [list $pin_inset [expr {$y / 1000.0}]] -pin_size {0.3 0.024}
}

# NORTH EDGE
foreach pin [plan_north_pins $outline] {
  lassign $pin name x
  place_pin -pin_name $name -layer M5 -location [list [expr {$x / 1000.0}] $north_y] -pin_size {0.024 0.3}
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
    place_pin -pin_name $name -layer M5 -location [list [expr {$x / 1000.0}] $north_y] -pin_size {0.024 0.3}
    incr x $plan_bus_pitch
  }
}

# Every port has its place from the plan.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
