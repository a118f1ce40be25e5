# OUTLINE
# The die follows from the bank's size: two columns of banks either side of the
# spine, rows at most a channel apart, and margins for the pins. A 90 um spine
# overflowed global routing between rows 0 and 2 (8.8% of the die over
# capacity), and 112 um leaves every edge with free tracks.
set spine_width 112.0
set channel_limit 10.0
set edge_margin {4.968 9.216}         ;# x y, on a 0.192 um step
set core_margin 1.08
set bank_master cmt_bank
set bank_halo {1.08 1.08}
set east_orientation MY

# ROWS AND TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_layers {M8 M9}
# The platform gives M8 and M9 no resistance, so the extraction rules' values stand in.
set power_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# PINS
# Each side gets a window centred on the spine, shared out from west to east
# among its groups by their pin counts. Each requester port keeps its pins
# together, so that its ingress and response register stay compact; the clock,
# reset, register and scan pins sit in the middle. The south window stays within
# the spine, since pins below a bank column reach the spine only through the
# narrow strip under the banks, and takes M3 as well to hold its 2,000 pins.
set pin_windows {
  south {108.0 {rq_snd_*} {rq_rcv_*} {clk_core clk_cfg rst_core_n rst_cfg_n cfg_* scan_*} {rq_cpl_*} {rq_key_*}}
  north {90.0 {dma_*}}
}
set pin_layers {M3 M5 M7}

# POWER
set bump_pitch 50.0
set bump_pad 16.0

# SCAN
set scan_chain_limit 2200                ;# about 2,000 flops a chain
set scan_domains {clk_core {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47 48 49 50 51 52 53 54 55 56 57 58 59 60 61 62} clk_cfg {63}}
set scan_column_width 10.0
set scan_skip {*stage1*}

# PLACEMENT
set place_density 0.60
set ingress_band 40.0                ;# height of the ingress region at the south end
set synchronizer_box 6.0            ;# side of the DMA port's reset synchronizer's region
set synchronizer_inset 42.0         ;# its distance from the north edge, past the pins' band
set station_band_margin 6.0          ;# station regions reach this far past the request pins
set first_placement_regions station_*  ;# released before the second global placement

# CLOCK TREE AND REPAIR
# LVT buffers, as in the bank: every picosecond of insertion delay costs a
# tenth of itself in derates on each port path, which has no common clock
# path with the reference register.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_skew_limit 30
set setup_margin 0
set hold_margin 5

# ROUTING
# The top's detailed routing stood at about 190 violations from its 8th to its
# 16th iteration, so it stops at the 20th and leaves the rest to the ECO stage.
set detail_route_iterations 20
# The long spine wires run on M5 and M7, which keep more of their tracks.
set routing_adjustments {M2-M4 0.25 M5-M7 0.10}
