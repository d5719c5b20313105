# Clock tree settings of the layout tool

# Keep the trunk on the upper layers, where it crosses the macros.
set_net_routing -layers $::env(CTS_TRUNK_LAYERS) [get_nets $trunk_nets]

# Bound the skew, or the tree builder spends it on setup and breaks the skew limit.
lappend tree_options -max_skew $::env(CTS_MAX_SKEW)
