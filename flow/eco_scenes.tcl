set eco_corners {SS TT FF}
set eco_modes {func scan_shift}

# libraries of every corner
foreach corner $eco_corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
}
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}

# sign-off's extraction of this layout, one file a corner
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
foreach corner $eco_corners {
  read_spef -name $corner $::env(SPEF_DIR)/$corner.spef
}

# both modes at every corner
foreach sdc $::env(FUNC_SDC) {
  read_sdc -mode func $sdc
}
foreach sdc $::env(SCAN_SDC) {
  read_sdc -mode scan_shift $sdc
}
foreach mode $eco_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach corner $eco_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $::env(LIBS_$corner) $::env(SRAM_LIBS)] -spef $corner
  }
}

# worst setup and hold slack of every scene, over all path groups, in ps
proc eco_report_slack {title} {
  puts "$title"
  foreach mode $::eco_modes {
    foreach corner $::eco_corners {
      set line [format "  %-10s %-2s" $mode $corner]
      foreach {check delay} {setup max hold min} {
        set worst 1e9
        foreach path [find_timing_paths -path_delay $delay -scenes ${mode}_$corner] {
          set worst [expr {min($worst, [get_property $path slack])}]
        }
        append line [format "  %s %8.1f" $check $worst]
      }
      puts $line
    }
  }
}
