include = "signoff/ftb_top.limits.toml"
design = "design.json"
patience = 4

[vars]
bank_views = "build/ftb_bank/views"
bank_final = "build/ftb_bank/final"

[files]
synth = "build/ftb_top/synth/ftb_top.v"
odb = "build/ftb_top/final/ftb_top.odb"
gds = "build/ftb_top/final/ftb_top.gds"

[[macro]]
name = "ftb_bank"
lef = "$bank_views/ftb_bank.lef"
lib = { slow = "$bank_views/ftb_bank_slow.lib", typical = "$bank_views/ftb_bank_typical.lib", fast = "$bank_views/ftb_bank_fast.lib" }
gds = "$bank_final/ftb_bank.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/ftb_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ftb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ftb_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
