# OUTLINE
# The core is the square that holds the cells, with scan flops, and the macros
# at the target utilization. Repair adds a few percent after the floorplan.
set utilization_target 63.0
set repair_growth 1.03
set outline_grid 0.27                ;# row height, five sites
set core_margin 1.08

# MACROS
set macro_halo {2.16 1.08}           ;# x y keep-out
set macro_channel 6.48               ;# routing channel between macro columns
set macro_stack_gap 0.48             ;# between stacked macros, for the pin wires at their edges
set decoder_band 10.0                ;# least height between the data row and the north macros
set macro_orientation MY             ;# fakeram pins face east

# ROWS AND TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14

# ROUTING
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set supply_pin_layer M6
set power_layer_resistance {}

# PINS
set pin_layers {M4 M6}
set pin_margin 2.0
# South to north, each group in the direction of its bus in the spine. A port
# goes to the first group with a pattern that matches its bus name, and within a
# group the patterns set the order.
set pin_groups {
  response {rsp_* issue_credit}
  request {req_*}
  control {clk_core rst_core_n cmd_* inj_* err_* ready busy scan_*}
  read_data {rdata rdata_*}
  host {rd_* wb_*}
}

# SCAN
set scan_chain_limit 2200                ;# about 2,000 flops a chain
set scan_domains {clk_core {0 1 2 3}}
set scan_column_width 10.0
set scan_skip {*stage1*}

# PLACEMENT
set place_density 0.68

# CLOCK TREE AND REPAIR
# LVT buffers take the insertion delay from about 360 to 220 ps at the slow
# corner, which the top's balancing delay and its port paths pay again.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_skew_limit 30
set setup_margin 10
set hold_margin 10

# ROUTING
set routing_adjustments {M2-M6 0.25}
