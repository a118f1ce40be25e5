# MODE
# The mode files set cmt_mode before they source this file. Read alone, it is the
# layout's view: the functional clock with scan_en left free, so that shift
# paths get hold repair. cmt_bank_views is set for the bank's timing views.
if {![info exists cmt_mode]} {
  set cmt_mode flow
}
set shift [expr {$cmt_mode eq "shift"}]

proc cmt_ports {patterns direction} {
  get_ports -quiet -filter "direction == $direction" $patterns
}

# CASE ANALYSIS
if {$cmt_mode eq "func"} {
  # Functional mode: scan shift is off.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$shift} {
  # Shift mode: every scan flop loads from its chain.
  set_case_analysis 1 [get_ports scan_en]
}

# CLOCK CLK_CORE
set core_period [expr {$shift ? 10000 : 714}]
create_clock -name clk_core -period $core_period [get_ports clk_core]

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
# As above, for the late side.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
# Their setup and hold checks take the same 10%, which the delay derate leaves out.
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
# The timing views are written without drivers, since the model would count
# the clock port's driver into every arc.
if {![info exists cmt_bank_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# REQUEST PINS
# Driven by the station register beside the bank and read by the tag and table
# SRAM addresses in the same cycle.
set request_pins [get_ports {req_*}]
set_input_delay {*}$outside -max 150 $request_pins
set_input_delay {*}$outside -min 0 $request_pins

# REGISTERED INPUTS
set registered_inputs [cmt_ports {rst_core_n rsp_free* rd_allow rdata* wb_allow wb_done cmd_* inj_*} input]
set_input_delay {*}$outside -max 480 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

# REGISTERED OUTPUTS
set registered_outputs [cmt_ports {issue_credit rsp_* rd_* wb_* inj_done err_* ready busy cmd_busy} output]
set_output_delay {*}$outside -max 480 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# TEST PINS
set scan_data_in [get_ports {scan_in[*]}]
set scan_data_out [get_ports {scan_out[*]}]
set scan_budget [expr {$shift ? 4000 : 480}]
set_input_delay {*}$outside -max $scan_budget $scan_data_in
set_input_delay {*}$outside -min 0 $scan_data_in
set_output_delay {*}$outside -max $scan_budget $scan_data_out
set_output_delay {*}$outside -min 0 $scan_data_out
if {$cmt_mode eq "flow"} {
  set_input_delay {*}$outside -max 480 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  # The integration notes (section "Scan") hold the tester to four core periods
  # for scan_en and the chain ends around each shift and capture edge, and to no
  # change before the clock insertion after an edge, so the layout gets four for
  # setup and keeps hold at the launch edge. The scan capture simulation drops
  # and raises scan_en exactly four periods ahead of an edge and fails on a
  # tighter spacing. The chains' setup then still shows in the timing views.
  set_multicycle_path 4 -setup -from [concat [get_ports scan_en] $scan_data_in]
  # As above, for hold.
  set_multicycle_path 3 -hold -from [concat [get_ports scan_en] $scan_data_in]
  # As above, for the chain ends.
  set_multicycle_path 4 -setup -to $scan_data_out
  # As above, for hold at the chain ends.
  set_multicycle_path 3 -hold -to $scan_data_out
} elseif {$cmt_mode eq "func"} {
  # Scan data carries nothing in functional operation; its setup is judged
  # at 10 ns in shift mode, and hold is kept here.
  set_false_path -setup -from $scan_data_in
  # As above, for the chain ends.
  set_false_path -setup -to $scan_data_out
}
