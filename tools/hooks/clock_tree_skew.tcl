# CLOCK TREE SKEW
# The router's tree builder spends skew on data paths unless a limit bounds it,
# so the stage's limit goes with the tree options.
lappend tree_options -max_skew $clock_skew_limit
