# setup repair goes on past the worst end, so that ends within reach still close
set_opt_config -close_reachable 1
