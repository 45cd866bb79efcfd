# Smallest margin of the registers behind the given clock pins to the sides
# of their window, negative where it is missed: the port skew limit after
# the mean arrival, setup at the data input and the output, and hold at the
# data input. The latency of a register is taken midway between its early
# and late arrival at the slow corner, as the constraints' mean is.
proc window_margin {pins limit mean} {
  set margin ""
  foreach clock $pins {
    # The vertex reading below does not bring the arrivals up to date after a
    # swap, and a property query does. Without it each size was judged with
    # the arrival of the size tried before it, which left a ready register of
    # bank-s12 1.1 ps over the port skew limit.
    get_property $clock arrival_max_rise
    set latency [dict get [::clock_arrival::at_vertex [lindex [$clock vertices] 0] rise] clk slow]
    set sides [list [expr {$limit - ([sta::time_sta_ui $latency] - $mean)}]]
    set inst [sta::sta_to_db_inst [$clock instance]]
    foreach name {D QN} {
      lappend sides [get_property [get_pins [$inst getName]/$name] slack_max]
    }
    lappend sides [get_property [get_pins [$inst getName]/D] slack_min]
    foreach side $sides {
      if {$margin eq "" || $side < $margin} {
        set margin $side
      }
    }
  }
  return $margin
}

# Registers behind a delay buffer, through the further delay buffers of its
# chain.
proc delayed_registers {inst} {
  set registers {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match SDF* [[$load getMaster] getName]]} {
      lappend registers $load
    } elseif {[string match ready_clock_delay* [$load getName]]} {
      lappend registers {*}[delayed_registers $load]
    }
  }
  return $registers
}

# Gives every ready clock delay buffer the size and flavor that leaves its
# registers the widest margin, keeps the old one unless another gains
# 0.5 ps, and returns the number of buffers that changed.
proc size_ready_clocks {} {
  set limit [expr {0.05 * 909.0}]
  set mean [mean_clock_arrival clk slow]
  set sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ready_clock_delay* [$inst getName]]} continue
    set pins [lmap reg [delayed_registers $inst] {get_pins [$reg getName]/CLK}]
    if {![llength $pins]} continue
    set original [[$inst getMaster] getName]
    set best [list [window_margin $pins $limit $mean] $original]
    $inst setDoNotTouch 0
    foreach size $sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
      set margin [window_margin $pins $limit $mean]
      if {$margin > [lindex $best 0] + 0.5} {
        set best [list $margin $size]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    $inst setDoNotTouch 1
    if {[lindex $best 1] ne $original} {
      incr resized
    }
    puts [format "ready clock %s: %s to %s, %d registers, margin %.1f ps" [$inst getName] $original [lindex $best 1] \
      [llength $pins] [lindex $best 0]]
  }
  return $resized
}
