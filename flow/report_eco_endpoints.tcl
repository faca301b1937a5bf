# cells of the layout before the ECO, from its DEF
set before [dict create]
set def [open $::env(BEFORE_DEF) r]
set in_components 0
while {[gets $def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    dict set before $name $master
  }
}
close $def

read_db $::env(ODB)
source flow/eco_endpoints.tcl
eco_endpoint_classes [ord::get_db_block] $before
