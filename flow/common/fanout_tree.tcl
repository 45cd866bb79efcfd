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
