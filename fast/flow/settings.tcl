# setup repair goes on past the worst end, so that ends within reach still close
set_opt_config -close_reachable 1

# a tree balanced without skew on purpose, which repair then keeps: at 813.8 ps the builder spent
# its 30 ps limit and more on timing (52.7 ps of skew at the tree), over the 30 ps that the clocks allow
set clock_skew 0

# the eco stage sizes whole clock branches as well as leaves
set clock_subtree_sizing 1

# every port keeps a buffer of its own: the repair of the critical pdcp_ready path had hung two gates
# straight on the port, which sign-off's electrical check refuses
set_opt_config -keep_port_buffers 1
