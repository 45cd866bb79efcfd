include = "signoff/ftb_top.limits.toml"
design = "design.json"
patience = 4

[vars]
bank_views = "build/ftb_bank/views"
bank_final = "build/ftb_bank/final"
top_final = "build/ftb_top/final"

[files]
synth = "build/ftb_top/synth/ftb_top.v"
odb = "$top_final/ftb_top.odb"
gds = "$top_final/ftb_top.gds"

[[macro]]
name = "ftb_bank"
lef = "$bank_views/ftb_bank.lef"
lib = { slow = "$bank_views/derated/ftb_bank_slow.lib", typical = "$bank_views/derated/ftb_bank_typical.lib", fast = "$bank_views/derated/ftb_bank_fast.lib" }
gds = "$bank_final/ftb_bank.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/ftb_top.sdc", "constraints/ftb_top_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ftb_top.sdc", "constraints/ftb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ftb_top.sdc", "constraints/ftb_top_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest register, CONFIG, holds 16 bits, and bits 31 to 16 of every write are ignored"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.command_req", "u_apb_regs.snapshot_req", "u_core_regs.command_ack", "u_core_regs.snapshot_ack", "u_core_regs.pull", "u_core_reset.run"]
reason = "request and acknowledge levels of the command and snapshot handshakes, the core's request for the configuration, and its run flop (u_core_reset.run), each through a two-flop ftb_sync on the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.command_data"]
to = ["u_core_regs.masks", "u_core_regs.start_pulse", "u_core_regs.clear_pulse"]
reason = "the APB side holds the command data from its request until it sees the acknowledge, and the core loads it only in the cycle that it takes the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.snapshot"]
to = ["u_apb_regs.result"]
reason = "the core loads the snapshot only when it takes a request and holds it until the next one, and the APB side loads it into result only on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "bist"]
reason = "scan_in carries no data in func and bist, where scan_en is held low and every scan flop of the top and the banks takes its data input; setup from scan_in is cut there, and the scan capture simulation shows that a toggling scan_in changes no flop"

