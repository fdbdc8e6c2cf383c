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
rlc_ul_eco,bench_drain_beats,1920
rlc_ul_eco,bench_drain_cycles,2038
rlc_ul_eco,bench_window_cycles,6196
rlc_ul_eco,bench_window_pdus,960
rlc_ul_eco,cell_area_um2,17639.3
rlc_ul_eco,core_area_um2,60822
rlc_ul_eco,cycles_per_pdu,6.45417
rlc_ul_eco,die_area_um2,61898.7
rlc_ul_eco,excepted_endpoints,84
rlc_ul_eco,exceptions,12
rlc_ul_eco,hold_slack_ns,0.006632
rlc_ul_eco,max_delays_ns,1.4
rlc_ul_eco,period_ns,0.9042
rlc_ul_eco,power_mw,158.314
rlc_ul_eco,setup_slack_ns,0.021935
rlc_ul_eco,synth_cells,74881
rlc_ul_eco,timed_endpoints,102852
rlc_ul_eco,wire_length_um,1.03068e+06
rlc_ul_fast,bench_drain_beats,1920
rlc_ul_fast,bench_drain_cycles,2015
rlc_ul_fast,bench_window_cycles,6404
rlc_ul_fast,bench_window_pdus,960
rlc_ul_fast,cell_area_um2,17615.7
rlc_ul_fast,core_area_um2,60822
rlc_ul_fast,cycles_per_pdu,6.67083
rlc_ul_fast,die_area_um2,61898.7
rlc_ul_fast,excepted_endpoints,84
rlc_ul_fast,exceptions,12
rlc_ul_fast,hold_slack_ns,0.00656
rlc_ul_fast,max_delays_ns,1.35
rlc_ul_fast,period_ns,0.8138
rlc_ul_fast,power_mw,173.489
rlc_ul_fast,setup_slack_ns,0.024146
rlc_ul_fast,synth_cells,72182
rlc_ul_fast,timed_endpoints,102912
rlc_ul_fast,wire_length_um,966603
rlc_ul_rules,bench_drain_beats,1920
rlc_ul_rules,bench_drain_cycles,2015
rlc_ul_rules,bench_window_cycles,6404
rlc_ul_rules,bench_window_pdus,960
rlc_ul_rules,cell_area_um2,18044.2
rlc_ul_rules,core_area_um2,60822
rlc_ul_rules,cycles_per_pdu,6.67083
rlc_ul_rules,die_area_um2,61898.7
rlc_ul_rules,excepted_endpoints,84
rlc_ul_rules,exceptions,12
rlc_ul_rules,hold_slack_ns,0.006435
rlc_ul_rules,max_delays_ns,1.35
rlc_ul_rules,period_ns,0.8138
rlc_ul_rules,power_mw,174.17
rlc_ul_rules,setup_slack_ns,0.021647
rlc_ul_rules,synth_cells,73328
rlc_ul_rules,timed_endpoints,103750
rlc_ul_rules,wire_length_um,963809
rlc_ul_spare,bench_drain_beats,1920
rlc_ul_spare,bench_drain_cycles,2015
rlc_ul_spare,bench_window_cycles,6404
rlc_ul_spare,bench_window_pdus,960
rlc_ul_spare,cell_area_um2,17500.3
rlc_ul_spare,core_area_um2,60822
rlc_ul_spare,cycles_per_pdu,6.67083
rlc_ul_spare,die_area_um2,61898.7
rlc_ul_spare,excepted_endpoints,84
rlc_ul_spare,exceptions,12
rlc_ul_spare,hold_slack_ns,0.004045
rlc_ul_spare,max_delays_ns,1.35
rlc_ul_spare,period_ns,0.8138
rlc_ul_spare,power_mw,174.136
rlc_ul_spare,setup_slack_ns,0.0238
rlc_ul_spare,synth_cells,72182
rlc_ul_spare,timed_endpoints,103296
rlc_ul_spare,wire_length_um,967797
