include = "signoff/ftb_bank.limits.toml"
design = "designs/ftb_bank.json"

[files]
synth = "build/ftb_bank/synth/ftb_bank.v"
odb = "build/ftb_bank/final/ftb_bank.odb"
gds = "build/ftb_bank/final/ftb_bank.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/ftb_bank.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ftb_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ftb_bank.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
