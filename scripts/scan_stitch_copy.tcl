# usage: SCAN_DB=PLACED.odb SCAN_OUTPUT=PREFIX openroad -exit scripts/scan_stitch_copy.tcl
read_db $::env(SCAN_DB)
set scan_chain_file $::env(SCAN_OUTPUT).chains
source flow/common/scan_stitch.tcl
write_verilog $::env(SCAN_OUTPUT).v
