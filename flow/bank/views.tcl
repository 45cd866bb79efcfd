source flow/common/kit.tcl
set_thread_count 8
source flow/common/checks.tcl
source flow/bank/grid.tcl
source flow/views/derate.tcl

set view $::env(BANK_VIEW)
set memory_view $platform/lib/NLDM/fakeram_256x128.lib

# ABSTRACT
# The bands' blockages keep the bank's own router out. In the abstract the
# bank instead blocks M1 to M5 whole and M6 between the bands, and leaves
# the bands and M7 to the top.
if {$view eq "lef"} {
  read_db build/ftb_bank/final/ftb_bank.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set m6 [$tech findLayer M6]

  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m6} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  set bottom [$die yMin]
  for {set k 0} {$k < $band_count} {incr k} {
    set band_bottom [ord::microns_to_dbu [expr {$band_first + $k * $band_period}]]
    odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $band_bottom
    set bottom [expr {$band_bottom + [ord::microns_to_dbu $band_height]}]
  }
  if {$bottom < [$die yMax]} {
    odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] [$die yMax]
  }

  write_abstract_lef build/ftb_bank/views/ftb_bank.lef

  # The cells' implant shapes are left out of the obstructions, since the
  # top's router reads only routing and cut layers.
  set file [open build/ftb_bank/views/ftb_bank.lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obstruction 0
  set keep 1
  foreach line $lines {
    if {[regexp {^  OBS} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^  END} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> name]} {
      set layer [$tech findLayer $name]
      set keep [expr {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}}]
    }
    if {$keep} {
      lappend kept $line
    }
  }
  set file [open build/ftb_bank/views/ftb_bank.lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  file mkdir build/ftb_bank/views/derated
  file copy -force build/ftb_bank/views/ftb_bank.lef build/ftb_bank/views/derated/ftb_bank.lef
}

# TIMING MODEL
# The typical view serves the top's power and typical-corner checks. The
# kit's reader knows the slow and fast corners only, so its libraries are
# read here by name.
if {$view eq "typical"} {
  define_corners typical
  foreach flavor {RVT LVT SLVT} {
    foreach group [list AO_${flavor}_TT_nldm_211120.lib.gz INVBUF_${flavor}_TT_nldm_220122.lib.gz \
                        OA_${flavor}_TT_nldm_211120.lib.gz SIMPLE_${flavor}_TT_nldm_211120.lib.gz \
                        SEQ_${flavor}_TT_nldm_220123.lib] {
      read_liberty -corner typical $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  read_liberty -corner typical $memory_view
} elseif {$view in {slow fast}} {
  read_kit_liberty [dict create $view $memory_view]
}
if {$view in {slow fast typical}} {
  read_db build/ftb_bank/final/ftb_bank.odb
  apply_kit_settings
  set ::timing_model 1
  set ::clock_tree_built 1
  read_constraints constraints/ftb_bank.sdc
  # Both test controls are released, since the model writes no arc for a pin
  # held by case analysis and the top's shift mode times scan_en into here.
  # The top's func and bist constraints hold them at 0 themselves.
  unset_case_analysis [get_ports {scan_en test_mode}]
  read_spef -corner $view build/ftb_bank/final/ftb_bank.spef
  write_timing_model -library_name ftb_bank_$view -cell_name ftb_bank build/ftb_bank/views/ftb_bank_$view.lib

  # MEAN LATENCY
  # The bank's port delays count from its registers' mean clock arrival, so
  # the top clocks the bank's pin that much ahead of its own mean. The model
  # gives only the earliest and the latest register.
  set file [open build/ftb_bank/views/ftb_bank_$view.latency w]
  puts $file [format "%.3f" [mean_clock_arrival clk $view]]
  close $file

  # The derated views stand in their own folder, beside a copy of the
  # abstract, so that a stage can read the folder as the bank's views.
  file mkdir build/ftb_bank/views/derated
  derate_check_arcs build/ftb_bank/views/ftb_bank_$view.lib build/ftb_bank/views/derated/ftb_bank_$view.lib \
    build/ftb_bank/views/derated/ftb_bank_$view.arcs
}
