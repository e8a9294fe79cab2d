name,figure,value
aurochs_fb,bench_bist_cycles,10253
aurochs_fb,bench_frame_cycles,3081
aurochs_fb,bench_lanes,32
aurochs_fb,bench_segment_latency,8
aurochs_fb,bench_workload_end_ns,380165
aurochs_fb,bench_workload_start_ns,1725
aurochs_fb,cell_area_um2,460086
aurochs_fb,core_area_um2,6.96659e+06
aurochs_fb,die_area_um2,7.0118e+06
aurochs_fb,excepted_endpoints,864
aurochs_fb,exceptions,36
aurochs_fb,frame_cycles_at_64_lanes,1540.5
aurochs_fb,hold_slack_ns,0.045019
aurochs_fb,max_delays_ns,8
aurochs_fb,period_ns,8
aurochs_fb,power_mw,178.942
aurochs_fb,setup_slack_ns,0.056772
aurochs_fb,synth_cells,19334
aurochs_fb,timed_endpoints,36251
aurochs_fb,wire_length_um,2.51644e+06
aurochs_fb-status_clear,bench_bist_cycles,10253
aurochs_fb-status_clear,bench_frame_cycles,3081
aurochs_fb-status_clear,bench_lanes,32
aurochs_fb-status_clear,bench_segment_latency,8
aurochs_fb-status_clear,bench_workload_end_ns,380165
aurochs_fb-status_clear,bench_workload_start_ns,1725
aurochs_fb-status_clear,cell_area_um2,461808
aurochs_fb-status_clear,core_area_um2,6.96659e+06
aurochs_fb-status_clear,die_area_um2,7.0118e+06
aurochs_fb-status_clear,excepted_endpoints,880
aurochs_fb-status_clear,exceptions,36
aurochs_fb-status_clear,frame_cycles_at_64_lanes,1540.5
aurochs_fb-status_clear,hold_slack_ns,0.045177
aurochs_fb-status_clear,max_delays_ns,8
aurochs_fb-status_clear,period_ns,8
aurochs_fb-status_clear,power_mw,179.407
aurochs_fb-status_clear,setup_slack_ns,0.053257
aurochs_fb-status_clear,synth_cells,19362
aurochs_fb-status_clear,timed_endpoints,36319
aurochs_fb-status_clear,wire_length_um,2.53732e+06
fb_gather,bench_bist_cycles,10253
fb_gather,bench_frame_cycles,3081
fb_gather,bench_lanes,32
fb_gather,bench_segment_latency,8
fb_gather,bench_workload_end_ns,380165
fb_gather,bench_workload_start_ns,1725
fb_gather,cell_area_um2,447226
fb_gather,core_area_um2,1.49212e+06
fb_gather,die_area_um2,1.50875e+06
fb_gather,excepted_endpoints,0
fb_gather,exceptions,12
fb_gather,hold_slack_ns,0.071356
fb_gather,period_ns,8
fb_gather,power_mw,39.3884
fb_gather,setup_slack_ns,0.195314
fb_gather,synth_cells,23139
fb_gather,timed_endpoints,30247
fb_gather,wire_length_um,1.81221e+06
