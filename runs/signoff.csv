name,figure,value
ictcp_tmo,bench_checks,47213
ictcp_tmo,bench_commit_offsets_covered,56
ictcp_tmo,bench_cycles,48645
ictcp_tmo,bench_frame_store_cycles,61767
ictcp_tmo,bench_hue_map_0_changed_pixels,465
ictcp_tmo,bench_hue_map_1_changed_pixels,475
ictcp_tmo,bench_latency_cycles,42
ictcp_tmo,bench_output_pixels,16384
ictcp_tmo,bench_pixels_per_kcycle,1000
ictcp_tmo,bench_workload_pixels,16384
ictcp_tmo,cell_area_um2,578856
ictcp_tmo,core_area_um2,2.73806e+06
ictcp_tmo,die_area_um2,3.02739e+06
ictcp_tmo,excepted_endpoints,16802
ictcp_tmo,exceptions,10
ictcp_tmo,hold_slack_ns,0.050347
ictcp_tmo,max_delays_ns,52.698
ictcp_tmo,period_ns,12.698
ictcp_tmo,power_mw,122.256
ictcp_tmo,setup_slack_ns,1.11396
ictcp_tmo,synth_cells,37930
ictcp_tmo,timed_endpoints,43986
ictcp_tmo,wire_length_um,2.84078e+06
