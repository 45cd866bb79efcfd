# Every bank is fixed in R0 on the bank grid of the plan, and there are eight.
proc check_bank_plan {} {
  global plan_bank_step plan_row_height
  set banks 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {[$inst getOrient] ne "R0"} {
      error "bank [$inst getName] is in [$inst getOrient], not R0"
    }
    if {$x % $plan_bank_step || $y % $plan_row_height} {
      error "bank [$inst getName] at ($x, $y) is off the bank grid"
    }
    incr banks
  }
  if {$banks != 8} {
    error "the plan has 8 banks, the design $banks"
  }
}

# Every supply pin is on its net, and each grid reaches every instance.
proc check_grid {} {
  check_supply_pins
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::build/pdn/$net.rpt} message]} {
      error "supply $net does not reach every instance: $message"
    }
  }
}

proc report_stage {name} {
  set cells 0
  set flops 0
  set flavors [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[$master isSequential]} { incr flops }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} { dict incr flavors $flavor }
  }
  puts "top: $name cells $cells flops $flops"
  puts [format "top: %s RVT %d, LVT %d, SLVT %d (%.1f%%)" $name [dict get $flavors R] [dict get $flavors L] \
    [dict get $flavors SL] [expr {100.0 * [dict get $flavors SL] / $cells}]]
  puts "top: $name took [expr {[clock seconds] - $::start_time}] s"
}

# The pin, through any buffers, that drives a top output port.
proc port_source {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Stops on every finding of check_setup, except an output port that no
# timing arc reaches at all. That is the state of the bank's scan outputs
# until its chains are stitched, and it leaves nothing to time.
proc check_top_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]
  set findings 0
  set untimed {}
  foreach line [split $log \n] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
      set block unconstrained
    } elseif {[regexp {^Warning} $line]} {
      set block other
      incr findings
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      set port [get_ports -quiet $name]
      if {$block eq "unconstrained" && $port ne "" && [port_source $name] ne "" && [llength [get_timing_edges -to [port_source $name]]] == 0} {
        lappend untimed $name
      } else {
        puts "check_setup: $name"
        incr findings
      }
    }
  }
  if {[llength $untimed]} {
    puts "top: [llength $untimed] output ports are driven by pins without timing arcs, first [lindex $untimed 0]"
  }
  if {$findings} {
    error "check_setup reports problems in the constraints"
  }
}
