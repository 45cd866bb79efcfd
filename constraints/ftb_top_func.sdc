# SCAN INPUTS
# In func and bist scan_en is held low, so every scan mux of the top and of
# the banks selects its functional input and no value on scan_in reaches a
# flop. The banks' timing views keep their scan-in setup arcs in every mode,
# though, so setup from scan_in is cut here. Hold stays timed, as in shift.
# The scan capture simulation holds this: a scan_in that toggles through 64
# functional cycles leaves every chain's contents as a quiet scan_in does.
set_false_path -setup -from [get_ports scan_in[*]]
