foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the routed layout with its wires, fill and supplies left out; macros, blockages and the density of the cells;
# or the estimated wire demand
if {$::env(VIEW) eq "routed"} {
  save_image -width 960 -display_option {Instances/Physical/* false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PNG)
} else {
  set map [expr {$::env(VIEW) eq "demand" ? "Heat Maps/Estimated Congestion (RUDY)" : "Heat Maps/Placement Density"}]
  save_image -width 480 -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
    -display_option [list $map true] $::env(PNG)
}
