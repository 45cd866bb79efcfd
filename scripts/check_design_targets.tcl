# usage: TARGETS_DB=X.odb [TARGETS_CORNER=slow|fast] [TARGETS_ITEMS="..."] openroad -exit scripts/check_design_targets.tcl
source flow/common/kit.tcl

if {![info exists ::env(TARGETS_DB)]} {
  error "check_design_targets: TARGETS_DB is not set"
}
set db_file $::env(TARGETS_DB)
set corner [expr {[info exists ::env(TARGETS_CORNER)] ? $::env(TARGETS_CORNER) : "slow"}]
set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/ftb_bank/views"}]
if {![file isfile $db_file]} {
  error "check_design_targets: database $db_file does not exist"
}
if {$corner ni {slow fast}} {
  error "check_design_targets: unknown corner $corner"
}

set failures 0

proc result {item ok detail} {
  global failures
  puts [format "%-4s %-16s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc note {item detail} {
  puts [format "%-4s %-16s %s" note $item $detail]
}

proc um {dbu} {
  format %.3f [expr {$dbu / 1000.0}]
}

# VIEWS
# Liberty of one corner only, so each pin has one early and one late
# arrival. The top reads the bank's timing view of the same corner.
set memory_view $platform/lib/NLDM/fakeram_256x128.lib
set bank_view $bank_views/ftb_bank_$corner.lib
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set level [$block getName]
if {$level eq "ftb_bank"} {
  read_kit_liberty [dict create $corner $memory_view]
  set items {vt_mix clock}
} elseif {$level eq "ftb_top"} {
  if {![file isfile $bank_view]} {
    error "check_design_targets: the bank's timing view $bank_view does not exist"
  }
  read_kit_liberty [dict create $corner [list $memory_view $bank_view]]
  set items {vt_mix channels pin_sides lane_columns pin_order m6_reserved routing_layers clock}
} else {
  error "check_design_targets: $db_file holds $level, neither ftb_bank nor ftb_top"
}
if {[info exists ::env(TARGETS_ITEMS)] && $::env(TARGETS_ITEMS) ne ""} {
  set items $::env(TARGETS_ITEMS)
}
puts "check_design_targets: $level from $db_file, items $items"

# VT MIX
# Standard cells with a function, so taps, fillers and decaps are left out.
if {"vt_mix" in $items} {
  set counts {R 0 L 0 SL 0}
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
      lappend unknown $name
      continue
    }
    dict incr counts $flavor
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  if {[llength $unknown] || $cells == 0} {
    result vt_mix 0 "[llength $unknown] cells of no known flavour, first [lindex $unknown 0], of $cells"
  } else {
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    result vt_mix [expr {$share <= 28.0}] [format "SLVT %.1f%% of %d cells (RVT %d, LVT %d, SLVT %d), limit 28%%" \
      $share $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
  }
}

# BANKS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "ftb_bank"} {
    lappend banks $inst
  }
}
if {$level eq "ftb_top" && [llength $banks] != 8} {
  result banks 0 "[llength $banks] bank instances, not 8"
}

# CHANNELS
# Neighbours in a row from their placed boxes, and the center channel
# between the rows column by column.
if {"channels" in $items && [llength $banks] == 8} {
  set rows [dict create]
  foreach inst $banks {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  set widest 0
  set widest_name ""
  set gaps 0
  set overlaps {}
  set row_keys [lsort -integer [dict keys $rows]]
  if {[llength $row_keys] != 2} {
    result channels 0 "banks stand in [llength $row_keys] rows, not 2"
  } else {
    foreach key $row_keys {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      for {set i 1} {$i < [llength $row]} {incr i} {
        set gap [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 1]}]
        incr gaps
        if {$gap <= 0} {
          lappend overlaps "[lindex $row [expr {$i - 1}] 3] and [lindex $row $i 3]"
        }
        if {$gap > $widest} {
          set widest $gap
          set widest_name "[lindex $row [expr {$i - 1}] 3] to [lindex $row $i 3]"
        }
      }
    }
    set south [lsort -integer -index 0 [dict get $rows [lindex $row_keys 0]]]
    set north [lsort -integer -index 0 [dict get $rows [lindex $row_keys 1]]]
    foreach low $south high $north {
      set gap [expr {[lindex $row_keys 1] - [lindex $low 2]}]
      incr gaps
      if {$gap <= 0} {
        lappend overlaps "[lindex $low 3] and [lindex $high 3]"
      }
      if {$gap > $widest} {
        set widest $gap
        set widest_name "[lindex $low 3] to [lindex $high 3]"
      }
    }
    set ok [expr {$widest <= 12000 && ![llength $overlaps]}]
    if {[llength $overlaps]} {
      result channels 0 "[lindex $overlaps 0] touch or overlap"
    } else {
      result channels $ok "widest of $gaps channels [um $widest] um ($widest_name), limit 12 um"
    }
  }
}

