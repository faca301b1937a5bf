# earliest and latest clock arrival inside the block, from the minimum and maximum clock tree path of its timing
# view at the slew that the chip gives its clock port
proc block_clock_tree {clock} {
  with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 3]
  if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} $text -> early late]} {
    error "block_clock_tree: no rising latency of $clock"
  }
  list $early $late
}

# the block's insertion delay: the mean clock arrival at its registers, from which its port budgets count, as
# the views' clock arrival file of the corner gives it (::block_clock_file); the midpoint of the earliest and
# latest clock tree path is no stand-in, since the SRAM clock pins lie early and the spare registers late
proc block_insertion {clock} {
  if {![info exists ::block_clock_file]} {
    error "block_insertion: no clock arrival file is named in ::block_clock_file"
  }
  set in [open $::block_clock_file]
  set lines [split [read $in] \n]
  close $in
  foreach line $lines {
    if {[regexp {^clock (\S+) mean (-?[0-9.]+)$} [string trim $line] -> name mean] && $name eq $clock} {
      return $mean
    }
  }
  error "block_insertion: $::block_clock_file gives no mean arrival of $clock"
}
