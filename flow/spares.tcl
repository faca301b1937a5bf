set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group plan
set members {}
set group_width 0
set plan [open $::env(SPARE_GROUP) r]
foreach line [split [read $plan] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line member master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  lappend members $member $master
  incr group_width [$master getWidth]
}
close $plan

# row segments, and sample sites on every fourth row at a 1.08 um step
set core [$block getCoreArea]
set segments {}
set samples {}
set step [expr {round(1.08 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [$box dy]
  lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  if {([$box yMin] - [$core yMin]) / $row_height % 4 == 0} {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      lappend samples $x $y
    }
  }
}
puts "spares: [llength $segments] row segments, [expr {[llength $samples] / 2}] sample sites"

# the nearest point of any row segment, kept half a group from its ends where the segment allows
proc spare_anchor {x y} {
  upvar segments segments group_width width
  set best {}
  set best_distance {}
  foreach segment $segments {
    lassign $segment low row_y high
    set half [expr {min($width, $high - $low) / 2}]
    set center [expr {min(max($x, $low + $half), $high - $half)}]
    set distance [expr {abs($center - $x) + abs($row_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set best [list $center $row_y]
    }
  }
  return $best
}

# grid of group points, moved off the macros
set columns $::env(SPARE_COLUMNS)
set grid_rows $::env(SPARE_ROWS)
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set aim [expr {round(($pitch_x + $pitch_y) / 2)}]
set points {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    lappend points [spare_anchor $x $y]
  }
}

# points added at the farthest site until every site is within the aim
set nearest {}
foreach {x y} $samples {
  lappend nearest 1e12
}
set added 0
set pending $points
while {1} {
  foreach point $pending {
    lassign $point px py
    set updated {}
    foreach {x y} $samples distance $nearest {
      lappend updated [expr {min($distance, abs($x - $px) + abs($y - $py))}]
    }
    set nearest $updated
  }
  set farthest 0
  set index 0
  set far_index 0
  foreach distance $nearest {
    if {$distance > $farthest} {
      set farthest $distance
      set far_index $index
    }
    incr index
  }
  if {$farthest <= $aim || $added >= 100} {
    break
  }
  set point [spare_anchor [lindex $samples [expr {2 * $far_index}]] [lindex $samples [expr {2 * $far_index + 1}]]]
  lappend points $point
  set pending [list $point]
  incr added
}
puts "spares: [llength $points] groups, $added added beyond the grid, every sample site within\
  [format %.2f [expr {double($farthest) / $dbu}]] um of a group (aim [format %.2f [expr {double($aim) / $dbu}]] um)"
if {$farthest > $aim} {
  set far_x [expr {double([lindex $samples [expr {2 * $far_index}]]) / $dbu}]
  set far_y [expr {double([lindex $samples [expr {2 * $far_index + 1}]]) / $dbu}]
  error "spares: the site at [format "%.2f %.2f" $far_x $far_y] um is [format %.2f [expr {double($farthest) / $dbu}]] um from every group"
}

# the groups nearest the AXI4-Lite registers clock their second register on axil_clk
set axil_net [[$block findBTerm axil_clk] getNet]
set sum_x 0
set sum_y 0
set count 0
foreach iterm [$axil_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
set axil_x [expr {$sum_x / $count}]
set axil_y [expr {$sum_y / $count}]
set by_distance {}
set group 0
foreach point $points {
  lassign $point x y
  lappend by_distance [list $group [expr {abs($x - $axil_x) + abs($y - $axil_y)}]]
  incr group
}
set axil_groups [lmap entry [lrange [lsort -real -index 1 $by_distance] 0 [expr {$::env(SPARE_AXIL_GROUPS) - 1}]] {
  lindex $entry 0
}]

# groups, tied low, registers on the clocks; a group that does not fit its row segment, as in the
# channels between SRAMs, continues on the rows above and below
set clock_net [[$block findBTerm clk] getNet]
set group 0
foreach point $points {
  lassign $point center_x center_y
  set prefix [format spare_%03d $group]
  # the tie net's name differs from the tie cell's, which would share it in the parasitics' name map
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set pending $members
  set remaining $group_width
  foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    if {$pending eq {}} {
      break
    }
    set row_y [expr {$center_y + $offset * $row_height}]
    set found 0
    foreach segment $segments {
      lassign $segment low segment_y high orient site_width
      if {$segment_y == $row_y && $low <= $center_x && $center_x <= $high} {
        set found 1
        break
      }
    }
    if {!$found} {
      continue
    }
    set span [expr {min($remaining, $high - $low)}]
    set left [expr {min(max($center_x - $span / 2, $low), $high - $span)}]
    set x [expr {$low + ($left - $low) / $site_width * $site_width}]
    while {$pending ne {}} {
      lassign $pending member master
      if {$x + [$master getWidth] > $high} {
        break
      }
      set pending [lrange $pending 2 end]
      set inst [odb::dbInst_create $block $master ${prefix}_$member]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      incr remaining -[$master getWidth]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
          if {$member eq "flop1" && $group in $axil_groups} {
            $iterm connect $axil_net
          } else {
            $iterm connect $clock_net
          }
        } elseif {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [string match TIELO* [$master getName]])} {
          $iterm connect $tie_net
        }
      }
      if {![string match SDFH* [$master getName]]} {
        set_dont_touch [get_cells ${prefix}_$member]
      }
    }
  }
  if {$pending ne {}} {
    error "spares: group $group at $center_x $center_y does not fit its rows"
  }
  set_dont_touch [get_nets ${prefix}_low]
  incr group
}
global_connect
puts "spares: $group groups of [expr {[llength $members] / 2}] cells placed, groups [join $axil_groups {, }] with a register on axil_clk"
