# Memory 1 turned to MY, so that its pins face away from the west channel.
read_db build/ftb_bank/4_gpl.odb
set memory [[ord::get_db_block] findInst u_sram1.u_macro]
lassign [$memory getLocation] x y
$memory setPlacementStatus PLACED
$memory setOrient MY
$memory setLocation $x $y
$memory setPlacementStatus FIRM
write_db build/ftb_bank/cases/turned_macro.odb
