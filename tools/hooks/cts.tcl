# The tree builder spends skew on timing unless it is bounded. Half the 0.6 ns limit leaves the rest to routing and repair.
lappend cts(args) -max_skew 0.3

# Trunks keep to Metal4 and Metal5 in both routers
proc trunk_layers {nets} {
  set_net_routing -layers Metal4-Metal5 [lmap net $nets {$net getName}]
}
