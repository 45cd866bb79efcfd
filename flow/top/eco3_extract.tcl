source flow/top/setup.tcl
source flow/top/eco_steps.tcl
load_design $build/eco2/ftb_top.odb

# PARASITICS
# The threshold swaps keep every wire, so the second round's routes are
# extracted once, in a session of their own, because extraction drops the
# router's patches from the database in memory.
write_parasitics $build/eco3/eco2.spef
report_stage eco3_extract
