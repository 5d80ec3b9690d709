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

# A search frees the path ends of the search before it (reading one then
# crashes the timer), so each end is read before the next search
proc path_end {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] != 1} {
    puts stderr "ERROR: no $delay path for $args"
    exit 1
  }
  return [lindex $ends 0]
}

# The view holds a port's arcs to each clock apart, so only paths to and
# from the named clock are taken
set clock_name $::env(CLOCK)
set clock      [get_clocks $clock_name]

set out [open $::env(OUT_FILE) w]
puts $out [join {level mode corner clock check port edge figure_ps} \t]

proc figure {check port edge value} {
  puts $::out [join [list $::env(LEVEL) $::mode $::corner $::clock_name $check $port $edge [ps $value]] \t]
}

# Clock-to-output: the arrival at the port, from the clock edge at its pin
foreach port $::env(OUTPUTS) {
  foreach edge {rise fall} {
    set end [path_end max -from $clock -${edge}_to [get_ports $port]]
    figure clock_to_output $port $edge [$end data_arrival_time]
    set end [path_end min -from $clock -${edge}_to [get_ports $port]]
    figure early_clock_to_output $port $edge [$end data_arrival_time]
  }
}

# Setup and hold, with the port at the clock edge: the arrival at the
# register and its setup time less the clock's own arrival there, and the
# clock's arrival and hold time less the data's. Uncertainty is left to the
# level above, as in the view.
foreach port $::env(INPUTS) {
  set_input_delay 0 -clock $clock [get_ports $port]
  foreach edge {rise fall} {
    set end [path_end max -${edge}_from [get_ports $port] -to $clock]
    figure setup $port $edge [expr {[$end data_arrival_time] + [$end margin] - [$end target_clk_delay]}]
    set end [path_end min -${edge}_from [get_ports $port] -to $clock]
    figure hold $port $edge [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}]
  }
}
close $out
