source flow/eco_scenes.tcl

# pins of the new logic: each spare's output and each cut pin, as the ECO's edits name them; on a layout before
# the ECO, the spares' outputs are unconnected and left out
set block [ord::get_db_block]
set pins {}
set names {}
set edits [open $::env(EDITS) r]
foreach line [split [read $edits] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  lassign $words action inst_name pin_name
  if {!(($action eq "connect" && [lindex $words 4] eq "-") || $action eq "cut")} {
    continue
  }
  set pin [get_pins -quiet "$inst_name/$pin_name"]
  if {$pin eq ""} {
    error "report_meco_paths: no pin $inst_name/$pin_name"
  }
  if {[[[$block findInst $inst_name] findITerm $pin_name] getNet] eq "NULL"} {
    continue
  }
  lappend pins $pin
  lappend names "$inst_name/$pin_name"
}
close $edits
if {$pins eq {}} {
  error "report_meco_paths: no connected pin of the new logic in $::env(EDITS)"
}

proc worst_slack {through delay scene} {
  set worst {}
  foreach path [find_timing_paths -through $through -path_delay $delay -scenes $scene] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {slack} {
  if {$slack eq {}} {
    return [format %9s "-"]
  }
  return [format %9.1f $slack]
}

# worst paths through any of the pins, then through each
set corners {SS FF}
puts "paths through the new logic in func ([llength $pins] pins), slack in ps"
puts [format "%-10s %9s %9s" scene setup hold]
foreach corner $corners {
  puts [format "%-10s %s %s" func_$corner [slack_text [worst_slack $pins max func_$corner]] \
    [slack_text [worst_slack $pins min func_$corner]]]
}
puts ""
set header [format "%-40s" pin]
foreach corner $corners {
  append header [format " %9s %9s" "$corner setup" "$corner hold"]
}
puts $header
foreach pin $pins name $names {
  set line [format "%-40s" $name]
  foreach corner $corners {
    append line " [slack_text [worst_slack $pin max func_$corner]] [slack_text [worst_slack $pin min func_$corner]]"
  }
  puts $line
}

# registers reached through the new logic, which the two-cycle paths' monitor must cover
set reached [dict create]
foreach path [find_timing_paths -through $pins -path_delay max -scenes func_SS -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set name [get_full_name [get_property $path endpoint]]
  regsub {\[[0-9]+\]\$_[A-Z_]+/[A-Z]+$} $name {} register
  dict incr reached $register
}
puts ""
puts "endpoints through the new logic: [dict size $reached] registers"
dict for {register count} $reached {
  puts [format "  %-40s %3d bits" $register $count]
}
