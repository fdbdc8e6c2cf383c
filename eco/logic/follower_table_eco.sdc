# budgets from the release layout's arrivals, in ps from the clock edge at the registers
create_clock -name clk_core -period 904.2 [get_ports clk]
set_input_delay 200 -clock clk_core [all_inputs]
set_input_delay 300 -clock clk_core [get_ports {check* write*}]
set_output_delay 300 -clock clk_core [get_ports match]
