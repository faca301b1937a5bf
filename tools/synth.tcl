set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# standard cells first, so that they give the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers pair by name with the RTL, for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# values that the text leaves open are fixed as it is read, so that a unit read alone gets the same ones
read_rtl -undefined fixed -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)

# the large units keep their ports, so that the equivalence check proves them one by one
# with the lossless pass and the output unit flattened the proof of the loop stayed open, so all five stay
set_keep_hierarchy -in_place imd_front imd_qrl imd_lossless imd_bits imd_out
link_design

# the clock gates stay even where their enable is constant
set_dont_touch [get_cells *u_icg]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt

# the flat netlist goes to layout, the one with the units kept to the equivalence check
write_netlist -flat $out/$::env(SYNTH_TOP).v
write_netlist $out/$::env(SYNTH_TOP)_units.v
