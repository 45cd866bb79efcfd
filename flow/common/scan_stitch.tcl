# usage: set scan_chain_file PATH, then source this file on a placed database
set block [ord::get_db_block]
set scan_limit 400

# Center of an instance or a port pin, in microns.
proc scan_place {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Pin or port that drives a net, looking through buffers.
proc scan_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [scan_driver [[$inst findITerm A] getNet]]
    }
    return $iterm
  }
  return ""
}

# Clock port behind a flop's clock net, through buffers and clock gates.
proc scan_clock {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [scan_clock [[$inst findITerm CLK] getNet]]
    }
    if {[string match BUF* $master]} {
      return [scan_clock [[$inst findITerm A] getNet]]
    }
    error "scan_stitch: clock net [$net getName] is driven by $master [$inst getName]"
  }
  error "scan_stitch: clock net [$net getName] has no driver"
}

# Units in serpentine order over bands of the given height, running east and
# west in turn from the north edge down.
proc scan_serpentine {units band top} {
  set keyed {}
  foreach unit $units {
    lassign [lindex $unit 0] x y
    set row [expr {int(($top - $y) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_path_length {units} {
  set length 0.0
  set previous [lindex $units 0 0]
  foreach unit $units {
    set length [expr {$length + [scan_distance $previous [lindex $unit 0]]}]
    set previous [lindex $unit 0]
  }
  return $length
}

# OWN CHAINS
# The level's own chains are those whose scan input nothing reads yet and
# whose scan output a tie cell holds. Chains of hardened blocks pass through
# the level on buffers and are left alone.
set ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} continue
  set out [$block findBTerm "scan_out\[$port\]"]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    error "scan_stitch: scan_in\[$port\] has no scan_out\[$port\] to pair with"
  }
  foreach iterm [[$out getNet] getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      error "scan_stitch: scan_out\[$port\] is already driven by [[$iterm getInst] getName]"
    }
  }
  lappend ports $port
}
set ports [lsort -integer $ports]
if {![llength $ports]} {
  error "scan_stitch: no unstitched scan ports"
}

# SCAN FLOPS
# Every scan flop joins a chain of its own clock. The swap left each scan
# input on the flop's own output, perhaps behind buffers that placement
# added since, and anything else means the chains are already built.
set flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  if {![string match SDFH* $master]} {
    error "scan_stitch: [$inst getName] ($master) is clocked on the falling edge"
  }
  set si [[$inst findITerm SI] getNet]
  if {$si ne "NULL" && [scan_driver $si] ne [$inst findITerm QN]} {
    error "scan_stitch: the scan input of [$inst getName] is already on [$si getName]"
  }
  set clock [scan_clock [[$inst findITerm CLK] getNet]]
  regsub {\$.*} [$inst getName] {} base
  dict set flops $base [list $inst $clock]
}

# SYNCHRONIZERS
# A first stage is followed in its chain by its own second stage, which it
# already feeds, so no chain ends on a first stage and the first stage feeds
# nothing else.
set units [dict create]
set paired {}
dict for {base entry} $flops {
  if {![string match *.stage1* $base]} continue
  set second [string map {.stage1 .stage2} $base]
  if {![dict exists $flops $second]} {
    error "scan_stitch: synchronizer stage $base has no second stage"
  }
  lassign $entry first clock
  lassign [dict get $flops $second] last
  dict lappend units $clock [list [scan_place $first] $first $last]
  lappend paired $base $second
}
dict for {base entry} $flops {
  if {$base in $paired} continue
  lassign $entry inst clock
  dict lappend units $clock [list [scan_place $inst] $inst]
}

