# Reads an SDC and stops on any warning, so a name that matches nothing
# fails the stage instead of leaving a constraint out.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$sdc: $message"
  }
  set warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\]} $log]
  if {$warnings} {
    error "$sdc: $warnings warnings while reading the constraints"
  }
}

# Stops on unconstrained endpoints, unclocked registers, loops and any
# other finding of check_setup.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "check_setup reports problems in the constraints"
  }
}

# Stops on a supply pin of any instance that is not on a net of its kind.
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not connected, first [lindex $open 0]"
  }
}

# Stops on a block that lies outside the die, off the manufacturing grid,
# unfixed, or on another block.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[$block getTech] getManufacturingGrid]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    foreach other $macros {
      set box2 [$other getBBox]
      if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  return [llength $macros]
}
