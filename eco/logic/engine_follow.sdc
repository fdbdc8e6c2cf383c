# budgets from the release layout's arrivals, in ps from the clock edge at the registers
create_clock -name clk_core -period 904.2 [get_ports clk]
set_input_delay 200 -clock clk_core [all_inputs]
set_input_delay 600 -clock clk_core [get_ports {reserve_next follow_match}]
set_output_delay 200 -clock clk_core [get_ports {reserve_d reason_d}]
set_output_delay 650 -clock clk_core [get_ports {follow_check chain_write}]
