include = "signoff/cmt_bank.limits.toml"
design = "designs/cmt_bank.json"

[files]
synth = "build/cmt_bank/synth/cmt_bank.v"
def = "build/cmt_bank/6_final.def"
gds = "build/cmt_bank/6_final.gds"

# PORT BUDGETS
# Derived from the top's floorplan; the constraints document gives the derivation.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SRAM MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cmt_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmt_bank_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops after the floorplan and stitches the chains after global placement"

[power]
workload = "test=workload"
