source flow/views/setup.tcl
source flow/common/checks.tcl

set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_SDC)

# LAYOUT
read_corner_liberty $corner [macro_views $level $corner]
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
set sources [read_mode_constraints $level $mode]

# PLAIN PORT DELAYS
# A delay against a register's clock pin becomes a delay against the clock
# port. The timer takes the pin's late arrival for a maximum delay and its
# early arrival for a minimum one, which is added to an input delay and
# taken from an output delay.
set written $output.written
write_sdc $written
set file [open $written]
set lines [split [read -nonewline $file] "\n"]
close $file
file delete $written

set references [dict create]
set body {}
foreach line $lines {
  if {[regexp {^# \w{3} \w{3} +\d+ \d\d:\d\d:\d\d \d{4}$} $line]} {
    continue
  }
  if {[string first -reference_pin $line] < 0} {
    lappend body $line
    continue
  }
  if {![regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> command direction delay clock flags reference ports]
      || [string match *-clock_fall* $flags]} {
    error "cannot convert: $line"
  }
  if {[regexp {(^| )-max( |$)} $flags]} {
    set side max
  } elseif {[regexp {(^| )-min( |$)} $flags]} {
    set side min
  } else {
    error "a port delay without -min or -max: $line"
  }
  if {![dict exists $references $reference]} {
    set pin [get_pins $reference]
    dict set references $reference [dict create clock $clock \
      min [get_property $pin arrival_min_rise] max [get_property $pin arrival_max_rise]]
  }
  set arrival [dict get $references $reference $side]
  set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
  lappend body [format "%s %.4f -clock \[get_clocks {%s}\] %s%s" $command $delay $clock $flags $ports]
}

set file [open $output w]
puts $file "# $level, mode $mode, corner $corner: [join $sources {, }] as read"
puts $file "# on the final database, written by flow/views/constraints.tcl."
puts $file "#"
puts $file "# Port delays count from the clock ports. The project's budgets count from"
puts $file "# the register nearest its clock's mean arrival, whose early (min) and late"
puts $file "# (max) arrival at $corner is added to input and taken from output delays:"
dict for {reference arrivals} $references {
  dict with arrivals {
    puts $file [format "#   %-5s min %6.1f ps, max %6.1f ps, mean of all registers %6.1f ps (%s)" \
      $clock $min $max [mean_clock_arrival $clock] $reference]
  }
}
puts $file "set_units -time ps -capacitance fF"
puts $file [join $body "\n"]
close $file
puts "views: $output, port delays of [dict size $references] reference registers moved to the clock ports"
