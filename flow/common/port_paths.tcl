# -----------------------------------------------------------------------------
# port_paths.tcl : full port paths as the views or their check time them
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set corner $::env(CORNER)

# The view writer's session reads the database and the router's timer
# settings, the view check's session reads the DEF. TIMER_SETTINGS may be
# left empty to show the router's own defaults.
if {$::env(SESSION) eq "view"} {
  open_stage final
} else {
  read_kit_lef
  foreach file $::env(BLOCK_LEFS) {
    read_lef $file
  }
  read_def $::env(DEF_FILE)
}
foreach view $::env(BLOCK_LIBS) {
  read_liberty $view
}
read_kit_liberty $corner
if {$::env(SESSION) eq "view"} {
  set_kit_rc
  if {$::env(TIMER_SETTINGS) ne ""} {
    source $::env(TIMER_SETTINGS)
  }
}

set ::sdc_views        1
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
if {$::env(SESSION) eq "view"} {
  read_sdc $::env(SDC_FILE)
} else {
  source $::env(SDC_FILE)
}
read_spef $::env(SPEF_FILE)

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

# The port at the clock edge, as in the view check; setup and hold paths of
# both edges to the named clock
set clock  [get_clocks $::env(CLOCK)]
set fields {slew cap input_pin net fanout}
set out    $::env(OUT_FILE)
file delete $out

foreach port $::env(INPUTS) {
  set_input_delay 0 -clock $clock [get_ports $port]
  foreach edge {rise fall} {
    foreach {check delay} {setup max hold min} {
      set title "$check $port $edge"
      set stream [open $out a]
      puts $stream "=== $title"
      close $stream
      report_checks -path_delay $delay -${edge}_from [get_ports $port] -to $clock \
        -format full_clock_expanded -fields $fields -digits 3 >> $out
    }
  }
}
