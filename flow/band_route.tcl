read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)
read_def $::env(DEF)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# route, or check the wires as drawn
set start [clock milliseconds]
if {$::env(BUS_DRAWN)} {
  drt::check_drc -output_file $::env(OUT)/drc.rpt
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -guide_file $::env(OUT)/route.guide
  detailed_route -output_drc $::env(OUT)/drc.rpt -bottom_routing_layer $::env(BUS_MIN_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
write_def $::env(OUT)/routed.def

# router violations
set violations 0
set report [open $::env(OUT)/drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report

# layers of each net over the block, x from the block's west edge
set block [ord::get_db_block]
set outline [[$block findInst $::env(INSTANCE)] getBBox]
set block_x1 [$outline xMin]
set block_y1 [$outline yMin]
set block_x2 [$outline xMax]
set block_y2 [$outline yMax]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set unrouted 0
set m7_length 0
set length 0
foreach net [lsort -dictionary -index 0 [lmap net [$block getNets] {list [$net getName] $net}]] {
  lassign $net name net
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    puts "net $name unrouted"
    continue
  }
  set layers {}
  set x1 {}
  set x2 {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box_x1 [$shape xMin]
    set box_y1 [$shape yMin]
    set box_x2 [$shape xMax]
    set box_y2 [$shape yMax]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set names [list [[$shape getTechLayer] getName]]
      set length [expr {$length + [$shape getLength]}]
    }
    if {$box_x1 >= $block_x2 || $box_x2 <= $block_x1 || $box_y1 >= $block_y2 || $box_y2 <= $block_y1} {
      continue
    }
    foreach layer $names {
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
    if {![$shape isVia] && $names eq "M7"} {
      set m7_length [expr {$m7_length + min($box_y2, $block_y2) - max($box_y1, $block_y1)}]
    }
    lappend x1 [expr {$box_x1 - $block_x1}]
    lappend x2 [expr {$box_x2 - $block_x1}]
  }
  if {$layers eq {}} {
    puts "net $name over the block: none"
  } else {
    puts [format "net %s over the block: %s x %.3f to %.3f" $name [join [lsort $layers] ,] \
      [ord::dbu_to_microns [tcl::mathfunc::min {*}$x1]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$x2]]]
  }
}

# summary
puts "nets [llength [$block getNets]]"
puts "unrouted nets $unrouted"
puts "violations $violations"
puts [format "wire length %.1f um, on M7 over the block %.1f um" [ord::dbu_to_microns $length] [ord::dbu_to_microns $m7_length]]
puts [format "route time %.1f s" $seconds]
