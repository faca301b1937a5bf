# the spliced layout read back from its DEF; DEF carries no dont_touch, so the marks of the start are set again
if {[info exists ::env(SPLICED_DEF)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(SPLICED_DEF)
  set block [ord::get_db_block]

  # supply rules of the grid, which the final report applies again
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  set marks [open $::env(KEEP_FILE) r]
  foreach line [split [read $marks] "\n"] {
    lassign [regexp -all -inline {\S+} $line] kind name
    if {$kind eq "inst"} {
      set object [$block findInst $name]
    } elseif {$kind eq "net"} {
      set object [$block findNet $name]
    } else {
      continue
    }
    if {$object eq "NULL"} {
      error "meco: $kind $name of the start is missing from the spliced layout"
    }
    $object setDoNotTouch 1
  }
  close $marks
  check_placement -verbose
  write_db $::env(OUT_ODB)
  exit
}

read_db $::env(ODB)
set block [ord::get_db_block]

# dont_touch marks of the start, for the read-back
set marks [open $::env(KEEP_FILE) w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $marks "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $marks "net [$net getName]"
  }
}
close $marks

proc meco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "meco: no net $name"
  }
  return $net
}

# connections of the patch; spares, their tie nets and the nets that they join may be dont_touch, which
# refuses any change of connection, so the marks are lifted for the edit and set again after it
set touched [dict create]
set joined [dict create]
set lost [dict create]
set marked {}
set created 0
set connected 0
set moved 0
set edits [open $::env(EDITS) r]
foreach line [split [read $edits] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {$words eq {}} {
    continue
  }
  switch [lindex $words 0] {
    net {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        error "meco: net $name exists already"
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      dict set touched $name $net
      dict set joined $name {}
      incr created
    }
    connect - cut {
      lassign $words action inst_name pin_name
      if {$action eq "connect"} {
        lassign [lrange $words 3 4] new_name old_name
      } else {
        lassign [lrange $words 3 4] old_name new_name
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "meco: no instance $inst_name"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "meco: $inst_name has no pin $pin_name"
      }
      set old [$iterm getNet]
      if {$old_name eq "-"} {
        if {$old ne "NULL"} {
          error "meco: $inst_name $pin_name is on [$old getName], not free"
        }
      } elseif {$old eq "NULL" || [$old getName] ne $old_name} {
        error "meco: $inst_name $pin_name is not on $old_name"
      }
      set net [meco_net $block $new_name]
      foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend marked $object
        }
      }
      if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched $old_name $old
        dict lappend lost $old_name "$inst_name $pin_name"
        if {![dict exists $joined $old_name]} {
          dict set joined $old_name {}
        }
      }
      $iterm connect $net
      dict set touched $new_name $net
      dict lappend joined $new_name "$inst_name $pin_name"
      if {$action eq "connect"} {
        incr connected
      } else {
        incr moved
      }
    }
    default {
      error "meco: cannot read '$line' in $::env(EDITS)"
    }
  }
}
close $edits
foreach object [lsort -unique $marked] {
  $object setDoNotTouch 1
}
puts "meco: $created nets created, $connected spare pins connected, $moved pins moved, [dict size $touched] nets touched"

# wires of the touched nets; a net with wires on the held layers keeps its wires, so that those masks stay as
# they are, and only loses the branches to its cut pins and gains wires to its new ones, while every other
# touched net is routed again from scratch
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set listing [open $::env(NETS_FILE) w]
set kept 0
dict for {name net} $touched {
  set wire [$net getWire]
  set held 0
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {!$held && [$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $::env(HELD_LAYERS)} {
          set held 1
        }
      }
    }
  }
  if {!$held} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $listing "route $name"
    continue
  }
  puts $listing "keep $name"
  incr kept
  foreach pin [dict get $joined $name] {
    puts $listing "join $name $pin"
  }
  if {[dict exists $lost $name]} {
    foreach pin [dict get $lost $name] {
      puts $listing "cut $name $pin"
    }
  }
}
close $listing
puts "meco: $kept nets keep their wires on [join $::env(HELD_LAYERS) {, }]"

write_def $::env(PATCHED_DEF)
