# MODE
# The mode files set cmt_mode before they source this file. Read alone, it is the
# layout's view: functional clocks with scan_en and scan_mode left free, so that
# shift paths get hold repair.
if {![info exists cmt_mode]} {
  set cmt_mode flow
}
set shift [expr {$cmt_mode eq "shift"}]

proc cmt_ports {pattern direction} {
  get_ports -quiet -filter "direction == $direction" $pattern
}

# CASE ANALYSIS
if {$cmt_mode eq "func"} {
  # Functional mode: scan shift and the test bypasses are off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: resets and clock gates run as in the mission.
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$shift} {
  # Shift mode: every scan flop loads from its chain.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: synchronized resets held inactive and clock gates open.
  set_case_analysis 1 [get_ports scan_mode]
}

# CLOCK CLK_CORE
set core_period [expr {$shift ? 10000 : 714}]
create_clock -name clk_core -period $core_period [get_ports clk_core]

# CLOCK CLK_CFG
set cfg_period [expr {$shift ? 10000 : 4000}]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [cmt_ports rq_* output]
set_load 8 [cmt_ports dma_* output]
set_load 4 [cmt_ports cfg_* output]
set_load 4 [cmt_ports scan_* output]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# REQUESTER PORTS (CLK_CORE)
set_input_delay {*}$core_outside -max 290 [cmt_ports rq_* input]
set_input_delay {*}$core_outside -min 0 [cmt_ports rq_* input]
set_output_delay {*}$core_outside -max 290 [cmt_ports rq_* output]
set_output_delay {*}$core_outside -min 0 [cmt_ports rq_* output]

# DMA PORT (CLK_CORE)
set_input_delay {*}$core_outside -max 360 [cmt_ports dma_* input]
set_input_delay {*}$core_outside -min 0 [cmt_ports dma_* input]
set_output_delay {*}$core_outside -max 360 [cmt_ports dma_* output]
set_output_delay {*}$core_outside -min 0 [cmt_ports dma_* output]

# REGISTER PORT (CLK_CFG)
set_input_delay {*}$cfg_outside -max 1800 [cmt_ports cfg_* input]
set_input_delay {*}$cfg_outside -min 0 [cmt_ports cfg_* input]
set_output_delay {*}$cfg_outside -max 1800 [cmt_ports cfg_* output]
set_output_delay {*}$cfg_outside -min 0 [cmt_ports cfg_* output]

# TEST PORTS
# The last chain belongs to the register port and shifts on clk_cfg; every
# other chain shifts on clk_core.
set cfg_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set scan_data_in [get_ports {scan_in[*]}]
set scan_data_out [get_ports {scan_out[*]}]
set scan_budget [expr {$shift ? 3000 : 290}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set cfg_scan_budget [expr {$shift ? 3000 : 1800}]
set_input_delay {*}$cfg_outside -max $cfg_scan_budget [get_ports "scan_in\[$cfg_chain\]"]
set_input_delay {*}$cfg_outside -min 0 [get_ports "scan_in\[$cfg_chain\]"]
set_output_delay {*}$cfg_outside -max $cfg_scan_budget [get_ports "scan_out\[$cfg_chain\]"]
set_output_delay {*}$cfg_outside -min 0 [get_ports "scan_out\[$cfg_chain\]"]

set scan_controls [get_ports {scan_en scan_mode}]
if {$cmt_mode eq "flow"} {
  set_input_delay {*}$core_outside -max 290 $scan_controls
  set_input_delay {*}$core_outside -min 0 $scan_controls
  # scan_mode is a static test pin: both sign-off modes fix it by case analysis,
  # and it is set with both clocks stopped, 10 ns ahead of the first edge of a
  # test, as the integration notes require (section "Scan"). The scan capture
  # simulation fails on any change of it after the first edge. Left free in the
  # layout's view so that the test paths get buffers, it would otherwise be timed
  # as a clk_core input into the clk_cfg reset and clock-gate logic, which no
  # operation uses.
  set_false_path -from [get_ports scan_mode]
  # The integration notes (section "Scan") hold the tester to four core periods
  # for scan_en and the chain ends around each shift and capture edge, and to no
  # change before the clock insertion after an edge, so the layout gets four for
  # setup and keeps hold at the launch edge. The scan capture simulation drops
  # and raises scan_en exactly four periods ahead of an edge and fails on a
  # tighter spacing. The chains' setup then still shows in the bank's timing
  # views.
  set_multicycle_path 4 -setup -from [concat $scan_controls $scan_data_in]
  # As above, for hold.
  set_multicycle_path 3 -hold -from [concat $scan_controls $scan_data_in]
  # As above, for the chain ends.
  set_multicycle_path 4 -setup -to $scan_data_out
  # As above, for hold at the chain ends.
  set_multicycle_path 3 -hold -to $scan_data_out
  # As above, for scan_en into the register port's chain, which shifts on
  # clk_cfg. It is held as long there, so the core period that bounds the
  # register port's crossing does not apply to it.
  set_max_delay [expr {4 * $core_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_cfg]
} elseif {$cmt_mode eq "func"} {
  # Scan data carries nothing in functional operation; its setup is judged
  # at 10 ns in shift mode, and hold is kept here.
  set_false_path -setup -from $scan_data_in
  # As above, for the chain ends.
  set_false_path -setup -to $scan_data_out
}

# RESETS
# rst_core_n and rst_cfg_n assert asynchronously and are released through the
# two-stage synchronizers, so they are bounded to one period of their clock
# and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# As above, for the register port's reset.
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]
# As above: no hold check on the asynchronous resets.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# CROSSINGS CLK_CORE <-> CLK_CFG
# The register port's request and acknowledge cross through two-flop
# synchronizers, and address, write data and read data are held stable across
# the handshake. Each crossing is bounded to one core period, so the held words
# settle before the synchronized flag that qualifies them, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# As above, from the core side back to the register port.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# As above: no hold check across the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# As above, in the other direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
