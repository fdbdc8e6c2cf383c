# budgets from the release layout's arrivals, in ps from the clock edge at the registers
create_clock -name clk_core -period 904.2 [get_ports clk]
set_input_delay 100 -clock clk_core [all_inputs]
set_input_delay 500 -clock clk_core [get_ports {lower_next* mode_next* walking_next}]
set_output_delay 750 -clock clk_core [get_ports r3_drop_n_after]
