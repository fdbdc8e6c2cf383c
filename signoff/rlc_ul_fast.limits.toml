kind = "block"
kit = "asap7"
# a ceiling, not the size target: twice the planned 80,000 cells, since synthesis settings alone move the count by half
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# the specification's 3 mW a macro at 1105.92 MHz, scaled by 40/36 to 1228.8 MHz and rounded up
[power]
macro_mw.fakeregfile_64x64 = 3.34
macro_mw.fakeram7_2048x39 = 3.34
macro_mw.fakeram_256x128 = 3.34

# crossing bounds short of one clk_core period of the faster grade by more than the clock skew, which -ignore_clock_latency leaves out
[timing]
max_delay_ns = 0.75

# 1228.8 MHz, 40 times the 30.72 MHz sample rate, period rounded down
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "clk_l2"
modes = ["func"]
period_ns = 1.8084
uncertainty_ns = [0.010, 0.054]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.054]

# the port budgets are delays outside the block, so they keep their values in ps
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.810]
output_ns = [0.0, 0.810]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "pp_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "pdcp_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "ms_tick"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "cycles_per_pdu"
value = "bench_window_cycles / bench_window_pdus"
max = 8.0

# the outline of releases 1.0 and 1.1, kept so that the grade drops into the same place: die 277.884 x 222.750 um
[[goal]]
figure = "die_area_um2"
max = 61899.0

[[goal]]
figure = "die_width_um"
min = 277.88
max = 277.89

[[goal]]
figure = "die_height_um"
min = 222.74
max = 222.76
