name,figure,value
dvina_imd,bench_boundary_cycles,371
dvina_imd,bench_cycles_per_mb,384
dvina_imd,cell_area_um2,23799.7
dvina_imd,core_area_um2,85102.9
dvina_imd,die_area_um2,86444.2
dvina_imd,excepted_endpoints,0
dvina_imd,exceptions,1
dvina_imd,hold_slack_ns,0.004149
dvina_imd,period_ns,1.176
dvina_imd,power_mw,141.084
dvina_imd,setup_slack_ns,0.039665
dvina_imd,synth_cells,135899
dvina_imd,timed_endpoints,157064
dvina_imd,wire_length_um,1.29746e+06
dvina_imd_eco,bench_boundary_cycles,358
dvina_imd_eco,bench_boundary_latency_cycles,2372
dvina_imd_eco,bench_boundary_latency_cycles_dense_transform,2372
dvina_imd_eco,bench_cycles_per_mb,391.7
dvina_imd_eco,bench_cycles_per_mb_rate_16x16_lossless,373.5
dvina_imd_eco,bench_cycles_per_mb_rate_16x16_lossless_cavlc,382.4
dvina_imd_eco,bench_cycles_per_mb_rate_8x8,391.7
dvina_imd_eco,bench_cycles_per_mb_rate_8x8_cavlc,391.5
dvina_imd_eco,bench_cycles_per_mb_rate_alternate,374.4
dvina_imd_eco,bench_cycles_per_mb_rate_alternate_cavlc,373
dvina_imd_eco,bench_cycles_per_mb_rate_mixed,384.4
dvina_imd_eco,bench_cycles_per_mb_rate_mixed_cavlc,381.6
dvina_imd_eco,bench_cycles_per_mb_rate_narrow,391.3
dvina_imd_eco,bench_cycles_per_mb_workload,340.1
dvina_imd_eco,bench_latency_cycles,1946
dvina_imd_eco,bench_latency_cycles_dense_transform,1752
dvina_imd_eco,bench_latency_cycles_rate_16x16_lossless,1784
dvina_imd_eco,bench_latency_cycles_rate_16x16_lossless_cavlc,1709
dvina_imd_eco,bench_latency_cycles_rate_8x8,1946
dvina_imd_eco,bench_latency_cycles_rate_8x8_cavlc,1912
dvina_imd_eco,bench_latency_cycles_rate_alternate,1863
dvina_imd_eco,bench_latency_cycles_rate_alternate_cavlc,1767
dvina_imd_eco,bench_latency_cycles_rate_mixed,1872
dvina_imd_eco,bench_latency_cycles_rate_mixed_cavlc,1800
dvina_imd_eco,bench_latency_cycles_rate_narrow,1941
dvina_imd_eco,bench_latency_cycles_workload,1741
dvina_imd_eco,bench_two_mb_cycles,816
dvina_imd_eco,bench_two_mb_cycles_rate_16x16_lossless,774
dvina_imd_eco,bench_two_mb_cycles_rate_16x16_lossless_cavlc,816
dvina_imd_eco,bench_two_mb_cycles_rate_8x8,781
dvina_imd_eco,bench_two_mb_cycles_rate_8x8_cavlc,782
dvina_imd_eco,bench_two_mb_cycles_rate_alternate,766
dvina_imd_eco,bench_two_mb_cycles_rate_alternate_cavlc,773
dvina_imd_eco,bench_two_mb_cycles_rate_mixed,773
dvina_imd_eco,bench_two_mb_cycles_rate_mixed_cavlc,774
dvina_imd_eco,bench_two_mb_cycles_rate_narrow,782
dvina_imd_eco,bench_two_mb_cycles_workload,693
dvina_imd_eco,cell_area_um2,24199.8
dvina_imd_eco,core_area_um2,85102.9
dvina_imd_eco,die_area_um2,86444.2
dvina_imd_eco,excepted_endpoints,0
dvina_imd_eco,exceptions,1
dvina_imd_eco,hold_slack_ns,0.017323
dvina_imd_eco,period_ns,1.176
dvina_imd_eco,power_mw,141.627
dvina_imd_eco,setup_slack_ns,0.045964
dvina_imd_eco,synth_cells,133007
dvina_imd_eco,timed_endpoints,158451
dvina_imd_eco,wire_length_um,1.2963e+06
dvina_imd_final,bench_boundary_cycles,366
dvina_imd_final,bench_cycles_per_mb,385
dvina_imd_final,bench_loop_idle_steps,3.61
dvina_imd_final,cell_area_um2,24323.8
dvina_imd_final,core_area_um2,85102.9
dvina_imd_final,die_area_um2,86444.2
dvina_imd_final,excepted_endpoints,0
dvina_imd_final,exceptions,1
dvina_imd_final,hold_slack_ns,0.001215
dvina_imd_final,period_ns,1.176
dvina_imd_final,power_mw,141.58
dvina_imd_final,setup_slack_ns,0.051892
dvina_imd_final,synth_cells,138025
dvina_imd_final,timed_endpoints,160764
dvina_imd_final,wire_length_um,1.28922e+06
dvina_imd_final_eco,bench_boundary_cycles,354
dvina_imd_final_eco,bench_boundary_latency_cycles,2378
dvina_imd_final_eco,bench_boundary_latency_cycles_dense_transform,2378
dvina_imd_final_eco,bench_boundary_latency_cycles_final_workload,2254
dvina_imd_final_eco,bench_cycles_per_mb,391.7
dvina_imd_final_eco,bench_cycles_per_mb_final_workload,341.3
dvina_imd_final_eco,bench_cycles_per_mb_rate_16x16_lossless,378.3
dvina_imd_final_eco,bench_cycles_per_mb_rate_16x16_lossless_cavlc,385.6
dvina_imd_final_eco,bench_cycles_per_mb_rate_8x8,391.7
dvina_imd_final_eco,bench_cycles_per_mb_rate_8x8_cavlc,391.5
dvina_imd_final_eco,bench_cycles_per_mb_rate_alternate,375
dvina_imd_final_eco,bench_cycles_per_mb_rate_alternate_cavlc,373.3
dvina_imd_final_eco,bench_cycles_per_mb_rate_mixed,385
dvina_imd_final_eco,bench_cycles_per_mb_rate_mixed_cavlc,383
dvina_imd_final_eco,bench_cycles_per_mb_rate_narrow,391.3
dvina_imd_final_eco,bench_cycles_per_mb_workload,340.1
dvina_imd_final_eco,bench_latency_cycles,1952
dvina_imd_final_eco,bench_latency_cycles_dense_transform,1755
dvina_imd_final_eco,bench_latency_cycles_final_workload,1747
dvina_imd_final_eco,bench_latency_cycles_rate_16x16_lossless,1788
dvina_imd_final_eco,bench_latency_cycles_rate_16x16_lossless_cavlc,1717
dvina_imd_final_eco,bench_latency_cycles_rate_8x8,1952
dvina_imd_final_eco,bench_latency_cycles_rate_8x8_cavlc,1918
dvina_imd_final_eco,bench_latency_cycles_rate_alternate,1874
dvina_imd_final_eco,bench_latency_cycles_rate_alternate_cavlc,1782
dvina_imd_final_eco,bench_latency_cycles_rate_mixed,1878
dvina_imd_final_eco,bench_latency_cycles_rate_mixed_cavlc,1810
dvina_imd_final_eco,bench_latency_cycles_rate_narrow,1947
dvina_imd_final_eco,bench_latency_cycles_workload,1757
dvina_imd_final_eco,bench_loop_idle_steps,1.45
dvina_imd_final_eco,bench_two_mb_cycles,820
dvina_imd_final_eco,bench_two_mb_cycles_final_workload,693
dvina_imd_final_eco,bench_two_mb_cycles_rate_16x16_lossless,788
dvina_imd_final_eco,bench_two_mb_cycles_rate_16x16_lossless_cavlc,820
dvina_imd_final_eco,bench_two_mb_cycles_rate_8x8,781
dvina_imd_final_eco,bench_two_mb_cycles_rate_8x8_cavlc,782
dvina_imd_final_eco,bench_two_mb_cycles_rate_alternate,766
dvina_imd_final_eco,bench_two_mb_cycles_rate_alternate_cavlc,776
dvina_imd_final_eco,bench_two_mb_cycles_rate_mixed,773
dvina_imd_final_eco,bench_two_mb_cycles_rate_mixed_cavlc,774
dvina_imd_final_eco,bench_two_mb_cycles_rate_narrow,782
dvina_imd_final_eco,bench_two_mb_cycles_workload,693
dvina_imd_final_eco,cell_area_um2,24865.4
dvina_imd_final_eco,core_area_um2,85102.9
dvina_imd_final_eco,die_area_um2,86444.2
dvina_imd_final_eco,excepted_endpoints,0
dvina_imd_final_eco,exceptions,1
dvina_imd_final_eco,hold_slack_ns,0.017362
dvina_imd_final_eco,period_ns,1.176
dvina_imd_final_eco,power_mw,141.924
dvina_imd_final_eco,setup_slack_ns,0.040451
dvina_imd_final_eco,synth_cells,138503
dvina_imd_final_eco,timed_endpoints,162151
dvina_imd_final_eco,wire_length_um,1.29924e+06
