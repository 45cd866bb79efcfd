# SCAN SHIFT PROTOCOL
# The tester holds rst_n and presetn high through shift, as the scan and BIST
# connection description requires. With test_mode high the resets come from
# the pins, and a release during shift would reach the reset synchronizers'
# clear pins with no relation to the shift clock (top-r6 read -96.7 ps of
# removal there at SS).
set_case_analysis 1 [get_ports {rst_n presetn}]
