# PLACEMENT REPAIR
# Setup repair goes on past a missed clock and closes every end within reach,
# not only the worst, so that a few far misses do not leave near ones unrepaired.
set_opt_config -close_reachable 1
