source fast/flow/settings.tcl

# in shift, scan_clk drives both trees, and the grade's clk_l2 tree stood 18 ps ahead of clk_core's
set clock_root_balance 1
