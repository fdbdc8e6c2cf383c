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

# a spread pass after the leaf sizing, with slower flavours of the clock buffers to hold back early
# groups and small buffers for macro twins, whose single pin a large buffer drives late
set clock_spread_steps 200
set clock_spread_levels 3
set clock_spread_masters {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_spread_small_masters {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}
