set_thread_count $::env(SYNTH_THREADS)

# libraries, cells and register rules as in synth.tcl, so that the registers pair by name
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# one unit alone, or the top with the units as black boxes
# a unit read alone takes its own parameter defaults, which must be what the top passes (LANES), or its proof fails
set boxes {}
foreach unit $::env(REFERENCE_BOXES) {
  lappend boxes -blackbox $unit
}
read_rtl -undefined fixed {*}$boxes -top $::env(REFERENCE_TOP) {*}$::env(SYNTH_SOURCES)
link_design
set_dont_touch [get_cells *u_icg]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the design as read, in word-level cells, with the registers under their netlist names
synthesize -words $::env(REFERENCE_OUT)
