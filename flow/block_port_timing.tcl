# setup and hold slack at every port of the block in one mode at one corner, from its own database and constraints
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# the budgets count from the register nearest the mean clock arrival, which is chosen with the parasitics
# already read, as in the views' constraints
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

foreach clock {clk axil_clk} {
  puts "chip_read clock $clock mean [mean_clock_arrival $clock]"
}
set ports [get_ports *]
foreach port $ports {
  puts [format "chip_read port %s %s setup %s hold %s" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
puts "chip_read end [llength $ports]"
