name,figure,value
dbf,bench_steady_end_ns,109025
dbf,bench_steady_start_ns,19425
dbf,bench_throughput_mpairs_per_s,80
dbf,cell_area_um2,370630
dbf,core_area_um2,3.32686e+06
dbf,die_area_um2,4.48567e+06
dbf,excepted_endpoints,1168
dbf,exceptions,14
dbf,hold_slack_ns,0.053681
dbf,max_delays_ns,10
dbf,period_ns,12.5
dbf,power_mw,81.8757
dbf,setup_slack_ns,0.331461
dbf,synth_cells,30986
dbf,timed_endpoints,29157
dbf,wire_length_um,1.48279e+06
