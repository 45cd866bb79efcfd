read_db $::env(VIEW_DB)

# Fillers and taps have no signal pin, and no timing view lists them.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
puts "views: $::env(VIEW_NETLIST) without [join $physical {, }]"
