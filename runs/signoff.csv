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
dvina_imd_eco,bench_boundary_cycles,375
dvina_imd_eco,bench_boundary_latency_cycles,2335
dvina_imd_eco,bench_boundary_latency_cycles_dense_transform,2335
dvina_imd_eco,bench_cycles_per_mb,390
dvina_imd_eco,bench_cycles_per_mb_rate_16x16_lossless,365.9
dvina_imd_eco,bench_cycles_per_mb_rate_16x16_lossless_cavlc,342.7
dvina_imd_eco,bench_cycles_per_mb_rate_8x8,388.2
dvina_imd_eco,bench_cycles_per_mb_rate_8x8_cavlc,388.4
dvina_imd_eco,bench_cycles_per_mb_rate_alternate,373.1
dvina_imd_eco,bench_cycles_per_mb_rate_alternate_cavlc,368
dvina_imd_eco,bench_cycles_per_mb_rate_mixed,374
dvina_imd_eco,bench_cycles_per_mb_rate_mixed_cavlc,381.9
dvina_imd_eco,bench_cycles_per_mb_rate_narrow,390
dvina_imd_eco,bench_cycles_per_mb_rate_rows_16x16,354.1
dvina_imd_eco,bench_cycles_per_mb_rate_rows_16x16_cavlc,354.3
dvina_imd_eco,bench_cycles_per_mb_rate_wide_16x16_lossless,372.7
dvina_imd_eco,bench_cycles_per_mb_rate_wide_16x16_lossless_cavlc,357.9
dvina_imd_eco,bench_cycles_per_mb_rate_wide_8x8,389.8
dvina_imd_eco,bench_cycles_per_mb_rate_wide_8x8_cavlc,389.9
dvina_imd_eco,bench_cycles_per_mb_rate_wide_alternate,374.9
dvina_imd_eco,bench_cycles_per_mb_rate_wide_alternate_cavlc,370.3
dvina_imd_eco,bench_cycles_per_mb_rate_wide_mixed,374
dvina_imd_eco,bench_cycles_per_mb_rate_wide_mixed_cavlc,382
dvina_imd_eco,bench_cycles_per_mb_rate_wide_rows_16x16,355.4
dvina_imd_eco,bench_cycles_per_mb_rate_wide_rows_16x16_cavlc,357.8
dvina_imd_eco,bench_cycles_per_mb_workload,330.7
dvina_imd_eco,bench_latency_cycles,1897
dvina_imd_eco,bench_latency_cycles_dense_transform,1730
dvina_imd_eco,bench_latency_cycles_rate_16x16_lossless,1793
dvina_imd_eco,bench_latency_cycles_rate_16x16_lossless_cavlc,1633
dvina_imd_eco,bench_latency_cycles_rate_8x8,1897
dvina_imd_eco,bench_latency_cycles_rate_8x8_cavlc,1875
dvina_imd_eco,bench_latency_cycles_rate_alternate,1846
dvina_imd_eco,bench_latency_cycles_rate_alternate_cavlc,1773
dvina_imd_eco,bench_latency_cycles_rate_mixed,1841
dvina_imd_eco,bench_latency_cycles_rate_mixed_cavlc,1810
dvina_imd_eco,bench_latency_cycles_rate_narrow,1897
dvina_imd_eco,bench_latency_cycles_rate_rows_16x16,1755
dvina_imd_eco,bench_latency_cycles_rate_rows_16x16_cavlc,1617
dvina_imd_eco,bench_latency_cycles_rate_wide_16x16_lossless,1793
dvina_imd_eco,bench_latency_cycles_rate_wide_16x16_lossless_cavlc,1633
dvina_imd_eco,bench_latency_cycles_rate_wide_8x8,1897
dvina_imd_eco,bench_latency_cycles_rate_wide_8x8_cavlc,1875
dvina_imd_eco,bench_latency_cycles_rate_wide_alternate,1855
dvina_imd_eco,bench_latency_cycles_rate_wide_alternate_cavlc,1777
dvina_imd_eco,bench_latency_cycles_rate_wide_mixed,1841
dvina_imd_eco,bench_latency_cycles_rate_wide_mixed_cavlc,1810
dvina_imd_eco,bench_latency_cycles_rate_wide_rows_16x16,1728
dvina_imd_eco,bench_latency_cycles_rate_wide_rows_16x16_cavlc,1611
dvina_imd_eco,bench_latency_cycles_workload,1721
dvina_imd_eco,bench_two_mb_cycles,784
dvina_imd_eco,bench_two_mb_cycles_rate_16x16_lossless,750
dvina_imd_eco,bench_two_mb_cycles_rate_16x16_lossless_cavlc,728
dvina_imd_eco,bench_two_mb_cycles_rate_8x8,784
dvina_imd_eco,bench_two_mb_cycles_rate_8x8_cavlc,783
dvina_imd_eco,bench_two_mb_cycles_rate_alternate,765
dvina_imd_eco,bench_two_mb_cycles_rate_alternate_cavlc,745
dvina_imd_eco,bench_two_mb_cycles_rate_mixed,753
dvina_imd_eco,bench_two_mb_cycles_rate_mixed_cavlc,765
dvina_imd_eco,bench_two_mb_cycles_rate_narrow,784
dvina_imd_eco,bench_two_mb_cycles_rate_rows_16x16,737
dvina_imd_eco,bench_two_mb_cycles_rate_rows_16x16_cavlc,731
dvina_imd_eco,bench_two_mb_cycles_rate_wide_16x16_lossless,753
dvina_imd_eco,bench_two_mb_cycles_rate_wide_16x16_lossless_cavlc,728
dvina_imd_eco,bench_two_mb_cycles_rate_wide_8x8,784
dvina_imd_eco,bench_two_mb_cycles_rate_wide_8x8_cavlc,783
dvina_imd_eco,bench_two_mb_cycles_rate_wide_alternate,769
dvina_imd_eco,bench_two_mb_cycles_rate_wide_alternate_cavlc,745
dvina_imd_eco,bench_two_mb_cycles_rate_wide_mixed,753
dvina_imd_eco,bench_two_mb_cycles_rate_wide_mixed_cavlc,765
dvina_imd_eco,bench_two_mb_cycles_rate_wide_rows_16x16,744
dvina_imd_eco,bench_two_mb_cycles_rate_wide_rows_16x16_cavlc,720
dvina_imd_eco,bench_two_mb_cycles_workload,664
dvina_imd_eco,cell_area_um2,24582.4
dvina_imd_eco,core_area_um2,85102.9
dvina_imd_eco,die_area_um2,86444.2
dvina_imd_eco,excepted_endpoints,0
dvina_imd_eco,exceptions,1
dvina_imd_eco,hold_slack_ns,0.017086
dvina_imd_eco,period_ns,1.176
dvina_imd_eco,power_mw,141.148
dvina_imd_eco,setup_slack_ns,0.032915
dvina_imd_eco,synth_cells,137864
dvina_imd_eco,timed_endpoints,161424
dvina_imd_eco,wire_length_um,1.32864e+06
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
dvina_imd_final_eco,bench_boundary_cycles,371
dvina_imd_final_eco,bench_boundary_latency_cycles,2341
dvina_imd_final_eco,bench_boundary_latency_cycles_dense_transform,2341
dvina_imd_final_eco,bench_boundary_latency_cycles_final_workload,2206
dvina_imd_final_eco,bench_cycles_per_mb,390
dvina_imd_final_eco,bench_cycles_per_mb_final_workload,330.7
dvina_imd_final_eco,bench_cycles_per_mb_rate_16x16_lossless,365.9
dvina_imd_final_eco,bench_cycles_per_mb_rate_16x16_lossless_cavlc,342.7
dvina_imd_final_eco,bench_cycles_per_mb_rate_8x8,388.2
dvina_imd_final_eco,bench_cycles_per_mb_rate_8x8_cavlc,388.4
dvina_imd_final_eco,bench_cycles_per_mb_rate_alternate,373.1
dvina_imd_final_eco,bench_cycles_per_mb_rate_alternate_cavlc,368
dvina_imd_final_eco,bench_cycles_per_mb_rate_mixed,374
dvina_imd_final_eco,bench_cycles_per_mb_rate_mixed_cavlc,381.9
dvina_imd_final_eco,bench_cycles_per_mb_rate_narrow,390
dvina_imd_final_eco,bench_cycles_per_mb_rate_rows_16x16,354.1
dvina_imd_final_eco,bench_cycles_per_mb_rate_rows_16x16_cavlc,354.3
dvina_imd_final_eco,bench_cycles_per_mb_rate_wide_16x16_lossless,372.7
dvina_imd_final_eco,bench_cycles_per_mb_rate_wide_16x16_lossless_cavlc,357.9
dvina_imd_final_eco,bench_cycles_per_mb_rate_wide_8x8,389.8
dvina_imd_final_eco,bench_cycles_per_mb_rate_wide_8x8_cavlc,389.9
dvina_imd_final_eco,bench_cycles_per_mb_rate_wide_alternate,374.9
dvina_imd_final_eco,bench_cycles_per_mb_rate_wide_alternate_cavlc,370.3
dvina_imd_final_eco,bench_cycles_per_mb_rate_wide_mixed,374
dvina_imd_final_eco,bench_cycles_per_mb_rate_wide_mixed_cavlc,382
dvina_imd_final_eco,bench_cycles_per_mb_rate_wide_rows_16x16,355.4
dvina_imd_final_eco,bench_cycles_per_mb_rate_wide_rows_16x16_cavlc,357.8
dvina_imd_final_eco,bench_cycles_per_mb_workload,330.7
dvina_imd_final_eco,bench_latency_cycles,1903
dvina_imd_final_eco,bench_latency_cycles_dense_transform,1733
dvina_imd_final_eco,bench_latency_cycles_final_workload,1727
dvina_imd_final_eco,bench_latency_cycles_rate_16x16_lossless,1799
dvina_imd_final_eco,bench_latency_cycles_rate_16x16_lossless_cavlc,1639
dvina_imd_final_eco,bench_latency_cycles_rate_8x8,1903
dvina_imd_final_eco,bench_latency_cycles_rate_8x8_cavlc,1881
dvina_imd_final_eco,bench_latency_cycles_rate_alternate,1845
dvina_imd_final_eco,bench_latency_cycles_rate_alternate_cavlc,1777
dvina_imd_final_eco,bench_latency_cycles_rate_mixed,1847
dvina_imd_final_eco,bench_latency_cycles_rate_mixed_cavlc,1816
dvina_imd_final_eco,bench_latency_cycles_rate_narrow,1903
dvina_imd_final_eco,bench_latency_cycles_rate_rows_16x16,1761
dvina_imd_final_eco,bench_latency_cycles_rate_rows_16x16_cavlc,1623
dvina_imd_final_eco,bench_latency_cycles_rate_wide_16x16_lossless,1799
dvina_imd_final_eco,bench_latency_cycles_rate_wide_16x16_lossless_cavlc,1639
dvina_imd_final_eco,bench_latency_cycles_rate_wide_8x8,1903
dvina_imd_final_eco,bench_latency_cycles_rate_wide_8x8_cavlc,1881
dvina_imd_final_eco,bench_latency_cycles_rate_wide_alternate,1857
dvina_imd_final_eco,bench_latency_cycles_rate_wide_alternate_cavlc,1780
dvina_imd_final_eco,bench_latency_cycles_rate_wide_mixed,1847
dvina_imd_final_eco,bench_latency_cycles_rate_wide_mixed_cavlc,1816
dvina_imd_final_eco,bench_latency_cycles_rate_wide_rows_16x16,1734
dvina_imd_final_eco,bench_latency_cycles_rate_wide_rows_16x16_cavlc,1617
dvina_imd_final_eco,bench_latency_cycles_workload,1737
dvina_imd_final_eco,bench_loop_idle_steps,1
dvina_imd_final_eco,bench_two_mb_cycles,784
dvina_imd_final_eco,bench_two_mb_cycles_final_workload,668
dvina_imd_final_eco,bench_two_mb_cycles_rate_16x16_lossless,750
dvina_imd_final_eco,bench_two_mb_cycles_rate_16x16_lossless_cavlc,728
dvina_imd_final_eco,bench_two_mb_cycles_rate_8x8,784
dvina_imd_final_eco,bench_two_mb_cycles_rate_8x8_cavlc,783
dvina_imd_final_eco,bench_two_mb_cycles_rate_alternate,765
dvina_imd_final_eco,bench_two_mb_cycles_rate_alternate_cavlc,745
dvina_imd_final_eco,bench_two_mb_cycles_rate_mixed,753
dvina_imd_final_eco,bench_two_mb_cycles_rate_mixed_cavlc,765
dvina_imd_final_eco,bench_two_mb_cycles_rate_narrow,784
dvina_imd_final_eco,bench_two_mb_cycles_rate_rows_16x16,737
dvina_imd_final_eco,bench_two_mb_cycles_rate_rows_16x16_cavlc,731
dvina_imd_final_eco,bench_two_mb_cycles_rate_wide_16x16_lossless,753
dvina_imd_final_eco,bench_two_mb_cycles_rate_wide_16x16_lossless_cavlc,728
dvina_imd_final_eco,bench_two_mb_cycles_rate_wide_8x8,784
dvina_imd_final_eco,bench_two_mb_cycles_rate_wide_8x8_cavlc,783
dvina_imd_final_eco,bench_two_mb_cycles_rate_wide_alternate,769
dvina_imd_final_eco,bench_two_mb_cycles_rate_wide_alternate_cavlc,745
dvina_imd_final_eco,bench_two_mb_cycles_rate_wide_mixed,753
dvina_imd_final_eco,bench_two_mb_cycles_rate_wide_mixed_cavlc,765
dvina_imd_final_eco,bench_two_mb_cycles_rate_wide_rows_16x16,744
dvina_imd_final_eco,bench_two_mb_cycles_rate_wide_rows_16x16_cavlc,720
dvina_imd_final_eco,bench_two_mb_cycles_workload,664
dvina_imd_final_eco,cell_area_um2,25013.8
dvina_imd_final_eco,core_area_um2,85102.9
dvina_imd_final_eco,die_area_um2,86444.2
dvina_imd_final_eco,excepted_endpoints,0
dvina_imd_final_eco,exceptions,1
dvina_imd_final_eco,hold_slack_ns,0.017487
dvina_imd_final_eco,period_ns,1.176
dvina_imd_final_eco,power_mw,140.808
dvina_imd_final_eco,setup_slack_ns,0.035218
dvina_imd_final_eco,synth_cells,139239
dvina_imd_final_eco,timed_endpoints,165124
dvina_imd_final_eco,wire_length_um,1.31023e+06
