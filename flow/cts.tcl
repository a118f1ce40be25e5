# CLOCK TREE
# The platform's clock wire estimate is far above M5's, where the trunks run.
set_wire_rc -clock -layer M5
set tree_options {}
run_hook clock_tree_skew "tree built without a skew limit"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size 20 \
  {*}$tree_options
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew > $reports_dir/cts_skew.rpt
report_clock_latency > $reports_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports_dir/cts_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end > $reports_dir/cts_hold_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports_dir/cts_setup_paths.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build_dir/4_cts.odb
write_verilog $build_dir/4_cts.v
write_def $build_dir/4_cts.def
