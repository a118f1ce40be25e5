# EXTRACTION FOR TIMING
# The router hands its extraction to the timer directly, and a fault of the
# layout only warns.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
