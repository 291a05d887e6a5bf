# CLOCK TREE
# laypnr's tree builder spends skew on data paths unless a limit bounds it, and the port registers need the tree
# even to within 30 ps (5% of the mean or 30 ps at sign-off).
set cts_options [list -max_skew 30]
