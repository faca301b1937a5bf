# added cells by the endpoint that they serve, through chains of added cells
proc eco_endpoint_classes {block before} {
  set classes [dict create sram 0 scan 0 register 0 port 0 logic 0]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set found {}
    set pending [list $inst]
    set seen [dict create [$inst getName] 1]
    while {$pending ne {}} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$current getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend found port
        }
        foreach sink [$net getITerms] {
          set load [$sink getInst]
          if {[$sink isOutputSignal]} {
            continue
          } elseif {![dict exists $before [$load getName]]} {
            if {![dict exists $seen [$load getName]]} {
              dict set seen [$load getName] 1
              lappend pending $load
            }
          } elseif {[[$load getMaster] isBlock]} {
            lappend found sram
          } elseif {[string match SDFH* [[$load getMaster] getName]]} {
            lappend found [expr {[[$sink getMTerm] getName] eq "SI" ? "scan" : "register"}]
          } else {
            lappend found logic
          }
        }
      }
    }
    set class logic
    foreach candidate {sram scan register port} {
      if {$candidate in $found} {
        set class $candidate
        break
      }
    }
    dict incr classes $class
  }
  puts "ECO cells by endpoint: SRAM inputs [dict get $classes sram], scan inputs [dict get $classes scan],\
    register data [dict get $classes register], output ports [dict get $classes port], other [dict get $classes logic]"
}
