source flow/top/setup.tcl
source flow/top/eco_steps.tcl
load_design $build/eco4/ftb_top.odb

# PARASITICS
# The fifth round reads the fourth round's routes, extracted once in a
# session of their own, because extraction drops the router's patches from
# the database in memory.
write_parasitics $build/eco5/eco4.spef
report_stage eco5_extract
