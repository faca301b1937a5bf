run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,std_area_um2,utilization,slvt_pct,record
01 before,0920310,3_6_place_repair_timing,-120.2,-33652,2.7,14,,,44298,0.575,0.0,01_repair_dont_use.rst
01 after,0920310,3_6_place_repair_timing,-63.1,-5397,0.8,18,,274424,44050,0.572,0.0,01_repair_dont_use.rst
02 after,0920310,3_6_place_repair_timing,19.2,0,0.4,36,,276627,43941,0.571,9.2,02_slvt_in_layout.rst
03 after,5c72001,3_6_place_repair_timing,25.7,0,2.7,63,,150881,23040,0.562,4.4,03_reduced_rtl.rst
04,d88bc03,5_route,,,,0,6,,,,,04_first_route.rst
05,d88bc03,6_final,,,,0,0,154343,24175,0.577,12.7,04_first_route.rst
06,d88bc03,6_final,,,,0,0,153591,24004,0.514,8.5,04_first_route.rst
07,d88bc03,6_final,21.2,0,3.1,49,0,157389,24201,0.516,8.3,04_first_route.rst
08,d88bc03,6_final,39.7,0,4.1,55,0,151652,23800,0.511,9.0,08_scan_reorder.rst
08 hold margin 15,d88bc03,6_final,59.8,0,3.2,,0,152278,23910,0.512,9.5,08_scan_reorder.rst
09,d88bc03,6_final,39.7,0,4.1,55,0,151652,23800,0.511,9.0,09_release.rst
09 final,d88bc03 + eco,6_final,51.9,0,1.2,71,0,155282,24324,0.517,8.1,09_release.rst
10 eco trial,d88bc03,eco/6_final,39.6,0,16.5,,,153840,23924,0.513,8.8,10_hold_eco.rst
10 eco trial final,d88bc03 + eco,eco/6_final,51.6,0,13.0,,,157581,24455,0.519,8.0,10_hold_eco.rst
11,d88bc03,eco/6_final,39.6,0,16.5,,0,153840,23924,0.513,8.8,11_release.rst
11 final,d88bc03 + eco,eco/6_final,51.6,0,13.0,,0,157581,24455,0.519,8.0,11_release.rst
12 build 3,d88bc03,6_final,35.7,0,6.4,,,153442,24110,0.515,8.5,12_spare_cells.rst
12 build 3 final,d88bc03 + eco,6_final,32.7,0,7.7,,,156235,24580,0.520,7.8,12_spare_cells.rst
13,d88bc03,eco/6_final,65.6,0,16.8,,0,155570,24252,0.516,7.1,13_release.rst
13 final,d88bc03 + eco,eco/6_final,37.8,0,16.2,,0,158029,24703,0.522,7.0,13_release.rst
14,d88bc03,eco/6_final,65.6,0,16.8,,0,155570,24252,0.516,7.1,14_release.rst
14 final,d88bc03 + eco,eco/6_final,37.8,0,16.2,,0,158029,24703,0.522,7.0,14_release.rst
16,84687cc,eco/6_final,35.5,0,17.3,,0,154139,24155,0.515,4.7,16_release.rst
16 final,84687cc + eco,eco/6_final,41.8,0,17.7,,0,158549,24883,0.524,7.2,16_release.rst
17,ea89587,eco/6_final,46.0,0,17.3,,0,153734,24200,0.516,5.3,17_release.rst
17 final,ea89587 + eco,eco/6_final,40.5,0,17.4,,0,158845,24865,0.524,7.5,17_release.rst
18,1d9b386,eco/6_final,34.9,0,16.0,,0,158939,24777,0.523,7.5,18_release.rst
18 final,1d9b386 + eco,eco/6_final,54.5,0,17.4,,0,159812,25145,0.527,7.5,18_release.rst
19,eb8de0f,eco/6_final,32.9,0,17.1,,0,156481,24582,0.520,6.4,19_release.rst
19 final,eb8de0f + eco,eco/6_final,35.2,0,17.5,,0,158773,25014,0.525,8.1,19_release.rst
