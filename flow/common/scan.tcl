# The platform's scan_replace crashes on ASAP7, so each plain flop is
# rebuilt as its scan twin of the same edge, drive and flavor. The new
# instance keeps the old name and nets. Its scan input is tied to its own
# output until the chains are stitched, so that shift holds each flop's
# state and every scan input stays a timed endpoint.
proc swap_scan_flops {enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive flavor]} {
      continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
      error "swap_scan_flops: no scan twin for $master"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set placed [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {[dict exists $nets QN]} {
      [$scan findITerm SI] connect [dict get $nets QN]
    }
    if {$placed ne "NONE"} {
      $scan setOrient $orient
      $scan setLocation $x $y
      $scan setPlacementStatus $placed
    }
    incr swapped
  }
  return $swapped
}

# Plain flops left in the design, which have no scan input.
proc count_plain_flops {} {
  set plain 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  return $plain
}
