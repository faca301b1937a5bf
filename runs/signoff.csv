name,figure,value
dvina_imd,bench_boundary_cycles,371
dvina_imd,bench_cycles_per_mb,384
dvina_imd,cell_area_um2,24201.1
dvina_imd,core_area_um2,85102.9
dvina_imd,die_area_um2,86444.2
dvina_imd,excepted_endpoints,0
dvina_imd,exceptions,1
dvina_imd,hold_slack_ns,0.003122
dvina_imd,period_ns,1.176
dvina_imd,power_mw,141.095
dvina_imd,setup_slack_ns,0.021188
dvina_imd,synth_cells,135899
dvina_imd,timed_endpoints,157064
dvina_imd,wire_length_um,1.28657e+06
