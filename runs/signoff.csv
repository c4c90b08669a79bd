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
ictcp_tmo-eco1,bench_checks,43059
ictcp_tmo-eco1,bench_commit_offsets_covered,56
ictcp_tmo-eco1,bench_cycles,42045
ictcp_tmo-eco1,bench_frame_store_cycles,53457
ictcp_tmo-eco1,bench_gamut_apb_recovery_ns,179.9
ictcp_tmo-eco1,bench_gamut_frames,4
ictcp_tmo-eco1,bench_gamut_frames_checked,4
ictcp_tmo-eco1,bench_gamut_pix_reset_kept,43
ictcp_tmo-eco1,bench_gamut_pix_reset_updated,19
ictcp_tmo-eco1,bench_gamut_reads,4
ictcp_tmo-eco1,bench_hue_map_0_changed_pixels,465
ictcp_tmo-eco1,bench_hue_map_1_changed_pixels,475
ictcp_tmo-eco1,bench_latency_cycles,42
ictcp_tmo-eco1,bench_output_pixels,16385
ictcp_tmo-eco1,bench_pixels_per_kcycle,1000
ictcp_tmo-eco1,bench_workload_pixels,16384
ictcp_tmo-eco1,cell_area_um2,584249
ictcp_tmo-eco1,core_area_um2,2.73806e+06
ictcp_tmo-eco1,die_area_um2,3.02739e+06
ictcp_tmo-eco1,excepted_endpoints,16946
ictcp_tmo-eco1,exceptions,10
ictcp_tmo-eco1,hold_slack_ns,0.050224
ictcp_tmo-eco1,max_delays_ns,52.698
ictcp_tmo-eco1,period_ns,12.698
ictcp_tmo-eco1,power_mw,123.955
ictcp_tmo-eco1,setup_slack_ns,0.508733
ictcp_tmo-eco1,synth_cells,38215
ictcp_tmo-eco1,timed_endpoints,44464
ictcp_tmo-eco1,wire_length_um,2.90885e+06
ictcp_tmo_compact,bench_checks,43059
ictcp_tmo_compact,bench_commit_offsets_covered,56
ictcp_tmo_compact,bench_cycles,42045
ictcp_tmo_compact,bench_frame_store_cycles,53457
ictcp_tmo_compact,bench_gamut_apb_recovery_ns,179.9
ictcp_tmo_compact,bench_gamut_frames,4
ictcp_tmo_compact,bench_gamut_frames_checked,4
ictcp_tmo_compact,bench_gamut_pix_reset_kept,43
ictcp_tmo_compact,bench_gamut_pix_reset_updated,19
ictcp_tmo_compact,bench_gamut_reads,4
ictcp_tmo_compact,bench_hue_map_0_changed_pixels,465
ictcp_tmo_compact,bench_hue_map_1_changed_pixels,475
ictcp_tmo_compact,bench_latency_cycles,42
ictcp_tmo_compact,bench_output_pixels,16385
ictcp_tmo_compact,bench_pixels_per_kcycle,1000
ictcp_tmo_compact,bench_workload_pixels,16384
ictcp_tmo_compact,cell_area_um2,591748
ictcp_tmo_compact,core_area_um2,2.68632e+06
ictcp_tmo_compact,die_area_um2,2.7448e+06
ictcp_tmo_compact,excepted_endpoints,16948
ictcp_tmo_compact,exceptions,10
ictcp_tmo_compact,hold_slack_ns,0.051678
ictcp_tmo_compact,max_delays_ns,52.698
ictcp_tmo_compact,period_ns,12.698
ictcp_tmo_compact,power_mw,122.882
ictcp_tmo_compact,setup_slack_ns,1.01988
ictcp_tmo_compact,synth_cells,38437
ictcp_tmo_compact,timed_endpoints,44502
ictcp_tmo_compact,wire_length_um,2.84881e+06