# PIN SIDES
# Compute array buses south, sequencer west, APB, clocks and test north.
# rst_n enters on the west edge beside the sequencer ports, where the pin
# plan puts it.
proc pin_edge {bterm} {
  global die
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    return none
  }
  set box [$pin getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set side_rules {
  south {wr_valid wr_ready wr_layer* wr_data* rd0_* rd1_*}
  west  {rq0_* rq1_* cr_count* rst_n}
  north {clk pclk presetn apb_* scan_en test_mode scan_in* scan_out*}
}

if {"pin_sides" in $items} {
  set wrong {}
  set per_side {south 0 west 0 north 0}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted {}
    dict for {side patterns} $side_rules {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend wanted $side
          break
        }
      }
    }
    set edge [pin_edge $bterm]
    if {[llength $wanted] != 1} {
      lappend wrong "$name matches [llength $wanted] side rules"
    } elseif {$edge ne $wanted} {
      lappend wrong "$name is on the $edge edge, not $wanted"
    } else {
      dict incr per_side $edge
    }
  }
  if {[llength $wrong]} {
    result pin_sides 0 "[llength $wrong] ports misplaced, first: [lindex $wrong 0]"
  } else {
    result pin_sides 1 "south [dict get $per_side south], west [dict get $per_side west], north [dict get $per_side north]"
  }
}

# LANE COLUMNS
# Lane b of every bus has its south pins under the column of bank b mod 4,
# so that no bus turns sideways.
if {"lane_columns" in $items && [llength $banks] == 8} {
  set outside {}
  set checked 0
  foreach bus {wr_data rd0_data rd1_data} {
    for {set bit 0} {$bit < 1024} {incr bit} {
      set bterm [$block findBTerm "$bus\[$bit\]"]
      if {$bterm eq "NULL"} {
        lappend outside "$bus\[$bit\] does not exist"
        continue
      }
      set column [$block findInst u_bank[expr {($bit / 128) % 4}]]
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set span [$column getBBox]
      if {$x < [$span xMin] || $x > [$span xMax]} {
        lappend outside "$bus\[$bit\] at x [um $x] um lies outside [$column getName]"
      }
      incr checked
    }
  }
  result lane_columns [expr {![llength $outside]}] \
    [expr {[llength $outside] ? "[llength $outside] pins, first: [lindex $outside 0]" : "$checked bus pins under their columns"}]
}

# PIN ORDER
# Every south pin stands where the pin plan puts it, and the pin order
# handed to the compute array is the one that the plan gives for this bank
# outline.
if {"pin_order" in $items && [llength $banks] == 8} {
  source flow/top/plan.tcl
  set nm [expr {1000.0 / [$block getDbUnitsPerMicron]}]
  set master [[lindex $banks 0] getMaster]
  set outline [plan_outline [expr {round([$master getWidth] * $nm)}] [expr {round([$master getHeight] * $nm)}]]
  set moved {}
  set planned [plan_south_pins $outline]
  foreach pin $planned {
    lassign $pin name x
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [pin_edge $bterm] ne "south"} {
      lappend moved "$name is not on the south edge"
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set placed [expr {round(([$box xMin] + [$box xMax]) * $nm / 2)}]
    if {$placed != $x} {
      lappend moved "$name at x [um $placed] um, planned at [um $x] um"
    }
  }
  set document doc/pin_order.rst
  set file [open $document]
  set handed [string trimright [read $file]]
  close $file
  set written [string trimright [exec tclsh flow/top/pin_order.tcl $bank_views/ftb_bank.lef]]
  if {[llength $moved]} {
    result pin_order 0 "[llength $moved] south pins off the plan, first: [lindex $moved 0]"
  } elseif {$handed ne $written} {
    result pin_order 0 "$document is not the order that flow/top/pin_order.tcl writes for $bank_views/ftb_bank.lef"
  } else {
    result pin_order 1 "[llength $planned] south pins where $document puts them"
  }
}

