# DERATED CHECK ARCS
# write_timing_model sets the constraints' derates aside while it measures,
# so the setup and hold arcs of a timing view count the level's input paths
# and its clock tree at their nominal delays. The level above derates cell
# delays, which leaves a check arc as it is, so the 5% of the level's own
# paths is lost there: flat timing of top-r24 with bank-s14 read every path
# from the top's registers into a bank about 15 ps worse than the top's
# sign-off read it on the bank's view.
#
# derate_check_arcs measures each input's setup and hold margin again in
# the session that wrote the view, with the derates on, from an input delay
# of 0 at the clock's edge and with the clock's uncertainty taken out, as
# the model measures it, and writes a copy of the view in which each check
# arc takes the larger of the two values. The clock-to-output and clock
# tree arcs stay as written, since the level above derates those. The
# session's uncertainty and input delays are changed, so it is called
# last. A setup or hold arc without a derated margin stops the step, and
# so does an input that is held or has a margin but no arc.
proc derate_check_arcs {lib derated record} {
  # An earlier copy is removed first, so that a stopped step leaves none
  # for the top to read.
  file delete -force $derated
  set clock [get_clocks clk]
  set period [get_property $clock period]
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ne "clk"} {
      lappend inputs $port
    }
  }
  set_input_delay 0 -clock $clock $inputs
  set margins [dict create]
  set held {}
  foreach port $inputs {
    set name [get_full_name $port]
    # A held input can read a stale slack (0 ps once timing was updated)
    # rather than none, so it is set aside with no margin.
    if {[sta::pin_sim_logic_value [sta::find_pin $name]] ne "X"} {
      lappend held $name
      continue
    }
    foreach rf {rise fall} {
      foreach {check delay} {setup_rising max hold_rising min} {
        set slack [get_property $port slack_${delay}_$rf]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          continue
        }
        dict set margins $name $check $rf [expr {$check eq "setup_rising" ? $period - $slack : -$slack}]
      }
    }
  }

  set file [open $lib]
  set lines [split [read $file] "\n"]
  close $file
  set pin ""
  set type ""
  set edge ""
  set used [dict create]
  set shifts {}
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {$edge ne "" && [regexp {^(\s*values\(")(-?[0-9.]+)("\);)$} $line -> head value tail]} {
      if {$type in {setup_rising hold_rising}} {
        if {![dict exists $margins $pin $type $edge]} {
          error "derate_check_arcs: $pin has a $type arc for $edge in $lib, but no margin with the derates"
        }
        dict set used $pin $type 1
        set margin [dict get $margins $pin $type $edge]
        if {$margin > $value} {
          lappend shifts [list [expr {$margin - $value}] $pin $type $edge $value $margin]
          set line [format "%s%.5f%s" $head $margin $tail]
        }
      }
      set edge ""
    }
    lappend kept $line
  }
  # A held input, or a margin without an arc, is an input that the level
  # above would leave untimed, as scan_en was while the views held it by
  # case analysis.
  set unused {}
  dict for {name checks} $margins {
    dict for {check edges} $checks {
      if {![dict exists $used $name $check]} {
        lappend unused "$name $check"
      }
    }
  }
  # The record lists every arc that grew, the largest first.
  set file [open $record w]
  puts $file [format "%-20s %-13s %-5s %10s %10s %8s" pin check edge model derated grown]
  foreach shift [lsort -real -decreasing -index 0 $shifts] {
    lassign $shift grown pin type edge value margin
    puts $file [format "%-20s %-13s %-5s %10.1f %10.1f %8.1f" $pin $type $edge $value $margin $grown]
  }
  foreach entry $unused {
    puts $file "no arc in the view: $entry"
  }
  foreach name $held {
    puts $file "held at a constant: $name"
  }
  close $file
  if {[llength $held] || [llength $unused]} {
    error "derate_check_arcs: [join [concat $held $unused] {, }] untimed in $lib, see $record"
  }

  set file [open $derated w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "views: [llength $shifts] check arcs grew with the derates in $derated, listed in $record"
}