# The reset synchronizers are bypassed in scan test, where both resets are
# timed as inputs on their own clocks.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset.run"]
modes = ["func", "bist"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer u_core_reset; the run flop beside it clears with the pin and sets from the synchronizer's second stage"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func", "bist"]
reason = "APB reset, asserted asynchronously and released through the two-flop reset synchronizer u_apb_reset"

# The SoC's bumps, 50 um apart on each rail, over the M9 straps.
# Written by scripts/bump_sources.py 544.752 265.14.
[power]
sources.VDD = [
  ["M9", 37.5, 20.0], ["M9", 37.5, 22.5], ["M9", 37.5, 25.0], ["M9", 37.5, 27.5], ["M9", 37.5, 30.0],
  ["M9", 37.5, 70.0], ["M9", 37.5, 72.5], ["M9", 37.5, 75.0], ["M9", 37.5, 77.5], ["M9", 37.5, 80.0],
  ["M9", 37.5, 120.0], ["M9", 37.5, 122.5], ["M9", 37.5, 125.0], ["M9", 37.5, 127.5], ["M9", 37.5, 130.0],
  ["M9", 37.5, 170.0], ["M9", 37.5, 172.5], ["M9", 37.5, 175.0], ["M9", 37.5, 177.5], ["M9", 37.5, 180.0],
  ["M9", 37.5, 220.0], ["M9", 37.5, 222.5], ["M9", 37.5, 225.0], ["M9", 37.5, 227.5], ["M9", 37.5, 230.0],
  ["M9", 87.5, 20.0], ["M9", 87.5, 22.5], ["M9", 87.5, 25.0], ["M9", 87.5, 27.5], ["M9", 87.5, 30.0],
  ["M9", 87.5, 70.0], ["M9", 87.5, 72.5], ["M9", 87.5, 75.0], ["M9", 87.5, 77.5], ["M9", 87.5, 80.0],
  ["M9", 87.5, 120.0], ["M9", 87.5, 122.5], ["M9", 87.5, 125.0], ["M9", 87.5, 127.5], ["M9", 87.5, 130.0],
  ["M9", 87.5, 170.0], ["M9", 87.5, 172.5], ["M9", 87.5, 175.0], ["M9", 87.5, 177.5], ["M9", 87.5, 180.0],
  ["M9", 87.5, 220.0], ["M9", 87.5, 222.5], ["M9", 87.5, 225.0], ["M9", 87.5, 227.5], ["M9", 87.5, 230.0],
  ["M9", 137.5, 20.0], ["M9", 137.5, 22.5], ["M9", 137.5, 25.0], ["M9", 137.5, 27.5], ["M9", 137.5, 30.0],
  ["M9", 137.5, 70.0], ["M9", 137.5, 72.5], ["M9", 137.5, 75.0], ["M9", 137.5, 77.5], ["M9", 137.5, 80.0],
  ["M9", 137.5, 120.0], ["M9", 137.5, 122.5], ["M9", 137.5, 125.0], ["M9", 137.5, 127.5], ["M9", 137.5, 130.0],
  ["M9", 137.5, 170.0], ["M9", 137.5, 172.5], ["M9", 137.5, 175.0], ["M9", 137.5, 177.5], ["M9", 137.5, 180.0],
  ["M9", 137.5, 220.0], ["M9", 137.5, 222.5], ["M9", 137.5, 225.0], ["M9", 137.5, 227.5], ["M9", 137.5, 230.0],
  ["M9", 187.5, 20.0], ["M9", 187.5, 22.5], ["M9", 187.5, 25.0], ["M9", 187.5, 27.5], ["M9", 187.5, 30.0],
  ["M9", 187.5, 70.0], ["M9", 187.5, 72.5], ["M9", 187.5, 75.0], ["M9", 187.5, 77.5], ["M9", 187.5, 80.0],
  ["M9", 187.5, 120.0], ["M9", 187.5, 122.5], ["M9", 187.5, 125.0], ["M9", 187.5, 127.5], ["M9", 187.5, 130.0],
  ["M9", 187.5, 170.0], ["M9", 187.5, 172.5], ["M9", 187.5, 175.0], ["M9", 187.5, 177.5], ["M9", 187.5, 180.0],
  ["M9", 187.5, 220.0], ["M9", 187.5, 222.5], ["M9", 187.5, 225.0], ["M9", 187.5, 227.5], ["M9", 187.5, 230.0],
  ["M9", 237.5, 20.0], ["M9", 237.5, 22.5], ["M9", 237.5, 25.0], ["M9", 237.5, 27.5], ["M9", 237.5, 30.0],
  ["M9", 237.5, 70.0], ["M9", 237.5, 72.5], ["M9", 237.5, 75.0], ["M9", 237.5, 77.5], ["M9", 237.5, 80.0],
  ["M9", 237.5, 120.0], ["M9", 237.5, 122.5], ["M9", 237.5, 125.0], ["M9", 237.5, 127.5], ["M9", 237.5, 130.0],
  ["M9", 237.5, 170.0], ["M9", 237.5, 172.5], ["M9", 237.5, 175.0], ["M9", 237.5, 177.5], ["M9", 237.5, 180.0],
  ["M9", 237.5, 220.0], ["M9", 237.5, 222.5], ["M9", 237.5, 225.0], ["M9", 237.5, 227.5], ["M9", 237.5, 230.0],
  ["M9", 287.5, 20.0], ["M9", 287.5, 22.5], ["M9", 287.5, 25.0], ["M9", 287.5, 27.5], ["M9", 287.5, 30.0],
  ["M9", 287.5, 70.0], ["M9", 287.5, 72.5], ["M9", 287.5, 75.0], ["M9", 287.5, 77.5], ["M9", 287.5, 80.0],
  ["M9", 287.5, 120.0], ["M9", 287.5, 122.5], ["M9", 287.5, 125.0], ["M9", 287.5, 127.5], ["M9", 287.5, 130.0],
  ["M9", 287.5, 170.0], ["M9", 287.5, 172.5], ["M9", 287.5, 175.0], ["M9", 287.5, 177.5], ["M9", 287.5, 180.0],
  ["M9", 287.5, 220.0], ["M9", 287.5, 222.5], ["M9", 287.5, 225.0], ["M9", 287.5, 227.5], ["M9", 287.5, 230.0],
  ["M9", 337.5, 20.0], ["M9", 337.5, 22.5], ["M9", 337.5, 25.0], ["M9", 337.5, 27.5], ["M9", 337.5, 30.0],
  ["M9", 337.5, 70.0], ["M9", 337.5, 72.5], ["M9", 337.5, 75.0], ["M9", 337.5, 77.5], ["M9", 337.5, 80.0],
  ["M9", 337.5, 120.0], ["M9", 337.5, 122.5], ["M9", 337.5, 125.0], ["M9", 337.5, 127.5], ["M9", 337.5, 130.0],
  ["M9", 337.5, 170.0], ["M9", 337.5, 172.5], ["M9", 337.5, 175.0], ["M9", 337.5, 177.5], ["M9", 337.5, 180.0],
  ["M9", 337.5, 220.0], ["M9", 337.5, 222.5], ["M9", 337.5, 225.0], ["M9", 337.5, 227.5], ["M9", 337.5, 230.0],
  ["M9", 387.5, 20.0], ["M9", 387.5, 22.5], ["M9", 387.5, 25.0], ["M9", 387.5, 27.5], ["M9", 387.5, 30.0],
  ["M9", 387.5, 70.0], ["M9", 387.5, 72.5], ["M9", 387.5, 75.0], ["M9", 387.5, 77.5], ["M9", 387.5, 80.0],
  ["M9", 387.5, 120.0], ["M9", 387.5, 122.5], ["M9", 387.5, 125.0], ["M9", 387.5, 127.5], ["M9", 387.5, 130.0],
  ["M9", 387.5, 170.0], ["M9", 387.5, 172.5], ["M9", 387.5, 175.0], ["M9", 387.5, 177.5], ["M9", 387.5, 180.0],
  ["M9", 387.5, 220.0], ["M9", 387.5, 222.5], ["M9", 387.5, 225.0], ["M9", 387.5, 227.5], ["M9", 387.5, 230.0],
  ["M9", 437.5, 20.0], ["M9", 437.5, 22.5], ["M9", 437.5, 25.0], ["M9", 437.5, 27.5], ["M9", 437.5, 30.0],
  ["M9", 437.5, 70.0], ["M9", 437.5, 72.5], ["M9", 437.5, 75.0], ["M9", 437.5, 77.5], ["M9", 437.5, 80.0],
  ["M9", 437.5, 120.0], ["M9", 437.5, 122.5], ["M9", 437.5, 125.0], ["M9", 437.5, 127.5], ["M9", 437.5, 130.0],
  ["M9", 437.5, 170.0], ["M9", 437.5, 172.5], ["M9", 437.5, 175.0], ["M9", 437.5, 177.5], ["M9", 437.5, 180.0],
  ["M9", 437.5, 220.0], ["M9", 437.5, 222.5], ["M9", 437.5, 225.0], ["M9", 437.5, 227.5], ["M9", 437.5, 230.0],
  ["M9", 487.5, 20.0], ["M9", 487.5, 22.5], ["M9", 487.5, 25.0], ["M9", 487.5, 27.5], ["M9", 487.5, 30.0],
  ["M9", 487.5, 70.0], ["M9", 487.5, 72.5], ["M9", 487.5, 75.0], ["M9", 487.5, 77.5], ["M9", 487.5, 80.0],
  ["M9", 487.5, 120.0], ["M9", 487.5, 122.5], ["M9", 487.5, 125.0], ["M9", 487.5, 127.5], ["M9", 487.5, 130.0],
  ["M9", 487.5, 170.0], ["M9", 487.5, 172.5], ["M9", 487.5, 175.0], ["M9", 487.5, 177.5], ["M9", 487.5, 180.0],
  ["M9", 487.5, 220.0], ["M9", 487.5, 222.5], ["M9", 487.5, 225.0], ["M9", 487.5, 227.5], ["M9", 487.5, 230.0],
  ["M9", 537.5, 20.0], ["M9", 537.5, 22.5], ["M9", 537.5, 25.0], ["M9", 537.5, 27.5], ["M9", 537.5, 30.0],
  ["M9", 537.5, 70.0], ["M9", 537.5, 72.5], ["M9", 537.5, 75.0], ["M9", 537.5, 77.5], ["M9", 537.5, 80.0],
  ["M9", 537.5, 120.0], ["M9", 537.5, 122.5], ["M9", 537.5, 125.0], ["M9", 537.5, 127.5], ["M9", 537.5, 130.0],
  ["M9", 537.5, 170.0], ["M9", 537.5, 172.5], ["M9", 537.5, 175.0], ["M9", 537.5, 177.5], ["M9", 537.5, 180.0],
  ["M9", 537.5, 220.0], ["M9", 537.5, 222.5], ["M9", 537.5, 225.0], ["M9", 537.5, 227.5], ["M9", 537.5, 230.0],
]
sources.VSS = [
  ["M9", 12.5, 45.0], ["M9", 12.5, 47.5], ["M9", 12.5, 50.0], ["M9", 12.5, 52.5], ["M9", 12.5, 55.0],
  ["M9", 12.5, 95.0], ["M9", 12.5, 97.5], ["M9", 12.5, 100.0], ["M9", 12.5, 102.5], ["M9", 12.5, 105.0],
  ["M9", 12.5, 145.0], ["M9", 12.5, 147.5], ["M9", 12.5, 150.0], ["M9", 12.5, 152.5], ["M9", 12.5, 155.0],
  ["M9", 12.5, 195.0], ["M9", 12.5, 197.5], ["M9", 12.5, 200.0], ["M9", 12.5, 202.5], ["M9", 12.5, 205.0],
  ["M9", 12.5, 245.0], ["M9", 12.5, 247.5], ["M9", 12.5, 250.0], ["M9", 12.5, 252.5], ["M9", 12.5, 255.0],
  ["M9", 62.5, 45.0], ["M9", 62.5, 47.5], ["M9", 62.5, 50.0], ["M9", 62.5, 52.5], ["M9", 62.5, 55.0],
  ["M9", 62.5, 95.0], ["M9", 62.5, 97.5], ["M9", 62.5, 100.0], ["M9", 62.5, 102.5], ["M9", 62.5, 105.0],
  ["M9", 62.5, 145.0], ["M9", 62.5, 147.5], ["M9", 62.5, 150.0], ["M9", 62.5, 152.5], ["M9", 62.5, 155.0],
  ["M9", 62.5, 195.0], ["M9", 62.5, 197.5], ["M9", 62.5, 200.0], ["M9", 62.5, 202.5], ["M9", 62.5, 205.0],
  ["M9", 62.5, 245.0], ["M9", 62.5, 247.5], ["M9", 62.5, 250.0], ["M9", 62.5, 252.5], ["M9", 62.5, 255.0],
  ["M9", 112.5, 45.0], ["M9", 112.5, 47.5], ["M9", 112.5, 50.0], ["M9", 112.5, 52.5], ["M9", 112.5, 55.0],
  ["M9", 112.5, 95.0], ["M9", 112.5, 97.5], ["M9", 112.5, 100.0], ["M9", 112.5, 102.5], ["M9", 112.5, 105.0],
  ["M9", 112.5, 145.0], ["M9", 112.5, 147.5], ["M9", 112.5, 150.0], ["M9", 112.5, 152.5], ["M9", 112.5, 155.0],
  ["M9", 112.5, 195.0], ["M9", 112.5, 197.5], ["M9", 112.5, 200.0], ["M9", 112.5, 202.5], ["M9", 112.5, 205.0],
  ["M9", 112.5, 245.0], ["M9", 112.5, 247.5], ["M9", 112.5, 250.0], ["M9", 112.5, 252.5], ["M9", 112.5, 255.0],
  ["M9", 162.5, 45.0], ["M9", 162.5, 47.5], ["M9", 162.5, 50.0], ["M9", 162.5, 52.5], ["M9", 162.5, 55.0],
  ["M9", 162.5, 95.0], ["M9", 162.5, 97.5], ["M9", 162.5, 100.0], ["M9", 162.5, 102.5], ["M9", 162.5, 105.0],
  ["M9", 162.5, 145.0], ["M9", 162.5, 147.5], ["M9", 162.5, 150.0], ["M9", 162.5, 152.5], ["M9", 162.5, 155.0],
  ["M9", 162.5, 195.0], ["M9", 162.5, 197.5], ["M9", 162.5, 200.0], ["M9", 162.5, 202.5], ["M9", 162.5, 205.0],
  ["M9", 162.5, 245.0], ["M9", 162.5, 247.5], ["M9", 162.5, 250.0], ["M9", 162.5, 252.5], ["M9", 162.5, 255.0],
  ["M9", 212.5, 45.0], ["M9", 212.5, 47.5], ["M9", 212.5, 50.0], ["M9", 212.5, 52.5], ["M9", 212.5, 55.0],
  ["M9", 212.5, 95.0], ["M9", 212.5, 97.5], ["M9", 212.5, 100.0], ["M9", 212.5, 102.5], ["M9", 212.5, 105.0],
  ["M9", 212.5, 145.0], ["M9", 212.5, 147.5], ["M9", 212.5, 150.0], ["M9", 212.5, 152.5], ["M9", 212.5, 155.0],
  ["M9", 212.5, 195.0], ["M9", 212.5, 197.5], ["M9", 212.5, 200.0], ["M9", 212.5, 202.5], ["M9", 212.5, 205.0],
  ["M9", 212.5, 245.0], ["M9", 212.5, 247.5], ["M9", 212.5, 250.0], ["M9", 212.5, 252.5], ["M9", 212.5, 255.0],
  ["M9", 262.5, 45.0], ["M9", 262.5, 47.5], ["M9", 262.5, 50.0], ["M9", 262.5, 52.5], ["M9", 262.5, 55.0],
  ["M9", 262.5, 95.0], ["M9", 262.5, 97.5], ["M9", 262.5, 100.0], ["M9", 262.5, 102.5], ["M9", 262.5, 105.0],
  ["M9", 262.5, 145.0], ["M9", 262.5, 147.5], ["M9", 262.5, 150.0], ["M9", 262.5, 152.5], ["M9", 262.5, 155.0],
  ["M9", 262.5, 195.0], ["M9", 262.5, 197.5], ["M9", 262.5, 200.0], ["M9", 262.5, 202.5], ["M9", 262.5, 205.0],
  ["M9", 262.5, 245.0], ["M9", 262.5, 247.5], ["M9", 262.5, 250.0], ["M9", 262.5, 252.5], ["M9", 262.5, 255.0],
  ["M9", 312.5, 45.0], ["M9", 312.5, 47.5], ["M9", 312.5, 50.0], ["M9", 312.5, 52.5], ["M9", 312.5, 55.0],
  ["M9", 312.5, 95.0], ["M9", 312.5, 97.5], ["M9", 312.5, 100.0], ["M9", 312.5, 102.5], ["M9", 312.5, 105.0],
  ["M9", 312.5, 145.0], ["M9", 312.5, 147.5], ["M9", 312.5, 150.0], ["M9", 312.5, 152.5], ["M9", 312.5, 155.0],
  ["M9", 312.5, 195.0], ["M9", 312.5, 197.5], ["M9", 312.5, 200.0], ["M9", 312.5, 202.5], ["M9", 312.5, 205.0],
  ["M9", 312.5, 245.0], ["M9", 312.5, 247.5], ["M9", 312.5, 250.0], ["M9", 312.5, 252.5], ["M9", 312.5, 255.0],
  ["M9", 362.5, 45.0], ["M9", 362.5, 47.5], ["M9", 362.5, 50.0], ["M9", 362.5, 52.5], ["M9", 362.5, 55.0],
  ["M9", 362.5, 95.0], ["M9", 362.5, 97.5], ["M9", 362.5, 100.0], ["M9", 362.5, 102.5], ["M9", 362.5, 105.0],
  ["M9", 362.5, 145.0], ["M9", 362.5, 147.5], ["M9", 362.5, 150.0], ["M9", 362.5, 152.5], ["M9", 362.5, 155.0],
  ["M9", 362.5, 195.0], ["M9", 362.5, 197.5], ["M9", 362.5, 200.0], ["M9", 362.5, 202.5], ["M9", 362.5, 205.0],
  ["M9", 362.5, 245.0], ["M9", 362.5, 247.5], ["M9", 362.5, 250.0], ["M9", 362.5, 252.5], ["M9", 362.5, 255.0],
  ["M9", 412.5, 45.0], ["M9", 412.5, 47.5], ["M9", 412.5, 50.0], ["M9", 412.5, 52.5], ["M9", 412.5, 55.0],
  ["M9", 412.5, 95.0], ["M9", 412.5, 97.5], ["M9", 412.5, 100.0], ["M9", 412.5, 102.5], ["M9", 412.5, 105.0],
  ["M9", 412.5, 145.0], ["M9", 412.5, 147.5], ["M9", 412.5, 150.0], ["M9", 412.5, 152.5], ["M9", 412.5, 155.0],
  ["M9", 412.5, 195.0], ["M9", 412.5, 197.5], ["M9", 412.5, 200.0], ["M9", 412.5, 202.5], ["M9", 412.5, 205.0],
  ["M9", 412.5, 245.0], ["M9", 412.5, 247.5], ["M9", 412.5, 250.0], ["M9", 412.5, 252.5], ["M9", 412.5, 255.0],
  ["M9", 462.5, 45.0], ["M9", 462.5, 47.5], ["M9", 462.5, 50.0], ["M9", 462.5, 52.5], ["M9", 462.5, 55.0],
  ["M9", 462.5, 95.0], ["M9", 462.5, 97.5], ["M9", 462.5, 100.0], ["M9", 462.5, 102.5], ["M9", 462.5, 105.0],
  ["M9", 462.5, 145.0], ["M9", 462.5, 147.5], ["M9", 462.5, 150.0], ["M9", 462.5, 152.5], ["M9", 462.5, 155.0],
  ["M9", 462.5, 195.0], ["M9", 462.5, 197.5], ["M9", 462.5, 200.0], ["M9", 462.5, 202.5], ["M9", 462.5, 205.0],
  ["M9", 462.5, 245.0], ["M9", 462.5, 247.5], ["M9", 462.5, 250.0], ["M9", 462.5, 252.5], ["M9", 462.5, 255.0],
  ["M9", 512.5, 45.0], ["M9", 512.5, 47.5], ["M9", 512.5, 50.0], ["M9", 512.5, 52.5], ["M9", 512.5, 55.0],
  ["M9", 512.5, 95.0], ["M9", 512.5, 97.5], ["M9", 512.5, 100.0], ["M9", 512.5, 102.5], ["M9", 512.5, 105.0],
  ["M9", 512.5, 145.0], ["M9", 512.5, 147.5], ["M9", 512.5, 150.0], ["M9", 512.5, 152.5], ["M9", 512.5, 155.0],
  ["M9", 512.5, 195.0], ["M9", 512.5, 197.5], ["M9", 512.5, 200.0], ["M9", 512.5, 202.5], ["M9", 512.5, 205.0],
  ["M9", 512.5, 245.0], ["M9", 512.5, 247.5], ["M9", 512.5, 250.0], ["M9", 512.5, 252.5], ["M9", 512.5, 255.0],
]
