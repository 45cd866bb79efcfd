read_db $::env(VIEW_DB)
set output $::env(VIEW_LEF)

# The top routes signals up to M7 and carries its grid on M8 and M9, so the
# SoC routes nothing over it. Every layer that the top uses is blocked whole.
write_abstract_lef -bloat_occupied_layers $output

# The bloated obstructions reach 0.15 um past the die's south, west and
# north edges, where a neighbour may stand, so each is cut back to the die. The
# threshold voltage layers are left out, since a router reads only routing
# layers.
set tech [ord::get_db_tech]
set die [[ord::get_db_block] getDieArea]
set outline [format "%g %g %g %g" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  ord::dbu_to_microns $value
}]]
set file [open $output]
set lines [split [read -nonewline $file] "\n"]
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
    set keep [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING"}]
  } elseif {$in_obstruction && [regexp {^(\s+)RECT } $line -> indent]} {
    set line "${indent}RECT  $outline ;"
  }
  if {$keep} {
    lappend kept $line
  }
}
set file [open $output w]
puts $file [join $kept "\n"]
close $file
puts "views: $output"
