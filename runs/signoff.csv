name,figure,value
dcmp,bench_lane_pixels_per_kcycle,1000
dcmp,bench_link_beats_per_kcycle,1000
dcmp,bench_steady_end_ns,18313.1
dcmp,bench_steady_start_ns,13224.4
dcmp,bench_stream_bits_per_kpixel,7700
dcmp,cell_area_um2,5688.75
dcmp,core_area_um2,134386
dcmp,die_area_um2,135153
dcmp,excepted_endpoints,429
dcmp,exceptions,17
dcmp,hold_slack_ns,0.002638
dcmp,max_delays_ns,1.25
dcmp,period_ns,1.25
dcmp,power_mw,257.065
dcmp,setup_slack_ns,0.041247
dcmp,synth_cells,27340
dcmp,timed_endpoints,40040
dcmp,wire_length_um,476679
dcmp_slice,bench_lane_pixels_per_kcycle,1000
dcmp_slice,bench_link_beats_per_kcycle,1000
dcmp_slice,bench_steady_end_ns,18313.1
dcmp_slice,bench_steady_start_ns,13224.4
dcmp_slice,bench_stream_bits_per_kpixel,7700
dcmp_slice,cell_area_um2,3989.2
dcmp_slice,core_area_um2,13105.7
dcmp_slice,die_area_um2,13329.2
dcmp_slice,excepted_endpoints,12
dcmp_slice,exceptions,8
dcmp_slice,hold_slack_ns,0.00801
dcmp_slice,max_delays_ns,1.25
dcmp_slice,period_ns,1.25
dcmp_slice,power_mw,31.3779
dcmp_slice,setup_slack_ns,0.063371
dcmp_slice,synth_cells,25785
dcmp_slice,timed_endpoints,18117
dcmp_slice,wire_length_um,163871
