# the block's views in a chip of one instance, and setup and hold slack at each of its ports in one mode at one corner
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# the link takes the pins from the abstract and passes over those that the timing view lacks
set cell [get_property [get_cells u_block] ref_name]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[llength [get_lib_pins -quiet */$cell/$name]] != 1} {
    puts "chip_read missing $name"
  }
}

# the views' clock arrival file of the corner, which block_insertion reads
set ::block_clock_file $::env(CLOCKS)
read_sdc $::env(SDC)

# the chip's constraints bring block_clock_tree and block_insertion
foreach clock {clk axil_clk} {
  puts "chip_read clock $clock tree [join [block_clock_tree $clock]] insertion [block_insertion $clock]"
}
set ports [get_ports *]
foreach port $ports {
  puts [format "chip_read port %s %s setup %s hold %s" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
puts "chip_read end [llength $ports]"
