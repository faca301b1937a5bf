# the mean clock arrival at the block's registers at one corner, from which its port budgets count, for the chip's
# clock tree: the Liberty view gives only the earliest and latest clock tree path, whose midpoint is no mean
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# the block's own constraints, driving cells included, as for its timing at the ports
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
puts $out "# mean clock arrival at the registers of $::env(TOP) at $::env(CORNER) in ps, the mean over its registers of the"
puts $out "# midpoint of their early and late arrival, from which its port budgets count; written by"
puts $out "# flow/write_clock_arrival.tcl from the views' database and parasitics of the corner"
foreach clock {clk axil_clk} {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    error "write_clock_arrival: no register arrival of $clock"
  }
  puts $out [format "clock %s mean %.3f" $clock $mean]
}
close $out
