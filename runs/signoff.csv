name,figure,value
dbf,bench_steady_end_ns,109025
dbf,bench_steady_start_ns,19425
dbf,bench_throughput_mpairs_per_s,80
dbf,cell_area_um2,373429
dbf,core_area_um2,3.17054e+06
dbf,die_area_um2,4.31694e+06
dbf,excepted_endpoints,1172
dbf,exceptions,14
dbf,hold_slack_ns,0.138139
dbf,max_delays_ns,10
dbf,period_ns,12.5
dbf,power_mw,81.5983
dbf,setup_slack_ns,0.179637
dbf,synth_cells,32876
dbf,timed_endpoints,29159
dbf,wire_length_um,1.47648e+06
dbf-1.1,bench_steady_end_ns,109025
dbf-1.1,bench_steady_start_ns,19425
dbf-1.1,bench_throughput_mpairs_per_s,80
dbf-1.1,cell_area_um2,373448
dbf-1.1,core_area_um2,3.17054e+06
dbf-1.1,die_area_um2,4.31694e+06
dbf-1.1,excepted_endpoints,1172
dbf-1.1,exceptions,14
dbf-1.1,hold_slack_ns,0.138139
dbf-1.1,max_delays_ns,10
dbf-1.1,period_ns,12.5
dbf-1.1,power_mw,81.599
dbf-1.1,setup_slack_ns,0.179936
dbf-1.1,synth_cells,32453
dbf-1.1,timed_endpoints,29159
dbf-1.1,wire_length_um,1.47772e+06
dbf-1.3,bench_steady_end_ns,109025
dbf-1.3,bench_steady_start_ns,19425
dbf-1.3,bench_throughput_mpairs_per_s,80
dbf-1.3,cell_area_um2,376393
dbf-1.3,core_area_um2,3.17054e+06
dbf-1.3,die_area_um2,4.31694e+06
dbf-1.3,excepted_endpoints,1172
dbf-1.3,exceptions,14
dbf-1.3,hold_slack_ns,0.138159
dbf-1.3,max_delays_ns,10
dbf-1.3,period_ns,12.5
dbf-1.3,power_mw,81.6013
dbf-1.3,setup_slack_ns,0.179862
dbf-1.3,synth_cells,32453
dbf-1.3,timed_endpoints,29159
dbf-1.3,wire_length_um,1.47894e+06
dbf-1.4,bench_steady_end_ns,109025
dbf-1.4,bench_steady_start_ns,19425
dbf-1.4,bench_throughput_mpairs_per_s,80
dbf-1.4,cell_area_um2,376393
dbf-1.4,core_area_um2,3.17054e+06
dbf-1.4,die_area_um2,4.31694e+06
dbf-1.4,excepted_endpoints,1172
dbf-1.4,exceptions,14
dbf-1.4,hold_slack_ns,0.137788
dbf-1.4,max_delays_ns,10
dbf-1.4,period_ns,12.5
dbf-1.4,power_mw,81.6069
dbf-1.4,setup_slack_ns,0.167935
dbf-1.4,synth_cells,33103
dbf-1.4,timed_endpoints,29163
dbf-1.4,wire_length_um,1.48466e+06
dbf-1.5,bench_steady_end_ns,109025
dbf-1.5,bench_steady_start_ns,19425
dbf-1.5,bench_throughput_mpairs_per_s,80
dbf-1.5,cell_area_um2,376393
dbf-1.5,core_area_um2,3.17054e+06
dbf-1.5,die_area_um2,4.31694e+06
dbf-1.5,excepted_endpoints,1172
dbf-1.5,exceptions,14
dbf-1.5,hold_slack_ns,0.137812
dbf-1.5,max_delays_ns,10
dbf-1.5,period_ns,12.5
dbf-1.5,power_mw,81.6072
dbf-1.5,setup_slack_ns,0.167746
dbf-1.5,synth_cells,32650
dbf-1.5,timed_endpoints,29163
dbf-1.5,wire_length_um,1.48569e+06
dbf512,bench_steady_end_ns,109025
dbf512,bench_steady_start_ns,19425
dbf512,bench_throughput_mpairs_per_s,80
dbf512,cell_area_um2,400458
dbf512,core_area_um2,4.77218e+06
dbf512,die_area_um2,6.20851e+06
dbf512,excepted_endpoints,1174
dbf512,exceptions,14
dbf512,hold_slack_ns,0.135677
dbf512,max_delays_ns,10
dbf512,period_ns,12.5
dbf512,power_mw,102.463
dbf512,setup_slack_ns,0.436027
dbf512,synth_cells,33342
dbf512,timed_endpoints,30533
dbf512,wire_length_um,1.81686e+06
dbf512-1.1,bench_steady_end_ns,109025
dbf512-1.1,bench_steady_start_ns,19425
dbf512-1.1,bench_throughput_mpairs_per_s,80
dbf512-1.1,cell_area_um2,400458
dbf512-1.1,core_area_um2,4.77218e+06
dbf512-1.1,die_area_um2,6.20851e+06
dbf512-1.1,excepted_endpoints,1174
dbf512-1.1,exceptions,14
dbf512-1.1,hold_slack_ns,0.135677
dbf512-1.1,max_delays_ns,10
dbf512-1.1,period_ns,12.5
dbf512-1.1,power_mw,102.464
dbf512-1.1,setup_slack_ns,0.435928
dbf512-1.1,synth_cells,33459
dbf512-1.1,timed_endpoints,30533
dbf512-1.1,wire_length_um,1.81735e+06
dbf512-90,bench_steady_end_ns,96901.4
dbf512-90,bench_steady_start_ns,17264.9
dbf512-90,bench_throughput_mpairs_per_s,90.01
dbf512-90,cell_area_um2,409540
dbf512-90,core_area_um2,4.77218e+06
dbf512-90,die_area_um2,6.20851e+06
dbf512-90,excepted_endpoints,1174
dbf512-90,exceptions,14
dbf512-90,hold_slack_ns,0.134588
dbf512-90,max_delays_ns,10
dbf512-90,period_ns,11.11
dbf512-90,power_mw,110.525
dbf512-90,setup_slack_ns,0.915149
dbf512-90,synth_cells,35180
dbf512-90,timed_endpoints,30533
dbf512-90,wire_length_um,1.82795e+06
dbf512-90-1.1,bench_steady_end_ns,96901.4
dbf512-90-1.1,bench_steady_start_ns,17264.9
dbf512-90-1.1,bench_throughput_mpairs_per_s,90.01
dbf512-90-1.1,cell_area_um2,409540
dbf512-90-1.1,core_area_um2,4.77218e+06
dbf512-90-1.1,die_area_um2,6.20851e+06
dbf512-90-1.1,excepted_endpoints,1174
dbf512-90-1.1,exceptions,14
dbf512-90-1.1,hold_slack_ns,0.134588
dbf512-90-1.1,max_delays_ns,10
dbf512-90-1.1,period_ns,11.11
dbf512-90-1.1,power_mw,110.526
dbf512-90-1.1,setup_slack_ns,0.915149
dbf512-90-1.1,synth_cells,36669
dbf512-90-1.1,timed_endpoints,30533
dbf512-90-1.1,wire_length_um,1.82865e+06
