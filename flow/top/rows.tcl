# Row segments and the spans already taken in them, keyed by row origin y.
proc rows_init {} {
  global row_segments row_orient row_taken
  set row_segments [dict create]
  set row_orient [dict create]
  set row_taken [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend row_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The first free site at or right of x in row y where a cell of this width
# fits, or the empty string.
proc row_fit {y x width} {
  global row_segments row_taken plan_site_width
  foreach segment [dict get $row_segments $y] {
    lassign $segment low high
    set fit [plan_ceil [expr {max($x, $low)}] $plan_site_width]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [expr {[dict exists $row_taken $y] ? [dict get $row_taken $y] : {}}] {
        lassign $span start end
        if {$fit < $end && $start < $fit + $width} {
          set fit [plan_ceil $end $plan_site_width]
          set moved 1
        }
      }
    }
    if {$fit + $width <= $high} {
      return $fit
    }
  }
  return ""
}

# Fixes the cell on the free site nearest to (x, y) within reach rows, and
# returns its distance from there. A spread above 1 keeps that many cell
# widths for it, so that the logic around it has room.
proc place_near {inst x y {reach 8} {spread 1}} {
  global row_segments row_orient row_taken plan_row_height
  set width [[$inst getMaster] getWidth]
  set room [expr {$width * $spread}]
  set x [expr {$x - $room / 2}]
  set best ""
  foreach row [dict keys $row_segments] {
    if {abs($row - $y) > $reach * $plan_row_height} continue
    set fit [row_fit $row $x $room]
    if {$fit eq ""} continue
    set cost [expr {abs($fit - $x) + abs($row - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $fit $row]
    }
  }
  if {$best eq ""} {
    error "no free site near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for [$inst getName]"
  }
  lassign $best cost fit row
  $inst setOrient [dict get $row_orient $row]
  $inst setLocation $fit $row
  $inst setPlacementStatus FIRM
  dict lappend row_taken $row [list $fit [expr {$fit + $room}]]
  return $cost
}
