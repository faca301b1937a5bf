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
dvina_imd_eco,bench_cycles_per_mb,392.5
dvina_imd_eco,bench_cycles_per_mb_rate_16x16_lossless,370.5
dvina_imd_eco,bench_cycles_per_mb_rate_16x16_lossless_cavlc,373.4
dvina_imd_eco,bench_cycles_per_mb_rate_8x8,392.5
dvina_imd_eco,bench_cycles_per_mb_rate_8x8_cavlc,392.2
dvina_imd_eco,bench_cycles_per_mb_rate_alternate,375.3
dvina_imd_eco,bench_cycles_per_mb_rate_alternate_cavlc,371.3
dvina_imd_eco,bench_cycles_per_mb_rate_mixed,379.8
dvina_imd_eco,bench_cycles_per_mb_rate_mixed_cavlc,374.8
dvina_imd_eco,bench_cycles_per_mb_rate_narrow,391.3
dvina_imd_eco,bench_cycles_per_mb_rate_rows_16x16,380.1
dvina_imd_eco,bench_cycles_per_mb_rate_rows_16x16_cavlc,377.6
dvina_imd_eco,bench_cycles_per_mb_workload,342.1
dvina_imd_eco,bench_latency_cycles,1946
dvina_imd_eco,bench_latency_cycles_dense_transform,1752
dvina_imd_eco,bench_latency_cycles_rate_16x16_lossless,1784
dvina_imd_eco,bench_latency_cycles_rate_16x16_lossless_cavlc,1709
dvina_imd_eco,bench_latency_cycles_rate_8x8,1946
dvina_imd_eco,bench_latency_cycles_rate_8x8_cavlc,1912
dvina_imd_eco,bench_latency_cycles_rate_alternate,1856
dvina_imd_eco,bench_latency_cycles_rate_alternate_cavlc,1774
dvina_imd_eco,bench_latency_cycles_rate_mixed,1872
dvina_imd_eco,bench_latency_cycles_rate_mixed_cavlc,1799
dvina_imd_eco,bench_latency_cycles_rate_narrow,1941
dvina_imd_eco,bench_latency_cycles_rate_rows_16x16,1751
dvina_imd_eco,bench_latency_cycles_rate_rows_16x16_cavlc,1705
dvina_imd_eco,bench_latency_cycles_workload,1741
dvina_imd_eco,bench_two_mb_cycles,812
dvina_imd_eco,bench_two_mb_cycles_rate_16x16_lossless,790
dvina_imd_eco,bench_two_mb_cycles_rate_16x16_lossless_cavlc,799
dvina_imd_eco,bench_two_mb_cycles_rate_8x8,781
dvina_imd_eco,bench_two_mb_cycles_rate_8x8_cavlc,782
dvina_imd_eco,bench_two_mb_cycles_rate_alternate,775
dvina_imd_eco,bench_two_mb_cycles_rate_alternate_cavlc,776
dvina_imd_eco,bench_two_mb_cycles_rate_mixed,766
dvina_imd_eco,bench_two_mb_cycles_rate_mixed_cavlc,762
dvina_imd_eco,bench_two_mb_cycles_rate_narrow,782
dvina_imd_eco,bench_two_mb_cycles_rate_rows_16x16,812
dvina_imd_eco,bench_two_mb_cycles_rate_rows_16x16_cavlc,792
dvina_imd_eco,bench_two_mb_cycles_workload,693
dvina_imd_eco,cell_area_um2,24777.3
dvina_imd_eco,core_area_um2,85102.9
dvina_imd_eco,die_area_um2,86444.2
dvina_imd_eco,excepted_endpoints,0
dvina_imd_eco,exceptions,1
dvina_imd_eco,hold_slack_ns,0.01596
dvina_imd_eco,period_ns,1.176
dvina_imd_eco,power_mw,141.436
dvina_imd_eco,setup_slack_ns,0.034908
dvina_imd_eco,synth_cells,137023
dvina_imd_eco,timed_endpoints,161384
dvina_imd_eco,wire_length_um,1.33126e+06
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
dvina_imd_final_eco,bench_cycles_per_mb,392.5
dvina_imd_final_eco,bench_cycles_per_mb_final_workload,344.4
dvina_imd_final_eco,bench_cycles_per_mb_rate_16x16_lossless,379.8
dvina_imd_final_eco,bench_cycles_per_mb_rate_16x16_lossless_cavlc,380.2
dvina_imd_final_eco,bench_cycles_per_mb_rate_8x8,392.5
dvina_imd_final_eco,bench_cycles_per_mb_rate_8x8_cavlc,392.2
dvina_imd_final_eco,bench_cycles_per_mb_rate_alternate,375.4
dvina_imd_final_eco,bench_cycles_per_mb_rate_alternate_cavlc,371.4
dvina_imd_final_eco,bench_cycles_per_mb_rate_mixed,380.4
dvina_imd_final_eco,bench_cycles_per_mb_rate_mixed_cavlc,376.2
dvina_imd_final_eco,bench_cycles_per_mb_rate_narrow,391.3
dvina_imd_final_eco,bench_cycles_per_mb_rate_rows_16x16,391.6
dvina_imd_final_eco,bench_cycles_per_mb_rate_rows_16x16_cavlc,388.3
dvina_imd_final_eco,bench_cycles_per_mb_workload,342.1
dvina_imd_final_eco,bench_latency_cycles,1952
dvina_imd_final_eco,bench_latency_cycles_dense_transform,1755
dvina_imd_final_eco,bench_latency_cycles_final_workload,1747
dvina_imd_final_eco,bench_latency_cycles_rate_16x16_lossless,1788
dvina_imd_final_eco,bench_latency_cycles_rate_16x16_lossless_cavlc,1717
dvina_imd_final_eco,bench_latency_cycles_rate_8x8,1952
dvina_imd_final_eco,bench_latency_cycles_rate_8x8_cavlc,1918
dvina_imd_final_eco,bench_latency_cycles_rate_alternate,1867
dvina_imd_final_eco,bench_latency_cycles_rate_alternate_cavlc,1776
dvina_imd_final_eco,bench_latency_cycles_rate_mixed,1878
dvina_imd_final_eco,bench_latency_cycles_rate_mixed_cavlc,1809
dvina_imd_final_eco,bench_latency_cycles_rate_narrow,1947
dvina_imd_final_eco,bench_latency_cycles_rate_rows_16x16,1762
dvina_imd_final_eco,bench_latency_cycles_rate_rows_16x16_cavlc,1713
dvina_imd_final_eco,bench_latency_cycles_workload,1757
dvina_imd_final_eco,bench_loop_idle_steps,1.45
dvina_imd_final_eco,bench_two_mb_cycles,826
dvina_imd_final_eco,bench_two_mb_cycles_final_workload,693
dvina_imd_final_eco,bench_two_mb_cycles_rate_16x16_lossless,814
dvina_imd_final_eco,bench_two_mb_cycles_rate_16x16_lossless_cavlc,803
dvina_imd_final_eco,bench_two_mb_cycles_rate_8x8,781
dvina_imd_final_eco,bench_two_mb_cycles_rate_8x8_cavlc,782
dvina_imd_final_eco,bench_two_mb_cycles_rate_alternate,775
dvina_imd_final_eco,bench_two_mb_cycles_rate_alternate_cavlc,776
dvina_imd_final_eco,bench_two_mb_cycles_rate_mixed,771
dvina_imd_final_eco,bench_two_mb_cycles_rate_mixed_cavlc,768
dvina_imd_final_eco,bench_two_mb_cycles_rate_narrow,782
dvina_imd_final_eco,bench_two_mb_cycles_rate_rows_16x16,826
dvina_imd_final_eco,bench_two_mb_cycles_rate_rows_16x16_cavlc,799
dvina_imd_final_eco,bench_two_mb_cycles_workload,693
dvina_imd_final_eco,cell_area_um2,25144.9
dvina_imd_final_eco,core_area_um2,85102.9
dvina_imd_final_eco,die_area_um2,86444.2
dvina_imd_final_eco,excepted_endpoints,0
dvina_imd_final_eco,exceptions,1
dvina_imd_final_eco,hold_slack_ns,0.017375
dvina_imd_final_eco,period_ns,1.176
dvina_imd_final_eco,power_mw,140.44
dvina_imd_final_eco,setup_slack_ns,0.054536
dvina_imd_final_eco,synth_cells,138573
dvina_imd_final_eco,timed_endpoints,165084
dvina_imd_final_eco,wire_length_um,1.32707e+06
