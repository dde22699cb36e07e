name,figure,value
trk_slice,bench_bin_rotators,1
trk_slice,bench_pilot_dump_cycles,15.989
trk_slice,cell_area_um2,1.06713e+06
trk_slice,core_area_um2,2.14406e+06
trk_slice,die_area_um2,2.21079e+06
trk_slice,excepted_endpoints,31632
trk_slice,exceptions,6
trk_slice,hold_slack_ns,0.04061
trk_slice,max_delays_ns,8.333
trk_slice,period_ns,8.333
trk_slice,power_mw,58.0377
trk_slice,setup_slack_ns,-1.22106
trk_slice,synth_cells,104416
trk_slice,timed_endpoints,72849
trk_slice,wire_length_um,3.05483e+06
