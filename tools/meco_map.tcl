set out $::env(MAP_OUT)
set_thread_count 1

# the spare kinds alone, at the slow corner
foreach lib $::env(MAP_LIBS) {
  read_liberty $lib
}
set_dont_use *
unset_dont_use $::env(MAP_CELLS)

read_rtl -top meco_patch $::env(MAP_SOURCE)
link_design
synthesize

report_cell_usage -flat > $out.cells.txt
write_netlist -flat $out