# CHAINS PER CLOCK
# Each clock gets the fewest chains that keep it under the limit, and the
# spare chains go one at a time to the clock with the longest chains.
set flop_count [dict create]
set chain_count [dict create]
set needed 0
dict for {clock members} $units {
  set count 0
  foreach unit $members {
    incr count [expr {[llength $unit] - 1}]
  }
  dict set flop_count $clock $count
  dict set chain_count $clock [expr {($count + $scan_limit - 1) / $scan_limit}]
  incr needed [dict get $chain_count $clock]
}
if {$needed > [llength $ports]} {
  error "scan_stitch: $needed chains are needed under $scan_limit flops, the level has [llength $ports]"
}
for {set spare [expr {[llength $ports] - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  dict for {clock count} $flop_count {
    set length [expr {double($count) / [dict get $chain_count $clock]}]
    if {$longest eq "" || $length > $best} {
      set longest $clock
      set best $length
    }
  }
  dict incr chain_count $longest
}

# ORDER
# Each clock's flops take the serpentine, among a few band heights, with the
# shortest path, which is then cut into chains of equal length. A
# synchronizer pair may push a cut one flop on.
set die_top [expr {[[$block getDieArea] yMax] / 1e3}]
set chains {}
dict for {clock members} $units {
  set ordered {}
  foreach band {2 3 4 6 8} {
    set candidate [scan_serpentine $members $band $die_top]
    set length [scan_path_length $candidate]
    if {![llength $ordered] || $length < $shortest} {
      set ordered $candidate
      set shortest $length
      set chosen $band
    }
  }
  puts [format "scan_stitch: %s flops in %.0f um bands" $clock $chosen]

  set count [dict get $chain_count $clock]
  set total [dict get $flop_count $clock]
  set chain {}
  set done 0
  set index 0
  foreach unit $ordered {
    lappend chain {*}[lrange $unit 1 end]
    incr done [expr {[llength $unit] - 1}]
    if {$done >= ($index + 1) * $total / $count} {
      lappend chains [list $clock $chain]
      set chain {}
      incr index
    }
  }
}

# PORTS
# Each chain takes the free port pair nearest to its two ends.
set pairs {}
set chain_index 0
foreach entry $chains {
  set chain [lindex $entry 1]
  set head [scan_place [lindex $chain 0]]
  set tail [scan_place [lindex $chain end]]
  foreach port $ports {
    set in [scan_place [$block findBTerm "scan_in\[$port\]"]]
    set out [scan_place [$block findBTerm "scan_out\[$port\]"]]
    lappend pairs [list [expr {[scan_distance $in $head] + [scan_distance $tail $out]}] $chain_index $port]
  }
  incr chain_index
}
set port_of [dict create]
set taken {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance chain_index port
  if {[dict exists $port_of $chain_index] || $port in $taken} continue
  dict set port_of $chain_index $port
  lappend taken $port
}

# TIE CELLS
set ties {}
foreach port $ports {
  set out [$block findBTerm "scan_out\[$port\]"]
  set net [$out getNet]
  $out disconnect
  if {$net ni $ties} {
    lappend ties $net
  }
}
foreach net $ties {
  if {[llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# STITCHING
# A scan enable pin that already reaches scan_en, through the buffers that
# placement added, stays on its net. Each scan output gets a buffer beside
# the last flop, so that the flop's output net stays short and the buffer
# drives the wire to the pin.
set enable [$block findBTerm scan_en]
set enable_net [$enable getNet]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set rewired 0
set released {}
puts [format "%-6s %-6s %7s %9s" chain clock flops "wire um"]
set list_file [open $scan_chain_file w]
puts $list_file "chain position instance clock"
set chain_of [dict create]
dict for {chain_index port} $port_of {
  dict set chain_of $port [lindex $chains $chain_index]
}
foreach port [lsort -integer [dict keys $chain_of]] {
  lassign [dict get $chain_of $port] clock chain
  set in [$block findBTerm "scan_in\[$port\]"]
  set out [$block findBTerm "scan_out\[$port\]"]

  set previous [$in getNet]
  set place [scan_place $in]
  set wire 0.0
  set position 0
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend released [[$si getNet] getName]
      $si disconnect
    }
    $si connect $previous
    set se [$inst findITerm SE]
    if {[$se getNet] eq "NULL" || [scan_driver [$se getNet]] ne $enable} {
      $se disconnect
      $se connect $enable_net
      incr rewired
    }

    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_link_${port}_$position"]
    }
    set previous [$qn getNet]
    set wire [expr {$wire + [scan_distance $place [scan_place $inst]]}]
    set place [scan_place $inst]
    puts $list_file "$port $position [$inst getName] $clock"
    incr position
  }

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out\[$port\]"]
  if {$out_net eq "NULL"} {
    error "scan_stitch: a net named scan_out\[$port\] is in the way"
  }
  [$buffer findITerm Y] connect $out_net
  $out connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set wire [expr {$wire + [scan_distance $place [scan_place $out]]}]
  puts [format "%-6d %-6s %7d %9.0f" $port $clock [llength $chain] $wire]
}
close $list_file

# UNUSED BUFFERS
# Buffers that placement put between a flop's output and its own scan input
# may drive nothing once the chains are built.
set removed 0
while {[llength $released]} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  lappend released [[[$inst findITerm A] getNet] getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

puts "scan_stitch: [llength $chains] chains written to $scan_chain_file"
puts "scan_stitch: $rewired scan enables moved to scan_en, $removed unused buffers removed"
