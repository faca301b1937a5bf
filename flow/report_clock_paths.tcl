foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
# with NOMINAL=1 the on-chip variation derates are taken off, to tell the tree's own skew from theirs
if {[info exists ::env(NOMINAL)] && $::env(NOMINAL)} {
  unset_timing_derate
}

# worst hold paths into the SRAMs
set srams [get_cells -filter "ref_name =~ fakeram*"]
set data_pins [get_pins -of_objects $srams -filter "direction == input"]
report_checks -path_delay min -to $data_pins -group_path_count $::env(COUNT) -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {fanout} -digits 1

# leaf of each SRAM clock pin
set block [ord::get_db_block]
foreach sram [lsort [lmap cell $srams {get_full_name $cell}]] {
  set inst [$block findInst $sram]
  set net [[$inst findITerm clk] getNet]
  set flops 0
  set macros 0
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      set driver_master [[[$iterm getInst] getMaster] getName]
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
    } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    } else {
      incr flops
    }
  }
  puts [format "sram_clock %s net %s driver %s %s sinks: %d macros %d registers %d gates" \
    $sram [$net getName] $driver $driver_master $macros $flops $gates]
}
