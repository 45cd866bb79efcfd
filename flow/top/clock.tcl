# Clock pins of the top's own clk registers, the banks left out.
proc register_pins {} {
  lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {
    expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? [continue] : $pin}
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Delays the write lane gate groups that stand more than limit ps ahead of
# the mean late arrival of the top's registers at the slow corner, by delay
# buffers in front of the gate's clock pin, and returns the number of
# buffers. Rounds after the first measure on placement parasitics. A gate
# drives its 16 flops without further buffers, so its group can stand apart
# from the rest of its tap, and those flops are port registers.
proc delay_gate_groups {limit rounds} {
  set gate_pins [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"]] {
    expr {[string match */CLK [get_full_name $pin]] ? $pin : [continue]}
  }]
  set step 20.0
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set target [mean [lmap pin [register_pins] {get_property $pin arrival_max_rise}]]
    set added 0
    foreach pin $gate_pins {
      set gated [get_pins -of_objects [$pin instance] -filter "direction == output"]
      set late [lmap sink [get_fanout -from $gated -endpoints_only -flat] {
        expr {[get_property $sink is_clock] ? [get_property $sink arrival_max_rise] : [continue]}
      }]
      if {![llength $late]} continue
      set gap [expr {$target - [mean $late]}]
      if {$gap <= $limit} continue
      set count [expr {max(1, int(($gap - $limit / 2.0) / $step))}]
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin \
          -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] -buffer_name gate_delay -net_name gate_delay
      }
      incr added $count
    }
    puts [format "top: gate round %d, register mean %.1f ps, %d delay buffers" $round $target $added]
    incr total $added
    if {!$added || $round == $rounds - 1} break
    estimate_parasitics -placement
  }
  return $total
}
