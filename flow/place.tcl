open_stage 2_floorplan $blocks slow

# PLACEMENT REGIONS
if {[info procs place_regions] ne ""} {
  place_regions
}

# PINS
# The placer drops its timing aim where it may float the ports (-skip_io), so a
# level whose pins were placed with its floorplan holds them instead.
set pin_option -skip_io
if {[info exists hold_pins] && $hold_pins} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
    }
  }
  set pin_option {}
}

# GLOBAL PLACEMENT
global_placement -timing_driven {*}$pin_option -density $place_density

# SCAN CHAINS
source $flow_dir/scan.tcl
stitch_scan_chains
if {[info procs release_regions] ne ""} {
  release_regions $first_placement_regions
}
global_placement -incremental -timing_driven {*}$pin_option -density $place_density
if {[info procs release_regions] ne ""} {
  release_regions
}

# REPAIR AND LEGALIZE
# Every port gets a buffer of its own, so that no port meets logic directly.
buffer_ports
estimate_parasitics -placement
repair_design
run_hook placement_repair
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end \
  > $reports_dir/place_setup_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports_dir/place_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_drv.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set summary [open $reports_dir/place_summary.txt w]
puts $summary "wns_ps [format %.1f $wns]"
puts $summary "tns_ps [format %.1f $tns]"
puts $summary "cells [llength [[ord::get_db_block] getInsts]]"
close $summary

write_db $build_dir/3_place.odb
write_verilog $build_dir/3_place.v
write_def $build_dir/3_place.def