# M6 RESERVATION
# The bank's abstract must leave a third of the M6 tracks over each bank
# free for the top. A track is taken when an obstruction or pin of the
# abstract on M6 comes within half a wire width of it.
if {"m6_reserved" in $items && [llength $banks] == 8} {
  set m6 [$tech findLayer M6]
  set half [expr {[$m6 getWidth] / 2}]
  set master [[lindex $banks 0] getMaster]
  set shapes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m6} {
      lappend shapes [list [$box yMin] [$box yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m6} {
          lappend shapes [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set tracks [[$block findTrackGrid $m6] getGridY]
  set least 1.0
  set least_name ""
  set unrotated {}
  foreach inst $banks {
    if {[$inst getOrient] ne "R0"} {
      lappend unrotated [$inst getName]
      continue
    }
    set box [$inst getBBox]
    set origin [lindex [$inst getLocation] 1]
    set total 0
    set free 0
    foreach y $tracks {
      if {$y < [$box yMin] || $y > [$box yMax]} continue
      incr total
      set local [expr {$y - $origin}]
      set taken 0
      foreach shape $shapes {
        if {[lindex $shape 0] < $local + $half && [lindex $shape 1] > $local - $half} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        incr free
      }
    }
    set fraction [expr {$total ? double($free) / $total : 0.0}]
    if {$fraction < $least} {
      set least $fraction
      set least_name "[$inst getName], $free of $total tracks"
    }
  }
  if {[llength $unrotated]} {
    result m6_reserved 0 "banks not in R0: $unrotated"
  } else {
    result m6_reserved [expr {$least >= 1.0 / 3}] [format "least free %.1f%% (%s), limit 33.3%%" [expr {100 * $least}] $least_name]
  }
}

# ROUTING LAYERS
# Signals route up to M7, and the supply has straps on M8 and M9.
if {"routing_layers" in $items} {
  set m7_level [[$tech findLayer M7] getRoutingLevel]
  set problems {}
  if {[$block getMaxRoutingLayer] > $m7_level} {
    lappend problems "the router may use routing level [$block getMaxRoutingLayer]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $m7_level} {
          lappend problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set found {}
    if {$net ne "NULL"} {
      foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in {M8 M9} && [$layer getName] ni $found} {
            lappend found [$layer getName]
          }
        }
      }
    }
    if {[llength $found] != 2} {
      lappend problems "$net_name has straps on [expr {[llength $found] ? [lsort $found] : "neither"}] of M8 and M9"
    }
  }
  result routing_layers [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [lindex $problems 0] : "signals M[$block getMinRoutingLayer] to M[$block getMaxRoutingLayer], VDD and VSS on M8 and M9"}]
}

# CLOCK
# The tree exists once the net from the clk port reaches no sink directly.
# Latencies are the mean of the early and late arrival at this corner,
# with parasitics extracted from the routing or estimated from placement.
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc spread {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count $low $mean $high
}

proc table_row {name values {count ""}} {
  lassign [spread $values] total low mean high
  if {$count eq ""} {
    set count $total
  }
  puts [format "     %-18s %6d %8.1f %8.1f %8.1f %8.1f" $name $count $low $mean $high [expr {$high - $low}]]
}

