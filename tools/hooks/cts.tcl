# The tree builder spends skew on timing unless it is bounded. Half the 0.6 ns limit leaves the rest to routing and repair.
lappend cts(args) -max_skew 0.3

# The builder may delay one tap's tree behind another's to spare hold buffers, which put band L's registers
# 0.5 ns after band U's once the band trees carried the register banks' gates. Hold is left to repair.
lappend cts(args) -no_tree_balance

# Trunks keep to Metal4 and Metal5 in both routers
proc trunk_layers {nets} {
  set_net_routing -layers Metal4-Metal5 [lmap net $nets {$net getName}]
}
