# the spare groups keep their legal sites through every later legalization, the hold ECO's included
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "spares: $fixed cells held in place"