if {"clock" in $items} {
  set root [[$block findBTerm clk] getNet]
  set loads [$root getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set root [[[lindex $loads 0] getInst] findITerm Y]
    set root [$root getNet]
    set loads [$root getITerms]
  }
  set direct 0
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      incr direct
    }
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }

  if {$direct} {
    if {$routed} {
      result clock 0 "the layout is routed, but the clock net reaches $direct sinks directly"
    } else {
      note clock "no clock tree yet, the clock net reaches $direct sinks directly"
    }
  } else {
    apply_kit_settings
    if {$routed} {
      file mkdir build/checks/targets
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef build/checks/targets/$level.spef
      read_spef build/checks/targets/$level.spef
      set source "extracted"
    } else {
      estimate_parasitics -placement
      set source "estimated from placement"
    }
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc constraints/$level.sdc
    set_propagated_clock [all_clocks]

    # Sinks of the core clock by kind. The SRAM clock pins and the banks'
    # clock pins are kept apart from the registers, and the APB clock's
    # registers are listed on their own.
    set registers {}
    set macros {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
      set inst [$pin instance]
      set cell [[$inst cell] name]
      set value [latency $pin]
      if {$value eq ""} continue
      if {$cell eq "fakeram_256x128"} {
        dict set macros [get_full_name $inst] $value
      } elseif {$cell ne "ftb_bank"} {
        lappend registers $value
      }
    }
    if {![llength $registers]} {
      result clock 0 "no register has a clock arrival"
    } else {
      puts "     clock latency at $corner in ps, parasitics $source"
      puts [format "     %-18s %6s %8s %8s %8s %8s" sinks count min mean max spread]
      table_row registers $registers
      set all_sinks $registers

      # SRAM CLOCK OFFSET
      # Each macro is clocked with the registers that drive its inputs or
      # up to 30 ps before them, never after.
      if {$level eq "ftb_bank"} {
        table_row "memory clock pins" [dict values $macros]
        set offsets {}
        set worst_late ""
        set worst_early ""
        dict for {name value} $macros {
          set drivers {}
          foreach cell [get_fanin -to [get_pins $name/*_in*] -flat -startpoints_only -only_cells] {
            foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
              set arrival [latency $pin]
              if {$arrival ne ""} {
                lappend drivers $arrival
              }
            }
          }
          if {![llength $drivers]} {
            lappend offsets [list $name none none]
            continue
          }
          set earliest [expr {[tcl::mathfunc::min {*}$drivers] - $value}]
          set latest [expr {[tcl::mathfunc::max {*}$drivers] - $value}]
          lappend offsets [list $name $earliest $latest]
        }
        set bad {}
        foreach entry $offsets {
          lassign $entry name earliest latest
          if {$earliest eq "none"} {
            lappend bad "$name has no driving register"
            continue
          }
          puts [format "     %-18s %s ahead of its drivers by %.1f to %.1f ps" memory $name $earliest $latest]
          if {$earliest < 0} {
            lappend bad [format "%s is clocked %.1f ps after a driver" $name [expr {-$earliest}]]
          } elseif {$latest > 30} {
            lappend bad [format "%s is clocked %.1f ps before a driver" $name $latest]
          }
        }
        result memory_clock [expr {![llength $bad] && [dict size $macros] == 4}] \
          [expr {[llength $bad] ? [join $bad ", "] : "[dict size $macros] memories 0 to 30 ps ahead of their drivers"}]
        set all_sinks [concat $all_sinks [dict values $macros]]
      }

      # BANK SINKS
      # A bank's registers follow its clock pin by the insertion delay
      # that its timing view gives, from its least to its most.
      if {$level eq "ftb_top"} {
        set file [open $bank_view]
        set text [read $file]
        close $file
        set insertion {}
        foreach kind {min max} {
          if {![regexp "timing_type : ${kind}_clock_tree_path;\[^v\]*values\\(\"(\[-0-9.\]+)\"" $text -> value]} {
            error "check_design_targets: $bank_view gives no ${kind}_clock_tree_path"
          }
          lappend insertion $value
        }
        set pins {}
        set inside {}
        foreach inst $banks {
          set value [latency [get_pins [$inst getName]/clk]]
          if {$value eq ""} {
            error "check_design_targets: [$inst getName]/clk has no clock arrival"
          }
          lappend pins $value
          lappend inside [expr {$value + [lindex $insertion 0]}] [expr {$value + [lindex $insertion 1]}]
        }
        table_row "bank clock pins" $pins
        puts [format "     %-18s %6s %8.1f %8s %8.1f" "bank view tree" - [lindex $insertion 0] - [lindex $insertion 1]]
        table_row "bank registers" $inside [llength $banks]
        set all_sinks [concat $all_sinks $inside]
      }
      table_row "all sinks" $all_sinks
      if {[llength [get_clocks -quiet pclk]]} {
        set apb_registers {}
        foreach pin [all_registers -clock [get_clocks pclk] -clock_pins] {
          set value [latency $pin]
          if {$value ne ""} {
            lappend apb_registers $value
          }
        }
        table_row "pclk registers" $apb_registers
      }
      lassign [spread $all_sinks] count low mean high
      note clock [format "clk insertion %.1f to %.1f ps, skew %.1f ps over %d sinks at %s" $low $high [expr {$high - $low}] $count $corner]
    }
  }
}

if {$failures} {
  error "check_design_targets: $failures items failed on $db_file"
}
puts "check_design_targets: all items passed on $db_file"
