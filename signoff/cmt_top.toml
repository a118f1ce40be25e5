include = ["signoff/cmt_top.limits.toml", "signoff/cmt_top.power.toml"]
design = "designs/cmt_top.json"
# The constraint audit of the routed top ran past an hour, the time-out that
# the default patience gives it.
patience = 8

[files]
synth = "build/cmt_top/synth/cmt_top.v"
def = "build/cmt_top/6_final.def"
gds = "build/cmt_top/6_final.gds"

# PORT BUDGETS
# The specification's budgets bind first. This entry covers what they leave
# out: the clocks and resets, the scan ports in functional mode and the
# functional ports in shift, each at the requesters' figures.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SRAM MACROS
# The banks hold every SRAM, and each needs its entry at both levels.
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

# HARDENED BANK
[[macro]]
name = "cmt_bank"
lef = "build/cmt_bank/views/cmt_bank.lef"
gds = "build/cmt_bank/6_final.gds"
lib = { slow = "build/cmt_bank/views/cmt_bank_slow.lib", typical = "build/cmt_bank/views/cmt_bank_typical.lib", fast = "build/cmt_bank/views/cmt_bank_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cmt_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmt_top_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops after the floorplan and stitches the chains after global placement"

# CROSSINGS
# The shift mode is not searched for crossings, since it only shifts the chains.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_row_*.u_bank_*.scan_in", "u_bank_*.scan_in"]
modes = ["func"]
reason = "the first 32 scan inputs run straight to the banks' chain inputs, which feed only the scan data pins of the banks' flops; scan_en is held at 0 in functional mode, so no flop loads them there"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer in its own domain, which the core's holds three edges more"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.pending*"]
reason = "the register port's request flag, taken into the core by u_registers.u_pending_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.core_done*"]
reason = "the core's completion flag, taken back to the register port by u_cfg_port.u_done_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_*"]
reason = "held from the start of an access to its acknowledgment; the core reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_rdata*"]
reason = "held while the core's done flag is high; the register port loads them only once it sees the synchronized done flag"

[power]
workload = "test=workload"
