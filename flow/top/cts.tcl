set design cmt_top
source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl

set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/cmt_bank/views"}]
set blocks [list $bank_views/cmt_bank]
open_stage 3_place $blocks {slow fast}

# BANK CLOCK GATES
# The placer leaves some ICGs beside their enable logic, up to two rows away
# from their bank. Each ICG is moved to the spine edge at its bank's clock pin,
# so that every bank is the same short wire behind its gate. Repair buffers the
# longer enable wire, which has most of a cycle.
foreach bank [find_instances $bank_master] {
  set clock_pin [$bank findITerm clk_core]
  set gate [[[$clock_pin getNet] getFirstOutput] getInst]
  set pin_box [$clock_pin getBBox]
  set bank_box [$bank getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [to_dbu [expr {[lindex $bank_halo 0] + 0.5}]]
  if {[$pin_box xMin] + [$pin_box xMax] > [$bank_box xMin] + [$bank_box xMax]} {
    set x [expr {[$bank_box xMax] + $gap}]
  } else {
    set x [expr {[$bank_box xMin] - $gap - [[$gate getMaster] getWidth]}]
  }
  $gate setLocation $x $y
}
detailed_placement

source $flow_dir/cts.tcl

# BANK BOUNDARY
set bank_cells [get_cells * -filter "ref_name == $bank_master"]
set bank_inputs [get_pins -of_objects $bank_cells -filter "direction == input"]
set bank_outputs [get_pins -of_objects $bank_cells -filter "direction == output"]
report_checks -path_delay max -group_path_count 8 -format end \
  -to [get_pins g_bank_clock*.u_bank_clock.u_clock_gate.*/ENA] > $reports_dir/cts_icg_enable.rpt
report_checks -path_delay max -format full_clock_expanded -digits 3 \
  -to [get_pins g_bank_clock*.u_bank_clock.u_clock_gate.*/ENA] >> $reports_dir/cts_icg_enable.rpt
report_checks -path_delay min -group_path_count 20 -format end -to $bank_inputs > $reports_dir/cts_bank_hold.rpt
report_checks -path_delay min -group_path_count 20 -format end -from $bank_outputs >> $reports_dir/cts_bank_hold.rpt
report_checks -path_delay max -group_path_count 20 -format end -to $bank_inputs > $reports_dir/cts_bank_setup.rpt
report_checks -path_delay max -group_path_count 20 -format end -from $bank_outputs >> $reports_dir/cts_bank_setup.rpt
