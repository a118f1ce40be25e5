kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 1.0    # bank share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM POWER AT FULL ACTIVITY
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 1.6
fakeram7_128x64 = 0.9
fakeram7_64x28 = 0.3

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# OUTLINE
# Near square at 63% utilization of the die by the macros and the cells.
[[goal]]
figure = "die_area_um2"
max = 21500
