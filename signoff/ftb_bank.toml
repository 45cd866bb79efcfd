include = "signoff/ftb_bank.limits.toml"
design = "designs/ftb_bank.json"

[files]
synth = "build/ftb_bank/synth/ftb_bank.v"
odb = "build/ftb_bank/final/ftb_bank.odb"
gds = "build/ftb_bank/final/ftb_bank.gds"

# PORT BUDGETS
# Derived in the port budget document from the floorplan and the placed bank.

[[timing.port]]
name = ["wr_valid", "wr_subbank*", "wr_entry*", "rq0_*", "rq1_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst"]
modes = ["func", "bist"]
input_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["wr_data*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rd0_ready", "rd1_ready"]
modes = ["func", "bist"]
input_ns = [0.050, 0.715]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["bist_start"]
modes = ["func", "bist"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rd0_data*", "rd1_data*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.635]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["bist_busy", "bist_pass", "bist_fail*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.540]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.655]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rd0_ready", "rd1_ready"]
modes = ["shift"]
input_ns = [0.050, 3.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# BANK BENCH
# The bank driven alone, so that its BIST ports and the switch of its memory
# inputs are seen directly. The top's bench reads BIST results only when a run
# ends.
[[extra_bench]]
top = "ftb_bank_tb"
files = ["tb/ftb_bank_tb.sv"]
plusargs = ["+test=bist", "+test=bist +ram_fault=u_sram2", "+test=select"]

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
