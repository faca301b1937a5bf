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
dvina_imd_eco,bench_boundary_cycles,371
dvina_imd_eco,bench_cycles_per_mb,384
dvina_imd_eco,cell_area_um2,24251.5
dvina_imd_eco,core_area_um2,85102.9
dvina_imd_eco,die_area_um2,86444.2
dvina_imd_eco,excepted_endpoints,0
dvina_imd_eco,exceptions,1
dvina_imd_eco,hold_slack_ns,0.016769
dvina_imd_eco,period_ns,1.176
dvina_imd_eco,power_mw,142.237
dvina_imd_eco,setup_slack_ns,0.065608
dvina_imd_eco,synth_cells,135899
dvina_imd_eco,timed_endpoints,157064
dvina_imd_eco,wire_length_um,1.30347e+06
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
dvina_imd_final_eco,bench_boundary_cycles,366
dvina_imd_final_eco,bench_cycles_per_mb,385
dvina_imd_final_eco,bench_loop_idle_steps,3.61
dvina_imd_final_eco,cell_area_um2,24703.5
dvina_imd_final_eco,core_area_um2,85102.9
dvina_imd_final_eco,die_area_um2,86444.2
dvina_imd_final_eco,excepted_endpoints,0
dvina_imd_final_eco,exceptions,1
dvina_imd_final_eco,hold_slack_ns,0.016239
dvina_imd_final_eco,period_ns,1.176
dvina_imd_final_eco,power_mw,141.959
dvina_imd_final_eco,setup_slack_ns,0.037781
dvina_imd_final_eco,synth_cells,138025
dvina_imd_final_eco,timed_endpoints,160764
dvina_imd_final_eco,wire_length_um,1.29566e+06
