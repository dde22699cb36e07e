name,figure,value
trk_slice,bench_aid_latency_cycles,17
trk_slice,bench_bin_rotators,1
trk_slice,bench_pilot_dump_cycles,15.989
trk_slice,cell_area_um2,1.00632e+06
trk_slice,core_area_um2,2.14527e+06
trk_slice,die_area_um2,2.21202e+06
trk_slice,excepted_endpoints,31872
trk_slice,exceptions,6
trk_slice,hold_slack_ns,0.048443
trk_slice,max_delays_ns,8.333
trk_slice,period_ns,8.333
trk_slice,power_mw,40.2043
trk_slice,setup_slack_ns,0.078798
trk_slice,synth_cells,105251
trk_slice,timed_endpoints,72985
trk_slice,wire_length_um,2.93288e+06
trk_top,bench_aid_latency_cycles,17
trk_top,bench_bin_rotators,1
trk_top,bench_pilot_dump_cycles,15.989
trk_top,cell_area_um2,331106
trk_top,core_area_um2,1.23835e+07
trk_top,die_area_um2,1.45605e+07
trk_top,excepted_endpoints,11386
trk_top,exceptions,14
trk_top,hold_slack_ns,0.056493
trk_top,max_delays_ns,8.333
trk_top,period_ns,8.333
trk_top,pilot_throughput,15.989
trk_top,power_mw,183.685
trk_top,setup_slack_ns,0.269286
trk_top,synth_cells,13645
trk_top,timed_endpoints,25705
trk_top,wire_length_um,2.2178e+06
