# each chain is reordered so that flops on one leaf of the tree follow each other; the snake order of
# placement put neighbours on different leaves, and their skew then exceeded the short shift path

# timing repair may drive a shift path with any one-input cell, a clock inverter among them
proc dvina_repeater {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend pins [$mterm getName]
    }
  }
  return [expr {[lsort $pins] eq {A Y}}]
}

proc dvina_chain_source {net} {
  set buffers {}
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        error "scan: net [$net getName] has no driver"
      }
      return [list port [lindex $bterms 0] $buffers]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst $buffers]
    }
    if {![dvina_repeater [$inst getMaster]]} {
      error "scan: net [$net getName] is driven by $master"
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
}

proc dvina_shift_length {flops} {
  set length 0
  set previous {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$previous ne {}} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  return $length
}

proc dvina_leaf_changes {flops} {
  set changes 0
  set previous {}
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne {} && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

set block [ord::get_db_block]
set successor [dict create]
set heads [dict create]
set buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [dvina_chain_source [[$inst findITerm SI] getNet]] kind source path
  lappend buffers {*}$path
  if {$kind eq "port"} {
    dict set heads [$source getName] $inst
  } elseif {[dict exists $successor [$source getName]]} {
    error "scan: [$source getName] drives two scan inputs"
  } else {
    dict set successor [$source getName] $inst
  }
}

set changes_before 0
set changes_after 0
set length_before 0
set length_after 0
for {set chain 0} {$chain < 16} {incr chain} {
  set flop [dict get $heads "scan_in\[$chain\]"]
  set order {}
  while {1} {
    lappend order $flop
    if {![dict exists $successor [$flop getName]]} {
      break
    }
    set flop [dict get $successor [$flop getName]]
  }
  set head_net [[[lindex $order 0] findITerm SI] getNet]
  set tail [lindex $order end]

  # the flops of each leaf; the chain ends on the flop where it ended, since it may not end on a synchronizer
  set members [dict create]
  set index 0
  foreach flop $order {
    dict lappend members [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
    incr index
  }
  set tail_leaf [[[$tail findITerm CLK] getNet] getName]

  # the next leaf is the one with a flop nearest the last, and within a leaf each next flop is the
  # nearest one left, to keep the shift wires short; the tail's leaf comes last
  set reordered {}
  lassign [[lindex $order 0] getLocation] here_x here_y
  set leaves [dict keys $members]
  while {[llength $leaves]} {
    set chosen {}
    set chosen_distance {}
    foreach leaf $leaves {
      if {$leaf eq $tail_leaf && [llength $leaves] > 1} {
        continue
      }
      foreach entry [dict get $members $leaf] {
        lassign [[lindex $entry 1] getLocation] x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$chosen_distance eq {} || $distance < $chosen_distance} {
          set chosen $leaf
          set chosen_distance $distance
        }
      }
    }
    set leaves [lsearch -all -inline -exact -not $leaves $chosen]
    set left {}
    foreach entry [dict get $members $chosen] {
      if {[lindex $entry 1] ne $tail} {
        lappend left [lindex $entry 1]
      }
    }
    while {[llength $left]} {
      set best 0
      set best_distance {}
      set index 0
      foreach flop $left {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      lappend reordered $flop
      lassign [$flop getLocation] here_x here_y
      set left [lreplace $left $best $best]
    }
  }
  lappend reordered $tail
  if {[llength $reordered] != [llength $order]} {
    error "scan: chain $chain lost flops in reordering"
  }

  set previous_net $head_net
  foreach flop $reordered {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
  }
  set before [dvina_leaf_changes $order]
  set after [dvina_leaf_changes $reordered]
  incr changes_before $before
  incr changes_after $after
  set length_before [expr {$length_before + [dvina_shift_length $order]}]
  set length_after [expr {$length_after + [dvina_shift_length $reordered]}]
  puts "scan: chain $chain, [llength $order] flops, leaf changes $before before and $after after reordering"
}
puts "scan: leaf changes along all chains, $changes_before before and $changes_after after reordering"
puts [format "scan: flop to flop length of all chains, %.0f um before and %.0f um after reordering" \
  [ord::dbu_to_microns $length_before] [ord::dbu_to_microns $length_after]]

# buffers and inverters that served only the old shift paths
set removed 0
set names [lsort -unique [lmap inst $buffers {$inst getName}]]
for {set pass 0} {$pass < 8} {incr pass} {
  set found 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq {}} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      incr found
    }
  }
  if {$found == 0} {
    break
  }
}
puts "scan: $removed buffers of the old shift paths removed"
