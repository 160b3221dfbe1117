# Clock tree hook

# Bound the skew, because the router's tree builder otherwise spends skew on data paths,
# and the sign-off holds the port registers to 300 ps of the mean arrival.
lappend clock_tree_options -max_skew 0.15

