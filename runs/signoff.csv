name,figure,value
straw_trigger,bench_cycles,10947
straw_trigger,bench_hits_per_cycle,4
straw_trigger,bench_p2_ready_low_lane0,0
straw_trigger,bench_p2_ready_low_lane1,0
straw_trigger,bench_p2_ready_low_lane2,0
straw_trigger,bench_p2_ready_low_lane3,0
straw_trigger,bench_p2_ready_min,1
straw_trigger,bench_p2_window_cycles,1334
straw_trigger,bench_p3_ready_low_lane0,0
straw_trigger,bench_p3_ready_low_lane1,0
straw_trigger,bench_p3_ready_low_lane2,0
straw_trigger,bench_p3_ready_low_lane3,66
straw_trigger,bench_p3_window_cycles,445
straw_trigger,bench_window_end_ns,65202.9
straw_trigger,bench_window_start_ns,50576.1
straw_trigger,cell_area_um2,1.41363e+06
straw_trigger,core_area_um2,3.35514e+06
straw_trigger,die_area_um2,3.39572e+06
straw_trigger,excepted_endpoints,5750
straw_trigger,exceptions,16
straw_trigger,hold_slack_ns,0.113869
straw_trigger,max_delays_ns,7
straw_trigger,period_ns,7.142
straw_trigger,power_mw,105.865
straw_trigger,setup_slack_ns,0.237896
straw_trigger,synth_cells,143187
straw_trigger,timed_endpoints,49580
straw_trigger,wire_length_um,4.3013e+06
