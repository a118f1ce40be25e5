read_db $build_dir/[expr {[info exists final_source] ? $final_source : "5_route"}].odb

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# PARASITICS
# The kit's extraction rules hold a single model, so one SPEF serves the slow
# and the fast corner alike.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
