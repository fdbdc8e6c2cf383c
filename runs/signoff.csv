name,figure,value
rlc_ul,bench_drain_beats,1920
rlc_ul,bench_drain_cycles,2038
rlc_ul,bench_window_cycles,6196
rlc_ul,bench_window_pdus,960
rlc_ul,cell_area_um2,17452.9
rlc_ul,core_area_um2,60822
rlc_ul,cycles_per_pdu,6.45417
rlc_ul,die_area_um2,61898.7
rlc_ul,excepted_endpoints,84
rlc_ul,exceptions,12
rlc_ul,hold_slack_ns,0.006615
rlc_ul,max_delays_ns,1.4
rlc_ul,period_ns,0.9042
rlc_ul,power_mw,157.756
rlc_ul,setup_slack_ns,0.030703
rlc_ul,synth_cells,74329
rlc_ul,timed_endpoints,102072
rlc_ul,wire_length_um,965285
