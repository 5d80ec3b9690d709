# -----------------------------------------------------------------------------
# port_timing.tcl : named port paths timed from sign-off's parasitics
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)

# The layout as sign-off reads it
read_kit_lef
foreach file $::env(BLOCK_LEFS) {
  read_lef $file
}
read_def $::env(DEF_FILE)
foreach view $::env(BLOCK_LIBS) {
  read_liberty $view
}
foreach file [kit_liberty_files $corner] {
  read_liberty $file
}

# The constraints that the view was written from, so without the input
# drivers, on sign-off's parasitics
set ::sdc_views        1
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
source $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc path_end {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] != 1} {
    puts stderr "ERROR: no path for $args"
    exit 1
  }
  return [lindex $ends 0]
}

set out [open $::env(OUT_FILE) w]
puts $out [join {level mode corner check port edge figure_ps} \t]

# Clock-to-output: the arrival at the port, from the clock edge at its pin
foreach port $::env(OUTPUTS) {
  foreach edge {rise fall} {
    set end [path_end -${edge}_to [get_ports $port]]
    puts $out [join [list $::env(LEVEL) $mode $corner clock_to_output $port $edge [ps [$end data_arrival_time]]] \t]
  }
}

# Setup: with the port at the clock edge, the arrival at the register and
# its setup time less the clock's own arrival there. Uncertainty is left to
# the level above, as in the view.
foreach port $::env(INPUTS) {
  set_input_delay 0 -clock clk [get_ports $port]
  foreach edge {rise fall} {
    set end [path_end -${edge}_from [get_ports $port]]
    set figure [expr {[$end data_arrival_time] + [$end margin] - [$end target_clk_delay]}]
    puts $out [join [list $::env(LEVEL) $mode $corner setup $port $edge [ps $figure]] \t]
  }
}
close $out
