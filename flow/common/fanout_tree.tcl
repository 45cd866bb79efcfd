# Moves every load behind the buffers of a net back onto the net, and
# removes those buffers, so that a tree can be built anew.
proc collapse_buffers {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set branch [[$inst findITerm Y] getNet]
    incr removed [collapse_buffers $branch]
    foreach load [$branch getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $branch
    incr removed
  }
  return $removed
}

# Builds a buffer tree under the driver of a net, bottom up by location:
# every group of up to $group loads in a bin gets a buffer at its centre,
# then every group of those buffers in a bin three times larger, until the
# driver sees $group loads or fewer. Instances in $kept stay on the net.
proc build_fanout_tree {net prefix leaf_master upper_master group bin_um {kept {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $leaf_master]
  set bin [ord::microns_to_dbu $bin_um]
  set level 0
  set added 0
  while 1 {
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [lsearch -exact $kept [[$iterm getInst] getName]] < 0 ? $iterm : [continue]}
    }]
    if {[llength $loads] <= $group} break
    set bins [dict create]
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y $iterm]
    }
    set index 0
    dict for {key members} $bins {
      set members [lsort -integer -index 0 $members]
      for {set first 0} {$first < [llength $members]} {incr first $group} {
        set chunk [lrange $members $first [expr {$first + $group - 1}]]
        set buffer [odb::dbInst_create $block $master ${prefix}_${level}_$index]
        set branch [odb::dbNet_create $block ${prefix}_net_${level}_$index]
        set sum_x 0
        set sum_y 0
        foreach member $chunk {
          lassign $member x y iterm
          $iterm disconnect
          $iterm connect $branch
          incr sum_x $x
          incr sum_y $y
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
        $buffer setPlacementStatus PLACED
        incr index
        incr added
      }
    }
    incr level
    set bin [expr {$bin * 3}]
    set master [$db findMaster $upper_master]
  }
  return $added
}

# Marks or clears, as don't-touch, every net from a port through its buffers
# and inverters and through the first two logic gates on each branch, which
# are the select gates that the port drives. Hold repair then buffers the
# register side of those gates, not the port's path.
proc set_port_path_dont_touch {port_name flag} {
  set block [ord::get_db_block]
  set nets [list [list [[$block findBTerm $port_name] getNet] 0]]
  set count 0
  while {[llength $nets]} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    if {[$net isDoNotTouch] == $flag} continue
    $net setDoNotTouch $flag
    incr count
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
      set logic [expr {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
      if {$depth + $logic > 2} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$depth + $logic}]]
        }
      }
    }
  }
  return $count
}

# Marks or clears, as don't-touch, every net on the buffer path that drives
# the pins of a pattern, back to the first driver that is not a buffer.
proc set_driver_path_dont_touch {pin_pattern flag} {
  set nets {}
  foreach pin [get_pins $pin_pattern] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  foreach net $nets { $net setDoNotTouch $flag }
  return [llength $nets]
}
