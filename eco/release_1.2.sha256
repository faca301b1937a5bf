fd16d81284e08b366f04b07feff72abc5202db44aec042926b261e1b246575cf  build/flow/results/asap7/dvina_imd/eco/6_final.def
93d47824da8cd4601ed0ccbb5bb6893ff0f949ccc9b846f13a4092486469c8d6  build/flow/results/asap7/dvina_imd/eco/6_final.v
b8eeb6b1838d305f4c7d504d4391ddeb08b7be59ec44e232d4cb2df1380c2c0a  build/final/flow/results/asap7/dvina_imd_final/eco/6_final.def
84ac6c476133680ab2c154ba74e71a4d58c069b838663e523f3e663c410d7ac2  build/final/flow/results/asap7/dvina_imd_final/eco/6_final.v
