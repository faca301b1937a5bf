# earliest and latest clock arrival inside the block, from the minimum and maximum clock tree path of its timing
# view at the slew that the chip gives its clock port
proc block_clock_tree {clock} {
  with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 3]
  if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} $text -> early late]} {
    error "block_clock_tree: no rising latency of $clock"
  }
  list $early $late
}

# the block's insertion delay, midway between the two
proc block_insertion {clock} {
  lassign [block_clock_tree $clock] early late
  expr {($early + $late) / 2}
}
