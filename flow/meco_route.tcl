# a scratch design from the patched DEF; the nets to route keep their pins, every other net near them keeps its
# wires as special shapes, which the router neither moves nor reroutes, and the rest is left out
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(HOLD_MARGIN) * $dbu)}]

# nets routed again, and kept nets that join new pins
set routed [dict create]
set joins [dict create]
set listing [open $::env(NETS_FILE) r]
foreach line [split [read $listing] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    route {
      dict set routed [lindex $words 1] {}
    }
    join {
      dict lappend joins [lindex $words 1] [lrange $words 2 3]
    }
  }
}
close $listing

# a kept net that joins new pins is routed from the old pin nearest them, on a cell that holds no other net's
# such pin, since two new branches into one small cell crowd each other
set anchored {}
set routed_pins [dict create]
dict for {name pins} $joins {
  set net [$block findNet $name]
  set new {}
  foreach pin $pins {
    lappend new [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
  }
  set anchor {}
  set best {}
  foreach iterm [$net getITerms] {
    if {$iterm in $new || [[$iterm getInst] getName] in $anchored} {
      continue
    }
    set box [$iterm getBBox]
    foreach other $new {
      set other_box [$other getBBox]
      set distance [expr {abs([$box xCenter] - [$other_box xCenter]) + abs([$box yCenter] - [$other_box yCenter])}]
      if {$best eq {} || $distance < $best} {
        set best $distance
        set anchor $iterm
      }
    }
  }
  if {$anchor eq {}} {
    error "meco_route: net $name has no old pin to join its new ones to"
  }
  lappend anchored [[$anchor getInst] getName]
  dict set routed_pins $name [concat [list $anchor] $new]
  puts "meco_route: net $name joins [llength $new] pins at [[$anchor getInst] getName] [[$anchor getMTerm] getName]"
  dict set routed $name {}
}

# each net's region, the box around the pins that it routes grown by the margin
proc meco_region {net pins margin} {
  set boxes {}
  foreach iterm $pins {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {$boxes eq {}} {
    return {}
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc meco_overlap {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
      return 1
    }
  }
  return 0
}

dict for {name region} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "meco_route: no net $name"
  }
  set pins [expr {[dict exists $routed_pins $name] ? [dict get $routed_pins $name] : [$net getITerms]}]
  dict set routed $name [meco_region $net $pins $margin]
}
set regions [lsearch -all -inline -not [dict values $routed] {}]

# the other old pins of such a net keep their wires; the router would route every pin of the net again, so a
# pin in a region stays on it, a loop beside the old wire, and a pin beyond the regions leaves the net with its
# cell, whose shapes no new wire comes near; the net's region then covers every pin that it keeps
set left_out 0
dict for {name pins} $routed_pins {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {$iterm in $pins} {
      continue
    }
    set box [$iterm getBBox]
    if {![meco_overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] $regions]} {
      odb::dbInst_destroy [$iterm getInst]
      incr left_out
    }
  }
  dict set routed $name [meco_region $net [$net getITerms] $margin]
}
set regions [lsearch -all -inline -not [dict values $routed] {}]

# nets within a small halo of the regions are held, so that a wire at a region's edge sees its neighbours
set halo [expr {round(1.0 * $dbu)}]
set held_regions [lmap region $regions {
  lassign $region x0 y0 x1 y1
  list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}]
set reach_x0 [tcl::mathfunc::min {*}[lmap region $held_regions {lindex $region 0}]]
set reach_y0 [tcl::mathfunc::min {*}[lmap region $held_regions {lindex $region 1}]]
set reach_x1 [tcl::mathfunc::max {*}[lmap region $held_regions {lindex $region 2}]]
set reach_y1 [tcl::mathfunc::max {*}[lmap region $held_regions {lindex $region 3}]]

# the other nets near the regions keep their wires as special shapes; a kept net that joins new pins keeps
# them as special shapes of its own
set held 0
set held_shapes 0
set dropped 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $routed $name] && ![dict exists $joins $name])} {
    continue
  }
  set wire [$net getWire]
  set near [dict exists $joins $name]
  if {!$near && $wire ne "NULL"} {
    set box [$wire getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 <= $reach_x1 && $x1 >= $reach_x0 && $y0 <= $reach_y1 && $y1 >= $reach_y0} {
      set near [meco_overlap $x0 $y0 $x1 $y1 $held_regions]
    }
  }
  if {!$near} {
    odb::dbNet_destroy $net
    incr dropped
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  if {![dict exists $joins $name]} {
    $net setSpecial
  }
  incr held
}
puts "meco_route: [dict size $routed] nets to route, $held nets held as $held_shapes special shapes,\
  $dropped nets and $left_out cells of old pins left out"
write_def $::env(HELD_DEF)

# the changed nets only, on the layers below the held masks
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1 -output_drc $::env(DRC_REPORT)

# violations in the regions; beyond them the router finds only held shapes, unchanged since the start layout,
# so a marker there comes from the shapes left out of this design
set inside 0
set beyond 0
set report [open $::env(DRC_REPORT) r]
foreach line [split [read $report] "\n"] {
  if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
    if {[meco_overlap [expr {$x0 * $dbu}] [expr {$y0 * $dbu}] [expr {$x1 * $dbu}] [expr {$y1 * $dbu}] $regions]} {
      incr inside
    } else {
      incr beyond
    }
  }
}
close $report
set violations [detailed_route_num_drvs]
puts "meco_route: the router leaves $inside violations in the regions of the routed nets and $beyond beyond them"
if {$inside + $beyond != $violations} {
  error "meco_route: $::env(DRC_REPORT) lists [expr {$inside + $beyond}] of the router's $violations violations"
}

# every new wire inside its net's region, which only held nets share
set outside {}
dict for {name region} $routed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || $region eq {}} {
    continue
  }
  set box [$wire getBBox]
  lassign $region rx0 ry0 rx1 ry1
  if {[$box xMin] < $rx0 || [$box yMin] < $ry0 || [$box xMax] > $rx1 || [$box yMax] > $ry1} {
    lappend outside $name
  }
}
write_def $::env(ROUTED_DEF)
if {$inside > 0} {
  error "meco_route: $inside violations left in the regions of the routed nets, listed in $::env(DRC_REPORT)"
}
if {$outside ne {}} {
  error "meco_route: wires of [join $outside {, }] leave the held region; widen HOLD_MARGIN"
}
