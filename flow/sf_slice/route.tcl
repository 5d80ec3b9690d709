# -----------------------------------------------------------------------------
# route.tcl : sf_slice global and detailed routing
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/sf_slice/settings.tcl

open_stage cts
read_kit_corners $corners $::env(CORNER_LIB)
set_kit_rc
set_kit_dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $build_dir/route_sdc.log

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Stops on any overflow
global_route -congestion_report_file $build_dir/grt_congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
# Slew kept 15% under the 200 ps limit: extracted after detailed routing,
# with the derate of sign-off, two nets that met it here read 221 and 223 ps
# (run 007)
repair_design -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
# Hold is repaired here alone, where the estimate is near extraction. The
# layout tool's options keep the repair to the ends under the margin: its
# default also pads ends that meet it, with two to five times the cells
# (run 014). Hold cells keep the setup margin in hand: on an input port's
# enable path, hold cells that left 8.8 ps of setup here read -8.5 ps after
# detailed routing (run 022).
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$::env(LAYOUT_HOLD_OPTIONS)

# Flat timing takes its port reference from the mean arrival of every
# register, the banks' included, and read the host ports' hold 8 to 10 ps
# worse than the top alone. Their paths are repaired to a margin of their
# own, with the paths from registers and blocks set false for hold in this
# one call.
set launch_pins [all_registers -clock_pins]
set_false_path -hold -from $launch_pins
repair_timing -hold -hold_margin $port_hold_margin -setup_margin $setup_margin {*}$::env(LAYOUT_HOLD_OPTIONS)
unset_path_exceptions -hold -from $launch_pins

# One delay cell more behind each scan input of the top's own chains. Their
# chain heads sit late on the tree, and flat timing, whose port reference is
# the mean arrival of all registers, the banks' included, read hold at FF
# 5 ps worse than the top alone: -3.0 ps (run 007). The shift budget is
# 4.5 ns of a 10 ns clock, and no functional path starts at these ports.
foreach port $scan_hold_ports {
  set net [get_nets -of_objects [get_ports $port]]
  insert_buffer -buffer_cell $scan_hold_cell -net [get_full_name $net] \
    -buffer_name scan_hold -net_name scan_hold
}
detailed_placement
connect_supplies
global_route -end_incremental
estimate_parasitics -global_routing

check_placement -verbose
check_constraints $build_dir/grt_setup.rpt $constraint_allowed
report_stage_slack $build_dir/grt_slack.rpt
if {[stage_setup_slack] < $route_slack_floor} {
  flow_error "setup slack [stage_setup_slack] ps at global route is below $route_slack_floor ps"
}
save_stage grt

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
connect_supplies
check_supplies {VDD VSS}

save_stage route
write_def $build_dir/route.def
