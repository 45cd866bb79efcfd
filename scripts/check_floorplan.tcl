source flow/bank/grid.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set failures 0

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc result {item ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it.
set used 0
set placed 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {[$inst getPlacementStatus] eq "NONE"} {
    set placed 0
  }
}
set core [$block getCoreArea]
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
result placed $placed "every instance has a place"
result utilization [expr {abs($utilization - 54) <= 4}] [format "%.1f%% against 54%% +-4" $utilization]

# MACROS
# Two facing pairs, MY then R0 from west to east, flush with the north edge.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [list [[$inst getBBox] xMin] $inst]
  }
}
set memories [lmap entry [lsort -integer -index 0 $memories] {lindex $entry 1}]
set orients [lmap inst $memories {$inst getOrient}]
result macro_count [expr {[llength $memories] == 4}] "[llength $memories] memories"
result macro_orientation [expr {$orients eq {MY R0 MY R0}}] "west to east: $orients"
set flush 1
foreach inst $memories {
  if {[[$inst getBBox] yMax] != [$die yMax]} {
    set flush 0
  }
}
result macro_north $flush "every memory touches the north edge"

# KEEP-OUTS
# No row and no cell may come closer to a memory than the halo.
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach inst $memories {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} {
      incr intruders
    }
  }
}
result keep_outs [expr {$intruders == 0}] "$intruders rows inside a [format %.1f $macro_halo] um halo"

# PINS
# Functional pins south on M5, test pins north, clk on the west edge
# within 5 um of half height (in the gap above the band that holds the
# middle), supply pins on M6.
set misplaced {}
set test_ports {scan_en test_mode}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M6"} {
          lappend misplaced "$name has a pin off M6"
        }
      }
    }
    continue
  }
  set pin [lindex [$port getBPins] 0]
  if {$pin eq ""} {
    lappend misplaced "$name has no pin"
    continue
  }
  set shape [lindex [$pin getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  if {$name eq "clk"} {
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    if {[$shape xMin] != [$die xMin] || abs(([$shape yMin] + [$shape yMax]) / 2 - $middle) > [ord::microns_to_dbu 5]} {
      lappend misplaced "clk is not near the middle of the west edge"
    }
    continue
  }
  if {[string match scan_* $name] || $name in $test_ports} {
    if {[$shape yMax] != [$die yMax]} {
      lappend misplaced "$name is not on the north edge"
    }
    continue
  }
  if {[$shape yMin] != [$die yMin] || $layer ne "M5"} {
    lappend misplaced "$name is not on the south edge on M5"
  }
}
result pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [lindex $misplaced 0] : "[llength [$block getBTerms]] ports"}]

# Lane order: write, read 0 and read 1 of one bit side by side, the bits
# rising from west to east.
set last -1
set order_ok 1
for {set i 0} {$i < 128} {incr i} {
  foreach bus {wr_data rd0_data rd1_data} {
    set port [$block findBTerm "$bus\[$i\]"]
    if {$port eq "NULL"} {
      set order_ok 0
      break
    }
    set x [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] xMin]
    if {$x <= $last} {
      set order_ok 0
    }
    set last $x
  }
}
result lane_order $order_ok "wr_data, rd0_data, rd1_data interleaved by bit"

# ROUTING LAYERS
# Signals stay on M1 to M6, and the supply pins are on M6.
set top_level [[$tech findLayer M6] getRoutingLevel]
set above {}
if {[$block getMaxRoutingLayer] > $top_level} {
  lappend above "the router may use routing level [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend above "[$net getName] has a shape on [$layer getName]"
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "[$port getName] has a pin above M6"
      }
    }
  }
}
result routing_layers [expr {![llength $above]}] [expr {[llength $above] ? [lindex $above 0] : "M1 to M6"}]

# M6 BANDS
# Routing blockages over full-width bands must reserve a third of the M6
# tracks, and no supply shape may lie in them.
set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set grid [$block findTrackGrid $m6]
set tracks [$grid getGridY]
set reserved 0
foreach y $tracks {
  foreach band $bands {
    if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
      incr reserved
      break
    }
  }
}
set fraction [expr {double($reserved) / [llength $tracks]}]
result m6_reserved [expr {$fraction >= 1.0 / 3}] [format "%d of %d tracks (%.1f%%) in %d bands" $reserved [llength $tracks] [expr {100 * $fraction}] [llength $bands]]
set in_band 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape getTechLayer] ne $m6} continue
      foreach band $bands {
        if {[$shape yMin] < [lindex $band 1] && [$shape yMax] > [lindex $band 0]} {
          incr in_band
        }
      }
    }
  }
}
result m6_bands_free [expr {$in_band == 0}] "$in_band supply shapes in the bands"

# SCAN
# Every flop is a scan flop with its enable connected. Chains are counted
# once they are stitched, at most 400 flops each.
set plain 0
set floating 0
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  }
  if {[string match SDF* $master]} {
    lappend flops $inst
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      incr floating
    }
  }
}
result scan_flops [expr {$plain == 0 && $floating == 0}] "[llength $flops] scan flops, $plain plain flops, $floating without scan enable"

set chains {}
set stitched 0
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set visited {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [[$iterm getInst] getName] ni $visited} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq "NULL"} break
    lappend visited [$next getName]
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend chains $length
  if {$length} {
    set stitched 1
  }
}
if {$stitched} {
  set longest [tcl::mathfunc::max {*}$chains]
  set total [tcl::mathop::+ {*}$chains]
  result scan_chains [expr {$longest <= 400 && $total == [llength $flops]}] "[llength $chains] chains, longest $longest, $total of [llength $flops] flops"
} else {
  puts [format "%-4s %-22s %s" note scan_chains "[llength $chains] scan inputs, chains not stitched yet"]
}

if {$failures} {
  error "check_floorplan: $failures items failed on $::env(CHECK_DB)"
}
puts "check_floorplan: all items passed on $::env(CHECK_DB)"
