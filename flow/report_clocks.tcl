# insertion delay and skew of each clock at its port registers, at the SRAMs and at all its registers
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# latency of a clock pin, midway between its early and late arrival
proc latency {pin clock} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc summary {clock group pins} {
  if {![llength $pins]} {
    puts [format "%-9s %-15s %7d" $clock $group 0]
    return
  }
  set times [lmap pin $pins { latency $pin $clock }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-9s %-15s %7d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $pins] $low $mean $high [expr {$high - $low}]]
}

# SRAM clock pins
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set is_macro([$inst getName]) 1
    lappend macro_clocks {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
  }
}

# registers on port paths: those that inputs reach and those that drive outputs, scan aside
foreach cell [concat [get_fanout -from [get_ports -filter "direction == input" {s_axis_* coef_ready side_ready s_axil_* rst_n axil_rst_n}] -endpoints_only -only_cells] \
                [get_fanin -to [get_ports {s_axis_tready coef_* side_* s_axil_*} -filter "direction == output"] -startpoints_only -only_cells]] {
  set on_port([get_full_name $cell]) 1
}

puts [format "%-9s %-15s %7s %8s %8s %8s %8s" clock group pins min mean max skew]
foreach clock {clk axil_clk} {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[info exists is_macro($name)] || [string match *icg* $name]} {
      continue
    }
    lappend registers $pin
  }
  set port_registers {}
  foreach pin $registers {
    if {[info exists on_port([get_full_name [get_cells -of_objects $pin]])]} {
      lappend port_registers $pin
    }
  }
  set srams {}
  foreach pin $macro_clocks {
    if {[catch {latency $pin $clock}] == 0} {
      lappend srams $pin
    }
  }
  summary $clock registers $registers
  summary $clock port_registers $port_registers
  summary $clock srams $srams
}
