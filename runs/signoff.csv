name,figure,value
straw_trigger,bench_cycles,9578
straw_trigger,bench_hits_per_cycle,4
straw_trigger,bench_window_end_ns,62203.2
straw_trigger,bench_window_start_ns,47576.4
straw_trigger,cell_area_um2,1.37765e+06
straw_trigger,core_area_um2,3.21692e+06
straw_trigger,die_area_um2,3.27223e+06
straw_trigger,excepted_endpoints,5594
straw_trigger,exceptions,16
straw_trigger,hold_slack_ns,0.081949
straw_trigger,max_delays_ns,7
straw_trigger,period_ns,7.142
straw_trigger,power_mw,113.58
straw_trigger,setup_slack_ns,-1.03404
straw_trigger,synth_cells,134657
straw_trigger,timed_endpoints,46734
straw_trigger,wire_length_um,4.22072e+06
