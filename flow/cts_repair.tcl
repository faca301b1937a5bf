source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# each SRAM's leaf buffer takes its input one level higher, from the net that feeds its driver; sign-off's
# derates on the separate branch made the SRAMs read their launching registers' clock about 25 ps late at FF
proc sram_hold {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  return [format %.1f [get_property [lindex [find_timing_paths -path_delay min -to $pins -corner fast] 0] slack]]
}
puts "sram clock: worst SRAM input hold at the fast corner [sram_hold] ps before the move"
set tree_buffers $::env(CTS_BUF_LIST)
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set moved 0
foreach inst $srams {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
  set leaf_net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  set branch_net [[$leaf findITerm A] getNet]
  set branch [[$branch_net getFirstOutput] getInst]
  if {[llength [$leaf_net getITerms]] != 2 || [[$leaf getMaster] getName] ni $tree_buffers
      || [[$branch getMaster] getName] ni $tree_buffers} {
    error "sram clock: [get_full_name $pin] is not on a leaf of its own behind a tree buffer"
  }
  set trunk_net [[$branch findITerm A] getNet]
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $trunk_net
  puts "sram clock: [get_full_name $pin] leaf [$leaf getName] from [$branch_net getName] to [$trunk_net getName]"
  incr moved
}
if {$moved != [llength $srams]} {
  error "sram clock: $moved of [llength $srams] SRAM leaves moved"
}
estimate_parasitics -placement
puts "sram clock: $moved leaves one level higher, worst SRAM input hold at the fast corner [sram_hold] ps"

# the spare registers are sinks of the built tree now, and the tree builder refuses a don't-touch sink
set_dont_touch [get_cells spare_*_flop*]

# the AXI4-Lite tree is short, so its root gets delay until both clocks reach their registers together
# at the slow corner; the registers and the shadows between them then need no hold buffers
set core_arrival [mean_clock_arrival clk slow]
for {set stage 0} {$stage < 40} {incr stage} {
  set gap [expr {$core_arrival - [mean_clock_arrival axil_clk slow]}]
  puts "axil_clk arrives [format %.1f $gap] ps before clk"
  if {$gap < 12} {
    break
  }
  set root [get_nets -of_objects [get_ports axil_clk]]
  set delay [insert_buffer -net $root -buffer_cell BUFx4_ASAP7_75t_R -buffer_name axil_clk_delay -net_name axil_clk_delay]
  set_dont_touch $delay
  estimate_parasitics -placement
}
detailed_placement

source flow/scan_reorder.tcl

# port budgets count from the tree's mean arrival, so the constraints are read again now that it stands
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# the estimated wires read the SRAM inputs' hold 3 to 5 ps kinder at FF than sign-off's extraction, so the
# flow's repair aims 10 ps above the constraints' 10 ps there; sign-off keeps the constraints' own figure
set sram_clocks {}
foreach inst $srams {
  lappend sram_clocks {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
}
set_clock_uncertainty -hold 20 $sram_clocks
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
