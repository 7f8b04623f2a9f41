name,figure,value
engine,bench_idle_end_ns,444431
engine,bench_idle_start_ns,419431
engine,bench_load_end_ns,39356
engine,bench_load_start_ns,26769
engine,bench_pass_cycles,2081
engine,bench_separation_cycles,12476
engine,cell_area_um2,141935
engine,core_area_um2,228139
engine,die_area_um2,238729
engine,excepted_endpoints,0
engine,exceptions,4
engine,hold_slack_ns,0.104618
engine,period_ns,12.5
engine,power_mw,16.5791
engine,setup_slack_ns,1.57818
engine,synth_cells,15724
engine,timed_endpoints,10010
engine,wire_length_um,409479
separator,bench_idle_end_ns,444431
separator,bench_idle_start_ns,419431
separator,bench_load_end_ns,39356
separator,bench_load_start_ns,26769
separator,bench_pass_cycles,2081
separator,bench_separation_cycles,12476
separator,cell_area_um2,169196
separator,core_area_um2,5.71987e+06
separator,die_area_um2,5.82357e+06
separator,excepted_endpoints,530
separator,exceptions,10
separator,hold_slack_ns,0.076873
separator,max_delays_ns,12.5
separator,period_ns,12.5
separator,power_mw,90.5656
separator,setup_slack_ns,0.776873
separator,synth_cells,7065
separator,timed_endpoints,9520
separator,wire_length_um,1.8284e+06
