# The layout tool evens out standing clock trees within the tree stage's skew bound. In the tree stage's
# own session it changed nothing, so the repair stage does it on the saved trees.
proc even_clock_trees {} {
  repair_clock_tree -max_skew 0.3
}

# Trunks keep to Metal4 and Metal5 in both routers, also those that the evening out adds
proc trunk_layers {nets} {
  set_net_routing -layers Metal4-Metal5 [lmap net $nets {$net getName}]
}
